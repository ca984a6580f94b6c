"""Picture of a heat map grid that OpenROAD dumped as CSV (x0, y0, x1, y1 in um, value in %)."""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

grid, image, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
levels = [float(value) for value in sys.argv[4].split(",")]
colours = [0x3050c0, 0x40a0e0, 0x60c060, 0xf0d040, 0xf08030, 0xd02020][:len(levels) + 1]
if len(colours) != len(levels) + 1:
    sys.exit(f"{len(levels)} levels need {len(levels) + 1} colours")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("heatmap")
regions = [db.Region() for _ in colours]
cells = 0
extent = None
with open(grid) as stream:
    rows = csv.reader(stream)
    header = next(rows)
    if [name.strip() for name in header[:4]] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"{grid}: unexpected header {header}")
    for row in rows:
        x0, y0, x1, y1, value = (float(field) for field in row)
        band = sum(value >= level for level in levels)
        regions[band].insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        extent = [min(extent[0], x0), min(extent[1], y0), max(extent[2], x1), max(extent[3], y1)] if cells else \
            [x0, y0, x1, y1]
        cells += 1
if cells == 0:
    sys.exit(f"{grid}: no grid cells")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
die = layout.layer(100, 0)
cell.shapes(die).insert(db.Box(*(round(value * 1000) for value in extent)))
props = lay.LayerPropertiesNode()
props.source = "100/0@1"
props.fill_color = 0xffffff
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
for number, (region, colour) in enumerate(zip(regions, colours)):
    layer = layout.layer(number + 1, 0)
    cell.shapes(layer).insert(region.merged())
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, pixels, pixels)
print(f"{image}: {cells} grid cells, bands at {levels}")
