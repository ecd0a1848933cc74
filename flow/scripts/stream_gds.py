# Molonglo-FPC GDS: the routed DEF with the kit's cell layouts merged in.
# Run as: klayout -zz -r stream_gds.py -rd def_file=DEF -rd out_file=GDS,
# with ORFS_VARS and FLOW_HOME in the environment.
import os
import re
import sys

import pya

# the kit's files, as ORFS resolved them
settings = {}
with open(os.environ["ORFS_VARS"]) as lines:
    for line in lines:
        found = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
        if found:
            value = found.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
            settings[found.group(1)] = value
top_cell = settings["DESIGN_NAME"]
lef_files = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
gds_files = settings["GDS_FILES"].split()
tech_file = os.path.join(settings["PLATFORM_DIR"], "KLayout", settings["PLATFORM"] + ".lyt")

# technology and layer map of the platform
# The .lyt lists its LEFs relative to the DEF's folder. They are given here
# with absolute paths, so that the vias come out wherever the DEF lies.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top_cell).cell_index()

# The DEF reader makes a cell of each LEF macro. They are cleared for the
# kit's layouts, all but the generated vias.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_cell).copy_tree(layout.cell(top_cell))

# The SRAM macros have no layout and stay empty
errors = 0
empty = re.compile("|".join(settings["GDS_ALLOW_EMPTY"].split()))
for cell in final.each_cell():
    if cell.is_empty():
        if empty.match(cell.name):
            print(f"Empty cell {cell.name}: no layout in the kit")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_cell and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

final.write(out_file)  # noqa: F821
print(f"Wrote {out_file} with {final.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
