import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, platform = sys.argv[1], sys.argv[2], sys.argv[3]
pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
# cell sizes from the LEF files, since the abstracts carry no outline shape
sizes = {}
for lef in config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# A flat picture: LVT cells, SLVT cells, macros, soft blockages and pins as merged regions.
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("rdh")
regions = {kind: db.Region() for kind in ("lvt", "slvt", "macro", "blockage", "pins", "die")}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("TAPCELL") or name not in sizes:
        continue
    kind = "macro" if name.startswith("fakeregfile") else "slvt" if name.endswith("_SL") else "lvt"
    width, height = sizes[name]
    box = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    regions[kind].insert(box.transformed(inst.trans))
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "PLACEMENT_BLK":
        regions["blockage"].insert(db.Region(top.begin_shapes_rec(index)))
    if info.name in ("M4.PIN", "M5.PIN"):
        regions["pins"].insert(db.Region(top.shapes(index)))
regions["die"].insert(top.bbox())
colours = {"die": 0xffffff, "lvt": 0x9ab0d0, "slvt": 0xe04040, "macro": 0x404040, "blockage": 0xe08030, "pins": 0x20a020}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
for number, (kind, colour) in enumerate(colours.items()):
    layer = picture.layer(number + 1, 0)
    cell.shapes(layer).insert(regions[kind].merged())
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = 0x000000 if kind == "die" else colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, pixels, pixels)
