#!/usr/bin/env python3
"""Bad inputs for the view SDC check, which must fail it.

  spoil_sdc.py --port NAME --side max|min --by PS IN.sdc OUT.sdc
      Gives one port the budget of its set_input_delay or set_output_delay
      line plus PS, by a line of its own right after that one.
"""
import argparse
import re
import sys


def matches(pattern, name):
    """A name pattern as the timer reads it: * and ? are wild, brackets are bus bits."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the view SDC check.")
    parser.add_argument("--port", required=True)
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--by", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.read().split("\n")
    command = re.compile(r"^(set_(?:input|output)_delay .*-%s )(\S+)( .*)\[get_ports \{([^}]*)\}\]$" % arguments.side)
    found = []
    for index, line in enumerate(lines):
        parts = command.match(line)
        if parts and any(matches(pattern, arguments.port) for pattern in parts.group(4).split()):
            found.append((index, parts))
    if len(found) != 1:
        sys.exit(f"spoil_sdc: {len(found)} -{arguments.side} delays cover {arguments.port}, one expected")
    index, parts = found[0]
    value = float(parts.group(2)) + arguments.by
    lines.insert(index + 1, f"{parts.group(1)}{value:g}{parts.group(3)}[get_ports {{{arguments.port}}}]")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
