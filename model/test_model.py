import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from rdh_model import (ADDR_ERROR, ADDR_FLITS, ADDR_ID, ADDR_OPEN_TAGS, ADDR_PORT_ENABLE,
                       ADDR_RESULTS, ADDR_STATUS, ID_VALUE, LANE_MASK, WEIGHT_ERROR,
                       ZERO_TOTAL_ERROR, Flit, RdhModel, Result, add_lanes, can_merge, merge,
                       pack_lanes, unpack_lanes)

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("same_tag_distance", "protocol_errors", "collisions")
A = (1, 2, 3, 4)
B = (10, 20, 30, LANE_MASK)
C = (100, 200, 300, 5)


def flit(tag, total, weight=1, lanes=A):
    return Flit(tag, total, weight, lanes)


def read_case(name):
    stimuli = gen_cases.parse_stim((CASE_DIR / f"{name}.stim").read_text())
    expected, error = gen_cases.parse_expect((CASE_DIR / f"{name}.expect").read_text())
    return stimuli, expected, error


# merge rule

def test_merge_rule():
    assert can_merge(flit(7, 4, 1), flit(7, 4, 3))
    assert not can_merge(flit(7, 4, 2), flit(7, 4, 3))
    assert not can_merge(flit(7, 4), flit(8, 4))
    assert not can_merge(flit(7, 4), flit(7, 3))
    assert not can_merge(flit(7, 1), flit(7, 1))
    assert not can_merge(flit(7, 0), flit(7, 0))

    merged = merge(flit(7, 4, 1, A), flit(7, 4, 2, B))
    assert merged.weight == 3
    assert merged.lanes == (11, 22, 33, 3)
    with pytest.raises(ValueError):
        merge(flit(7, 2, 1), flit(7, 2, 2))


def test_lane_packing():
    lanes = (0x11111111, 0x22222222, 0x33333333, 0xFFFFFFFF)
    data = pack_lanes(lanes)
    assert data & LANE_MASK == 0x11111111
    assert data >> 96 == 0xFFFFFFFF
    assert unpack_lanes(data) == lanes


# bank semantics

def test_open_accumulate_release():
    model = RdhModel()
    assert model.send(0, 9, 3, A) == []
    assert model.remaining[9] == 2
    assert model.read(ADDR_OPEN_TAGS) == 1
    assert model.send(4, 9, 3, B) == []
    releases = model.send(8, 9, 3, C)
    assert releases == [Result(9, add_lanes(add_lanes(A, B), C))]
    assert releases[0].lanes == (111, 222, 333, 8)
    assert model.read(ADDR_OPEN_TAGS) == 0
    assert model.read(ADDR_ERROR) == 0


def test_total_one_releases_at_once():
    model = RdhModel()
    assert model.send(3, 300, 1, B) == [Result(300, B)]
    assert not model.is_open(300)


def test_merged_opening_flit_releases_at_once():
    model = RdhModel()
    assert model.update([flit(12, 3, 3, C)]) == [Result(12, C)]
    assert model.open_tags() == 0


def test_reopen_starts_from_lanes_alone():
    model = RdhModel()
    model.send(0, 6, 2, A)
    model.send(0, 6, 2, B)
    assert model.send(0, 6, 1, C) == [Result(6, C)]


def test_zero_total_on_closed_entry():
    model = RdhModel()
    assert model.send(2, 33, 0, B) == [Result(33, B)]
    assert model.read(ADDR_ERROR) == (33 << 16) | ZERO_TOTAL_ERROR
    assert not model.is_open(33)


def test_zero_total_on_open_entry():
    model = RdhModel()
    model.send(2, 33, 4, A)
    assert model.send(5, 33, 0, B) == [Result(33, add_lanes(A, B))]
    assert model.error_bits == ZERO_TOTAL_ERROR
    assert not model.is_open(33)


def test_weight_above_remaining():
    model = RdhModel()
    model.send(0, 218, 2, A)
    releases = model.update([flit(218, 2, 2, B)])
    assert releases == [Result(218, add_lanes(A, B))]
    assert model.read(ADDR_ERROR) == (218 << 16) | WEIGHT_ERROR
    assert model.open_tags() == 0


def test_weight_above_total_on_closed_entry():
    model = RdhModel()
    assert model.update([flit(40, 2, 3, C)]) == [Result(40, C)]
    assert model.error_bits == WEIGHT_ERROR


def test_disagreeing_totals_follow_opening_flit():
    model = RdhModel()
    model.send(0, 5, 2, A)
    assert model.send(9, 5, 3, B) == [Result(5, add_lanes(A, B))]

    model.send(9, 5, 3, A)
    assert model.send(0, 5, 2, B) == []
    assert model.send(14, 5, 2, C) == [Result(5, add_lanes(add_lanes(A, B), C))]
    assert model.error_bits == 0


def test_one_flit_per_bank_per_cycle():
    model = RdhModel()
    with pytest.raises(ValueError):
        model.update([flit(4, 2), flit(8, 2)])
    releases = model.update([flit(4, 1), flit(5, 1), flit(6, 1), flit(7, 1)])
    assert [result.tag for result in releases] == [4, 5, 6, 7]


# error record

def test_first_tag_is_kept():
    model = RdhModel()
    model.send(0, 20, 0, A)
    model.update([flit(21, 1, 2)])
    assert model.read(ADDR_ERROR) == (20 << 16) | 3

    assert model.write(ADDR_ERROR, ZERO_TOTAL_ERROR)
    assert model.read(ADDR_ERROR) == (20 << 16) | WEIGHT_ERROR
    model.send(0, 22, 0, A)
    assert model.read(ADDR_ERROR) == (20 << 16) | 3

    model.write(ADDR_ERROR, 0xFFFFFFFF)
    assert model.read(ADDR_ERROR) == 0
    model.send(0, 23, 0, A)
    assert model.read(ADDR_ERROR) == (23 << 16) | ZERO_TOTAL_ERROR


def test_lowest_bank_records_tag():
    model = RdhModel()
    model.update([flit(6, 0), flit(9, 0)])
    assert model.read(ADDR_ERROR) == (9 << 16) | ZERO_TOTAL_ERROR


def test_error_wins_over_clear_in_same_cycle():
    model = RdhModel()
    model.send(0, 50, 0, A)
    model.update([flit(51, 0)], clear_mask=ZERO_TOTAL_ERROR)
    assert model.read(ADDR_ERROR) == (51 << 16) | ZERO_TOTAL_ERROR

    model = RdhModel()
    model.update([flit(60, 1, 2)])
    model.update([flit(61, 0)], clear_mask=WEIGHT_ERROR)
    assert model.read(ADDR_ERROR) == (61 << 16) | ZERO_TOTAL_ERROR

    model = RdhModel()
    model.update([flit(70, 1, 2)])
    model.send(0, 71, 0, A)
    model.update([flit(72, 0)], clear_mask=ZERO_TOTAL_ERROR)
    assert model.read(ADDR_ERROR) == (70 << 16) | 3


# counters and registers

def test_counters():
    model = RdhModel()
    model.send(0, 1, 2, A)
    model.send(1, 1, 2, B)
    model.send(2, 2, 1, C)
    assert model.read(ADDR_FLITS) == 3
    assert model.read(ADDR_RESULTS) == 0
    assert model.deliver() == Result(1, add_lanes(A, B))
    assert model.read(ADDR_RESULTS) == 1
    assert model.deliver_all() == [Result(2, C)]
    assert model.deliver() is None
    assert model.read(ADDR_RESULTS) == 2


def test_counters_wrap():
    model = RdhModel()
    model.flits = 0xFFFFFFFF
    model.results = 0xFFFFFFFF
    model.send(0, 1, 1, A)
    model.deliver()
    assert model.read(ADDR_FLITS) == 0
    assert model.read(ADDR_RESULTS) == 0


def test_register_map():
    model = RdhModel()
    assert model.read(ADDR_ID) == ID_VALUE == 0x52444801
    assert model.read(ADDR_STATUS) == 0
    assert model.read(ADDR_PORT_ENABLE) == 0xFFFF
    for addr in range(7, 64):
        assert model.read(addr) == 0
        assert model.write(addr, 0xFFFFFFFF)
    assert model.write(ADDR_ID, 0)
    assert model.write(ADDR_FLITS, 5)
    assert model.read(ADDR_ID) == ID_VALUE
    assert model.read(ADDR_FLITS) == 0
    with pytest.raises(ValueError):
        model.read(64)


def test_port_enable():
    model = RdhModel()
    model.write(ADDR_PORT_ENABLE, 0xABCD0000 | 0xFFFE)
    assert model.read(ADDR_PORT_ENABLE) == 0xFFFE
    assert not model.port_ready(0)
    assert model.accept(0, 3, 1, A) is None
    assert model.send(0, 3, 1, A) is None
    assert model.read(ADDR_FLITS) == 0
    assert model.send(1, 3, 1, A) == [Result(3, A)]
    model.write(ADDR_PORT_ENABLE, 0xFFFF)
    assert model.port_ready(0)


def test_core_reset():
    model = RdhModel()
    model.write(ADDR_PORT_ENABLE, 0x00FF)
    model.send(0, 8, 3, A)
    model.send(1, 9, 1, B)
    model.send(2, 10, 0, C)

    model.set_core_reset(True)
    assert model.read(ADDR_STATUS) == 1
    for addr in (ADDR_ERROR, ADDR_FLITS, ADDR_RESULTS, ADDR_OPEN_TAGS):
        assert model.read(addr) == 0
    assert model.read(ADDR_ID) == ID_VALUE
    assert model.read(ADDR_PORT_ENABLE) == 0x00FF
    assert model.write(ADDR_ERROR, 3)
    assert not model.port_ready(1)
    assert model.deliver() is None
    with pytest.raises(RuntimeError):
        model.update([flit(8, 3)])

    model.set_core_reset(False)
    assert model.read(ADDR_STATUS) == 0
    assert model.read(ADDR_ERROR) == 0
    assert model.read(ADDR_FLITS) == 0
    assert model.open_tags() == 0
    assert model.deliver() is None
    assert model.send(0, 8, 1, C) == [Result(8, C)]
    assert model.read(ADDR_PORT_ENABLE) == 0x00FF


def test_cfg_reset():
    model = RdhModel()
    model.write(ADDR_PORT_ENABLE, 0x0F0F)
    model.send(0, 8, 3, A)
    model.send(1, 10, 0, C)

    model.set_cfg_reset(True)
    assert model.read(ADDR_ID) is None
    assert model.write(ADDR_ERROR, 3) is False
    assert model.send(2, 8, 3, B) == []

    model.set_cfg_reset(False)
    assert model.read(ADDR_PORT_ENABLE) == 0xFFFF
    assert model.read(ADDR_ERROR) == (10 << 16) | ZERO_TOTAL_ERROR
    assert model.read(ADDR_FLITS) == 3
    assert model.read(ADDR_OPEN_TAGS) == 1


# case files

def test_case_files_are_current():
    script = Path(gen_cases.__file__)
    completed = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert completed.returncode == 0, completed.stderr


def test_case_file_format():
    for name in CASE_NAMES:
        for suffix, digits in ((".stim", 42), (".expect", 36)):
            lines = (CASE_DIR / f"{name}{suffix}").read_text().splitlines()
            assert lines[0] == "// generated by model/gen_cases.py"
            assert lines[-1] == "F" * digits
            for line in lines[1:]:
                assert len(line) == digits
                int(line, 16)
        stimuli, expected, error = read_case(name)
        assert stimuli and expected and error is not None
        cycles = [stimulus.cycle for stimulus in stimuli]
        assert cycles == sorted(cycles)
        assert len({(stimulus.cycle, stimulus.port) for stimulus in stimuli}) == len(stimuli)


def chunked_sums(stimuli):
    # independent of the model: each tag's flits form groups of its total, in order
    sums = []
    running = {}
    for stimulus in sorted(stimuli, key=lambda item: (item.cycle, item.port)):
        lanes, count = running.get(stimulus.tag, ((0, 0, 0, 0), 0))
        lanes = add_lanes(lanes, stimulus.lanes)
        count += 1
        if count == stimulus.total:
            sums.append((stimulus.tag, lanes))
            running.pop(stimulus.tag, None)
        else:
            running[stimulus.tag] = (lanes, count)
    assert not running
    return sums


@pytest.mark.parametrize("name", ["same_tag_distance", "collisions"])
def test_legal_cases_match_independent_sums(name):
    stimuli, expected, error = read_case(name)
    assert error == 0
    assert gen_cases.compare_results(expected, chunked_sums(stimuli)) == []


def test_protocol_case_outcome():
    stimuli, expected, error = read_case("protocol_errors")
    early = [stimulus for stimulus in stimuli if stimulus.cycle < 700]
    first_error = min((stimulus for stimulus in early if stimulus.total == 0),
                      key=lambda item: item.cycle)
    assert error == (first_error.tag << 16) | ZERO_TOTAL_ERROR | WEIGHT_ERROR
    assert (first_error.tag, first_error.lanes) in expected

    def results_of(tag):
        return [lanes for result_tag, lanes in expected if result_tag == tag]

    def total_of(flits):
        lanes = (0, 0, 0, 0)
        for stimulus in flits:
            lanes = add_lanes(lanes, stimulus.lanes)
        return lanes

    tag_five = [stimulus for stimulus in stimuli if stimulus.tag == 5]
    assert results_of(5) == [total_of(tag_five[:2]), total_of(tag_five[2:])]

    pairs = {}
    for stimulus in early:
        pairs.setdefault((stimulus.cycle, stimulus.tag), []).append(stimulus)
    merged = [flits for flits in pairs.values()
              if len(flits) == 2 and {flit.total for flit in flits} == {2}]
    assert len(merged) == 1
    weight_tag = merged[0][0].tag
    weight_flits = [stimulus for stimulus in early if stimulus.tag == weight_tag]
    assert len(weight_flits) == 3
    assert results_of(weight_tag)[0] == total_of(weight_flits)
    assert len(expected) == 12


def test_wrong_expectation_is_caught():
    stimuli, expected, _ = read_case("collisions")
    observed = chunked_sums(stimuli)
    assert gen_cases.compare_results(expected, observed) == []

    tag, lanes = expected[5]
    wrong = list(expected)
    wrong[5] = (tag, (lanes[0] ^ 1,) + lanes[1:])
    problems = gen_cases.compare_results(wrong, observed)
    assert len(problems) == 1 and f"tag {tag} " in problems[0]

    assert gen_cases.compare_results(expected[:-1], observed) != []
    assert gen_cases.compare_results(expected + [(511, A)], observed) != []


def test_stale_sum_on_reopen_is_caught():
    class StaleReopen(RdhModel):
        def _bank_update(self, flit):
            stale = self.sums[flit.tag]
            was_open = self.is_open(flit.tag)
            result, error = super()._bank_update(flit)
            if not was_open:
                self.sums[flit.tag] = add_lanes(stale, flit.lanes)
                if result is not None:
                    result = Result(flit.tag, self.sums[flit.tag])
            return result, error

    case = gen_cases.same_tag_distance()
    _, expected, _ = read_case(case.name)
    results, _, _, _ = gen_cases.run_model(case, StaleReopen())
    observed = [(result.tag, result.lanes) for result in results]
    assert gen_cases.compare_results(expected, observed) != []


def test_expectations_from_stimulus_files():
    for name in ("same_tag_distance", "collisions"):
        stimuli, expected, error = read_case(name)
        case = gen_cases.Case(name, 0)
        case.stimuli = list(stimuli)
        results, replay_error, _, _ = gen_cases.run_model(case)
        observed = [(result.tag, result.lanes) for result in results]
        assert gen_cases.compare_results(expected, observed) == []
        assert replay_error == error


def test_legality_check_rejects_bad_traffic():
    case = gen_cases.Case("bad", 0)
    case.present(10, 0, 4, 1)
    case.present(15, 1, 4, 1)
    case.present(40, 2, 8, 2)
    case.present(45, 3, 8, 3)
    case.present(50, 4, 12, 0)
    case.present(60, 5, 16, 2)
    case.present(60, 5, 20, 1)
    problems = " ".join(gen_cases.check_legal(case))
    assert "tag 4 reused" in problems
    assert "disagrees" in problems
    assert "zero total" in problems
    assert "two flits on port 5" in problems
    assert "left open" in problems
