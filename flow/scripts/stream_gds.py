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

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))

# Signal routing on M4 to M7 alone; cell outlines, supplies and the
# lower layers would cover the picture.
colours = {(40, 0): 0x4080ff, (50, 0): 0xff4040, (60, 0): 0x40e040, (70, 0): 0xffc020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    colour = colours.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"wrote {png_file}")
