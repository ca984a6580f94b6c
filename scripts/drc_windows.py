"""Windows of the die that sign-off's DRC runs covered, over several draws (--seed).

Each argument is the --out folder of one 'signoff run --only drc'. A window is named by its
place on the 20 x 20 grid that the run cuts the die into, found from the centre of the
clipped via-1 shapes in its GDS."""

import glob
import json
import os
import sys

import klayout.db as db

GRID = 20
VIA_LAYER = 25

folders = sys.argv[1:]
if not folders:
    sys.exit("usage: drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]")
covered = set()
failed = False
for folder in folders:
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"{report} does not exist")
    drc = json.load(open(report))["checks"].get("drc")
    if not drc:
        sys.exit(f"{report} has no drc check")
    windows = set()
    for gds in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(gds)
        top = layout.top_cell()
        die = top.dbbox()
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == VIA_LAYER]
        if len(layers) != 1 or top.dbbox_per_layer(layers[0]).empty():
            sys.exit(f"{gds}: no via-1 shapes to place the window by")
        box = top.dbbox_per_layer(layers[0])
        windows.add((int((box.left + box.right) / 2 / (die.width() / GRID)),
                     int((box.bottom + box.top) / 2 / (die.height() / GRID))))
    if not windows:
        sys.exit(f"{folder}: no window layouts")
    figure = drc.get("figures", {}).get("drc_violations", {}).get("value")
    print(f"{folder}: {drc['status']}, {figure} violations, {len(windows)} windows, "
          f"{len(windows - covered)} not in an earlier draw")
    covered |= windows
    failed |= drc["status"] != "pass"
print(f"{len(covered)} distinct windows of {GRID * GRID} in {len(folders)} draws")
sys.exit(1 if failed else 0)
