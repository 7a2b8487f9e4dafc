import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, tech_path, out_path = sys.argv[1:4]
lef_paths = sys.argv[4].split()

technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
options.lefdef_config.read_lef_with_def = False

# cell outlines from the LEF sizes, since the reader draws no geometry for most cells
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# instance outlines on layers of their own: macros, logic, and the clock tree
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(("die", "macro", "logic", "clock"), start=1)}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram"):
        kind = "macro"
    elif any(part in name for part in ("tapvpwrvgnd", "__fill_", "__decap_")):
        continue
    elif "clkbuf" in name or "sdlclkp" in name:
        kind = "clock"
    else:
        kind = "logic"
    width, height = sizes.get(name, (0.0, 0.0))
    outline = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {"die": ("#000000", None), "macro": ("#808080", 0), "logic": ("#3070d0", 0), "clock": ("#e03020", 0)}
for kind, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    if pattern is None:
        properties.transparent = True
        properties.fill_color = 0xffffff
    else:
        properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_path, 1200, 620)
print(out_path)
