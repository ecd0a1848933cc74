#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, from the released and the patched synthesis.

  eco_cones.py patch RELEASE.v PATCHED.v OUT.txt LIB [LIB ...]
      Compares every endpoint's cone between the two netlists and writes the
      cells and connections that copy the changed cones into the database.
  eco_cones.py check PATCHED.v DATABASE.v PATCH.txt LIB [LIB ...]
      Compares the cones of the patch's endpoints in a netlist written from
      the patched database with those of the patched synthesis.

A cone that differs in structure is also simulated on random leaf values,
because ABC maps the whole design again for any change of the RTL: only a
cone whose function differs counts as changed.
"""
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import read_cells, to_verilog  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Output pins of the kit's cells and macros; any other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INPUT_PINS = {"CI", "CLK", "ENA", "SE", "SI", "S", "clk", "rclk", "wclk"}
TIE_PINS = {"TIELO": "L", "TIEHI": "H"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=]")


class Module:
    def __init__(self):
        self.ports = {}  # port bit -> "input" or "output"
        self.widths = {}  # vector name -> list of bit names, MSB first
        self.cells = {}  # name -> (master, {pin bit: net})
        self.aliases = {}


class Netlist:
    """A flat view of the netlist's top module, with kept submodules inlined."""

    def __init__(self, path):
        self.path = path
        modules = self.parse(path)
        tops = [name for name in modules if not any(
            master == name for module in modules.values() for master, _ in module.cells.values())]
        if len(tops) != 1:
            sys.exit(f"eco_cones: {path} has {len(tops)} top modules")
        top = modules[tops[0]]
        self.ports = dict(top.ports)
        self.cells = {}
        self.aliases = {}
        self.inline(modules, top, "", {})
        self.driver = {}  # net -> (cell, pin) or ("", port)
        self.loads = {}  # net -> [(cell, pin)]
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if is_output(base):
                    net = self.resolve(net)
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                elif is_input(base):
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))
                else:
                    sys.exit(f"eco_cones: pin {pin} of {master} has no known direction")
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def inline(self, modules, module, prefix, bound):
        def outer(net):
            if net.startswith("1'b"):
                return net
            if net in bound:
                return bound[net]
            return prefix + net
        for bit, value in module.aliases.items():
            self.aliases[outer(bit)] = outer(value)
        for name, (master, pins) in module.cells.items():
            if master in modules:
                inner = modules[master]
                binding = {}
                for pin, net in pins.items():
                    if pin not in inner.ports:
                        sys.exit(f"eco_cones: {master} has no port {pin}")
                    binding[pin] = outer(net)
                self.inline(modules, inner, f"{prefix}{name}/", binding)
            else:
                self.cells[prefix + name] = (master, {pin: outer(net) for pin, net in pins.items()})

    def parse(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {}
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = body.split(";")
            name = plain(TOKEN.findall(statements[0])[0])
            self.module = modules[name] = Module()
            for statement in statements[1:]:
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                if "".join(tokens) != re.sub(r"\s+", "", statement):
                    sys.exit(f"eco_cones: unparsed text in {path}: {statement.strip()[:120]}")
                self.statement(tokens, path)
        return modules

    def statement(self, tokens, path):
        module = self.module
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            bits, name = self.declaration(tokens[1:])
            module.widths[name] = bits
            if head in ("input", "output"):
                for bit in bits:
                    module.ports[bit] = head
            elif head == "inout":
                sys.exit(f"eco_cones: inout port {name} in {path}")
        elif head == "assign":
            equals = tokens.index("=")
            left = self.expression(tokens[1:equals])
            right = self.expression(tokens[equals + 1:])
            if len(left) != len(right):
                sys.exit(f"eco_cones: assign of unequal widths in {path}")
            for bit, value in zip(left, right):
                module.aliases[bit] = value
        else:
            master = plain(head)
            name = plain(tokens[1])
            if tokens[2] != "(" or tokens[-1] != ")":
                sys.exit(f"eco_cones: unparsed cell {name} in {path}")
            pins = {}
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    sys.exit(f"eco_cones: unparsed pin of {name} in {path}")
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.expression(tokens[index + 3:end])
                if len(bits) == 1 and "{" not in tokens[index + 3:end]:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = end + 1
            module.cells[name] = (master, pins)

    def declaration(self, tokens):
        if tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            name = plain(tokens[5])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], name
        name = plain(tokens[0])
        return [name], name

    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
                bits += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            bits += self.module.widths.get(name, [name])
            index += 1
        return bits

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS or pin.split("[")[0].endswith("_out")


def is_input(pin):
    base = pin.split("[")[0]
    return base in INPUT_PINS or base.endswith("_in") or re.fullmatch(r"[A-E][1-5]?", base) is not None


def plain(token):
    return token[1:] if token.startswith("\\") else token


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return "_ASAP7_75t_" not in master


def is_leaf_cell(master):
    return is_register(master) or is_clock_gate(master) or is_macro(master)


def endpoints(netlist):
    """Every endpoint as (kind, cell or port, pin) with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            data = [pin for pin in pins if pin not in ("CLK", "QN", "Q", "SI", "SE")]
            for pin in data:
                found[("register", name, pin)] = pins[pin]
        elif is_clock_gate(master):
            for pin in ("ENA", "SE"):
                found[("clock_gate", name, pin)] = pins[pin]
        elif is_macro(master):
            for pin, net in pins.items():
                if not is_output(pin):
                    found[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("output", port, "")] = port
    return found


class Cones:
    """Structural signatures of nets (cell types, pins and leaf names) and their values on random patterns."""

    def __init__(self, netlist, functions, transparent=None):
        self.netlist = netlist
        self.functions = functions
        self.transparent = transparent or (lambda cell, master: False)
        self.memo = {}
        self.values = {}

    def leaf_value(self, leaf):
        if leaf == "const 1'b0":
            return 0
        if leaf == "const 1'b1":
            return MASK
        seed = int(hashlib.sha1(leaf.encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(PATTERNS)

    def value(self, start):
        """The net's value over the random patterns, from the leaves."""
        stack = [start]
        while stack:
            net = self.netlist.resolve(stack[-1])
            if net in self.values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.values[net] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            inputs = {name: self.netlist.resolve(value) for name, value in pins.items() if not is_output(name)}
            waiting = [value for value in inputs.values() if value not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            code = self.functions.get((master, pin))
            if code is None:
                sys.exit(f"eco_cones: no Liberty function for {master} {pin}")
            scope = {name: self.values[value] for name, value in inputs.items()}
            self.values[net] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[self.netlist.resolve(start)]

    def leaf(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net.startswith("1'b"):
            return "const " + net
        if net not in netlist.driver:
            return "undriven " + net
        cell, pin = netlist.driver[net]
        if cell == "":
            return "port " + pin
        master = netlist.cells[cell][0]
        if is_leaf_cell(master):
            return f"leaf {cell}/{pin}"
        return None

    def signature(self, start):
        stack = [start]
        while stack:
            net = self.netlist.resolve(stack[-1])
            if net in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.memo[net] = leaf
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if self.transparent(cell, master):
                inner = self.netlist.resolve(pins["A"])
                if inner not in self.memo:
                    stack.append(inner)
                    continue
                self.memo[net] = self.memo[inner]
                stack.pop()
                continue
            inputs = sorted((name, self.netlist.resolve(value)) for name, value in pins.items()
                            if not is_output(name))
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                if len(stack) > 200000:
                    sys.exit(f"eco_cones: loop through {net}")
                stack.extend(waiting)
                continue
            text = master + "/" + pin + "(" + ",".join(f"{name}={self.memo[value]}" for name, value in inputs) + ")"
            self.memo[net] = "gate " + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[self.netlist.resolve(start)]

    def cone_cells(self, start):
        """Combinational cells of one net's cone."""
        found = set()
        stack = [start]
        while stack:
            net = self.netlist.resolve(stack.pop())
            if self.leaf(net) is not None:
                continue
            cell, _ = self.netlist.driver[net]
            if cell in found:
                continue
            found.add(cell)
            for name, value in self.netlist.cells[cell][1].items():
                if not is_output(name):
                    stack.append(value)
        return found


def read_functions(paths):
    """Python code of each combinational output, by master and pin."""
    functions = {}
    for path in paths:
        for cell in read_cells(path):
            for pin in cell["groups"]:
                function = pin["attributes"].get("function")
                if pin["kind"] != "pin" or function is None:
                    continue
                expression = to_verilog(function).replace("1'b1", "-1").replace("1'b0", "0")
                functions[(cell["name"], pin["name"])] = compile(expression, cell["name"], "eval")
    if not functions:
        sys.exit("eco_cones: no cell functions in the Liberty files")
    return functions


def label(key):
    kind, name, pin = key
    return f"{kind} {name}" + (f" {pin}" if pin else "")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def write_patch(release_path, patched_path, out_path, *libraries):
    functions = read_functions(libraries)
    release = Netlist(release_path)
    patched = Netlist(patched_path)
    release_cones = Cones(release, functions)
    patched_cones = Cones(patched, functions)
    old = endpoints(release)
    new = endpoints(patched)

    # new registers and clock gates, and endpoints whose cone differs
    new_cells = {name for name, (master, _) in patched.cells.items()
                 if (is_register(master) or is_clock_gate(master)) and name not in release.cells}
    gone = sorted(name for name, (master, _) in release.cells.items()
                  if is_leaf_cell(master) and name not in patched.cells)
    changed = []
    remapped = 0
    for key in sorted(new):
        if key[1] in new_cells:
            changed.append((key, "new"))
        elif key not in old:
            changed.append((key, "added"))
        elif release_cones.signature(old[key]) != patched_cones.signature(new[key]):
            if release_cones.value(old[key]) != patched_cones.value(new[key]):
                changed.append((key, "cone"))
            else:
                remapped += 1
    removed_endpoints = sorted(key for key in old if key not in new and key[1] not in gone)

    # cells to copy: every combinational cell in a changed cone
    copied = set()
    for key, _ in changed:
        copied |= patched_cones.cone_cells(new[key])
    names = {}
    for cell in sorted(copied):
        names[cell] = "eco_" + sanitize(cell)
    if len(set(names.values())) != len(names):
        sys.exit("eco_cones: two copied cells share a name")

    lines = []
    for key, reason in changed:
        lines.append(f"endpoint\t{key[0]}\t{key[1]}\t{key[2] or '-'}\t{reason}")
    for name in gone:
        lines.append(f"gone\t{name}")
    for key in removed_endpoints:
        lines.append(f"lost\t{key[0]}\t{key[1]}\t{key[2] or '-'}")

    def reference(net, load):
        """Where one load's net comes from, as the database will see it."""
        net = patched.resolve(net)
        if net.startswith("1'b"):
            sys.exit(f"eco_cones: constant on {load}, expected a tie cell")
        if net not in patched.driver:
            sys.exit(f"eco_cones: {net} on {load} has no driver")
        cell, pin = patched.driver[net]
        if cell == "":
            return f"port\t{pin}"
        master = patched.cells[cell][0]
        if master.startswith(tuple(TIE_PINS)):
            # one tie cell for each load, as the flow's tie repair leaves them
            tie = f"eco_tie_{len(ties)}"
            ties.append((tie, master))
            return f"net\t{tie}_net"
        if cell in names:
            return f"net\teco_{sanitize(net)}"
        if cell in new_cells:
            return f"net\teco_{sanitize(net)}"
        return f"leaf\t{cell}\t{pin}"

    ties = []
    connections = []
    for cell in sorted(copied):
        master, pins = patched.cells[cell]
        if master.startswith(tuple(TIE_PINS)):
            continue
        lines.append(f"gate\t{names[cell]}\t{master}\t{cell}")
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                loads = patched.loads.get(patched.resolve(net), [])
                if not loads and net not in patched.ports:
                    continue
                connections.append(f"pin\t{names[cell]}\t{pin}\tnet\teco_{sanitize(patched.resolve(net))}")
            else:
                connections.append(f"pin\t{names[cell]}\t{pin}\t{reference(net, cell + '/' + pin)}")
    for cell in sorted(new_cells):
        master, pins = patched.cells[cell]
        kind = "register" if is_register(master) else "clock_gate"
        lines.append(f"{kind}\t{cell}\t{master}")
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                connections.append(f"pin\t{cell}\t{pin}\tnet\teco_{sanitize(patched.resolve(net))}")
            elif pin in ("CLK",):
                connections.append(f"pin\t{cell}\t{pin}\t{reference(net, cell + '/' + pin)}")
            elif pin == "SE" and kind == "clock_gate":
                connections.append(f"pin\t{cell}\t{pin}\tscan_enable")
            else:
                connections.append(f"pin\t{cell}\t{pin}\t{reference(net, cell + '/' + pin)}")
    for key, _ in changed:
        if key[1] in new_cells:
            continue
        kind, name, pin = key
        connections.append(f"move\t{kind}\t{name}\t{pin or '-'}\t{reference(new[key], label(key))}")
    for tie, master in ties:
        lines.append(f"gate\t{tie}\t{master}\ttie")
        connections.append(f"pin\t{tie}\t{TIE_PINS[master[:5]]}\tnet\t{tie}_net")

    with open(out_path, "w") as out:
        out.write("\n".join(lines + connections) + "\n")

    kinds = {}
    for key, reason in changed:
        kinds[(key[0], reason)] = kinds.get((key[0], reason), 0) + 1
    print(f"Endpoints compared: {len(new)} patched, {len(old)} released")
    print(f"Endpoints mapped anew with the same function on {PATTERNS} patterns: {remapped}")
    for (kind, reason), count in sorted(kinds.items()):
        print(f"Changed endpoints: {count} {kind} ({reason})")
    print(f"New registers and clock gates: {len(new_cells)}; gone: {len(gone)}")
    for name in gone:
        print(f"Gone: {name}")
    for key in removed_endpoints:
        print(f"Lost endpoint: {label(key)}")
    print(f"Cells copied: {len(copied) - sum(1 for c in copied if patched.cells[c][0].startswith(tuple(TIE_PINS)))}"
          f" gates, {len(ties)} tie cells")


def check(patched_path, database_path, list_path, *libraries):
    functions = read_functions(libraries)
    patched = Netlist(patched_path)
    database = Netlist(database_path)
    with open(list_path) as source:
        eco_cells = set()
        keys = []
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint":
                keys.append((fields[1], fields[2], "" if fields[3] == "-" else fields[3]))
            elif fields[0] == "gate":
                eco_cells.add(fields[1])
    if not keys:
        sys.exit("eco_cones: no endpoints to check")

    # Port buffers, hold buffers and the scan mux are not in the synthesis:
    # the buffers between a port and the copied logic are read through.
    def transparent(cell, master):
        return cell not in eco_cells and master.startswith(("BUF", "HB"))

    patched_cones = Cones(patched, functions)
    database_cones = Cones(database, functions, transparent)
    patched_ends = endpoints(patched)
    database_ends = endpoints(database)
    failed = 0
    for key in keys:
        if key not in patched_ends:
            print(f"FAIL {label(key)}: not in the patched synthesis")
            failed += 1
            continue
        end = database_ends.get(key)
        if end is None:
            print(f"FAIL {label(key)}: not in the database netlist")
            failed += 1
            continue
        if key[0] == "output":
            # read through the port's own output buffer
            while True:
                driver = database.driver.get(database.resolve(end))
                if not driver or driver[0] == "" or not transparent(driver[0], database.cells[driver[0]][0]):
                    break
                end = database.cells[driver[0]][1]["A"]
        if patched_cones.signature(patched_ends[key]) != database_cones.signature(end):
            print(f"FAIL {label(key)}: cone differs")
            failed += 1
    print(f"Cone check: {len(keys) - failed} of {len(keys)} endpoints equal the patched synthesis")
    if failed:
        sys.exit(1)


def main():
    if len(sys.argv) >= 6 and sys.argv[1] == "patch":
        write_patch(*sys.argv[2:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "check":
        check(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
