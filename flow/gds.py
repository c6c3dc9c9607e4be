# GDS of nzega_meu, merged from the final DEF and the kit's cell layouts
#
# Run as: klayout -zz -r flow/gds.py -rd layout_dir=build/layout

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = os.environ["MACROS"].split()
design = os.environ["DESIGN_TOP"]

# Read the DEF with the technology and the cells' LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, "lef", macro + ".lef") for macro in macros]
layout = pya.Layout()
layout.read(os.path.join(layout_dir, "8_final.def"), options)
print("read the final DEF")

# Replace the cells' LEF views by their layouts
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(sram, "gds", macro + ".gds") for macro in macros]
for source in sources:
    layout.read(source, cells)
    print("merged", source)

# Keep only the top and what it uses
top = layout.cell(design)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Leave the write time out of the library header, so that the same DEF
# always gives the same bytes
output = os.path.join(layout_dir, design + ".gds")
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print("wrote", output)
