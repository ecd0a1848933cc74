#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells, built from Liberty functions.

Usage: liberty_models.py OUT.v LIB [LIB ...]   (.lib or .lib.gz)
"""
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
KEPT_GROUPS = {"library", "cell", "pin", "ff", "latch", "statetable"}


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Cells with their pins, flip-flops and latches, skipping timing and power."""
    cells = []
    stack = []
    with open_liberty(path) as lines:
        for line in lines:
            if "{" not in line and "}" not in line:
                if stack and stack[-1] is not None and ":" in line:
                    found = ATTRIBUTE.match(line)
                    if found:
                        stack[-1]["attributes"][found.group(1)] = found.group(2)
                continue
            text = re.sub(r'"[^"]*"', '""', line)
            opened = GROUP.match(line)
            if opened and text.count("{") == 1:
                kind, name = opened.group(1), opened.group(2).strip('"')
                group = None
                parent = stack[-1] if stack else None
                if kind in KEPT_GROUPS and (kind == "library" or parent is not None):
                    group = {"kind": kind, "name": name, "attributes": {}, "groups": []}
                    if parent is not None:
                        parent["groups"].append(group)
                    if kind == "cell":
                        cells.append(group)
                stack.append(group)
                text = text[text.index("{") + 1:]
            for _ in range(text.count("}") - text.count("{")):
                stack.pop()
    return cells


# Liberty expressions
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def tokenize(expression):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        found = TOKEN.match(expression, position)
        if not found:
            raise ValueError(f"cannot read '{expression}'")
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def to_verilog(expression):
    """Liberty precedence from high to low: not, xor, and, or."""
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = or_terms()
            if take() != ")":
                raise ValueError(f"unbalanced '{expression}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def xor_terms():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def and_terms():
        value = xor_terms()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor_terms()})"
        return value

    def or_terms():
        value = and_terms()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_terms()})"
        return value

    result = or_terms()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{expression}'")
    return result


# Factored forms
# The kit's functions are sums of products, which Icarus evaluates as many
# small gates. A factored form is used instead when its truth table matches.
def truth_table(expression, inputs):
    code = compile(expression.replace("1'b1", "1").replace("1'b0", "0"), "<function>", "eval")
    table = []
    for row in range(1 << len(inputs)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}
        table.append(eval(code, {}, values) & 1)
    return table


def candidates(inputs):
    groups = {}
    for name in inputs:
        groups.setdefault(re.match(r"[A-Za-z]+", name).group(0), []).append(name)

    def join(names, operator):
        return names[0] if len(names) == 1 else "(" + f" {operator} ".join(names) + ")"

    shapes = [join(inputs, "&"), join(inputs, "|"), join(inputs, "^")]
    if len(inputs) == 3:
        a, b, c = inputs
        shapes.append(f"(({a} & {b}) | ({a} & {c}) | ({b} & {c}))")
    if len(groups) > 1:
        shapes.append(join([join(names, "&") for names in groups.values()], "|"))
        shapes.append(join([join(names, "|") for names in groups.values()], "&"))
    for shape in shapes:
        yield shape
        yield f"~{shape}"


def simplest(function, inputs):
    expression = to_verilog(function)
    used = [name for name in inputs if re.search(rf"\b{name}\b", expression)]
    if not used or len(used) > 9:
        return expression
    target = truth_table(expression, used)
    for candidate in candidates(used):
        if truth_table(candidate, used) == target:
            return candidate
    return expression


# one module per cell
def flop_lines(group):
    state, state_bar = [name.strip() for name in group["name"].split(",")]
    attributes = group["attributes"]
    clock = attributes["clocked_on"].strip()
    edge = "negedge" if clock.startswith("!") else "posedge"
    clock = clock.lstrip("!").strip()
    next_state = to_verilog(attributes["next_state"])
    lines = [f"  reg {state};", f"  wire {state_bar} = ~{state};"]
    events = [f"{edge} {clock}"]
    branches = []
    for name, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if name in attributes:
            lines.append(f"  wire {name} = {to_verilog(attributes[name])};")
            events.append(f"posedge {name}")
            branches.append(f"if ({name}) {state} <= {value};")
    branches.append(f"{state} <= {next_state};")
    lines.append(f"  always @({' or '.join(events)})")
    lines.append("    " + "\n    else ".join(branches))
    return lines


def latch_lines(group):
    state, state_bar = [name.strip() for name in group["name"].split(",")]
    attributes = group["attributes"]
    return [f"  reg {state};", f"  wire {state_bar} = ~{state};",
            f"  always @* if ({to_verilog(attributes['enable'])}) "
            f"{state} <= {to_verilog(attributes['data_in'])};"]


def clock_gate_lines(cell, group, pins):
    """The kit's clock gates: a latch open while the clock is low, loaded
    with the enable or the test enable. Other state tables are not modelled."""
    if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
        return None
    role = {}
    for pin in pins:
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
            if pin["attributes"].get(key) == "true":
                role[key] = pin["name"]
    node = group["name"].split(",")[-1].strip().strip('"')
    return [f"  reg {node};",
            f"  always @* if (!{role['clock_gate_clock_pin']}) "
            f"{node} <= {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};"]


def cell_model(cell):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    if not outputs:
        return None

    body = []
    for group in cell["groups"]:
        if group["kind"] == "ff":
            body += flop_lines(group)
        elif group["kind"] == "latch":
            body += latch_lines(group)
        elif group["kind"] == "statetable":
            lines = clock_gate_lines(cell, group, pins)
            if lines is None:
                return None
            body += lines

    # Sequential cells keep the kit's form of their functions. The scan flop's
    # sum of products gives a known next state in shift while D is unknown.
    for pin in outputs:
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if function is None:
            return None
        expression = simplest(function, inputs) if len(pins) == len(cell["groups"]) else to_verilog(function)
        body.append(f"  assign {pin['name']} = {expression};")

    lines = [f"module {cell['name']} ({', '.join(inputs + [pin['name'] for pin in outputs])});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  output {', '.join(pin['name'] for pin in outputs)};")
    return "\n".join(lines + body + ["endmodule"]) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_models.py OUT.v LIB [LIB ...]")
    models = {}
    skipped = []
    for path in sys.argv[2:]:
        for cell in read_cells(path):
            if cell["name"] in models:
                continue
            model = cell_model(cell)
            if model is None:
                skipped.append(cell["name"])
            else:
                models[cell["name"]] = model
    if not models:
        sys.exit("liberty_models: no cell models")
    with open(sys.argv[1], "w") as out:
        out.write("// Generated by liberty_models.py from " + " ".join(sys.argv[2:]) + "\n")
        for name in sorted(models):
            out.write(models[name])
    print(f"liberty_models: {len(models)} cell models")
    if skipped:
        print(f"liberty_models: no model for {' '.join(skipped)}")


if __name__ == "__main__":
    main()
