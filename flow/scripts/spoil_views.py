#!/usr/bin/env python3
"""Bad inputs for the views check, which must fail it.

  spoil_views.py move-pin --pin NAME --by UM IN.lef OUT.lef
      Moves every shape of one pin along the edge that it stands on.
  spoil_views.py shift-arc --pin NAME --arc TIMING_TYPE --by PS IN.lib OUT.lib
      Adds PS to the rise value of one timing arc of one pin.
"""
import argparse
import re
import sys


def move_pin(arguments, lines):
    start = [index for index, line in enumerate(lines) if line.strip() == f"PIN {arguments.pin}"]
    if len(start) != 1:
        sys.exit(f"spoil_views: {len(start)} pins named {arguments.pin}")
    size = [line for line in lines if line.strip().startswith("SIZE ")]
    width = float(size[0].split()[1])
    moved = 0
    index = start[0]
    while lines[index].strip() != f"END {arguments.pin}":
        found = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", lines[index])
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
            if x0 == 0 or x1 == width:
                y0, y1 = y0 + arguments.by, y1 + arguments.by
            else:
                x0, x1 = x0 + arguments.by, x1 + arguments.by
            lines[index] = f"{found.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{found.group(6)}"
            moved += 1
        index += 1
    if moved == 0:
        sys.exit(f"spoil_views: pin {arguments.pin} has no shape")
    return lines


def shift_arc(arguments, lines):
    start = [index for index, line in enumerate(lines) if line.strip() == f'pin("{arguments.pin}") {{']
    if len(start) != 1:
        sys.exit(f"spoil_views: {len(start)} pins named {arguments.pin}")
    index = start[0]
    depth = 0
    in_arc = False
    while True:
        line = lines[index]
        depth += line.count("{") - line.count("}")
        if line.strip() == f"timing_type : {arguments.arc};":
            in_arc = True
        if in_arc:
            found = re.match(r'^(\s*values\(")([-0-9.]+)("\);.*)$', line)
            if found and lines[index - 1].strip().startswith(("rise_constraint", "cell_rise")):
                lines[index] = f"{found.group(1)}{float(found.group(2)) + arguments.by:.5f}{found.group(3)}"
                return lines
        index += 1
        if depth == 0 or index == len(lines):
            sys.exit(f"spoil_views: pin {arguments.pin} has no scalar {arguments.arc} arc")


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the views check.")
    parser.add_argument("kind", choices=["move-pin", "shift-arc"])
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc")
    parser.add_argument("--by", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.read().split("\n")
    if arguments.kind == "move-pin":
        lines = move_pin(arguments, lines)
    else:
        if not arguments.arc:
            sys.exit("spoil_views: shift-arc needs --arc")
        lines = shift_arc(arguments, lines)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
