#!/usr/bin/env python3
"""Check the LEF abstract of the block for chip integration."""

import argparse
import sys


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def layer_types(path):
    types = {}
    layer = None
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"]:
            types[layer] = words[1]
        elif layer and words == ["END", layer]:
            layer = None
    if "ROUTING" not in types.values():
        raise CheckError(f"no routing layer in {path}")
    return types


def reserved_tracks(path, units):
    spacing = None
    tracks = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "spacing" and len(words) == 2:
                spacing = round(float(words[1]) * units)
                continue
            if words[0] == "track" and len(words) == 5:
                tracks.append(tuple(round(float(word) * units) for word in words[1:]))
                continue
        except ValueError:
            pass
        raise CheckError(f"{path} line {number} not understood: {line.strip()}")
    if spacing is None or not tracks:
        raise CheckError(f"{path} has no spacing line or no track")
    return spacing, tracks


def parse_lef(path):
    lines = read_lines(path)
    state = ["library"]
    units = None
    macros = []
    pins = {}
    obstructions = []
    layer = None
    pin = None
    ended = False
    rects = []

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = state[-1]
        statement = words[0]
        simple = words[-1] == ";"

        if ended:
            raise CheckError(f"{path} line {number} follows END LIBRARY: {line.strip()}")
        if where == "library" and statement in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and simple:
            continue
        elif where == "library" and words == ["UNITS"]:
            state.append("units")
            continue
        elif where == "units" and words[:2] == ["DATABASE", "MICRONS"] and simple and len(words) == 4:
            units = int(words[2])
            continue
        elif where == "units" and words == ["END", "UNITS"]:
            state.pop()
            continue
        elif where == "library" and statement == "MACRO" and len(words) == 2:
            macros.append(words[1])
            state.append("macro")
            continue
        elif where == "library" and words == ["END", "LIBRARY"]:
            ended = True
            continue
        elif where == "macro" and statement in ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and simple:
            continue
        elif where == "macro" and statement == "PIN" and len(words) == 2:
            pin = {"use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
            state.append("pin")
            continue
        elif where == "macro" and words == ["OBS"]:
            layer = None
            rects = obstructions
            state.append("obs")
            continue
        elif where == "macro" and words == ["END", macros[-1]]:
            state.pop()
            continue
        elif where == "pin" and statement in ("DIRECTION", "SHAPE") and simple and len(words) == 3:
            continue
        elif where == "pin" and statement == "USE" and simple and len(words) == 3:
            pin["use"] = words[1]
            continue
        elif where == "pin" and words == ["PORT"]:
            layer = None
            rects = pin["rects"]
            state.append("port")
            continue
        elif where == "pin" and len(words) == 2 and words[0] == "END" and pins.get(words[1]) is pin:
            state.pop()
            continue
        elif where in ("port", "obs") and statement == "LAYER" and simple and len(words) == 3:
            layer = words[1]
            continue
        elif where in ("port", "obs") and statement == "RECT" and simple and len(words) == 6 and layer:
            try:
                box = tuple(round(float(word) * units) for word in words[1:5])
            except (TypeError, ValueError):
                box = None
            if box:
                rects.append((layer, box))
                continue
        elif where in ("port", "obs") and words == ["END"]:
            state.pop()
            continue
        raise CheckError(f"{path} line {number} not parsed: {line.strip()}")

    missing = []
    if units is None:
        missing.append("UNITS")
    if len(macros) != 1:
        missing.append(f"one MACRO ({len(macros)} found)")
    if not ended or state != ["library"]:
        missing.append("END LIBRARY after closed sections")
    if not any(pin["use"] == "SIGNAL" for pin in pins.values()):
        missing.append("signal pins")
    if not obstructions:
        missing.append("OBS")
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return units, pins, obstructions


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def microns(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


def check(arguments):
    types = layer_types(arguments.tech)
    units, pins, obstructions = parse_lef(arguments.lef)
    spacing, tracks = reserved_tracks(arguments.reserved, units)
    failures = []

    foreign = sorted({layer for layer, box in obstructions if types.get(layer) != "ROUTING"})
    if foreign:
        names = ", ".join(f"{layer} ({types.get(layer, 'not in the technology')})" for layer in foreign)
        failures.append(f"obstructions on layers that are not routing layers: {names}")

    m7 = [box for layer, box in obstructions if layer == "M7"]
    if not m7:
        failures.append("no M7 obstruction")
    covered = []
    for track in tracks:
        keep_out = (track[0] - spacing, track[2], track[1] + spacing, track[3])
        covered += [(track, box) for box in m7 if overlap(keep_out, box)]
    if covered:
        track, box = covered[0]
        failures.append(f"M7 obstruction within spacing of a reserved track ({len(covered)} in all): RECT "
                        f"{microns(box, units)} at the track x {microns(track[:2], units)}")

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use and any(layer == "M7" for layer, box in pin["rects"]) for pin in supplies.values()):
            failures.append(f"no {use} pin on M7")
    hits = []
    for name, pin in sorted(supplies.items()):
        for layer, box in pin["rects"]:
            hits += [(name, layer, box, blocked) for blocked_layer, blocked in obstructions
                     if blocked_layer == layer and overlap(box, blocked)]
    if hits:
        name, layer, box, blocked = hits[0]
        failures.append(f"obstruction over a supply pin ({len(hits)} in all): {layer} RECT {microns(blocked, units)} "
                        f"over {name} {microns(box, units)}")

    if failures:
        for failure in failures:
            print(f"check_lef: FAIL {failure}")
        return 1
    layers = sorted({layer for layer, box in obstructions})
    supply_rects = sum(len(pin["rects"]) for pin in supplies.values())
    print(f"check_lef: PASS {len(pins)} pins ({len(supplies)} supply, {supply_rects} supply rects), "
          f"{len(obstructions)} obstructions on {' '.join(layers)}, {len(tracks)} reserved M7 tracks free")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by flow/views.tcl")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"check_lef: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
