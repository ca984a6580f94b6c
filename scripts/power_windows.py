#!/usr/bin/env python3
"""Standard-cell power of the workload's idle, quarter, spread-quarter and full windows."""

import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
NLDM = PLATFORM / "lib/NLDM"
MACRO_MODEL = ROOT / "rtl/models/fakeregfile_128x64.sv"
MACROS = {"fakeregfile_128x64"}
SCOPE = "power_dump/bench/dut"
PERIOD_NS = 1.0

WINDOWS = ["idle", "quarter", "spread_quarter", "full"]
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
GATED_MIN = 0.92
SLVT_MAX = 0.25
ANNOTATED_MIN = 0.95


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=timeout, env=env)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return pathlib.Path(log).read_text(errors="replace")


# liberty

def liberty_files():
    files = []
    for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
        for vt in ["LVT", "SLVT"]:
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} typical library in {NLDM}, found {len(found)}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = parse_cell(match.group(1), text[match.end():end])
    return cells


def parse_cell(name, body):
    cell = {"pins": {}, "ff": None, "latch": None, "clock_gate": None, "statetable": False}
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gating:
        cell["clock_gate"] = gating.group(1)
    cell["statetable"] = "statetable" in body
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        span = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", span)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", span)
        state = re.search(r"\bstate_function\s*:\s*\"([^\"]*)\"", span)
        cell["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else (state.group(1) if state else None),
            "clock": bool(re.search(r"\bclock\s*:\s*true", span)),
        }
    for kind in ["ff", "latch"]:
        group = re.search(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{{([^}}]*)\}}", body)
        if group:
            fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group.group(3)))
            cell[kind] = {"state": group.group(1), "inverse": group.group(2), **fields}
    return cell


def verilog_expression(function, cell_name):
    text = function.strip()
    if re.search(r"[\w)]\s+[\w(!]", text) or "'" in text:
        raise CheckError(f"{cell_name}: function '{function}' uses a form this script does not read")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    if cell["clock_gate"]:
        # enable latch transparent while the clock is low, as in the project's gate model
        if cell["clock_gate"] != "latch_posedge_precontrol":
            raise CheckError(f"{name}: clock gate style {cell['clock_gate']} is not modelled")
        enable = [pin for pin in ports if pin in ("ENA", "SE")]
        clock = [pin for pin, info in pins.items() if info["clock"] or pin == "CLK"]
        if sorted(enable) != ["ENA", "SE"] or clock != ["CLK"] or "GCLK" not in ports:
            raise CheckError(f"{name}: clock gate pins {ports} are not CLK, ENA, SE, GCLK")
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)
    if cell["statetable"]:
        raise CheckError(f"{name}: state table cell is not modelled")

    storage = cell["ff"] or cell["latch"]
    if storage:
        state, inverse = storage["state"], storage["inverse"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = storage.get("clear")
        preset = storage.get("preset")
        if clear:
            lines.append(f"  wire clear_active = {verilog_expression(clear, name)};")
        if preset:
            lines.append(f"  wire preset_active = {verilog_expression(preset, name)};")
        if cell["ff"]:
            lines.append(f"  wire clocked = {verilog_expression(storage['clocked_on'], name)};")
            events = ["posedge clocked"] + (["posedge clear_active"] if clear else []) + \
                     (["posedge preset_active"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            load = f"{state} <= {verilog_expression(storage['next_state'], name)};"
            assign = "<="
        else:
            lines.append(f"  wire enabled = {verilog_expression(storage['enable'], name)};")
            lines.append("  always @*")
            load = f"if (enabled) {state} = {verilog_expression(storage['data_in'], name)};"
            assign = "="
        if clear and preset:
            lines.append(f"    if (clear_active) {state} {assign} 1'b0; else if (preset_active) {state} {assign} 1'b1; else {load}")
        elif clear:
            lines.append(f"    if (clear_active) {state} {assign} 1'b0; else {load}")
        elif preset:
            lines.append(f"    if (preset_active) {state} {assign} 1'b1; else {load}")
        else:
            lines.append(f"    {load}")

    for pin in ports:
        info = pins[pin]
        if info["direction"] != "output":
            continue
        if info["function"] is None:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(info['function'], name)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# netlist

def parse_netlist(path):
    text = path.read_text()
    module = re.search(r"^module\s+rdh\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path}: no module rdh")
    body = module.group(1)
    instances = {}
    identifier = r"(?:\\\S+(?:\s|$)|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if re.fullmatch(rf"assign\s+{identifier}(\[\d+\])?\s*=\s*({identifier}(\[\d+\])?|1'b[01])", statement):
            continue
        match = re.fullmatch(rf"([A-Za-z_]\w*)\s+({identifier})\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement '{statement[:120]}'")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            connections[pin] = net.strip()
        instances[match.group(2).strip()] = (match.group(1), connections)
    return instances


def netlist_shares(instances, cells):
    """Share of flip-flops whose clock comes from a clock gate, and share of SLVT cells."""
    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell in MACROS:
            continue
        for pin, net in connections.items():
            if cells[cell]["pins"].get(pin, {}).get("direction") == "output" and net:
                drivers[net] = (name, cell)

    def clock_source(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, cell = drivers[net]
            info = cells[cell]
            if info["clock_gate"]:
                return "gate", name
            inputs = [pin for pin, pin_info in info["pins"].items() if pin_info["direction"] == "input"]
            if info["ff"] or info["latch"] or len(inputs) != 1:
                return "logic", name
            net = instances[name][1].get(inputs[0])
        return "port", net

    flops = gated = 0
    ungated = {}
    standard = slvt = 0
    for name, (cell, connections) in instances.items():
        if cell in MACROS:
            continue
        standard += 1
        slvt += cell.endswith("_SL")
        info = cells[cell]
        if not info["ff"]:
            continue
        flops += 1
        clock_pin = [pin for pin, pin_info in info["pins"].items() if pin_info["clock"]]
        if len(clock_pin) != 1:
            raise CheckError(f"{cell}: no single clock pin")
        kind, source = clock_source(connections.get(clock_pin[0]))
        if kind == "gate":
            gated += 1
        else:
            ungated[source] = ungated.get(source, 0) + 1
    return {"flops": flops, "gated": gated, "ungated": ungated, "standard": standard, "slvt": slvt}


def clock_tree_instances(instances, cells):
    """Buffers and inverters that drive only clock pins of flops, gates, macros or other tree cells."""
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if cell in MACROS:
                clock = pin in ("rclk", "wclk")
            else:
                info = cells[cell]["pins"].get(pin, {})
                if info.get("direction") != "input":
                    continue
                clock = info["clock"] or (cells[cell]["clock_gate"] and pin == "CLK")
            loads.setdefault(net, []).append((name, clock))
    tree = set()
    changed = True
    candidates = {}
    for name, (cell, connections) in instances.items():
        if cell in MACROS:
            continue
        info = cells[cell]
        inputs = [pin for pin, pin_info in info["pins"].items() if pin_info["direction"] == "input"]
        outputs = [pin for pin, pin_info in info["pins"].items() if pin_info["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not (info["ff"] or info["latch"] or info["clock_gate"]):
            candidates[name] = connections.get(outputs[0])
    while changed:
        changed = False
        for name, net in candidates.items():
            if name in tree or not loads.get(net):
                continue
            if all(clock or load in tree for load, clock in loads[net]):
                tree.add(name)
                changed = True
    return tree


# simulation

def build_simulation(out, netlist, models, threads):
    sim = out / "sim"
    if sim.exists():
        shutil.rmtree(sim)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "power_dump", "-j", str(threads),
               "--output-split", "20000", "-CFLAGS", "-O0", "--Mdir", str(sim), "-o", "power_dump",
               str(ROOT / "rtl/rdh_pkg.sv"), str(ROOT / "tb/rdh_tb.sv"), str(ROOT / "tb/power_dump.sv"),
               str(netlist), str(models), str(MACRO_MODEL)]
    run(command, out / "verilator.log", timeout=5400)
    return sim / "power_dump"


def parse_windows(log):
    lines = [line.strip() for line in log.splitlines()]
    if "BENCH PASS" not in lines or any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines):
        raise CheckError("the workload run on the netlist did not pass")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    windows = {}
    for window in WINDOWS:
        try:
            windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
        except KeyError:
            raise CheckError(f"the workload run printed no {window}_start_ns/{window}_end_ns")
        if windows[window][1] - windows[window][0] < 100 * PERIOD_NS:
            raise CheckError(f"the {window} window is shorter than 100 cycles")
    return windows


# power

def power_session(out, design, vcd, spef, estimate, threads):
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), POWER_DESIGN=str(design), POWER_OUT=str(out),
               POWER_STEP="power", POWER_SCOPE=SCOPE, POWER_VCD=str(vcd),
               POWER_INSTANCES=str(vcd.with_suffix(".instances.tsv")), POWER_WIRE_RC="1" if estimate else "0")
    if spef:
        env["POWER_SPEF"] = str(spef)
    log = run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(ROOT / "scripts/power_windows.tcl")],
              vcd.with_suffix(".power.log"), timeout=3600, env=env)
    return parse_power_log(log, vcd.with_suffix(".power.log"))


def parse_power_log(log, path):
    annotated = re.search(r"^vcd\s+(\d+)", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
    groups = re.search(r"^POWER groups (.*)$", log, re.M)
    if not (annotated and unannotated and groups):
        raise CheckError(f"{path}: no annotation counts or power groups in the log")
    values = [float(value) for value in groups.group(1).split()]
    if len(values) != 24:
        raise CheckError(f"{path}: power groups line has {len(values)} values, not 24")
    group = {name: values[4 * index:4 * index + 4] for index, name in
             enumerate(["total", "sequential", "combinational", "clock", "macro", "pad"])}
    vcd_count, missing = int(annotated.group(1)), int(unannotated.group(1))
    clock = re.findall(r"STA-145[23]\] (.*)", log)
    return {"groups": group, "annotated": vcd_count / max(1, vcd_count + missing), "unannotated": missing,
            "clock": clock}


def categorize(path, instances, cells, tree):
    parts = {name: [0.0, 0.0, 0.0] for name in ["clock tree", "clock gates", "flip-flops", "logic", "macros"]}
    seen = 0
    names = {name.replace("\\", "").strip(): name for name in instances}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: unparsed line '{line[:100]}'")
        name, cell = names.get(fields[0].replace("\\", "")), fields[1]
        if cell not in cells and cell not in MACROS and not any(float(value) for value in fields[2:]):
            continue
        if name is None:
            raise CheckError(f"{path}: instance {fields[0]} is not in the simulated netlist")
        seen += 1
        if cell in MACROS:
            part = "macros"
        elif cells[cell]["clock_gate"]:
            part = "clock gates"
        elif cells[cell]["ff"] or cells[cell]["latch"]:
            part = "flip-flops"
        elif name in tree:
            part = "clock tree"
        else:
            part = "logic"
        for index in range(3):
            parts[part][index] += float(fields[2 + index])
    if seen != len(instances):
        raise CheckError(f"{path}: {seen} instances reported, netlist has {len(instances)}")
    return parts


def last_time_stamp(vcd):
    with open(vcd, "rb") as stream:
        size = stream.seek(0, os.SEEK_END)
        length = 1 << 20
        while True:
            stream.seek(max(0, size - length))
            tail = stream.read()
            stamps = re.findall(rb"^#(\d+)$", tail, re.M)
            if stamps:
                return tail, int(stamps[-1])
            if length >= size:
                raise CheckError(f"{vcd} has no time stamp")
            length *= 4


def end_of_window(vcd, end_ns):
    """Drop the empty time stamp that $finish leaves after the window's last edge."""
    end_ps = round(end_ns * 1000)
    tail, last = last_time_stamp(vcd)
    if last > end_ps:
        stripped = tail.rstrip(b"\n")
        if not re.fullmatch(rb"#\d+", stripped[stripped.rfind(b"\n") + 1:]):
            raise CheckError(f"{vcd} changes after the window end")
        os.truncate(vcd, os.path.getsize(vcd) - len(tail) + stripped.rfind(b"\n") + 1)
        tail, last = last_time_stamp(vcd)
    if last != end_ps:
        raise CheckError(f"{vcd} ends at {last} ps, not at the window end {end_ps} ps")


def rebase_window(vcd, start_ns):
    """Shift the dump so that the window starts at time 0.

    The timer takes a net that never changes in a dump as holding its value from time 0, so
    with the window's own start time a net held at 1 read a static probability of the end
    time over the window length (4.9 for the idle window). State-dependent internal power
    and leakage then came out wrong, negative for some cells."""
    start_ps = round(start_ns * 1000)
    rebased = vcd.with_suffix(".rebased")
    first = None
    with open(vcd) as reader, open(rebased, "w") as writer:
        for line in reader:
            if line[:1] == "#" and line[1:].strip().isdigit():
                stamp = int(line[1:])
                if first is None:
                    first = stamp
                    if first == 0:
                        break
                    if first != start_ps:
                        raise CheckError(f"{vcd} starts at {first} ps, not at the window start {start_ps} ps")
                line = f"#{stamp - start_ps}\n"
            writer.write(line)
    if first is None:
        raise CheckError(f"{vcd} has no time stamp")
    if first == 0:
        rebased.unlink()
    else:
        rebased.replace(vcd)


# fabricated idle window with every gated clock running, for the self-test

def open_gates_vcd(source, target, instances, cells):
    gate_names = {name.replace("\\", "").strip() for name, (cell, _) in instances.items()
                  if cell in cells and cells[cell]["clock_gate"]}
    clock_code = None
    gate_codes = set()
    scope = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"]:
                if words[4] == "GCLK" and scope and scope[-1] in gate_names:
                    gate_codes.add(words[3])
                if words[4] == "clk" and "/".join(scope) == SCOPE:
                    clock_code = words[3]
            writer.write(line)
            if words[:1] == ["$enddefinitions"]:
                break
        if clock_code is None or not gate_codes:
            raise CheckError(f"{source}: no clk or clock gate outputs found")
        for line in reader:
            code = line[1:].strip() if line[:1] in "01xz" else None
            if code in gate_codes:
                continue
            writer.write(line)
            if code == clock_code:
                for gate in gate_codes:
                    writer.write(f"{line[0]}{gate}\n")


# report

def power_table(results):
    rows = []
    for window in WINDOWS:
        group = results[window]["groups"]
        cells_only = [group["total"][index] - group["macro"][index] - group["pad"][index] for index in range(4)]
        results[window]["cells"] = cells_only[3]
        rows.append((window, cells_only, group["macro"][3]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path, help="gate-level Verilog of rdh")
    source.add_argument("--odb", type=pathlib.Path, help="OpenROAD database of rdh")
    parser.add_argument("--spef", type=pathlib.Path, help="extracted parasitics")
    parser.add_argument("--estimate", action="store_true",
                        help="wire RC estimated from placement (the default for a database without --spef)")
    parser.add_argument("--out", type=pathlib.Path, default=None)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--reuse", action="store_true", help="reuse the simulation and dumps already in --out")
    parser.add_argument("--self-test", action="store_true",
                        help="also run the idle window with every gated clock running, which must fail")
    parser.add_argument("--reports", type=pathlib.Path, default=None,
                        help="folder for the idle, quarter-load and full-load power reports")
    args = parser.parse_args()

    started = time.time()
    try:
        failures, report = check(args)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"power check: FAIL cannot run: {error}")
        return 1
    print(report)
    print(f"run time {time.time() - started:.0f} s")
    if args.reports and not args.self_test:
        args.reports.mkdir(parents=True, exist_ok=True)
        for window, text in window_reports(args, report).items():
            (args.reports / f"rdh_power_{window}.rpt").write_text(text)
    if args.self_test:
        print("power check: FAIL " + "; ".join(failures) if failures else "power check: PASS")
        if any(failure.startswith("idle/full") for failure in failures):
            print("self-test: the idle window with every gated clock running fails, as it must")
            return 0
        print("self-test: the idle window with every gated clock running was not caught")
        return 1
    if failures:
        print("power check: FAIL " + "; ".join(failures))
        return 1
    print("power check: PASS")
    return 0


def check(args):
    design = args.odb or args.netlist
    if not design.is_file():
        raise CheckError(f"{design} does not exist")
    if args.spef and not args.spef.is_file():
        raise CheckError(f"{args.spef} does not exist")
    for tool in ["verilator", "openroad"]:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    estimate = args.estimate or (args.odb is not None and args.spef is None)
    if args.netlist and estimate:
        raise CheckError("a netlist without placement has no wire estimate")
    out = (args.out or ROOT / "build/power" / design.stem).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # flat netlist and cell models, from a copy so that a new run of the flow cannot change it midway
    snapshot = out / ("design" + design.suffix)
    netlist = out / "netlist.v"
    if not (args.reuse and netlist.exists() and snapshot.exists()):
        shutil.copyfile(design, snapshot)
        env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), POWER_DESIGN=str(snapshot), POWER_OUT=str(out),
                   POWER_STEP="netlist")
        run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(ROOT / "scripts/power_windows.tcl")],
            out / "netlist.log", timeout=1800, env=env)
    cells = parse_liberty(liberty_files())
    instances = parse_netlist(netlist)
    used = sorted({cell for cell, _ in instances.values()})
    unknown = [cell for cell in used if cell not in cells and cell not in MACROS]
    if unknown:
        raise CheckError(f"cells without a typical Liberty view: {', '.join(unknown)}")
    models = out / "cells.v"
    models.write_text("// generated by scripts/power_windows.py from the kit's Liberty functions\n" +
                      "".join(cell_model(cell, cells[cell]) for cell in used if cell not in MACROS))
    shares = netlist_shares(instances, cells)
    tree = clock_tree_instances(instances, cells)

    # netlist simulation of the workload, then one dump per window
    binary = out / "sim/power_dump"
    if not (args.reuse and binary.exists()):
        binary = build_simulation(out, netlist, models, args.threads)
    workload = ["+test=workload", f"+period_ns={PERIOD_NS}"]
    if not (args.reuse and (out / "workload.log").exists()):
        run([str(binary)] + workload, out / "workload.log", timeout=3600)
    windows = parse_windows((out / "workload.log").read_text())

    def dump(window):
        vcd = out / f"{window}.vcd"
        start, end = windows[window]
        if args.reuse and vcd.exists():
            rebase_window(vcd, start)
            return vcd
        log = run([str(binary)] + workload + [f"+dump_file={vcd}", f"+dump_from_ns={start}", f"+dump_to_ns={end}"],
                  out / f"{window}.sim.log", timeout=3600)
        if not re.search(rf"^FIGURE {window}_end_ns {end:.3f}$", log, re.M):
            raise CheckError(f"the {window} dump run did not repeat the window of the workload run")
        if not vcd.exists() or vcd.stat().st_size == 0:
            raise CheckError(f"no dump for the {window} window")
        end_of_window(vcd, windows[window][1])
        rebase_window(vcd, start)
        return vcd

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        vcds = dict(zip(WINDOWS, pool.map(dump, WINDOWS)))

    if args.self_test:
        fake = out / "idle_open_gates.vcd"
        open_gates_vcd(vcds["idle"], fake, instances, cells)
        vcds["idle"] = fake

    # power of each window
    session_threads = max(1, args.threads // 4)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {window: pool.submit(power_session, out, snapshot, vcds[window], args.spef,
                                       estimate, session_threads) for window in WINDOWS}
        results = {window: future.result() for window, future in futures.items()}

    return evaluate(args, design, estimate, windows, shares, results, instances, cells, tree, vcds)


def evaluate(args, design, estimate, windows, shares, results, instances, cells, tree, vcds):
    failures = []
    lines = []
    parasitics = f"SPEF {args.spef}" if args.spef else ("estimated wire RC (placement)" if estimate else "none")
    lines.append(f"design {design}, parasitics {parasitics}, typical corner, clk {PERIOD_NS:.1f} ns")
    lines.append("activity: zero-delay simulation of the netlist itself running the workload, "
                 "one dump per window (glitches not counted)")
    if args.self_test:
        lines.append("self-test: the idle dump is altered so that every clock gate output follows clk")
    lines.append("ratios and limits are on standard cells only, the macros are listed beside them")
    lines.append("")
    lines.append(f"{'window':<16}{'from ns':>10}{'to ns':>10}{'internal':>10}{'switching':>10}{'leakage':>10}"
                 f"{'cells mW':>10}{'macros mW':>10}{'annotated':>11}")
    for window, cells_only, macro in power_table(results):
        start, end = windows[window]
        annotated = results[window]["annotated"]
        lines.append(f"{window:<16}{start:>10.1f}{end:>10.1f}" +
                     "".join(f"{value * 1e3:>10.3f}" for value in cells_only) +
                     f"{macro * 1e3:>10.3f}{annotated * 100:>10.1f}%")
        for warning in results[window]["clock"][:2]:
            failures.append(f"{window}: {warning}")
        if annotated < ANNOTATED_MIN:
            failures.append(f"{window} activity annotated on {annotated * 100:.1f}% of pins "
                            f"(at least {ANNOTATED_MIN * 100:.0f}%)")
    lines.append("")

    full = results["full"]["cells"]
    ratios = [("idle/full", results["idle"]["cells"] / full, IDLE_LIMIT),
              ("quarter/full", results["quarter"]["cells"] / full, QUARTER_LIMIT),
              ("spread_quarter/full", results["spread_quarter"]["cells"] / full, None)]
    for name, value, limit in ratios:
        verdict = "reported only" if limit is None else (f"limit {limit * 100:.0f}%, " +
                                                         ("ok" if value <= limit else "over"))
        lines.append(f"{name:<22}{value * 100:6.1f}%   {verdict}")
        if limit is not None and value > limit:
            failures.append(f"{name} {value * 100:.1f}% > {limit * 100:.0f}%")

    gated = shares["gated"] / max(1, shares["flops"])
    slvt = shares["slvt"] / max(1, shares["standard"])
    lines.append(f"{'gated flip-flops':<22}{gated * 100:6.1f}%   {shares['gated']} of {shares['flops']}, "
                 f"at least {GATED_MIN * 100:.0f}%")
    lines.append(f"{'SLVT cells':<22}{slvt * 100:6.1f}%   {shares['slvt']} of {shares['standard']} standard cells, "
                 f"at most {SLVT_MAX * 100:.0f}%")
    if shares["ungated"]:
        biggest = sorted(shares["ungated"].items(), key=lambda item: -item[1])[:4]
        lines.append("ungated clock sources: " + ", ".join(f"{source} ({count})" for source, count in biggest))
    if gated < GATED_MIN:
        failures.append(f"gated flip-flops {gated * 100:.1f}% < {GATED_MIN * 100:.0f}%")
    if slvt > SLVT_MAX:
        failures.append(f"SLVT cells {slvt * 100:.1f}% > {SLVT_MAX * 100:.0f}%")

    # breakdown by kind of cell
    lines.append("")
    lines.append(f"{'mW':<16}" + "".join(f"{window:>16}" for window in WINDOWS))
    breakdown = {window: categorize(vcds[window].with_suffix(".instances.tsv"), instances, cells, tree)
                 for window in WINDOWS}
    for part in ["clock tree", "clock gates", "flip-flops", "logic", "macros"]:
        lines.append(f"{part:<16}" + "".join(f"{sum(breakdown[window][part]) * 1e3:>16.3f}" for window in WINDOWS))
    lines.append(f"clock tree: {len(tree)} buffers and inverters that drive only clock pins")

    # standard cells by part of the design, clock buffers under the unit that they clock
    import power_parts
    try:
        design = power_parts.Design(vcds["full"].parent / "netlist.v", cells)
        parts = power_parts.classify(design, tree)
        windows = {window: power_parts.read_window(vcds[window].with_suffix(".instances.tsv"), design, parts)
                   for window in WINDOWS}
    except (power_parts.PartsError, power_parts.power_windows.CheckError) as error:
        raise CheckError(f"power by part: {error}")
    lines.append("")
    lines.append(power_parts.table(design, parts, windows))
    return failures, "\n".join(lines)


# one report a window: the window's row, its parts by kind of cell and its ratio to full load
REPORT_WINDOWS = {"idle": "idle", "quarter": "quarter load", "full": "full load"}


def window_reports(args, report):
    lines = report.split("\n")
    header = lines[:lines.index("")]
    table = next(index for index, line in enumerate(lines) if line.startswith("window "))
    kinds = next(index for index, line in enumerate(lines) if line.startswith("mW "))
    columns = lines[kinds].split()[1:]
    reports = {}
    for window, title in REPORT_WINDOWS.items():
        text = [f"# generated by scripts/power_windows.py ({' '.join(sys.argv[1:])})",
                f"power report, {title} window", ""] + header + [""]
        text.append(lines[table])
        text += [line for line in lines[table + 1:] if line.split()[:1] == [window]]
        text.append("")
        ratio = [line for line in lines if line.startswith(f"{window}/full ")]
        if ratio:
            text += ratio + [""]
        column = columns.index(window)
        text.append(f"{'mW':<16}{window:>16}")
        for line in lines[kinds + 1:kinds + 6]:
            part = line[:16]
            values = line[16:].split()
            if len(values) != len(columns):
                raise CheckError(f"unparsed line in the breakdown: {line}")
            text.append(f"{part}{values[column]:>16}")
        reports[window] = "\n".join(text) + "\n"
    return reports


if __name__ == "__main__":
    sys.exit(main())
