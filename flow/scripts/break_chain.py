#!/usr/bin/env python3
"""Bad inputs for the scan shift bench, which must fail it.

  break_chain.py netlist --chain K FINAL.v SCAN_CHAINS.json OUT.v
      Moves the SI pin of the middle flop of chain K onto the SI net of the
      flop before it, so that one flop drops out of the chain.
  break_chain.py length --chain K SCAN_CHAINS.json OUT.json
      Leaves the last cell of chain K out of the JSON, one short of the netlist.
  break_chain.py clock --chain K FINAL.v SCAN_CHAINS.json OUT.v
      Moves the CLK pin of the middle flop of chain K onto the clock net of a
      flop in a chain of the other clock.
"""
import argparse
import json
import re
import sys


def load_chain(path, index):
    with open(path) as source:
        design = json.load(source)
    for chain in design["chains"]:
        if chain["chain"] == index:
            return design, chain
    sys.exit(f"break_chain: no chain {index} in {path}")


def instance_span(text, name):
    """Start and end of one instance statement, by its name in the JSON."""
    pattern = rf"^\s*\w+\s+(?:\\{re.escape(name)} |{re.escape(name)}\s)\s*\("
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"break_chain: {len(found)} instances named {name}")
    start = found[0].start()
    return start, text.index(");", start) + 2


def pin_net(text, span, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", text[span[0]:span[1]])
    if not found:
        sys.exit(f"break_chain: instance without a {pin} pin")
    return found


def break_netlist(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    _, chain = load_chain(arguments.chains, arguments.chain)
    cells = chain["cells"]
    middle = len(cells) // 2
    if middle < 1:
        sys.exit(f"break_chain: chain {arguments.chain} is too short")

    bypassed = pin_net(text, instance_span(text, cells[middle - 1]), "SI").group(1)
    span = instance_span(text, cells[middle])
    pin = pin_net(text, span, "SI")
    start, end = span[0] + pin.start(1), span[0] + pin.end(1)
    text = text[:start] + bypassed + text[end:]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"break_chain: chain {arguments.chain} stage {middle} ({cells[middle]}) "
          f"SI now on {bypassed.strip()}, bypassing stage {middle - 1}")


def reclock_flop(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    design, chain = load_chain(arguments.chains, arguments.chain)
    others = [other for other in design["chains"] if other["clock"] != chain["clock"]]
    if not others:
        sys.exit(f"break_chain: no chain on a clock other than {chain['clock']}")
    donor = others[0]["cells"][0]
    clock_net = pin_net(text, instance_span(text, donor), "CLK").group(1)

    cells = chain["cells"]
    middle = len(cells) // 2
    span = instance_span(text, cells[middle])
    pin = pin_net(text, span, "CLK")
    if pin.group(1).strip() == clock_net.strip():
        sys.exit(f"break_chain: {cells[middle]} is already on {clock_net.strip()}")
    start, end = span[0] + pin.start(1), span[0] + pin.end(1)
    text = text[:start] + clock_net + text[end:]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"break_chain: chain {arguments.chain} ({chain['clock']}) stage {middle} ({cells[middle]}) "
          f"CLK now on {clock_net.strip()}, the {others[0]['clock']} net of {donor}")


def shorten_chain(arguments):
    design, chain = load_chain(arguments.chains, arguments.chain)
    dropped = chain["cells"].pop()
    chain["length"] = len(chain["cells"])
    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=1)
    print(f"break_chain: chain {arguments.chain} listed without {dropped}, length {chain['length']}")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    netlist = modes.add_parser("netlist")
    netlist.add_argument("--chain", type=int, required=True)
    netlist.add_argument("netlist")
    netlist.add_argument("chains")
    netlist.add_argument("out")
    netlist.set_defaults(run=break_netlist)
    length = modes.add_parser("length")
    length.add_argument("--chain", type=int, required=True)
    length.add_argument("chains")
    length.add_argument("out")
    length.set_defaults(run=shorten_chain)
    clock = modes.add_parser("clock")
    clock.add_argument("--chain", type=int, required=True)
    clock.add_argument("netlist")
    clock.add_argument("chains")
    clock.add_argument("out")
    clock.set_defaults(run=reclock_flop)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
