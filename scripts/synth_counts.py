import re
import sys

netlist, stat = sys.argv[1], sys.argv[2]

# instance counts per module, then multiplied down the hierarchy from the top
modules = {}
current = None
for line in open(netlist):
    match = re.match(r"\s*module\s+([^\s(]+)", line)
    if match:
        current = modules.setdefault(match.group(1).lstrip("\\"), {})
        continue
    match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", line)
    if current is not None and match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
        master = match.group(1).lstrip("\\")
        current[master] = current.get(master, 0) + 1


def flat(name):
    counts = {}
    for master, number in modules.get(name, {}).items():
        if master in modules:
            for leaf, inner in flat(master).items():
                counts[leaf] = counts.get(leaf, 0) + number * inner
        else:
            counts[master] = counts.get(master, 0) + number
    return counts


cells = flat("rdh")
total = sum(cells.values())
flops = sum(n for c, n in cells.items() if re.match(r"(DFF|SDF)", c))
gates = sum(n for c, n in cells.items() if c.startswith("ICG"))
macros = sum(n for c, n in cells.items() if c.startswith("fakeregfile"))
slvt = sum(n for c, n in cells.items() if c.endswith("_SL"))
area = None
for line in open(stat):
    match = re.search(r"Chip area for (?:top )?module '\\?rdh':\s*([0-9.]+)", line)
    if match:
        area = float(match.group(1))
print(f"cells {total}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
print(f"slvt_cells {slvt} ({100.0 * slvt / max(total, 1):.1f}%)")
print(f"area_um2 {area}")
for name in sorted(cells, key=lambda c: -cells[c])[:12]:
    print(f"  {name} {cells[name]}")
