#!/usr/bin/env python3
"""Chain table for the scan shift bench, from the stitcher's scan_chains.json.

Usage: shift_chains.py SCAN_CHAINS.json OUT.txt
Writes one line per chain: index, clock, length, 1 when every stage inverts.
"""
import json
import sys

CLOCKS = ("clk", "clk_reg")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shift_chains.py SCAN_CHAINS.json OUT.txt")
    with open(sys.argv[1]) as source:
        design = json.load(source)

    errors = []
    if design.get("scan_enable") != "scan_en":
        errors.append(f"scan_enable is {design.get('scan_enable')!r}, the bench drives scan_en")
    inverts = design.get("cell_inverts")
    if not isinstance(inverts, bool):
        errors.append("cell_inverts is not true or false")
    chains = sorted(design.get("chains", []), key=lambda chain: chain.get("chain", -1))
    if [chain.get("chain") for chain in chains] != list(range(len(chains))) or not chains:
        errors.append("chains are not numbered 0 to N-1")

    # every chain against its own ports, clock and cell list
    owner = {}
    for chain in chains:
        k = chain.get("chain")
        cells = chain.get("cells", [])
        if chain.get("scan_in") != f"scan_in[{k}]" or chain.get("scan_out") != f"scan_out[{k}]":
            errors.append(f"chain {k} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        if chain.get("clock") not in CLOCKS:
            errors.append(f"chain {k} is on clock {chain.get('clock')!r}")
        if not isinstance(chain.get("length"), int) or chain["length"] != len(cells) or not cells:
            errors.append(f"chain {k} has length {chain.get('length')} and {len(cells)} cells")
        for cell in cells:
            if cell in owner:
                errors.append(f"{cell} is in chains {owner[cell]} and {k}")
            owner[cell] = k

    if errors:
        for error in errors:
            print(f"shift_chains: {error}", file=sys.stderr)
        sys.exit(1)
    with open(sys.argv[2], "w") as out:
        for chain in chains:
            out.write(f"{chain['chain']} {chain['clock']} {chain['length']} {int(inverts)}\n")


if __name__ == "__main__":
    main()
