#!/usr/bin/env python3
"""Scan shift through every stitched chain, on a gate-level simulation of the layout's netlist."""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_windows as cell_views
from power_windows import MACRO_MODEL, MACROS, PLATFORM, ROOT, CheckError, run

PERIOD_NS = 10.0
MARGIN = 64
WINDOW = 1024
SEED = 20694
SWAPPED_CHAIN = 3
OPEN_CHAIN = 15


# chain list

def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "scan_in": header.group(3),
                           "scan_out": header.group(4), "length": int(header.group(5)), "flops": []})
        elif chains and line.strip() and " " not in line:
            chains[-1]["flops"].append(line)
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line[:100]}'")
    if [chain["index"] for chain in chains] != list(range(16)):
        raise CheckError(f"{path}: chains are not numbered 0 to 15")
    for chain in chains:
        index = chain["index"]
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise CheckError(f"{path}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a flop is listed twice")
    return chains


def plain(name):
    return name.replace("\\", "").strip()


# faults for the self-test

def break_chains(snapshot, broken, chains, out, threads):
    """Swap the SI nets of two flops two places apart, which leaves a working chain two flops short,
    and leave one SI pin open."""
    swapped = chains[SWAPPED_CHAIN]["flops"]
    middle = len(swapped) // 2
    first, second = swapped[middle], swapped[middle + 2]
    opened = chains[OPEN_CHAIN]["flops"][len(chains[OPEN_CHAIN]["flops"]) // 3]
    for name in (first, second, opened):
        if re.search(r"[{}\s]", name):
            raise CheckError(f"flop name '{name}' cannot be quoted for Tcl")
    script = out / "break_chains.tcl"
    script.write_text(f"""read_db {snapshot}
set block [ord::get_db_block]
set first [[$block findInst {{{first}}}] findITerm SI]
set second [[$block findInst {{{second}}}] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
[[$block findInst {{{opened}}}] findITerm SI] disconnect
write_db {broken}
""")
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)], out / "break_chains.log",
        timeout=1800)
    return {SWAPPED_CHAIN: f"SI of {plain(first)} and {plain(second)} swapped",
            OPEN_CHAIN: f"SI of {plain(opened)} open"}


# netlist

def write_netlist(design, out, threads):
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), POWER_DESIGN=str(design), POWER_OUT=str(out),
               POWER_STEP="netlist")
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(ROOT / "scripts/power_windows.tcl")],
        out / "netlist.log", timeout=1800, env=env)
    return out / "netlist.v"


def read_assigns(path):
    module = re.search(r"^module\s+rdh\b.*?;(.*?)^endmodule", path.read_text(), re.S | re.M)
    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;",
                                     module.group(1), re.M):
        assigns[plain(target)] = plain(source)
    return assigns


def evaluate(function, values, cell):
    expression = cell_views.verilog_expression(function, cell).replace("1'b", "")
    unknown = set(re.findall(r"[A-Za-z_]\w*", expression)) - set(values)
    if unknown:
        raise CheckError(f"{cell}: function '{function}' uses {', '.join(sorted(unknown))}")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def inputs_of(cell):
    return [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]


def scan_inversion(name, cell, output):
    """1 when the output gives the inverse of SI one clock later with SE high, 0 when it gives SI."""
    ff = cell["ff"]
    seen = set()
    for scan_bit in (0, 1):
        for data_bit in (0, 1):
            values = {pin: 0 for pin in inputs_of(cell)}
            values.update(SE=1, SI=scan_bit)
            if "D" in values:
                values["D"] = data_bit
            state = evaluate(ff["next_state"], values, name)
            values.update({ff["state"]: state, ff["inverse"]: 1 - state})
            seen.add((scan_bit, evaluate(cell["pins"][output]["function"], values, name)))
    if seen in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
        return int((0, 1) in seen)
    raise CheckError(f"{name}: {output} does not follow SI with SE high")


def path_inversion(name, cell, output):
    """Inversion of a buffer or inverter, None for any other cell."""
    inputs = inputs_of(cell)
    if len(inputs) != 1 or cell["ff"] or cell["latch"] or cell["clock_gate"]:
        return None
    low = evaluate(cell["pins"][output]["function"], {inputs[0]: 0}, name)
    high = evaluate(cell["pins"][output]["function"], {inputs[0]: 1}, name)
    return None if low == high else low


class Trace:
    """Walks each chain backwards from its scan_out, through buffers, inverters and scan flops."""

    def __init__(self, instances, cells, assigns):
        self.instances = instances
        self.cells = cells
        self.assigns = assigns
        self.drivers = {}
        for name, (cell, connections) in instances.items():
            if cell in MACROS:
                continue
            for pin, net in connections.items():
                if cells[cell]["pins"].get(pin, {}).get("direction") == "output" and net:
                    self.drivers.setdefault(plain(net), []).append((name, cell, pin))

    def chain(self, scan_in, scan_out):
        flops = []
        inversions = 0
        net = scan_out
        visited = set()
        while net != scan_in:
            if net in visited:
                return flops, inversions, f"loop at {net}"
            visited.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return flops, inversions, f"net {net} has {len(drivers)} drivers"
            name, cell, pin = drivers[0]
            info = self.cells[cell]
            connections = self.instances[name][1]
            if info["ff"] and "SI" in info["pins"] and "SE" in info["pins"]:
                flops.append(plain(name))
                inversions += scan_inversion(cell, info, pin)
                net = plain(connections.get("SI", ""))
            else:
                inversion = path_inversion(cell, info, pin)
                if inversion is None:
                    return flops, inversions, f"net {net} is driven by {cell} {plain(name)}"
                inversions += inversion
                net = plain(connections.get(inputs_of(info)[0], ""))
            if not net:
                return flops, inversions, f"input of {plain(name)} is open"
        return flops[::-1], inversions, None


# simulation

def build_simulation(out, netlist, models, threads):
    sim = out / "sim"
    if sim.exists():
        shutil.rmtree(sim)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(threads),
               "--output-split", "20000", "-CFLAGS", "-O0", "--Mdir", str(sim), "-o", "scan_shift",
               str(ROOT / "tb/scan_shift_tb.sv"), str(netlist), str(models), str(MACRO_MODEL)]
    run(command, out / "verilator.log", timeout=5400)
    return sim / "scan_shift"


def shift(binary, out, cycles):
    generator = random.Random(SEED)
    stimulus = [generator.getrandbits(16) for _ in range(cycles)]
    stimulus_file = out / "stimulus.hex"
    stimulus_file.write_text("".join(f"{word:04x}\n" for word in stimulus))
    log = run([str(binary), f"+stimulus={stimulus_file}", f"+cycles={cycles}"], out / "shift.log", timeout=1800)
    lines = re.findall(r"^SHIFT (\d+) ([0-9a-fA-F]{4}) (\S+)$", log, re.M)
    if "SHIFT DONE" not in log or len(lines) != cycles:
        raise CheckError(f"the shift run printed {len(lines)} of {cycles} cycles, see {out / 'shift.log'}")
    applied = [int(word, 16) for _, word, _ in lines]
    if [int(cycle) for cycle, _, _ in lines] != list(range(cycles)) or applied != stimulus:
        raise CheckError("the shift run did not apply the stimulus as written")
    if any(not re.fullmatch(r"[0-9a-fA-F]{4}", word) for _, _, word in lines):
        raise CheckError("scan_out carries values other than 0 and 1")
    return stimulus, [int(word, 16) for _, _, word in lines]


def measure(stimulus, response, bit, longest):
    """Delays and polarities at which scan_out equals scan_in over the last WINDOW cycles."""
    applied = sum(((word >> bit) & 1) << cycle for cycle, word in enumerate(stimulus))
    seen = sum(((word >> bit) & 1) << cycle for cycle, word in enumerate(response))
    window = (1 << WINDOW) - 1
    start = len(stimulus) - WINDOW
    matches = []
    best = (WINDOW + 1, None)
    for delay in range(longest + 1):
        difference = ((seen >> start) ^ (applied >> (start - delay))) & window
        errors = bin(difference).count("1")
        for inverted, count in ((0, errors), (1, WINDOW - errors)):
            if count == 0:
                matches.append((delay, inverted))
            best = min(best, (count, delay))
    return matches, best


# report

def check(args, design, chain_file, out, faults_wanted):
    out.mkdir(parents=True, exist_ok=True)
    for tool in ["verilator", "openroad"]:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    for source in (design, chain_file):
        if not source.is_file():
            raise CheckError(f"{source} does not exist")

    # copies, so that a new run of the flow cannot change them midway
    snapshot = out / "design.odb"
    shutil.copyfile(design, snapshot)
    shutil.copyfile(chain_file, out / "scan_chains.txt")
    chains = read_chains(out / "scan_chains.txt")
    faults = {}
    if faults_wanted:
        broken = out / "broken.odb"
        faults = break_chains(snapshot, broken, chains, out, args.threads)
        snapshot = broken

    netlist = write_netlist(snapshot, out, args.threads)
    cells = cell_views.parse_liberty(cell_views.liberty_files())
    instances = cell_views.parse_netlist(netlist)
    used = sorted({cell for cell, _ in instances.values()})
    unknown = [cell for cell in used if cell not in cells and cell not in MACROS]
    if unknown:
        raise CheckError(f"cells without a typical Liberty view: {', '.join(unknown)}")
    models = out / "cells.v"
    models.write_text("// generated by scripts/scan_shift.py from the kit's Liberty functions\n" +
                      "".join(cell_views.cell_model(cell, cells[cell]) for cell in used if cell not in MACROS))
    trace = Trace(instances, cells, read_assigns(netlist))
    cell_of = {plain(name): cell for name, (cell, _) in instances.items()}

    binary = build_simulation(out, netlist, models, args.threads)
    longest = max(chain["length"] for chain in chains) + MARGIN
    cycles = longest + WINDOW
    stimulus, response = shift(binary, out, cycles)

    lines = [f"design {design}, chain list {chain_file}",
             f"shift at {PERIOD_NS:.0f} ns with scan_en high and clk, cfg_clk in phase, {cycles} cycles, "
             f"delays 0 to {longest} searched over the last {WINDOW} cycles", ""]
    for index, reason in faults.items():
        lines.append(f"self-test fault on chain {index}: {reason}")
    if faults:
        lines.append("")
    lines.append(f"{'chain':<7}{'clock':<9}{'length':>8}{'traced':>8}{'inv':>5}{'delay':>8}{'inv':>5}  result")
    failed = {}
    for chain in chains:
        index = chain["index"]
        flops, inversions, trace_error = trace.chain(chain["scan_in"], chain["scan_out"])
        if trace_error is None and flops != [plain(name) for name in chain["flops"]]:
            trace_error = "flops differ from the chain list"
        if trace_error is not None:
            # polarity of the listed flops alone, when the netlist path cannot be followed
            inversions = 0
            for name in chain["flops"]:
                cell = cell_of.get(plain(name))
                if cell is None:
                    raise CheckError(f"chain {index}: listed flop {plain(name)} is not in the netlist")
                outputs = [pin for pin, info in cells[cell]["pins"].items() if info["direction"] == "output"]
                if len(outputs) != 1:
                    raise CheckError(f"{cell}: scan flop without a single output")
                inversions += scan_inversion(cell, cells[cell], outputs[0])
        expected = (chain["length"], inversions % 2)
        matches, best = measure(stimulus, response, index, longest)
        reasons = []
        if len(matches) == 1 and matches[0] == expected:
            delay, inverted = matches[0]
        elif len(matches) == 1:
            delay, inverted = matches[0]
            reasons.append("wrong delay" if delay != expected[0] else "wrong polarity")
        elif matches:
            delay, inverted = "many", "-"
            reasons.append(f"{len(matches)} delays match")
        else:
            delay, inverted = "none", "-"
            reasons.append(f"no delay matches (best {best[1]} with {best[0]} of {WINDOW} bits wrong)")
        simulation_failed = bool(reasons)
        if trace_error:
            reasons.append(f"netlist trace: {trace_error}")
        if reasons:
            failed[index] = {"simulation": simulation_failed, "reasons": reasons}
        lines.append(f"{index:<7}{chain['clock']:<9}{chain['length']:>8}{len(flops):>8}{inversions:>5}"
                     f"{delay:>8}{inverted:>5}  " + ("pass" if not reasons else "FAIL " + "; ".join(reasons)))
    lines.append("")
    lines.append("length: flops in the chain list; traced: scan flops found from scan_out back to scan_in in the "
                 "netlist; inv: inverting cells on that path; delay, inv: measured in simulation")
    return failed, faults, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=pathlib.Path, default=ROOT / "build/rdh/6_final.odb",
                        help="OpenROAD database with stitched chains")
    parser.add_argument("--chains", type=pathlib.Path, help="chain list, by default scan_chains.txt beside --odb")
    parser.add_argument("--out", type=pathlib.Path, default=None)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--self-test", action="store_true",
                        help="break two chains on a copy of the database, which must fail while the others pass")
    args = parser.parse_args()

    design = args.odb.resolve()
    chain_file = (args.chains or design.parent / "scan_chains.txt").resolve()
    out = (args.out or ROOT / "build/scan" / (design.stem + ("_self_test" if args.self_test else ""))).resolve()
    started = time.time()
    try:
        failed, faults, report = check(args, design, chain_file, out, args.self_test)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan shift: FAIL cannot run: {error}")
        return 1
    print(report)
    print(f"run time {time.time() - started:.0f} s")
    print(f"scan shift: FAIL {len(failed)}" if failed else "scan shift: PASS")

    if args.self_test:
        caught = sorted(index for index, failure in failed.items() if failure["simulation"])
        if caught == sorted(faults) and sorted(failed) == sorted(faults):
            print(f"self-test: chains {' and '.join(map(str, sorted(faults)))} fail in simulation "
                  f"and the other {16 - len(faults)} pass, as they must")
            return 0
        print(f"self-test: expected failures on chains {sorted(faults)} only, "
              f"simulation failed {caught}, all failures {sorted(failed)}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
