# Stream the final DEF to GDS with the platform's layer map, in KLayout
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{name}.lef" for name in (
    "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The technology file holds the layer map. Its LEF paths would count from
# the DEF's folder, so the LEFs are named here by absolute path.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("fulmar_mudl")

# Cells come from the library GDS, not from their LEF abstracts. LEF vias
# stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# The SRAM models have no layout and stay as empty cells
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fulmar_mudl"]
unexpected = [name for name in empty if not re.match(r"fake", name)]
print(f"empty cells: {', '.join(sorted(empty))}")
if unexpected:
    sys.exit(f"cells without layout: {', '.join(unexpected)}")

# Only the top's tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("fulmar_mudl").copy_tree(top)
orphans = [cell.name for cell in stream.each_cell() if cell.name != "fulmar_mudl" and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"cells outside the top: {', '.join(orphans)}")
stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells")
