#!/usr/bin/env python3
"""Molonglo-FPC held-wire DEF: every net outside the change becomes special with its own wiring."""

import argparse
import re
import sys


def parse_widths(text):
    widths = {}
    for item in text.split(","):
        layer, width = item.split("=")
        widths[layer] = int(width)
    return widths


def net_blocks(lines, start, end):
    """Split NETS lines into one block a net, each ending at its ';'."""
    blocks = []
    block = []
    for line in lines[start:end]:
        if not block and not line.lstrip().startswith("- "):
            raise ValueError(f"unexpected line in NETS: {line.strip()}")
        block.append(line)
        if line.rstrip().endswith(";"):
            blocks.append(block)
            block = []
    if block:
        raise ValueError("NETS ends inside a net")
    return blocks


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def split_net(block):
    """Return the header (connections and options) and the routing paths."""
    text = " ".join(line.strip() for line in block)
    text = text.rstrip(";").rstrip()
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not match:
        return text, None, []
    header = text[: match.start()].rstrip()
    rest = text[match.end():]
    # options after the wiring (SOURCE, USE and so on) go back to the header
    tail = re.search(r"\s\+\s+(?!ROUTED|FIXED|COVER)[A-Z]", rest)
    if tail:
        header += " " + rest[tail.start():].strip()
        rest = rest[: tail.start()]
    paths = [path.strip() for path in re.split(r"\bNEW\b", rest)]
    return header, match.group(1), paths


def special_wiring(name, status, paths, widths):
    """Regular paths as special wires of the same outline, patches as RECTs."""
    wires = []
    rects = []
    for path in paths:
        tokens = path.split(maxsplit=1)
        layer = tokens[0]
        if layer not in widths:
            raise ValueError(f"net {name}: no width for layer {layer}")
        width = widths[layer]
        body = tokens[1] if len(tokens) > 1 else ""
        if "MASK" in body or "VIRTUAL" in body or "TAPER" in body or "STYLE" in body:
            raise ValueError(f"net {name}: unsupported routing '{path}'")
        rect = RECT.search(body)
        if rect:
            point = POINT.search(body)
            x, y = int(point.group(1)), int(point.group(2))
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        points = []
        last_x = last_y = None
        for point in POINT.finditer(body):
            x = last_x if point.group(1) == "*" else int(point.group(1))
            y = last_y if point.group(2) == "*" else int(point.group(2))
            ext = width // 2 if point.group(3) is None else int(point.group(3))
            points.append((x, y, ext))
            last_x, last_y = x, y
        after = POINT.sub(" ", body).split()
        if len(points) == 1 and len(after) == 1:
            wires.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {after[0]}")
        elif len(points) >= 2 and not after:
            for first, second in zip(points, points[1:]):
                wires.append(
                    f"{layer} {width} ( {first[0]} {first[1]} {first[2]} ) "
                    f"( {second[0]} {second[1]} {second[2]} )"
                )
        else:
            raise ValueError(f"net {name}: unsupported routing '{path}'")
    lines = []
    if wires:
        lines.append(f"      + {status} {wires[0]}")
        lines.extend(f"      NEW {wire}" for wire in wires[1:])
    lines.extend(f"      {rect}" for rect in rects)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input_def")
    parser.add_argument("changed", help="changed net names, one a line")
    parser.add_argument("output_def")
    parser.add_argument("--widths", required=True, help="LAYER=WIDTH,... in DEF units")
    args = parser.parse_args()

    widths = parse_widths(args.widths)
    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    with open(args.input_def) as stream:
        lines = stream.readlines()

    def find(pattern):
        for index, line in enumerate(lines):
            if re.match(pattern, line):
                return index
        return None

    nets_start = find(r"NETS\s+\d+\s*;")
    nets_end = find(r"END NETS")
    special_end = find(r"END SPECIALNETS")
    special_start = find(r"SPECIALNETS\s+\d+\s*;")
    if nets_start is None or nets_end is None or special_end is None or special_start is None:
        sys.exit("held_def: input DEF has no NETS or SPECIALNETS section")
    if special_end > nets_start:
        sys.exit("held_def: SPECIALNETS must come before NETS")

    kept = []
    held = []
    found = set()
    for block in net_blocks(lines, nets_start + 1, nets_end):
        name = block[0].split()[1]
        if name in changed:
            found.add(name)
            kept.extend(block)
            continue
        header, status, paths = split_net(block)
        try:
            wiring = special_wiring(name, status or "ROUTED", paths, widths)
        except ValueError as error:
            sys.exit(f"held_def: {error}")
        held.append(f"    {header}\n")
        held.extend(line + "\n" for line in wiring)
        held.append("      ;\n")
    missing = changed - found
    if missing:
        sys.exit(f"held_def: {len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")

    special_count = int(lines[special_start].split()[1])
    held_count = sum(1 for line in held if line.startswith("    - "))
    output = (
        lines[:special_start]
        + [f"SPECIALNETS {special_count + held_count} ;\n"]
        + lines[special_start + 1: special_end]
        + held
        + lines[special_end: nets_start]
        + [f"NETS {len(found)} ;\n"]
        + kept
        + lines[nets_end:]
    )
    with open(args.output_def, "w") as stream:
        stream.writelines(output)
    print(f"held_def: {held_count} nets held as special, {len(found)} changed nets left to route")


if __name__ == "__main__":
    main()
