# ==============================================================================
# stream_gds.py : GDS and picture from the final DEF
# ==============================================================================

import glob
import os
import sys

import pya

# klayout -rd gives platform, def_file, gds_file and png_file
platform = os.path.abspath(platform)
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
png_file = os.path.abspath(png_file)

# The technology's LEF paths count from the DEF's folder, so the reader
# runs there and is given every LEF by its full path.
os.chdir(os.path.dirname(def_file))
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", "fakeram_256x128.lef"),
       os.path.join(platform, "lef", "fakeram7_256x32.lef")]
)
# Cells take their layout from the GDS files alone. The SRAM abstracts stay
# empty, because their LEF pins (24 nm squares, 24 nm from the obstruction)
# would break the M4 width and spacing rules where no real layout does.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# The SRAM models ship without layout and stay empty boxes
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty()
           and not cell.name.startswith("fakeram")]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(gds_file)
print(f"wrote {gds_file}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Drawn to read at 480 pixels wide: the macros, the registers of each unit in
# its own colour, other logic in grey and the M8 and M9 supply straps as thin
# lines. Fill, decap and tap cells are left out, since they cover every free
# site.
UNIT_COLOURS = {
    "u_arrival_pipe": 0xff8c1a,
    "u_post_pipe":    0xffd700,
    "u_prq":          0x3d7dff,
    "u_umq":          0x00c8c8,
    "bank":           0xe040e0,
    "u_shadow_list":  0x40d040,
    "u_comm_state":   0xff4040,
    "u_result_stage": 0xffffff,
}
LOGIC_COLOUR = 0x505050
MACRO_COLOUR = 0x26304a
STRAP_COLOURS = {(80, 0): 0xa08850, (90, 0): 0x8c8c8c}
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")

# Cell and macro sizes from the LEF files
sizes = {}
for lef in options.lefdef_config.lef_files:
    master = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:] == [master]:
                master = None

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
logic_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
unit_layers = {unit: picture.layer(10 + index, 0) for index, unit in enumerate(UNIT_COLOURS)}
strap_layers = {source: picture.layer(*source) for source in STRAP_COLOURS}

# Components, one a line, from the DEF
units_per_um = None
inside = False
with open(def_file) as lines:
    for line in lines:
        if units_per_um is None and line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if "PLACED" in words:
                place = words.index("PLACED")
            elif "FIXED" in words:
                place = words.index("FIXED")
            else:
                continue
            name, master = words[1].replace("\\", ""), words[2]
            if master.startswith(LEFT_OUT):
                continue
            x, y = int(words[place + 2]), int(words[place + 3])
            width, height = sizes[master]
            if words[place + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.DBox(x / units_per_um, y / units_per_um,
                           x / units_per_um + width, y / units_per_um + height)
            if master.startswith("fakeram"):
                layer = macro_layer
            else:
                path = name.split(".")
                unit = "bank" if len(path) > 2 and path[1].startswith("g_bank") else path[0]
                register = master.startswith(("SDF", "DFF"))
                layer = unit_layers[unit] if register and unit in unit_layers else logic_layer
            canvas.shapes(layer).insert(box)

# Straps: a thin line along each long shape of a supply layer, so that the
# cells stay visible below; via pads stay out
line = round(0.3 / layout.dbu)
for source, layer in strap_layers.items():
    shapes = pya.Region(top.begin_shapes_rec(layout.layer(*source))).merged()
    for polygon in shapes.each():
        box = polygon.bbox()
        if max(box.width(), box.height()) * layout.dbu <= 10.0:
            continue
        centre = box.center()
        if box.width() > box.height():
            box = pya.Box(box.left, centre.y - line // 2, box.right, centre.y + line // 2)
        else:
            box = pya.Box(centre.x - line // 2, box.bottom, centre.x + line // 2, box.top)
        canvas.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

def show(layer, colour, frame):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Each layer of the list is drawn over the ones before it
show(logic_layer, LOGIC_COLOUR, LOGIC_COLOUR)
for unit, layer in unit_layers.items():
    show(layer, UNIT_COLOURS[unit], UNIT_COLOURS[unit])
show(macro_layer, MACRO_COLOUR, 0x8090b0)
for source, layer in strap_layers.items():
    show(layer, STRAP_COLOURS[source], STRAP_COLOURS[source])

view.max_hier()
die = top.dbbox()
view.save_image_with_options(png_file, 960, 640, 0, 2, 0, die, False)
print(f"wrote {png_file}")
