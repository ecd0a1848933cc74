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

# Wire ends
# A database written after extraction (run r06) ended some wires with a step
# of a few nanometres and no extension, for example ( 70680 * ) ( 70677 * 0 ).
# KLayout cannot draw such an end as separate segments, so it joins the wire
# into one path and loses the extension of the segment before the step. The
# step lies inside that extension, so dropping it leaves the metal as it is
# in the database. Steps shorter than half the narrowest wire (9 nm) are
# dropped, and the count is printed.
plain_point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
wire_end = re.compile(r"(?P<lead>(?:\)|[A-Za-z]\w*)\s+)(?P<last>" + plain_point + r")\s*"
                      r"\(\s*(?P<x>-?\d+|\*)\s+(?P<y>-?\d+|\*)\s+0\s*\)(?=\s*(?:;|NEW\s))")


def drop_step(found):
    last_x, last_y = found.group(3), found.group(4)
    end_x, end_y = found.group("x"), found.group("y")
    if end_y == "*" and end_x != "*" and last_x != "*":
        step = abs(int(end_x) - int(last_x))
    elif end_x == "*" and end_y != "*" and last_y != "*":
        step = abs(int(end_y) - int(last_y))
    else:
        return found.group(0)
    # a step right after the layer name has no segment before it
    if step >= 9 or re.fullmatch(r"M\d+", found.group("lead").split()[0]):
        return found.group(0)
    drop_step.count += 1
    return found.group("lead") + found.group("last")


drop_step.count = 0
with open(def_file) as stream:  # noqa: F821
    text = stream.read()
start = text.index("\nNETS ")
text = text[:start] + wire_end.sub(drop_step, text[start:])
stream_def = os.path.join(os.path.dirname(out_file), "stream.def")  # noqa: F821
with open(stream_def, "w") as stream:
    stream.write(text)
print(f"Wire ends without their step: {drop_step.count}")

layout = pya.Layout()
layout.read(stream_def, options)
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

# Without timestamps, two builds of one commit give the same GDS
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
final.write(out_file, options)  # noqa: F821
print(f"Wrote {out_file} with {final.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
