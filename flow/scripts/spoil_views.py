#!/usr/bin/env python3
"""Bad inputs for the views check, which must fail it.

  spoil_views.py move-pin --pin NAME --by UM IN.lef OUT.lef
      Moves every shape of one pin along the edge that it stands on.
  spoil_views.py shift-arc --pin NAME --arc TIMING_TYPE --by PS IN.lib OUT.lib
      Adds PS to every value of the rise table of one timing arc of one pin.
  spoil_views.py swap-arcs --arc TIMING_TYPE --from OTHER.lib IN.lib OUT.lib
      Gives every pin of IN the arcs of that type that OTHER has.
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


def shift_value(found, by):
    return f"{float(found.group(0)) + by:.4f}"


def shift_arc(arguments, lines):
    start = [index for index, line in enumerate(lines) if line.strip() == f'pin("{arguments.pin}") {{']
    if len(start) != 1:
        sys.exit(f"spoil_views: {len(start)} pins named {arguments.pin}")
    index = start[0]
    depth = 0
    in_arc = False
    in_table = False
    while True:
        line = lines[index]
        depth += line.count("{") - line.count("}")
        if line.strip().startswith("timing()"):
            in_arc = False
        if line.strip() == f"timing_type : {arguments.arc};":
            in_arc = True
        if in_arc and line.strip().startswith(("rise_constraint", "cell_rise")):
            in_table = True
        found = re.match(r'^(\s*values\()(.*)(\);.*)$', line)
        if in_table and found:
            values = re.sub(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?",
                            lambda number: shift_value(number, arguments.by), found.group(2))
            lines[index] = f"{found.group(1)}{values}{found.group(3)}"
            return lines
        index += 1
        if depth == 0 or index == len(lines):
            sys.exit(f"spoil_views: pin {arguments.pin} has no {arguments.arc} arc")


def timing_groups(lines, arc):
    """{pin: [(start, end)]} of the timing groups of one type, end exclusive."""
    groups = {}
    pin = None
    index = 0
    while index < len(lines):
        found = re.match(r'^\s*pin\("([^"]+)"\) \{$', lines[index])
        if found:
            pin = found.group(1)
        if lines[index].strip() == "timing() {":
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
                if depth == 0:
                    break
            if any(line.strip() == f"timing_type : {arc};" for line in lines[index:end]):
                groups.setdefault(pin, []).append((index, end))
            index = end
            continue
        index += 1
    return groups


def swap_arcs(arguments, lines):
    with open(arguments.donor) as donor_file:
        donor = donor_file.read().split("\n")
    wanted = timing_groups(lines, arguments.arc)
    given = timing_groups(donor, arguments.arc)
    if not wanted or set(wanted) != set(given):
        sys.exit(f"spoil_views: the two models have {arguments.arc} arcs on different pins")
    replacements = []
    for pin, spans in wanted.items():
        if len(spans) != len(given[pin]):
            sys.exit(f"spoil_views: pin {pin} has {len(spans)} and {len(given[pin])} {arguments.arc} arcs")
        for (start, end), (donor_start, donor_end) in zip(spans, given[pin]):
            replacements.append((start, end, donor[donor_start:donor_end]))
    for start, end, text in sorted(replacements, reverse=True):
        lines[start:end] = text
    return lines


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the views check.")
    parser.add_argument("kind", choices=["move-pin", "shift-arc", "swap-arcs"])
    parser.add_argument("--pin")
    parser.add_argument("--arc")
    parser.add_argument("--by", type=float)
    parser.add_argument("--from", dest="donor")
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.read().split("\n")
    needed = {"move-pin": ["pin", "by"], "shift-arc": ["pin", "arc", "by"], "swap-arcs": ["arc", "donor"]}
    for name in needed[arguments.kind]:
        if getattr(arguments, name) is None:
            sys.exit(f"spoil_views: {arguments.kind} needs --{'from' if name == 'donor' else name}")
    if arguments.kind == "move-pin":
        lines = move_pin(arguments, lines)
    elif arguments.kind == "shift-arc":
        lines = shift_arc(arguments, lines)
    else:
        lines = swap_arcs(arguments, lines)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
