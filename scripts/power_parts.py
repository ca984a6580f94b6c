#!/usr/bin/env python3
"""Standard-cell power of the workload's windows by part of the design.

Reads the folder that power_windows.py wrote (netlist.v and one WINDOW.instances.tsv a window)
and sorts every cell into a part: the clock tree above and below the gates, the gates, balance
and macro clock buffers, flip-flops and logic by unit, and hold buffers by the kind of path
that they delay. Clock buffers count under the unit whose registers they clock."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_windows  # noqa: E402

WINDOWS = power_windows.WINDOWS
MACROS = power_windows.MACROS
BUFFER_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")

# units of the kept hierarchy and of the flattened small modules, by name
UNITS = [
    ("port buffers", re.compile(r"^g_port\.u_buffer\b")),
    ("merge trees", re.compile(r"^g_tree\.u_tree\b")),
    ("combine", re.compile(r"^u_combine\b")),
    ("crossbar", re.compile(r"^u_crossbar\b")),
    ("banks", re.compile(r"^g_bank\.u_bank\b")),
    ("result port", re.compile(r"^u_result\b")),
    ("register port", re.compile(r"^(u_regs|u_cfg_reset|u_cfg_sync|g_cfg_sync)\b")),
    ("status and reset", re.compile(r"^(u_core_status|u_core_reset|u_core_sync|g_core_sync|u_status)\b")),
]


class PartsError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def unit_of_name(name):
    """Unit from an instance name, or None where the name carries none (top-level glue, repair cells)."""
    text = plain(name)
    scope = text.split("/")[0] if "/" in text else text
    scope = re.sub(r"\[\d+\]", "", scope)
    for unit, pattern in UNITS:
        if pattern.match(scope):
            return unit
    return None


def bits(net):
    """Nets of a connection, with a bus concatenation split into its bits."""
    net = net.strip()
    if net.startswith("{"):
        return [plain(part) for part in net[1:-1].split(",") if part.strip()]
    return [plain(net)] if net else []


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = power_windows.parse_netlist(netlist)
        self.ports = self.read_ports(netlist)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = self.direction(cell, pin)
                for bit in bits(net):
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    elif direction == "input":
                        self.loads[bit].append((name, pin))

    @staticmethod
    def read_ports(netlist):
        ports = {}
        text = netlist.read_text()
        module = re.search(r"^module\s+rdh\b(.*?)^endmodule", text, re.S | re.M)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                                  module.group(1), re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = direction
                else:
                    ports[name] = direction
        if not ports:
            raise PartsError(f"{netlist}: no ports of rdh")
        return ports

    def direction(self, cell, pin):
        if cell in MACROS:
            return "output" if pin.endswith("_out") else "input"
        info = self.cells[cell]["pins"].get(pin)
        if info is None:
            raise PartsError(f"{cell} has no pin {pin}")
        return info["direction"]

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in MACROS:
            return "macro"
        info = self.cells[cell]
        if info["clock_gate"]:
            return "gate"
        if info["ff"] or info["latch"]:
            return "register"
        if BUFFER_CELLS.match(cell):
            return "buffer"
        return "logic"

    def output_nets(self, name):
        cell, connections = self.instances[name]
        return [bit for pin, net in connections.items() if self.direction(cell, pin) == "output" for bit in bits(net)]

    def input_net(self, name, pin):
        return bits(self.instances[name][1].get(pin, ""))


def register_unit(design, name):
    unit = unit_of_name(name)
    return unit if unit else "top-level logic"


def clock_tree_parts(design, tree):
    """Place of each clock tree cell (above or below the gates) and the unit of its registers."""
    below = {}
    for name in tree:
        seen = set()
        net = design.input_net(name, "A")
        place = "above"
        while net and net[0] not in seen:
            seen.add(net[0])
            source = design.driver.get(net[0])
            if source is None:
                break
            kind = design.kind(source[0])
            if kind == "gate":
                place = "below"
                break
            if source[0] not in tree:
                break
            net = design.input_net(source[0], "A")
        below[name] = place

    units = {}

    def sink_units(name, memo):
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        memo[name] = counts
        for net in design.output_nets(name):
            for load, _ in design.loads.get(net, []):
                if load in tree or design.kind(load) == "gate":
                    counts.update(sink_units(load, memo))
                else:
                    counts[register_unit(design, load) if design.kind(load) != "macro" else "banks"] += 1
        return counts

    memo = {}
    for name in tree:
        counts = sink_units(name, memo)
        if not counts:
            units[name] = "no registers"
        elif len(counts) == 1:
            units[name] = next(iter(counts))
        else:
            units[name] = "shared trunk"
    return below, units


def hold_path_kind(design, name):
    """Kind of path that a hold buffer delays, from the ends of its buffer chain."""
    net = design.input_net(name, "A")
    seen = set()
    source = None
    while net and net[0] not in seen:
        seen.add(net[0])
        if net[0] in design.ports:
            source = ("port", net[0])
            break
        driver = design.driver.get(net[0])
        if driver is None:
            source = ("undriven", net[0])
            break
        if design.kind(driver[0]) != "buffer":
            source = (design.kind(driver[0]), driver[0])
            break
        net = design.input_net(driver[0], "A")

    sinks = []
    stack = list(design.output_nets(name))
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in design.ports:
            sinks.append(("port", net, None))
        for load, pin in design.loads.get(net, []):
            if design.kind(load) == "buffer":
                stack.extend(design.output_nets(load))
            else:
                sinks.append((design.kind(load), load, pin))

    if source and source[0] == "port":
        return "PE input ports" if source[1].startswith("pe_") else "other input ports"
    if source and source[0] == "macro":
        return "bank read data"
    if sinks and all(kind == "register" and pin == "SI" for kind, _, pin in sinks):
        return "scan stitching"
    sinks = [sink for sink in sinks if sink[2] != "SI"]
    if any(kind == "macro" for kind, _, _ in sinks):
        return "macro write data"
    units = {register_unit(design, load) for kind, load, _ in sinks if kind in ("register", "logic", "gate")}
    units.discard("top-level logic")
    origin = register_unit(design, source[1]) if source and source[0] in ("register", "logic") else None
    if len(units) == 1:
        target = units.pop()
        return f"{origin} to {target}" if origin and origin not in ("top-level logic", target) else f"within {target}"
    return "other, mixed units"


def logic_unit(design, name, memo):
    """Unit of an unnamed logic cell: the unit of the registers, gates or macros that it feeds."""
    if name in memo:
        return memo[name]
    memo[name] = None
    counts = collections.Counter()
    stack = [(net, 0) for net in design.output_nets(name)]
    visited = set()
    while stack and sum(counts.values()) < 8:
        net, depth = stack.pop()
        if net in visited or depth > 12:
            continue
        visited.add(net)
        if net in design.ports:
            counts["ports"] += 1
        for load, _ in design.loads.get(net, []):
            kind = design.kind(load)
            if kind == "macro":
                counts["banks"] += 1
            elif kind in ("register", "gate"):
                counts[register_unit(design, load)] += 1
            else:
                unit = unit_of_name(load)
                if unit:
                    counts[unit] += 1
                else:
                    stack.extend((out, depth + 1) for out in design.output_nets(load))
    unit = counts.most_common(1)[0][0] if counts else "top-level logic"
    if unit == "ports":
        unit = "top-level logic"
    memo[name] = unit
    return unit


def classify(design, tree):
    below, tree_units = clock_tree_parts(design, tree)
    parts = {}
    memo = {}
    for name, (cell, _) in design.instances.items():
        text = plain(name)
        leaf = text.split("/")[-1]
        kind = design.kind(name)
        if kind == "macro":
            parts[name] = ("macros", "macros", "banks")
        elif kind == "gate":
            parts[name] = ("clock", "clock gates", register_unit(design, name))
        elif name in tree:
            if leaf.startswith("clock_balance_"):
                part = f"balance buffers {below[name]} the gates"
            elif re.search(r"_[rw]clk_buffer\d*$", leaf):
                part = "macro clock buffers"
            else:
                part = f"clock tree {below[name]} the gates"
            parts[name] = ("clock", part, tree_units[name])
        elif kind == "register":
            parts[name] = ("registers", "flip-flops", register_unit(design, name))
        elif leaf.startswith("hold") and cell.startswith("HB"):
            parts[name] = ("hold", "hold buffers: " + hold_path_kind(design, name), None)
        elif leaf.startswith("tree_scan_en"):
            parts[name] = ("logic", "scan enable tree", None)
        elif re.match(r"(eco_tie_|TIE)", leaf) or cell.startswith("TIE"):
            parts[name] = ("logic", "tie cells", None)
        elif re.match(r"(input|output|eco_port_)\d*", leaf):
            parts[name] = ("logic", "I/O buffers", None)
        else:
            unit = unit_of_name(name) or logic_unit(design, name, memo)
            parts[name] = ("logic", "logic", unit)
    return parts


def read_window(path, design, parts):
    sums = collections.defaultdict(float)
    names = {plain(name): name for name in design.instances}
    seen = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise PartsError(f"{path}: unparsed line '{line[:100]}'")
        name = names.get(plain(fields[0]))
        if name is None:
            if any(float(value) for value in fields[2:]):
                raise PartsError(f"{path}: {fields[0]} draws power and is not in the netlist")
            continue
        seen += 1
        sums[parts[name]] += float(fields[5])
    if seen != len(design.instances):
        raise PartsError(f"{path}: {seen} instances reported, netlist has {len(design.instances)}")
    return sums


def table(design, parts, windows):
    counts = collections.Counter(parts.values())
    lines = []

    def row(label, keys, count=None):
        count = sum(counts[key] for key in keys) if count is None else count
        values = [sum(windows[window].get(key, 0.0) for key in keys) * 1e3 for window in WINDOWS]
        lines.append(f"{label:<44}{count:>8}" + "".join(f"{value:>10.3f}" for value in values))

    header = f"{'part, mW':<44}{'cells':>8}" + "".join(f"{window.replace('spread_', 'spread '):>10}"
                                                      for window in WINDOWS)
    groups = collections.OrderedDict()
    for key in parts.values():
        groups.setdefault(key[0], set()).add(key)

    lines.append(header)
    standard = [key for key in counts if key[0] != "macros"]
    row("standard cells", standard)
    lines.append("")

    lines.append("clock")
    for part in ["clock tree above the gates", "balance buffers above the gates", "clock gates",
                 "clock tree below the gates", "balance buffers below the gates", "macro clock buffers"]:
        row("  " + part, [key for key in counts if key[1] == part])
    lines.append("registers")
    row("  flip-flops", [key for key in counts if key[0] == "registers"])
    lines.append("hold buffers")
    for part in sorted({key[1] for key in counts if key[0] == "hold"}, key=lambda part: -counts_by(counts, part)):
        row("  " + part.replace("hold buffers: ", ""), [key for key in counts if key[1] == part])
    lines.append("other logic")
    for part in ["I/O buffers", "tie cells", "scan enable tree"]:
        row("  " + part, [key for key in counts if key[1] == part])
    row("  logic of the units", [key for key in counts if key[1] == "logic"])
    lines.append("")

    lines.append(f"{'unit, mW':<44}{'cells':>8}" + "".join(f"{window.replace('spread_', 'spread '):>10}"
                                                          for window in WINDOWS))
    units = sorted({key[2] for key in counts if key[2] and key[0] != "macros"},
                   key=lambda unit: -sum(windows["full"].get(key, 0.0) for key in counts if key[2] == unit))
    for unit in units:
        row(unit, [key for key in counts if key[2] == unit and key[0] != "macros"])
        row("  clock tree, gates and balance", [key for key in counts if key[2] == unit and key[0] == "clock"])
        row("  flip-flops", [key for key in counts if key[2] == unit and key[0] == "registers"])
        row("  logic", [key for key in counts if key[2] == unit and key[0] == "logic"])
    row("macros, beside the standard cells", [key for key in counts if key[0] == "macros"])
    return "\n".join(lines)


def counts_by(counts, part):
    return sum(count for key, count in counts.items() if key[1] == part)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="output folder of power_windows.py")
    args = parser.parse_args()
    try:
        netlist = args.folder / "netlist.v"
        for path in [netlist] + [args.folder / f"{window}.instances.tsv" for window in WINDOWS]:
            if not path.is_file():
                raise PartsError(f"{path} does not exist")
        cells = power_windows.parse_liberty(power_windows.liberty_files())
        design = Design(netlist, cells)
        tree = power_windows.clock_tree_instances(design.instances, cells)
        parts = classify(design, tree)
        windows = {window: read_window(args.folder / f"{window}.instances.tsv", design, parts)
                   for window in WINDOWS}
    except (PartsError, power_windows.CheckError, OSError) as error:
        print(f"power parts: FAIL cannot run: {error}")
        return 1
    print(f"power by part, typical corner, from {args.folder}")
    print(table(design, parts, windows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
