#!/usr/bin/env python3
"""Floorplan, routing layer and scan checks of the rdh layout against the specification."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import traceback
from collections import defaultdict

try:
    import odb
except ImportError:
    odb = None

ROOT = pathlib.Path(__file__).resolve().parent.parent
OPENROAD = os.environ.get("OPENROAD", "openroad")
SCRATCH = ROOT / "build/fpcheck"

MACRO_MASTER = "fakeregfile_128x64"
SIGNAL_LAYERS = ("M2", "M6")
RESERVED_OFFSET = 0.016
RESERVED_PITCH = 0.192
UTILIZATION_RANGE = (44.0, 48.0)
MAX_ASPECT = 1.2
CHAINS = 16
BALANCE = 0.10
SHOWN_PER_GROUP = 20

BUSES = {
    "pe_valid": 16, "pe_ready": 16, "pe_tag": 144, "pe_count": 80, "pe_data": 2048,
    "res_tag": 9, "res_data": 128,
    "cfg_addr": 6, "cfg_wdata": 32, "cfg_rdata": 32,
    "scan_in": 16, "scan_out": 16,
}
SINGLES = ["clk", "rst_n", "res_valid", "res_ready", "cfg_clk", "cfg_rst_n", "cfg_req",
           "cfg_write", "cfg_ack", "scan_en"]
PE_BITS = {"pe_valid": 1, "pe_ready": 1, "pe_tag": 9, "pe_count": 5, "pe_data": 128}
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "COVER")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?(\$.*)?$")
BANK = re.compile(r"g_bank\\?\[(\d+)\\?\]")


class Report:
    def __init__(self):
        self.failures = defaultdict(list)

    def fail(self, group, message):
        self.failures[group].append(message)

    def note(self, message):
        print(message)

    def finish(self):
        total = 0
        for group, messages in self.failures.items():
            for message in messages[:SHOWN_PER_GROUP]:
                print(f"FAIL {group}: {message}")
            if len(messages) > SHOWN_PER_GROUP:
                print(f"FAIL {group}: {len(messages) - SHOWN_PER_GROUP} more failures of this kind")
            total += len(messages)
        print("floorplan check: PASS" if total == 0 else f"floorplan check: FAIL {total}")
        return 0 if total == 0 else 1


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def is_supply(net):
    return net is not None and net.getSigType() in ("POWER", "GROUND")


def is_physical_only(master):
    return master.getType().startswith(PHYSICAL_ONLY)


def is_flop(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def signal_iterms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


# utilization and outline

def logic_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical_only(master):
            area += master.getWidth() * master.getHeight()
    return area


def check_outline(report, floorplan, placed):
    dbu = placed.getDbUnitsPerMicron()
    core = box_of(floorplan.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * logic_area(floorplan) / core_area
    report.note(f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
                f"utilization at the floorplan {start:.1f}%")
    if not UTILIZATION_RANGE[0] <= start <= UTILIZATION_RANGE[1]:
        report.fail("utilization", f"floorplan utilization {start:.1f}% is outside "
                    f"{UTILIZATION_RANGE[0]:.0f}-{UTILIZATION_RANGE[1]:.0f}%")

    placed_core = box_of(placed.getCoreArea())
    if placed_core != core:
        shown = [" ".join(f"{value / dbu:.3f}" for value in box) for box in (placed_core, core)]
        report.fail("outline", f"the placed core ({shown[0]}) differs from the floorplan core ({shown[1]})")
    placed_share = 100.0 * logic_area(placed) / ((placed_core[2] - placed_core[0]) * (placed_core[3] - placed_core[1]))
    report.note(f"utilization of the placed database {placed_share:.1f}% (physical-only cells excluded)")

    for name, rect in (("core", placed_core), ("die", box_of(placed.getDieArea()))):
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        ratio = max(width, height) / min(width, height)
        if ratio > MAX_ASPECT:
            report.fail("outline", f"{name} aspect ratio {ratio:.3f} exceeds {MAX_ASPECT}:1")


# pins

def expected_ports():
    names = list(SINGLES)
    for bus, width in BUSES.items():
        names += [f"{bus}[{bit}]" for bit in range(width)]
    return names


def pe_port(name):
    match = re.fullmatch(r"(pe_\w+)\[(\d+)\]", name)
    if not match or match.group(1) not in PE_BITS:
        return None
    return int(match.group(2)) // PE_BITS[match.group(1)]


def wanted_edge(name):
    port = pe_port(name)
    if port is not None:
        return "west" if port < 8 else "south"
    if name.startswith("res_"):
        return "east"
    return "north"


def pin_edge(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges


def check_pins(report, block, tech):
    die = box_of(block.getDieArea())
    low = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    signal_bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if not is_supply(bterm.getNet())
                     and bterm.getSigType() not in ("POWER", "GROUND")}
    expected = expected_ports()
    for name in expected:
        if name not in signal_bterms:
            report.fail("pins", f"port {name} is missing")
    for name in signal_bterms:
        if name not in set(expected):
            report.fail("pins", f"port {name} is not a port of rdh")

    positions = defaultdict(list)
    for name in expected:
        bterm = signal_bterms.get(name)
        if bterm is None:
            continue
        boxes = []
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                boxes.append(box_of(shape))
                if layer.getRoutingLevel() < low or layer.getRoutingLevel() > high:
                    report.fail("pins", f"{name} has a pin on {layer.getName()}, outside "
                                f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
        if not boxes:
            report.fail("pins", f"port {name} has no placed pin")
            continue
        union = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        edges = pin_edge(union, die)
        if len(edges) != 1:
            report.fail("pins", f"{name} touches the edges {edges or 'none'}, not exactly one")
            continue
        edge = edges[0]
        if edge != wanted_edge(name):
            report.fail("pins", f"{name} is on the {edge} edge, not the {wanted_edge(name)} edge")
        along = (union[1] + union[3]) / 2 if edge in ("west", "east") else (union[0] + union[2]) / 2
        positions[edge].append((along, name, union))

    report.note("pins per edge: " + ", ".join(f"{edge} {len(positions[edge])}"
                                               for edge in ("west", "south", "east", "north")))
    for edge, pins in positions.items():
        pins.sort()
        for (_, first, a), (_, second, b) in zip(pins, pins[1:]):
            if overlaps(a, b):
                report.fail("pins", f"{first} and {second} overlap on the {edge} edge")

    # pe ports: west from north to south, south from west to east
    for edge, ports, descending in (("west", range(0, 8), True), ("south", range(8, 16), False)):
        pins = sorted(positions.get(edge, []), reverse=descending)
        runs = []
        for _, name, _ in pins:
            port = pe_port(name)
            if not runs or runs[-1][0] != port:
                runs.append([port, 0])
            runs[-1][1] += 1
        order = [port for port, _ in runs]
        for port in ports:
            count = order.count(port)
            if count > 1:
                report.fail("pins", f"pe port {port} is split into {count} groups on the {edge} edge")
        if sorted(set(order), key=order.index) != list(ports) or len(order) != len(ports):
            direction = "north to south" if edge == "west" else "west to east"
            shown = ",".join("-" if port is None else str(port) for port in order[:40])
            report.fail("pins", f"{edge} edge holds the pe ports {shown} from {direction}, "
                        f"expected {ports.start}-{ports.stop - 1} in order, each contiguous")
        for port, length in runs:
            if port is not None and order.count(port) == 1 and length != 144:
                report.fail("pins", f"pe port {port} has a group of {length} pins on the {edge} edge, not 144")


# macros, halos and keep-outs

def macro_pin_side(inst):
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    if not boxes:
        return None
    centre = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    inst_box = inst.getBBox()
    return "west" if centre < (inst_box.xMin() + inst_box.xMax()) / 2 else "east"


def keepouts(block, macro):
    """Width of the keep-out on each side of a macro: its halo, a hard blockage or rows cut around it."""
    box = box_of(macro.getBBox())
    result = {"west": 0, "east": 0, "south": 0, "north": 0}
    halo = macro.getHalo()
    if halo is not None:
        result = {"west": halo.xMin(), "south": halo.yMin(), "east": halo.xMax(), "north": halo.yMax()}

    core = box_of(block.getCoreArea())
    gap = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    if any(overlaps(r, box) for r in rows):
        gap = dict.fromkeys(gap, 0)
    else:
        for r in rows:
            if r[1] < box[3] and box[1] < r[3]:
                if r[2] <= box[0]:
                    gap["west"] = min(gap["west"], box[0] - r[2])
                elif r[0] >= box[2]:
                    gap["east"] = min(gap["east"], r[0] - box[2])
            if r[0] < box[2] and box[0] < r[2]:
                if r[3] <= box[1]:
                    gap["south"] = min(gap["south"], box[1] - r[3])
                elif r[1] >= box[3]:
                    gap["north"] = min(gap["north"], r[1] - box[3])
    for side in result:
        result[side] = max(result[side], gap[side])

    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getInstance() is not None and blockage.getInstance() != macro:
            continue
        b = box_of(blockage.getBBox())
        if b[1] <= box[1] and b[3] >= box[3]:
            if b[0] < box[0] <= b[2]:
                result["west"] = max(result["west"], box[0] - b[0])
            if b[0] <= box[2] < b[2]:
                result["east"] = max(result["east"], b[2] - box[2])
        if b[0] <= box[0] and b[2] >= box[2]:
            if b[1] < box[1] <= b[3]:
                result["south"] = max(result["south"], box[1] - b[1])
            if b[1] <= box[3] < b[3]:
                result["north"] = max(result["north"], b[3] - box[3])
    return result


def check_macros(report, block):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() != MACRO_MASTER:
            report.fail("macros", f"{inst.getName()} is a {master.getName()}, not a {MACRO_MASTER}")
        if master.getName() == MACRO_MASTER:
            macros.append(inst)
    if len(macros) != 8:
        report.fail("macros", f"found {len(macros)} {MACRO_MASTER} macros, not 8")

    banks = defaultdict(list)
    east_third = core[0] + 2 * (core[2] - core[0]) / 3
    for inst in macros:
        name = inst.getName()
        box = box_of(inst.getBBox())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            report.fail("macros", f"{name} is {inst.getPlacementStatus()}, not FIRM or LOCKED")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            report.fail("macros", f"{name} is not inside the core")
        if box[0] < east_third:
            report.fail("macros", f"{name} starts at x = {box[0] / dbu:.3f} um, west of the east third "
                        f"(x = {east_third / dbu:.3f} um)")
        match = BANK.search(name)
        if not match:
            report.fail("macros", f"{name} has no bank index in its name")
            continue
        banks[int(match.group(1))].append(inst)

    if sorted(banks) != [0, 1, 2, 3]:
        report.fail("macros", f"macros belong to the banks {sorted(banks)}, not 0-3")
    centres = {}
    for bank, insts in sorted(banks.items()):
        if len(insts) != 2:
            report.fail("macros", f"bank {bank} has {len(insts)} macros, not 2")
            continue
        west, east = sorted(insts, key=lambda inst: inst.getBBox().xMin())
        a, b = box_of(west.getBBox()), box_of(east.getBBox())
        shared = min(a[3], b[3]) - max(a[1], b[1])
        if a[2] > b[0] or shared < 0.9 * min(a[3] - a[1], b[3] - b[1]):
            report.fail("macros", f"bank {bank} macros are not side by side")
        orients = sorted([west.getOrient(), east.getOrient()])
        if orients != ["MY", "R0"]:
            report.fail("macros", f"bank {bank} macros have the orientations {orients}, not one R0 and one MY")
        sides = (macro_pin_side(west), macro_pin_side(east))
        if sides != ("east", "west"):
            report.fail("macros", f"bank {bank} macro pins face {sides[0]} (west macro) and {sides[1]} "
                        f"(east macro), so the pin edges do not face each other")
        centres[bank] = ((a[1] + a[3]) / 2, min(a[1], b[1]), max(a[3], b[3]), min(a[0], b[0]), max(a[2], b[2]))

    order = sorted(centres, key=lambda bank: -centres[bank][0])
    if order != sorted(centres):
        report.fail("macros", f"banks from north to south are {order}, expected bank 0 northmost and in order")

    # soft or hard blockages in the channels between banks
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    for upper, lower in zip(order, order[1:]):
        gap = (min(centres[upper][3], centres[lower][3]), centres[lower][2],
               max(centres[upper][4], centres[lower][4]), centres[upper][1])
        if gap[3] <= gap[1]:
            continue
        covered = 0
        for b in blockages:
            if overlaps(b, gap):
                covered += (min(b[2], gap[2]) - max(b[0], gap[0])) * (min(b[3], gap[3]) - max(b[1], gap[1]))
        if covered < 0.99 * (gap[2] - gap[0]) * (gap[3] - gap[1]):
            report.fail("macros", f"the channel between banks {upper} and {lower} is not covered by placement blockages")

    # keep-outs
    zones = []
    smallest = None
    for inst in macros:
        sides = keepouts(block, inst)
        for side, width in sides.items():
            if width <= 0:
                report.fail("macros", f"{inst.getName()} has no halo or blockage on its {side} side")
        smallest = min(sides.values()) if smallest is None else min(smallest, min(sides.values()))
        box = box_of(inst.getBBox())
        nets = {iterm.getNet().getId() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not is_supply(iterm.getNet())}
        zones.append((inst, box, (box[0] - sides["west"], box[1] - sides["south"],
                                  box[2] + sides["east"], box[3] + sides["north"]), nets))
    if smallest is not None:
        report.note(f"smallest macro keep-out {smallest / dbu:.3f} um")

    # Global placement leaves cells over macros and halos, and detailed placement moves them onto
    # the rows. Until then the keep-outs are held by the rows, which the halo check above measures.
    if not legalized(block):
        inside = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
                     and any(overlaps(box_of(inst.getBBox()), zone) for _, _, zone, _ in zones))
        report.note(f"placement is not legalized: {inside} cells still overlap macros or keep-outs, "
                    f"which the rows around the macros keep out of the legal placement")
        return

    # hold buffers on the macro pins may sit inside the halo
    allowed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        for macro, macro_box, zone, nets in zones:
            if overlaps(box, macro_box):
                report.fail("keep-out", f"{inst.getName()} overlaps the macro {macro.getName()}")
            elif overlaps(box, zone):
                inputs, outputs = signal_iterms(inst, "INPUT"), signal_iterms(inst, "OUTPUT")
                own = {iterm.getNet().getId() for iterm in inputs + outputs if iterm.getNet() is not None}
                if len(inputs) == 1 and len(outputs) == 1 and not master.isSequential() and own & nets:
                    allowed += 1
                else:
                    report.fail("keep-out", f"{inst.getName()} lies in the keep-out of {macro.getName()}")
    report.note(f"placement is legalized, {allowed} buffers on macro pins lie in the macro keep-outs")


def legalized(block):
    rows = defaultdict(list)
    for row in block.getRows():
        r = box_of(row.getBBox())
        rows[r[1]].append((r[0], r[2], row.getSite().getWidth()))
    movable = on_rows = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() != "PLACED":
            continue
        movable += 1
        x, y = inst.getLocation()
        if any(left <= x < right and (x - left) % width == 0 for left, right, width in rows.get(y, [])):
            on_rows += 1
    return movable > 0 and on_rows >= 0.999 * movable


# routing layers and reserved M7 tracks

def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(),
                                                         y + part.yMax()), "via"))
            else:
                shapes.append((shape.getTechLayer().getName(), box_of(shape), "wire"))
    return shapes


def swire_shapes(swire):
    shapes = []
    for sbox in swire.getWires():
        if sbox.isVia():
            for part in sbox.getViaBoxes([]):
                if part.getTechLayer() is not None and part.getTechLayer().getType() == "ROUTING":
                    shapes.append((part.getTechLayer().getName(), box_of(part)))
        else:
            shapes.append((sbox.getTechLayer().getName(), box_of(sbox)))
    return shapes


def check_routing(report, block, tech):
    low = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    routed = any(net.getWire() is not None for net in block.getNets() if not is_supply(net))

    settings = ((block.getMinRoutingLayer(), block.getMaxRoutingLayer(), "signal"),
                (block.getMinLayerForClock(), block.getMaxLayerForClock(), "clock"))
    for first, last, kind in settings:
        if first <= 0 or last <= 0:
            if kind == "signal" and not routed:
                report.fail("routing", "the database holds no signal routing layers and no routing")
            continue
        names = (tech.findRoutingLayer(first).getName(), tech.findRoutingLayer(last).getName())
        report.note(f"{kind} routing layers {names[0]}-{names[1]}")
        if first < low or last > high:
            report.fail("routing", f"{kind} routing layers {names[0]}-{names[1]} exceed "
                        f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")

    m7_shapes = []
    for net in block.getNets():
        supply = is_supply(net)
        wire = net.getWire()
        if wire is not None:
            pins = [box_of(iterm.getBBox()) for iterm in net.getITerms()]
            for layer, box, kind in wire_shapes(wire):
                if layer == "M7":
                    m7_shapes.append((f"wire of {net.getName()}", box))
                if layer in ("M8", "M9") or layer == "M7" and not supply:
                    report.fail("routing", f"net {net.getName()} has a {kind} shape on {layer}")
                elif layer == "M1" and not supply and kind == "wire" and not any(
                        p[0] <= box[0] and p[1] <= box[1] and p[2] >= box[2] and p[3] >= box[3] for p in pins):
                    report.fail("routing", f"net {net.getName()} has an M1 wire outside its cell pins")
        for swire in net.getSWires():
            for layer, box in swire_shapes(swire):
                if layer == "M7":
                    m7_shapes.append((f"special wire of {net.getName()}", box))
                if layer in ("M8", "M9") or layer == "M7" and not supply:
                    report.fail("routing", f"net {net.getName()} has a special wire on {layer}")
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None and layer.getName() in ("M8", "M9"):
            report.fail("routing", f"an obstruction lies on {layer.getName()}")
    for fill in block.getFills():
        if fill.getTechLayer().getName() in ("M8", "M9"):
            report.fail("routing", f"fill lies on {fill.getTechLayer().getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getName() in ("M8", "M9") or layer.getName() == "M7" and not is_supply(bterm.getNet()):
                    report.fail("routing", f"port {bterm.getName()} has a pin on {layer.getName()}")
    report.note("design is routed" if routed else "design has no signal routing yet")
    return m7_shapes


def check_reserved_tracks(report, block, tech, m7_shapes):
    dbu = block.getDbUnitsPerMicron()
    m7 = tech.findLayer("M7")
    half = m7.getWidth() // 2
    offset = round(RESERVED_OFFSET * dbu)
    pitch = round(RESERVED_PITCH * dbu)
    die = box_of(block.getDieArea())

    # every reserved track, over the whole block, lies under M7 obstructions
    spans = defaultdict(list)
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M7":
            continue
        b = box_of(shape)
        first = max(0, -(-(b[0] + half - offset) // pitch))
        last = (b[2] - half - offset) // pitch
        for track in range(first, last + 1):
            spans[track].append((b[1], b[3]))
    tracks = 0
    track = 0
    while offset + track * pitch + half <= die[2]:
        if offset + track * pitch - half >= die[0]:
            tracks += 1
            reach = die[1]
            for bottom, top in sorted(spans.get(track, [])):
                if bottom > reach:
                    break
                reach = max(reach, top)
            if reach < die[3]:
                report.fail("reserved tracks", f"the M7 track at x = {(offset + track * pitch) / dbu:.3f} um "
                            f"is not covered by obstructions over the block")
        track += 1
    report.note(f"{tracks} reserved M7 tracks checked")

    # no wire, strap, pin or fill of the block on a reserved track
    shapes = list(m7_shapes)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getName() == "M7":
                    shapes.append((f"pin of {bterm.getName()}", box_of(shape)))
    for fill in block.getFills():
        if fill.getTechLayer().getName() == "M7":
            shapes.append(("fill", box_of(fill.getRect())))
    for owner, box in shapes:
        first = max(0, -(-(box[0] - half - offset + 1) // pitch))
        last = (box[2] + half - offset - 1) // pitch
        for track in range(first, last + 1):
            report.fail("reserved tracks", f"{owner} at x = {box[0] / dbu:.3f}-{box[2] / dbu:.3f} um overlaps the "
                        f"reserved track at x = {(offset + track * pitch) / dbu:.3f} um")
    report.note(f"{len(shapes)} M7 shapes checked against the reserved tracks")


# scan

def read_chains(path):
    chains = []
    problems = []
    header = re.compile(r"chain (\d+) (\S+) (\S+) (\S+) (\d+)")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        match = header.fullmatch(text)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "head": match.group(3),
                           "tail": match.group(4), "count": int(match.group(5)), "flops": []})
        elif text.startswith("chain ") or not chains or " " in text:
            problems.append(f"line {number} of the chain list is not understood: {text[:80]}")
        else:
            chains[-1]["flops"].append(text)
    return chains, problems


def trace_source(net, depth=0):
    """Port or cell that drives a net, looking through buffers and inverters.

    The depth bound only stops a loop: the scan enable reaches some flops through 31
    buffers (a chain of 30 from slew repair, and the port buffer), so it stands at 200."""
    if net is None:
        return ("none", None)
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return ("port", bterm.getName())
    driver = net.getFirstOutput()
    if driver is None:
        return ("none", None)
    inst = driver.getInst()
    inputs = signal_iterms(inst, "INPUT")
    if depth < 200 and not inst.getMaster().isSequential() and len(inputs) == 1 \
            and len(signal_iterms(inst, "OUTPUT")) == 1:
        return trace_source(inputs[0].getNet(), depth + 1)
    return ("inst", inst.getName())


def clock_root(net, cache, depth=0):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    if net is None:
        return "unconnected"
    key = net.getId()
    if key in cache:
        return cache[key]
    result = None
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            result = bterm.getName()
    if result is None:
        driver = net.getFirstOutput()
        if driver is None:
            result = "undriven"
        else:
            inst = driver.getInst()
            master = inst.getMaster()
            inputs = signal_iterms(inst, "INPUT")
            clocks = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "CLOCK"]
            if depth > 60:
                result = "too deep"
            elif master.isSequential() and master.getName().startswith("ICG") and len(clocks) == 1:
                result = clock_root(clocks[0].getNet(), cache, depth + 1)
            elif not master.isSequential() and len(inputs) == 1:
                result = clock_root(inputs[0].getNet(), cache, depth + 1)
            else:
                result = f"cell {inst.getName()}"
    cache[key] = result
    return result


def clock_net(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "CLOCK":
            return iterm.getNet()
    return None


def check_scan(report, block, chain_path):
    if not os.path.isfile(chain_path):
        report.fail("scan", f"chain list {chain_path} does not exist")
        return
    chains, problems = read_chains(chain_path)
    for problem in problems:
        report.fail("scan", problem)

    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst.getMaster())}
    report.note(f"{len(flops)} flops, {len(chains)} chains in the list")
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        report.fail("scan", f"the chain list holds the chains {[chain['index'] for chain in chains]}, "
                    f"not 0-{CHAINS - 1} in order")

    cache = {}
    seen = {}
    first_stages = [name for name in flops if FIRST_STAGE.search(name)]
    if not first_stages:
        report.fail("scan", "no synchronizer first stage (stage1) found among the flops")
    lengths = {}
    for chain in chains:
        index = chain["index"]
        clock = "clk" if index < CHAINS - 1 else "cfg_clk"
        head, tail = f"scan_in[{index}]", f"scan_out[{index}]"
        if (chain["clock"], chain["head"], chain["tail"]) != (clock, head, tail):
            report.fail("scan", f"chain {index} is listed as {chain['clock']} {chain['head']} {chain['tail']}, "
                        f"expected {clock} {head} {tail}")
        if chain["count"] != len(chain["flops"]):
            report.fail("scan", f"chain {index} header gives {chain['count']} flops, the list holds {len(chain['flops'])}")
        if not chain["flops"]:
            report.fail("scan", f"chain {index} is empty")
            continue
        lengths[index] = len(chain["flops"])

        previous = ("port", head)
        for position, name in enumerate(chain["flops"]):
            if name in seen:
                report.fail("scan", f"{name} is in chain {seen[name]} and chain {index}")
            seen.setdefault(name, index)
            inst = flops.get(name)
            if inst is None:
                what = "not a flop" if block.findInst(name) is not None else "not in the database"
                report.fail("scan", f"chain {index} element {position} {name} is {what}")
                previous = ("none", name)
                continue
            root = clock_root(clock_net(inst), cache)
            if root != clock:
                report.fail("scan", f"chain {index} holds {name}, clocked by {root}, not {clock}")
            scan_in = inst.findITerm("SI")
            scan_enable = inst.findITerm("SE")
            if scan_in is None or scan_enable is None:
                report.fail("scan", f"{name} ({inst.getMaster().getName()}) has no scan input")
                previous = ("none", name)
                continue
            source = trace_source(scan_in.getNet())
            if source != previous:
                report.fail("scan", f"chain {index}: SI of {name} is driven by {source[0]} {source[1]}, "
                            f"not by {previous[0]} {previous[1]}")
            if trace_source(scan_enable.getNet()) != ("port", "scan_en"):
                report.fail("scan", f"SE of {name} is not driven by scan_en")
            previous = ("inst", name)

        last = chain["flops"][-1]
        if FIRST_STAGE.search(last):
            report.fail("scan", f"chain {index} ends on the synchronizer first stage {last}")
        bterm = block.findBTerm(tail)
        if bterm is None:
            report.fail("scan", f"port {tail} is missing")
        else:
            source = trace_source(bterm.getNet())
            if source != ("inst", last):
                report.fail("scan", f"{tail} is driven by {source[0]} {source[1]}, not by the last element {last}")

    for name, inst in flops.items():
        if name not in seen:
            root = clock_root(clock_net(inst), cache)
            report.fail("scan", f"flop {name} ({root}) is in no chain")

    core_lengths = [lengths[index] for index in range(CHAINS - 1) if index in lengths]
    if core_lengths:
        mean = sum(core_lengths) / len(core_lengths)
        report.note(f"clk chains {min(core_lengths)} to {max(core_lengths)} flops (mean {mean:.1f}), "
                    f"cfg_clk chain {lengths.get(CHAINS - 1, 0)} flops")
        for index in range(CHAINS - 1):
            if index in lengths and abs(lengths[index] - mean) > BALANCE * mean:
                report.fail("scan", f"chain {index} has {lengths[index]} flops, more than 10% from the mean {mean:.1f}")


def check(args):
    report = Report()
    floorplan = load(args.floorplan)
    placed = load(args.placed)
    tech = placed.getTech()
    check_outline(report, floorplan, placed)
    check_pins(report, placed, tech)
    check_macros(report, placed)
    m7_shapes = check_routing(report, placed, tech)
    check_reserved_tracks(report, placed, tech, m7_shapes)
    check_scan(report, placed, args.chains)
    return report.finish()


# self-test: bad copies of the databases

def find_macro(block, bank, orient):
    for inst in block.getInsts():
        match = BANK.search(inst.getName())
        if inst.getMaster().getName() == MACRO_MASTER and match and int(match.group(1)) == bank \
                and inst.getOrient() == orient:
            return inst
    raise RuntimeError(f"no {orient} macro in bank {bank}")


def move_pin(bterm, box):
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer()
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *box)
    bpin.setPlacementStatus("PLACED")


def pin_box(bterm):
    return box_of(bterm.getBPins()[0].getBoxes()[0])


def make_bad(kind, args):
    out = pathlib.Path(args.out)
    if kind == "utilization":
        # the floorplan core grows by a tenth
        block = load(args.floorplan)
        core = box_of(block.getCoreArea())
        grow = (core[2] - core[0]) // 20
        block.setCoreArea(odb.Rect(core[0] - grow, core[1] - grow, core[2] + grow, core[3] + grow))
        odb.write_db(block.getDataBase(), str(out / "floorplan.odb"))
        return
    block = load(args.placed)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())

    if kind == "pin_edge":
        # res_data[5] leaves the east edge for a free spot on the north edge
        bterm = block.findBTerm("res_data[5]")
        box = pin_box(bterm)
        height = box[3] - box[1]
        width = box[2] - box[0]
        x = core[0] + 10 * dbu
        move_pin(bterm, (x, die[3] - width, x + height, die[3]))
    elif kind == "pin_interleave":
        first, second = block.findBTerm("pe_data[200]"), block.findBTerm("pe_data[300]")
        a, b = pin_box(first), pin_box(second)
        move_pin(first, b)
        move_pin(second, a)
    elif kind == "macro_unmirrored":
        inst = find_macro(block, 1, "MY")
        box = box_of(inst.getBBox())
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(box[0], box[1])
        inst.setPlacementStatus("FIRM")
    elif kind == "chain_cut":
        # scan_out[3] taken from the middle of its chain
        chains, _ = read_chains(args.chains)
        middle = block.findInst(chains[3]["flops"][len(chains[3]["flops"]) // 2])
        bterm = block.findBTerm("scan_out[3]")
        bterm.disconnect()
        bterm.connect(signal_iterms(middle, "OUTPUT")[0].getNet())
    elif kind == "strap_reserved":
        offset, pitch = round(RESERVED_OFFSET * dbu), round(RESERVED_PITCH * dbu)
        track = (core[0] + core[2]) // 2 // pitch
        x = offset + track * pitch
        m7 = tech.findLayer("M7")
        swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
        odb.dbSBox.create(swire, m7, x - m7.getWidth() // 2, core[1], x + m7.getWidth() // 2, core[3], "STRIPE")
    elif kind == "obstruction_missing":
        m7 = [o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
        odb.dbObstruction.destroy(m7[len(m7) // 2])
    elif kind == "signal_m7":
        # a signal wire on an unreserved M7 track
        offset, pitch = round(RESERVED_OFFSET * dbu), round(RESERVED_PITCH * dbu)
        x = offset + ((core[0] + core[2]) // 2 // pitch) * pitch + pitch // 3
        net = block.findBTerm("cfg_req").getNet()
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        via = next(via for via in tech.getVias()
                   if via.getBottomLayer().getName() == "M6" and via.getTopLayer().getName() == "M7")
        encoder.newPath(tech.findLayer("M6"), "ROUTED")
        encoder.addPoint(x - dbu, core[1] + 10 * dbu)
        encoder.addPoint(x, core[1] + 10 * dbu)
        encoder.addTechVia(via)
        encoder.addPoint(x, core[1] + 20 * dbu)
        encoder.end()
    elif kind == "row_in_halo":
        macro = find_macro(block, 0, "MY")
        box = box_of(macro.getBBox())
        site = block.getRows()[0].getSite()
        count = 20
        odb.dbRow_create(block, "bad_row", site, box[0] - count * site.getWidth(), (box[1] + box[3]) // 2,
                         "R0", "HORIZONTAL", count, site.getWidth())
    elif kind == "cell_in_halo":
        macro = find_macro(block, 2, "MY")
        box = box_of(macro.getBBox())
        victim = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2"))
        victim.setLocation(box[0] - victim.getMaster().getWidth() - dbu // 5, (box[1] + box[3]) // 2)
    else:
        raise RuntimeError(f"unknown bad input {kind}")
    odb.write_db(block.getDataBase(), str(out / "placed.odb"))


def edit_chains(kind, source, target):
    chains, _ = read_chains(source)
    if kind == "list_cut":
        chains[3]["flops"] = chains[3]["flops"][:-20]
    elif kind == "chain_domain":
        chains[0]["flops"][5], chains[15]["flops"][5] = chains[15]["flops"][5], chains[0]["flops"][5]
    elif kind == "chain_ends_stage1":
        chain = next(c for c in chains if any(FIRST_STAGE.search(name) for name in c["flops"][:-1]))
        position = next(i for i, name in enumerate(chain["flops"]) if FIRST_STAGE.search(name))
        flops = chain["flops"]
        flops[position], flops[-1] = flops[-1], flops[position]
    with open(target, "w") as file:
        for chain in chains:
            file.write(f"chain {chain['index']} {chain['clock']} {chain['head']} {chain['tail']} {len(chain['flops'])}\n")
            file.writelines(name + "\n" for name in chain["flops"])


BAD_INPUTS = {
    "pin_edge": r"res_data\[5\] is on the north edge",
    "pin_interleave": r"pe port [12] is split into \d+ groups on the west edge",
    "macro_unmirrored": r"bank 1 macros have the orientations \['R0', 'R0'\]",
    "chain_cut": r"scan_out\[3\] is driven by inst .*, not by the last element",
    "list_cut": r"scan: flop .* is in no chain",
    "chain_domain": r"chain 0 holds .*, clocked by cfg_clk, not clk",
    "chain_ends_stage1": r"chain \d+ ends on the synchronizer first stage",
    "strap_reserved": r"special wire of VDD .* overlaps the reserved track",
    "obstruction_missing": r"the M7 track at x = .* is not covered",
    "signal_m7": r"net .* has a wire shape on M7",
    "cell_in_halo": r"keep-out: .* lies in the keep-out of g_bank\\?\[2",
    "row_in_halo": r"g_bank\\?\[0\\?\]\S* has no halo or blockage on its west side",
    "utilization": r"floorplan utilization .* is outside 44-48%",
}
CHAIN_EDITS = ("list_cut", "chain_domain", "chain_ends_stage1")


def openroad(arguments, timeout=1800):
    command = [OPENROAD, "-python", "-no_splash", "-exit", "-threads", "4", str(pathlib.Path(__file__).resolve())]
    return subprocess.run(command + arguments, capture_output=True, text=True, timeout=timeout)


def run_check(floorplan, placed, chains):
    result = openroad(["--floorplan", str(floorplan), "--placed", str(placed), "--chains", str(chains)])
    lines = [line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")]
    return result.returncode, lines, result.stderr


def self_test(args):
    failures = 0
    code, lines, _ = run_check(args.floorplan, args.placed, args.chains)
    good = code == 0 and lines and lines[-1] == "floorplan check: PASS"
    print(f"good input: {'passes' if good else 'does not pass'} ({lines[-1] if lines else 'no output'})")
    failures += 0 if good else 1

    # A cell in a halo is judged only on a legal placement, so that case starts from a legalized copy.
    folder = SCRATCH / "legal"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    legal = folder / "placed.odb"
    script = folder / "legalize.tcl"
    script.write_text(f"read_db {pathlib.Path(args.placed).resolve()}\ndetailed_placement\nwrite_db {legal}\n")
    result = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True, timeout=1800)
    code, lines, _ = run_check(args.floorplan, legal, args.chains) if result.returncode == 0 else (1, [], "")
    good = code == 0 and lines and lines[-1] == "floorplan check: PASS"
    print(f"legalized copy: {'passes' if good else 'does not pass'} ({lines[-1] if lines else 'not made'})")
    failures += 0 if good else 1

    for kind, expected in BAD_INPUTS.items():
        folder = SCRATCH / kind
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        floorplan, placed, chains = args.floorplan, pathlib.Path(args.placed), pathlib.Path(args.chains)
        base = legal if kind == "cell_in_halo" else placed
        if kind in CHAIN_EDITS:
            chains = folder / "scan_chains.txt"
            edit_chains(kind, args.chains, chains)
        else:
            result = openroad(["--make-bad", kind, "--out", str(folder), "--floorplan", str(args.floorplan),
                               "--placed", str(base), "--chains", str(args.chains)])
            if result.returncode != 0:
                print(f"{kind}: the bad copy could not be made\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
                failures += 1
                continue
            if kind == "utilization":
                floorplan = folder / "floorplan.odb"
            else:
                placed = folder / "placed.odb"
        code, lines, stderr = run_check(floorplan, placed, chains)
        failed = code != 0 and lines and re.fullmatch(r"floorplan check: FAIL \d+", lines[-1])
        seen = any(re.search(expected, line) for line in lines if line.startswith("FAIL "))
        if failed and seen:
            print(f"{kind}: fails as expected ({lines[-1]})")
            shutil.rmtree(folder)
        else:
            failures += 1
            print(f"{kind}: expected a failure matching '{expected}', got:")
            print("\n".join(lines[-30:]) + stderr[-2000:])
    print("floorplan self-test: PASS" if failures == 0 else f"floorplan self-test: FAIL {failures}")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/rdh/floorplan.odb")
    parser.add_argument("--placed", default="build/rdh/global_place.odb")
    parser.add_argument("--chains", default="build/rdh/scan_chains.txt")
    parser.add_argument("--self-test", action="store_true",
                        help="check that bad copies of the databases fail, written to build/fpcheck")
    parser.add_argument("--make-bad", help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.self_test:
        return self_test(args)

    # odb exists only inside OpenROAD, so the check runs itself there
    if odb is None:
        try:
            result = subprocess.run([OPENROAD, "-python", "-no_splash", "-exit", "-threads", "4",
                                     str(pathlib.Path(__file__).resolve())] + sys.argv[1:], timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL tool: {error}")
            print("floorplan check: FAIL 1")
            return 1
        return result.returncode

    if args.make_bad:
        make_bad(args.make_bad, args)
        return 0
    try:
        return check(args)
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL crash: {type(error).__name__}: {error}")
        print("floorplan check: FAIL 1")
        return 1


if __name__ == "__main__":
    sys.exit(main())
