#!/usr/bin/env python3
"""Holds the hand-off views against the final database.

Usage: check_views.py --views DIR --layout LAYOUT.txt --flat CORNER=FLAT.txt ...
                      [--lef FILE] [--liberty CORNER=FILE | CORNER_early=FILE ...] [--report FILE]
The LEF and the late and early Liberty models default to those in DIR. The
layout and flat figures are written by check_views.tcl.
"""
import argparse
import fnmatch
import re
import sys

SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GENERATOR = "flow/scripts/views.tcl"


class ViewError(Exception):
    pass


# report
class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def say(self, text):
        print(text)
        self.lines.append(text)

    def judge(self, passed, name, text):
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1

    def close(self, verdict):
        self.say(verdict)
        if self.path:
            with open(self.path, "w") as out:
                out.write("\n".join(self.lines) + "\n")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# LEF
def lef_tokens(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    return tokens


def read_lef(path):
    """Outline, pins and obstructions of the one macro, in microns."""
    tokens = lef_tokens(read_text(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends early")
        token, number = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{number}: '{token}' where '{expected}' belongs")
        position += 1
        return token

    def statement():
        words = []
        while True:
            token = take()
            if token == ";":
                return words
            words.append(token)

    def line_of():
        return tokens[position][1] if position < len(tokens) else "end"

    def numbers(words, count, keyword):
        if len(words) != count:
            raise ViewError(f"{path}:{line_of()}: {keyword} with {len(words)} values")
        try:
            return [float(word) for word in words]
        except ValueError:
            raise ViewError(f"{path}:{line_of()}: {keyword} {' '.join(words)} is not numeric")

    def shapes(block):
        layer = None
        found = []
        while True:
            keyword = take()
            if keyword == "END":
                return found
            words = statement()
            if keyword == "LAYER" and len(words) == 1:
                layer = words[0]
            elif keyword == "RECT" and layer:
                found.append((layer, tuple(numbers(words, 4, "RECT"))))
            else:
                raise ViewError(f"{path}:{line_of()}: unparsed {keyword} in {block}")

    design = {"macros": [], "pins": {}, "obstructions": [], "units": None}
    while True:
        keyword = take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif keyword == "UNITS":
            while True:
                word = take()
                if word == "END":
                    take("UNITS")
                    break
                words = statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"]:
                    design["units"] = numbers(words[1:], 1, "DATABASE MICRONS")[0]
                else:
                    raise ViewError(f"{path}:{line_of()}: unparsed {word} in UNITS")
        elif keyword == "MACRO":
            name = take()
            design["macros"].append(name)
            while True:
                word = take()
                if word == "END":
                    take(name)
                    break
                if word in ("FOREIGN", "ORIGIN"):
                    words = statement()
                    offset = numbers(words[-2:], 2, word)
                    if offset != [0.0, 0.0]:
                        raise ViewError(f"{path}: {word} {' '.join(words)} is off the origin")
                elif word in ("CLASS", "SYMMETRY"):
                    design[word.lower()] = statement()
                elif word == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        raise ViewError(f"{path}:{line_of()}: SIZE {' '.join(words)}")
                    design["size"] = tuple(numbers([words[0], words[2]], 2, "SIZE"))
                elif word == "PIN":
                    pin_name = take()
                    pin = {"shapes": []}
                    while True:
                        part = take()
                        if part == "END":
                            take(pin_name)
                            break
                        if part == "PORT":
                            pin["shapes"] += shapes(f"pin {pin_name}")
                        elif part in ("DIRECTION", "USE", "SHAPE"):
                            pin[part.lower()] = " ".join(statement())
                        else:
                            raise ViewError(f"{path}:{line_of()}: unparsed {part} in pin {pin_name}")
                    if pin_name in design["pins"]:
                        raise ViewError(f"{path}: pin {pin_name} twice")
                    design["pins"][pin_name] = pin
                elif word == "OBS":
                    design["obstructions"] += shapes("OBS")
                else:
                    raise ViewError(f"{path}:{line_of()}: unparsed {word} in macro {name}")
        elif keyword == "END":
            take("LIBRARY")
            if position != len(tokens):
                raise ViewError(f"{path}:{line_of()}: text after END LIBRARY")
            break
        else:
            raise ViewError(f"{path}:{line_of()}: unparsed {keyword}")
    if len(design["macros"]) != 1 or "size" not in design or not design["units"]:
        raise ViewError(f"{path}: {len(design['macros'])} macros, size and units needed")
    return design


# Liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def attribute(self, name, path):
        if name not in self.attributes:
            raise ViewError(f"{path}: {self.kind}({self.name}) without {name}")
        return self.attributes[name]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    opening = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
    simple = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;\"]*?)\s*;?\s*$")
    complex_attribute = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
    stack = []
    top = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        found = opening.match(line)
        if found:
            group = Group(found.group(1), found.group(2))
            if stack:
                stack[-1].groups.append(group)
            elif top is None:
                top = group
            else:
                raise ViewError(f"{path}:{number}: a second library")
            stack.append(group)
            continue
        if line.strip() == "}":
            if not stack:
                raise ViewError(f"{path}:{number}: unmatched closing brace")
            stack.pop()
            continue
        if not stack:
            raise ViewError(f"{path}:{number}: unparsed line outside the library")
        found = simple.match(line) or complex_attribute.match(line)
        if not found:
            raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
        stack[-1].attributes[found.group(1)] = found.group(2).strip().strip('"')
    if stack or top is None or top.kind != "library":
        raise ViewError(f"{path}: no complete library group")
    return top


def floats(text, path):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        raise ViewError(f"{path}: '{text}' is not a list of numbers")


def segment(axis, x):
    """The index and weight of x on the axis, beyond the end points along the
    last segment, as OpenSTA reads a table."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    return index, (x - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, point):
    """Linear in each axis of the table, at the point {variable: value}."""
    variables, axes, values = table
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        index, weight = segment(axes[0], point[variables[0]])
        row = values[0]
        return row[index] + (row[min(index + 1, len(row) - 1)] - row[index]) * weight
    row, row_weight = segment(axes[0], point[variables[0]])
    column, column_weight = segment(axes[1], point[variables[1]])
    next_row = min(row + 1, len(axes[0]) - 1)
    next_column = min(column + 1, len(axes[1]) - 1)
    low = values[row][column] + (values[row][next_column] - values[row][column]) * column_weight
    high = values[next_row][column] + (values[next_row][next_column] - values[next_row][column]) * column_weight
    return low + (high - low) * row_weight


def read_table(group, templates, path, what):
    if group.name == "scalar":
        values = floats(group.attribute("values", path), path)
        if len(values) != 1:
            raise ViewError(f"{path}: scalar {what} with {len(values)} values")
        return [], [], [values]
    if group.name not in templates:
        raise ViewError(f"{path}: {what} has no template {group.name}")
    variables, template_axes = templates[group.name]
    axes = []
    for number, variable in enumerate(variables, 1):
        name = f"index_{number}"
        if name in group.attributes:
            axes.append(floats(group.attributes[name], path))
        elif name in template_axes:
            axes.append(template_axes[name])
        else:
            raise ViewError(f"{path}: {what} without {name}")
        if axes[-1] != sorted(axes[-1]) or len(set(axes[-1])) != len(axes[-1]):
            raise ViewError(f"{path}: {what} has an unsorted {name}")
    rows = re.split(r'"\s*,\s*"', group.attribute("values", path).strip('"'))
    values = [floats(row, path) for row in rows]
    shape = [len(axes[0]), len(axes[1])] if len(axes) == 2 else [1, len(axes[0])]
    if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
        raise ViewError(f"{path}: {what} has a broken table")
    return variables, axes, values


# The tables that every arc of a kind must carry
TABLES = {"setup": ["rise_constraint", "fall_constraint"], "hold": ["rise_constraint", "fall_constraint"],
          "clock_to_output": ["cell_rise", "cell_fall", "rise_transition", "fall_transition"],
          "combinational": ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]}
KNOWN_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition",
                   "total_output_net_capacitance"}


def model_arcs(path, library_name):
    """{(kind, port, related, edge): table}, the port capacitances and the library."""
    library = read_liberty(path)
    if library.name != library_name:
        raise ViewError(f"{path}: library {library.name}, {library_name} expected")
    if library.attribute("time_unit", path) != "1ps":
        raise ViewError(f"{path}: time unit {library.attribute('time_unit', path)}, 1ps expected")
    if library.attribute("capacitive_load_unit", path).replace(" ", "") != "1,fF":
        raise ViewError(f"{path}: capacitance unit {library.attribute('capacitive_load_unit', path)}")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = []
        for number in (1, 2, 3):
            name = f"variable_{number}"
            if name in template.attributes:
                variables.append(template.attributes[name])
        if not variables or len(variables) > 2 or not set(variables) <= KNOWN_VARIABLES:
            raise ViewError(f"{path}: template {template.name} over {variables}")
        axes = {name: floats(template.attributes[name], path)
                for name in ("index_1", "index_2") if name in template.attributes}
        templates[template.name] = (variables, axes)
    cells = library.find("cell", "molonglo")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named molonglo")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.find("pin")
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
             "combinational": "combinational"}
    arcs = {}
    capacitance = {}
    for pin in pins:
        capacitance[pin.name] = float(pin.attribute("capacitance", path))
        for timing in pin.find("timing"):
            timing_type = timing.attribute("timing_type", path)
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if timing_type not in kinds:
                raise ViewError(f"{path}: pin {pin.name} has a {timing_type} arc")
            related = timing.attribute("related_pin", path)
            kind = kinds[timing_type]
            for name in TABLES[kind]:
                what = f"{name} of {pin.name} from {related}"
                tables = timing.find(name)
                if len(tables) != 1:
                    raise ViewError(f"{path}: {len(tables)} tables {what}")
                if not name.endswith("transition"):
                    edge = "rise" if "rise" in name else "fall"
                    key = (kind, pin.name, related, edge)
                    if key in arcs:
                        raise ViewError(f"{path}: two {kind} arcs of {pin.name} from {related}")
                    arcs[key] = read_table(tables[0], templates, path, what)
                else:
                    read_table(tables[0], templates, path, what)
    return arcs, capacitance


# figures from the database
def read_layout(path):
    layout = {"macros": [], "pins": {}}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "dbu":
                layout["dbu"] = int(words[1])
            elif words[0] in ("die", "core"):
                layout[words[0]] = tuple(int(word) for word in words[1:5])
            elif words[0] == "macro":
                layout["macros"].append(tuple(int(word) for word in words[3:7]))
            elif words[0] == "pin":
                pin = layout["pins"].setdefault(words[1], {"type": words[2], "io": words[3], "shapes": []})
                pin["shapes"].append((words[4], tuple(int(word) for word in words[5:9])))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    if not ended or not {"dbu", "die", "core"} <= layout.keys():
        raise ViewError(f"{path}: incomplete")
    return layout


def read_flat(path, corner):
    """{(kind, port, related, edge): {"late": value, "early": value}}, the loads and the slew."""
    flat = {"arcs": {}, "loads": {}, "untimed": set(), "slew": None}
    combinational = {}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "corner":
                if words[1] != corner:
                    raise ViewError(f"{path}: figures of {words[1]}, {corner} expected")
                flat["corner"] = corner
            elif words[0] == "slew" and len(words) == 2:
                flat["slew"] = float(words[1])
            elif words[0] == "load" and len(words) == 3:
                flat["loads"][words[1]] = float(words[2])
            elif words[0] == "untimed" and len(words) == 2:
                flat["untimed"].add(words[1])
            elif words[:2] in (["arc", "setup"], ["arc", "hold"]) and len(words) == 6:
                flat["arcs"][tuple(words[1:5])] = {"late": float(words[5])}
            elif words[:2] == ["arc", "clock_to_output"] and len(words) == 7:
                flat["arcs"][tuple(words[1:5])] = {"late": float(words[5]), "early": float(words[6])}
            elif words[:2] == ["arc", "combinational"] and len(words) == 8:
                # a table of the model holds one output edge, from either input edge
                key = ("combinational", words[2], words[3], words[5])
                late, early = float(words[6]), float(words[7])
                if key in combinational:
                    late = max(late, combinational[key]["late"])
                    early = min(early, combinational[key]["early"])
                combinational[key] = {"late": late, "early": early}
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    flat["arcs"].update(combinational)
    if not ended or "corner" not in flat or not flat["arcs"] or flat["slew"] is None:
        raise ViewError(f"{path}: incomplete")
    return flat


# abstract against the layout
def check_abstract(report, lef, layout):
    dbu = layout["dbu"]
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    to_dbu = lambda rect: tuple(round(value * dbu) for value in rect)

    def same_shapes(drawn, written):
        return len(drawn) == len(written) and all(
            a[0] == b[0] and all(abs(p - q) <= 1 for p, q in zip(a[1], b[1])) for a, b in zip(drawn, written))

    size = to_dbu(lef["size"])
    report.judge(lef["units"] == dbu and die[:2] == (0, 0) and abs(size[0] - width) <= 1 and abs(size[1] - height) <= 1,
                 "lef_size", f"SIZE {lef['size'][0]:.3f} BY {lef['size'][1]:.3f} um, "
                 f"die {width / dbu:.3f} x {height / dbu:.3f} um")

    # signal pins, shape by shape
    signals = {name: pin for name, pin in layout["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in sorted(signals.items()):
        if name not in lef["pins"]:
            misplaced.append(f"{name} missing")
            continue
        drawn = sorted(pin["shapes"])
        written = sorted((layer, to_dbu(rect)) for layer, rect in lef["pins"][name]["shapes"])
        if not same_shapes(drawn, written):
            misplaced.append(f"{name} at {format_shapes(written, dbu)} in the LEF, "
                             f"{format_shapes(drawn, dbu)} in the layout")
        if lef["pins"][name].get("direction") != pin["io"] or lef["pins"][name].get("use") != "SIGNAL":
            misplaced.append(f"{name} is {lef['pins'][name].get('direction')} {lef['pins'][name].get('use')}")
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    misplaced += [f"{name} not in the layout" for name in extra]
    report.judge(not misplaced, "lef_pins",
                 f"{len(signals)} signal pins, {len(misplaced)} off their place in the layout {misplaced[:4]}")

    # edge and layer of each pin, as the floorplan check requires them
    core_centre = (layout["core"][0] + layout["core"][2]) / 2

    def crosses_macro(side, y):
        for macro in layout["macros"]:
            near = macro[0] < core_centre if side == "west" else macro[0] > core_centre
            if near and macro[1] / dbu - 1.0 <= y <= macro[3] / dbu + 1.0:
                return True
        return False

    faults = []
    for name in sorted(signals):
        for layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"]:
            box = to_dbu(rect)
            if name.startswith("in_"):
                side, on_side = "west", box[0] == die[0]
            elif name.startswith("out_"):
                side, on_side = "east", box[2] == die[2]
            else:
                side, on_side = "north", box[3] == die[3]
            if side == "north":
                wanted = "M5"
            elif crosses_macro(side, (box[1] + box[3]) / 2 / dbu):
                wanted = "M6"
            else:
                wanted = "M4"
            if not on_side or layer != wanted:
                faults.append(f"{name} on {layer} ({side} edge on {wanted} wanted)")
            if name == "clk":
                offset = ((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2) / dbu
                if abs(offset) > 1.0:
                    faults.append(f"clk {offset:.3f} um from the centre of the north edge")
    report.judge(not faults, "lef_pin_edges", f"{len(faults)} pins off their edge or layer {faults[:4]}")

    # supply pins on M9, exactly the layout's
    supply_faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        drawn = sorted(layout["pins"].get(name, {"shapes": []})["shapes"])
        written = sorted((layer, to_dbu(rect)) for layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"])
        if not drawn or any(layer != SUPPLY_LAYER for layer, _ in drawn):
            supply_faults.append(f"{name} in the layout is not on {SUPPLY_LAYER}")
        if lef["pins"].get(name, {}).get("use") != use or not same_shapes(drawn, written):
            supply_faults.append(f"{name} differs from its {len(drawn)} shapes in the layout")
    report.judge(not supply_faults, "lef_supply_pins",
                 f"VDD and VSS on {SUPPLY_LAYER}, {len(supply_faults)} faults {supply_faults}")

    # The chip routes nothing across the block below M8, and reaches the supply pins on M9
    covered = set()
    for layer, rect in lef["obstructions"]:
        box = to_dbu(rect)
        if box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]:
            covered.add(layer)
    open_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in covered]
    blocked = sorted({layer for layer, _ in lef["obstructions"] if layer == SUPPLY_LAYER})
    report.judge(not open_layers and not blocked, "lef_obstructions",
                 f"outline obstructed on {', '.join(sorted(covered))}; "
                 f"open below M8: {open_layers or 'none'}; obstructed on {SUPPLY_LAYER}: {blocked or 'none'}")


def format_shapes(shapes, dbu):
    return " ".join(f"{layer} ({box[0] / dbu:.3f} {box[1] / dbu:.3f} {box[2] / dbu:.3f} {box[3] / dbu:.3f})"
                    for layer, box in shapes)


# models against flat timing
# label, arc kind, port, related pin
GROUPS = [
    ("in_* setup", "setup", "in_*", "clk"),
    ("in_* hold", "hold", "in_*", "clk"),
    ("out_ready setup", "setup", "out_ready", "clk"),
    ("out_ready hold", "hold", "out_ready", "clk"),
    ("reg_* setup", "setup", "reg_*", "clk_reg"),
    ("reg_* hold", "hold", "reg_*", "clk_reg"),
    ("rst_n setup", "setup", "rst_n", "clk"),
    ("rst_reg_n setup", "setup", "rst_reg_n", "clk_reg"),
    ("scan_in setup", "setup", "scan_in[[]*", "clk*"),
    ("scan_in hold", "hold", "scan_in[[]*", "clk*"),
    ("in_ready clock to output", "clock_to_output", "in_ready", "clk"),
    ("out_* clock to output", "clock_to_output", "out_*", "clk"),
    ("reg_* clock to output", "clock_to_output", "reg_*", "clk_reg"),
    ("scan_out clock to output", "clock_to_output", "scan_out[[]*", "clk*"),
    ("in_last to in_ready", "combinational", "in_ready", "in_last"),
    ("rst_n to in_ready and out_valid", "combinational", "in_ready", "rst_n"),
    ("rst_n to in_ready and out_valid", "combinational", "out_valid", "rst_n"),
    ("rst_reg_n to reg_*", "combinational", "reg_*", "rst_reg_n"),
]

# Every model table is exact at its points and is raised (late and
# constraint tables) or lowered (early tables) by the 1 ps guard of
# write_models.py. Between the points, linear lookup errs by up to 0.57 ps
# either way on release 1.0's database, so an arc lies 0.43 to 1.57 ps on the
# pessimistic side of flat timing. The band leaves 0.43 ps beyond that, and
# the in_last to in_ready arc keeps all but 2 ps of its slack.
BAND_PS = 2.0


def group_of(kind, port, related):
    """The group of an arc, or None. An arc of a group's port to another clock
    has no group, and must fail."""
    for label, group_kind, pattern, related_pattern in GROUPS:
        if kind == group_kind and fnmatch.fnmatchcase(port, pattern) and \
                fnmatch.fnmatchcase(related, related_pattern):
            return label
    return None


def check_model(report, corner, side, path, flat):
    """The late model holds the setup, hold, late clock-to-output and late
    combinational arcs, the early model the same setup and hold arcs with the
    early ones."""
    name = f"molonglo_{corner}" if side == "late" else f"molonglo_{corner}_early"
    arcs, capacitance = model_arcs(path, name)
    labels = list(dict.fromkeys(label for label, *_ in GROUPS))
    found = {label: [] for label in labels}
    faults = []

    for key, values in sorted(flat["arcs"].items()):
        kind, port, related, edge = key
        label = group_of(kind, port, related)
        if label is None:
            raise ViewError(f"flat figures of {corner}: no group for {kind} of {port} from {related}")
        if key not in arcs:
            faults.append(f"{kind} {port} {edge} from {related} missing")
            continue
        measured = values["late"] if kind in ("setup", "hold") else values[side]
        point = {"related_pin_transition": flat["slew"], "constrained_pin_transition": flat["slew"],
                 "input_net_transition": flat["slew"]}
        if kind in ("clock_to_output", "combinational"):
            if port not in flat["loads"] or port not in capacitance:
                raise ViewError(f"flat figures of {corner}: no load for {port}")
            # The chip's net holds the check's load and the model pin's own capacitance
            point["total_output_net_capacitance"] = flat["loads"][port] + capacitance[port]
        early = side == "early" and kind not in ("setup", "hold")
        found[label].append((lookup(arcs[key], point) - measured, f"{port} {edge}", early))

    for key in arcs:
        if key not in flat["arcs"]:
            kind, port, related, edge = key
            faults.append(f"{kind} {port} {edge} from {related} in the model only")

    for label in labels:
        if not found[label]:
            report.judge(False, f"timing_{name[9:]}", f"{label}: no arc measured")
            continue
        early = found[label][0][2]

        # how far an arc lies outside the band, or inside it as a negative number
        def outside(difference):
            return max(difference, -BAND_PS - difference) if early else max(-difference, difference - BAND_PS)
        differences = [difference for difference, *_ in found[label]]
        worst, where, _ = max(found[label], key=lambda item: outside(item[0]))
        band = f"-{BAND_PS} to 0" if early else f"0 to +{BAND_PS}"
        report.judge(outside(worst) <= 0, f"timing_{name[9:]}",
                     f"{label}{' early' if early else ''}: {len(differences)} arcs, model - flat from "
                     f"{min(differences):+.3f} to {max(differences):+.3f} ps, worst {worst:+.3f} ps at {where} "
                     f"(band {band} ps)")
    report.judge(not faults, f"arcs_{name[9:]}",
                 f"{len(faults)} arcs in one of model and flat timing only {faults[:4]}")


def check_reading(report, corner, path, late_path, early_path):
    """OpenSTA must take the early model's arcs for hold and the late model's
    for setup, when it reads the two with -min and -max."""
    models = {"late": model_arcs(late_path, f"molonglo_{corner}"),
              "early": model_arcs(early_path, f"molonglo_{corner}_early")}
    slew = load = None
    read = []
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "slew" and len(words) == 2:
                slew = float(words[1])
            elif words[0] == "load" and len(words) == 2:
                load = float(words[1])
            elif words[0] == "arc" and len(words) == 7 and words[5] in models:
                read.append((tuple(words[1:5]), words[5], float(words[6])))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ViewError(f"{path}:{number}: unparsed line: {line}")
    if not ended or slew is None or load is None or len(read) != 12:
        raise ViewError(f"{path}: incomplete")
    faults = []
    for key, side, value in read:
        arcs, capacitance = models[side]
        if key not in arcs:
            raise ViewError(f"{path}: {key} not in the {side} model")
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load + capacitance[key[1]]}
        expected = lookup(arcs[key], point)
        if abs(value - expected) > 0.01:
            faults.append(f"{key[0]} {key[1]} {key[3]} {side} {value:.3f} ps, {expected:.3f} ps in the model")
    report.judge(not faults, f"reading_{corner}",
                 f"OpenSTA reads {len(read)} arcs of the two models with -max and -min, "
                 f"{len(faults)} off their model {faults[:4]}")


def check_headers(report, paths, run, abstract_path, abstract_run):
    """Every view names the run, but the abstract, which both speed grades
    share, names the run that first wrote it."""
    faults = []
    for path in [abstract_path] + paths:
        named = abstract_run if path == abstract_path else run
        head = read_text(path)[:400]
        starts = head.startswith("#") or head.startswith("/*")
        if not starts or GENERATOR not in head or "make views" not in head or f"run {named}" not in head:
            faults.append(path)
    runs = f"run {run}" if abstract_run == run else f"run {run} (the abstract run {abstract_run})"
    report.judge(not faults, "headers", f"{len(paths) + 1} views name {GENERATOR}, make views and {runs}; "
                 f"without: {faults or 'none'}")


def pairs(values, option):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise ViewError(f"{option} {value}: CORNER=FILE expected")
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views against the final database.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--flat", action="append", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--scan")
    parser.add_argument("--reading", action="append")
    parser.add_argument("--run", required=True)
    parser.add_argument("--abstract-run")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report(arguments.report)
    try:
        flat_files = pairs(arguments.flat, "--flat")
        models = {}
        for corner in flat_files:
            models[corner] = f"{arguments.views}/molonglo_{corner}.lib"
            models[f"{corner}_early"] = f"{arguments.views}/molonglo_{corner}_early.lib"
        for name, path in pairs(arguments.liberty, "--liberty").items():
            if name not in models:
                raise ViewError(f"--liberty {name}: one of {', '.join(models)} expected")
            models[name] = path
        lef_path = arguments.lef or f"{arguments.views}/molonglo.lef"
        scan_path = arguments.scan or f"{arguments.views}/molonglo_scan.txt"

        check_headers(report, [scan_path] + list(models.values()), arguments.run,
                      lef_path, arguments.abstract_run or arguments.run)
        check_abstract(report, read_lef(lef_path), read_layout(arguments.layout))
        for corner in flat_files:
            flat = read_flat(flat_files[corner], corner)
            check_model(report, corner, "late", models[corner], flat)
            check_model(report, corner, "early", models[f"{corner}_early"], flat)
        for corner, path in pairs(arguments.reading, "--reading").items():
            if corner not in flat_files:
                raise ViewError(f"--reading {corner}: no flat figures of that corner")
            check_reading(report, corner, path, models[corner], models[f"{corner}_early"])
    except ViewError as error:
        report.say(f"FAIL views_check: cannot run: {error}")
        report.close("VIEWS CHECK FAIL")
        sys.exit(2)

    if report.failures:
        report.close(f"VIEWS CHECK FAIL: {report.failures} failed")
        sys.exit(1)
    report.close("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
