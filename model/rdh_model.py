from collections import deque
from dataclasses import dataclass

TAG_BITS = 9
TOTAL_BITS = 5
LANE_BITS = 32
LANES = 4
PORTS = 16
BANKS = 4
TAGS = 1 << TAG_BITS
MAX_TOTAL = (1 << TOTAL_BITS) - 1
LANE_MASK = (1 << LANE_BITS) - 1
WORD_MASK = 0xFFFFFFFF

ID_VALUE = 0x52444801
PORT_ENABLE_RESET = 0xFFFF

ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_ERROR = 0x02
ADDR_FLITS = 0x03
ADDR_RESULTS = 0x04
ADDR_OPEN_TAGS = 0x05
ADDR_PORT_ENABLE = 0x06
ADDR_COUNT = 64
SNAPSHOT_ADDRS = (ADDR_ERROR, ADDR_FLITS, ADDR_RESULTS, ADDR_OPEN_TAGS)

ZERO_TOTAL_ERROR = 0x1
WEIGHT_ERROR = 0x2
ERROR_BITS = ZERO_TOTAL_ERROR | WEIGHT_ERROR
ERROR_TAG_SHIFT = 16


@dataclass(frozen=True)
class Flit:
    tag: int
    total: int
    weight: int
    lanes: tuple

    def __post_init__(self):
        if not 0 <= self.tag < TAGS:
            raise ValueError(f"tag {self.tag} out of range")
        if not 0 <= self.total <= MAX_TOTAL:
            raise ValueError(f"total {self.total} out of range")
        if not 1 <= self.weight <= MAX_TOTAL:
            raise ValueError(f"weight {self.weight} out of range")
        if len(self.lanes) != LANES or any(not 0 <= lane <= LANE_MASK for lane in self.lanes):
            raise ValueError(f"bad lanes {self.lanes}")

    @property
    def bank(self):
        return bank_of(self.tag)


@dataclass(frozen=True)
class Result:
    tag: int
    lanes: tuple


def bank_of(tag):
    return tag & (BANKS - 1)


def entry_of(tag):
    return tag >> 2


def add_lanes(first, second):
    return tuple((a + b) & LANE_MASK for a, b in zip(first, second))


def pack_lanes(lanes):
    data = 0
    for index, lane in enumerate(lanes):
        data |= (lane & LANE_MASK) << (LANE_BITS * index)
    return data


def unpack_lanes(data):
    return tuple((data >> (LANE_BITS * index)) & LANE_MASK for index in range(LANES))


def can_merge(first, second):
    return (first.tag == second.tag
            and first.total == second.total
            and first.weight + second.weight <= first.total)


def merge(first, second):
    if not can_merge(first, second):
        raise ValueError(f"flits {first} and {second} do not merge")
    return Flit(first.tag, first.total, first.weight + second.weight,
                add_lanes(first.lanes, second.lanes))


def error_value(bits, first_tag):
    if bits == 0:
        return 0
    return (first_tag << ERROR_TAG_SHIFT) | bits


class RdhModel:

    def __init__(self):
        self.core_in_reset = False
        self.cfg_in_reset = False
        self.port_enable = PORT_ENABLE_RESET
        self._clear_core()

    def _clear_core(self):
        self.remaining = [0] * TAGS
        self.sums = [(0,) * LANES] * TAGS
        self.error_bits = 0
        self.first_tag = 0
        self.flits = 0
        self.results = 0
        self.pending = deque()

    # resets

    def set_core_reset(self, active):
        self.core_in_reset = active
        if active:
            self._clear_core()

    def set_cfg_reset(self, active):
        self.cfg_in_reset = active
        if active:
            self.port_enable = PORT_ENABLE_RESET

    # pe ports

    def port_ready(self, port):
        if not 0 <= port < PORTS:
            raise ValueError(f"port {port} out of range")
        return not self.core_in_reset and bool((self.port_enable >> port) & 1)

    def accept(self, port, tag, total, lanes):
        if not self.port_ready(port):
            return None
        flit = Flit(tag, total, 1, tuple(lanes))
        self.flits = (self.flits + 1) & WORD_MASK
        return flit

    # bank update, one core cycle

    def update(self, arrivals=(), clear_mask=0):
        if self.core_in_reset:
            if arrivals:
                raise RuntimeError("flit reached a bank during core reset")
            return []

        banks = [flit.bank for flit in arrivals]
        if len(set(banks)) != len(banks):
            raise ValueError("a bank takes one flit per cycle")

        releases = []
        new_errors = 0
        error_tag = None
        for flit in sorted(arrivals, key=lambda item: item.bank):
            result, error = self._bank_update(flit)
            if result is not None:
                releases.append(result)
            if error and error_tag is None:
                error_tag = flit.tag
            new_errors |= error

        # clear first, so a new error in the same cycle stays set
        kept = self.error_bits & ~clear_mask & ERROR_BITS
        if new_errors and kept == 0:
            self.first_tag = error_tag
        self.error_bits = kept | new_errors

        self.pending.extend(releases)
        return releases

    def _bank_update(self, flit):
        remaining = self.remaining[flit.tag]
        is_open = remaining != 0
        error = 0
        if flit.total == 0:
            error = ZERO_TOTAL_ERROR
        elif is_open and flit.weight > remaining:
            error = WEIGHT_ERROR
        elif not is_open and flit.weight > flit.total:
            error = WEIGHT_ERROR

        if is_open:
            total_sum = add_lanes(self.sums[flit.tag], flit.lanes)
        else:
            total_sum = flit.lanes
        self.sums[flit.tag] = total_sum

        if error:
            self.remaining[flit.tag] = 0
            return Result(flit.tag, total_sum), error

        if is_open:
            self.remaining[flit.tag] = remaining - flit.weight
        else:
            self.remaining[flit.tag] = flit.total - flit.weight
        if self.remaining[flit.tag] == 0:
            return Result(flit.tag, total_sum), 0
        return None, 0

    def send(self, port, tag, total, lanes):
        flit = self.accept(port, tag, total, lanes)
        if flit is None:
            return None
        return self.update([flit])

    # result port

    def deliver(self):
        if self.core_in_reset or not self.pending:
            return None
        self.results = (self.results + 1) & WORD_MASK
        return self.pending.popleft()

    def deliver_all(self):
        delivered = []
        while self.pending and not self.core_in_reset:
            delivered.append(self.deliver())
        return delivered

    # status

    def open_tags(self):
        return sum(1 for remaining in self.remaining if remaining != 0)

    def is_open(self, tag):
        return self.remaining[tag] != 0

    def error_register(self):
        return error_value(self.error_bits, self.first_tag)

    # register port, None when cfg_ack never comes

    def read(self, addr):
        if not 0 <= addr < ADDR_COUNT:
            raise ValueError(f"address {addr} out of range")
        if self.cfg_in_reset:
            return None
        if addr in SNAPSHOT_ADDRS and self.core_in_reset:
            return 0
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return int(self.core_in_reset)
        if addr == ADDR_ERROR:
            return self.error_register()
        if addr == ADDR_FLITS:
            return self.flits
        if addr == ADDR_RESULTS:
            return self.results
        if addr == ADDR_OPEN_TAGS:
            return self.open_tags()
        if addr == ADDR_PORT_ENABLE:
            return self.port_enable
        return 0

    def write(self, addr, value):
        if not 0 <= addr < ADDR_COUNT:
            raise ValueError(f"address {addr} out of range")
        if self.cfg_in_reset:
            return False
        value &= WORD_MASK
        if addr == ADDR_ERROR and not self.core_in_reset:
            self.update([], clear_mask=value & ERROR_BITS)
        elif addr == ADDR_PORT_ENABLE:
            self.port_enable = value & 0xFFFF
        return True
