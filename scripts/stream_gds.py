import os
import re
import sys

import klayout.db as db

platform = "/opt/orfs/flow/platforms/asap7"
macros = ["fakeram7_2048x39", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]
def_path, gds_path = sys.argv[1], sys.argv[2]
top_name = os.environ.get("TOP", "dssm")

# the platform's layer map, with every LEF named by its absolute path
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef",
                    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{platform}/lef/{name}.lef" for name in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# cell layouts from the kit's GDS, kept as instances
kit = db.Layout()
for vt in ("L", "SL"):
    kit.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

replaced, empty, missing = 0, [], []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if kit.has_cell(name):
        cell.clear()
        cell.copy_tree(kit.cell(name))
        replaced += 1
    elif name in macros:
        # no GDS exists for these macros, so they stay empty and sign-off takes them as black boxes by their LEF
        cell.clear()
        empty.append(name)
    elif re.search(r"_ASAP7_75t_", name):
        missing.append(name)
if missing:
    sys.exit(f"stream: no layout for {', '.join(sorted(missing))}")

layout.cleanup()
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(gds_path, options)
print(f"stream: {replaced} cells from the kit, empty macros {', '.join(sorted(empty))}")
print(f"stream: top {top_name} {top.dbbox()} um, dbu {layout.dbu}")
