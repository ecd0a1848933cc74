#!/usr/bin/env python3
"""Check that the design files of the grades and of the ECOs differ only where they must."""
import argparse
import copy
import json
import re
import sys

ECO_SOURCES = "build/eco/src/"
STALLS_CASES = re.compile(r"\+stalls=\w+(,\w+)*")
REPAIR_CASES = re.compile(r"\+repairs=\w+(,\w+)*")
WORKLOAD = "+test=workload"


def at_1ghz(design, sdc):
    design = copy.deepcopy(design)
    design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = 1.0
    design["flow"]["sdc"] = sdc
    return design


# The ECO's design is the release's on the patched copies, with the new
# modules, the ECO's synthesis settings and SDCs, and STALLS and reset repair
# cases added to some of the released runs
def as_eco(design, eco, sdc):
    expected = copy.deepcopy(design)
    expected["files"] = [ECO_SOURCES + name for name in design["files"]]
    expected["files"].insert(expected["files"].index(ECO_SOURCES + "rtl/reg_block.sv"),
                             ECO_SOURCES + "rtl/stall_counter.sv")
    expected["files"].insert(expected["files"].index(ECO_SOURCES + "rtl/molonglo.sv"),
                             ECO_SOURCES + "rtl/valid_gate.sv")
    expected["bench"]["files"] = [ECO_SOURCES + name for name in design["bench"]["files"]]
    released = [run.split() for run in design["bench"]["plusargs"]]
    runs = [run.split() for run in eco["bench"]["plusargs"]]
    if len(runs) != len(released) or any(run[:len(kept)] != kept for run, kept in zip(runs, released)):
        return None, "its bench does not keep every released run, in order and at the start of each run"
    added = [run[len(kept):] for run, kept in zip(runs, released)]
    for run, kept, extra in zip(eco["bench"]["plusargs"], design["bench"]["plusargs"], added):
        stalls = [plusarg for plusarg in extra if STALLS_CASES.fullmatch(plusarg)]
        repairs = [plusarg for plusarg in extra if REPAIR_CASES.fullmatch(plusarg)]
        if len(stalls) > 1 or len(repairs) > 1 or extra != stalls + repairs:
            return None, f"its run '{run}' adds more than a +stalls=NAME,NAME and a +repairs=NAME,NAME list"
        # sign-off's power check takes its activity from the run of this name
        if kept == WORKLOAD and extra:
            return None, f"its run '{run}' adds to the workload run"
    if not any(added):
        return None, "its bench has no STALLS case"
    expected["bench"]["plusargs"] = eco["bench"]["plusargs"]
    expected["flow"]["config"] = "eco/config.mk"
    expected["flow"]["sdc"] = sdc
    return expected, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="design.json")
    parser.add_argument("--release-1ghz", default="design_1ghz.json")
    parser.add_argument("--eco", default="design_eco.json")
    parser.add_argument("--eco-1ghz", default="design_1ghz_eco.json")
    args = parser.parse_args()
    files = {name: json.load(open(path)) for name, path in
             [("release", args.release), ("release_1ghz", args.release_1ghz),
              ("eco", args.eco), ("eco_1ghz", args.eco_1ghz)]}

    failures = []
    if files["release_1ghz"] != at_1ghz(files["release"], ["flow/constraints/molonglo_1ghz_func.sdc"]):
        failures.append(f"{args.release_1ghz} differs from {args.release} beyond the clk period and SDC")
    expected, why = as_eco(files["release"], files["eco"],
                           ["flow/constraints/molonglo_func.sdc", "eco/constraints/stalls_func.sdc"])
    if expected is None:
        failures.append(f"{args.eco}: {why}")
    elif files["eco"] != expected:
        failures.append(f"{args.eco} differs from {args.release} beyond the patched copies, runs and SDCs")
    expected = at_1ghz(files["eco"], ["flow/constraints/molonglo_1ghz_func.sdc", "eco/constraints/stalls_1ghz_func.sdc"])
    if files["eco_1ghz"] != expected:
        failures.append(f"{args.eco_1ghz} differs from {args.eco} beyond the clk period and SDC")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("DESIGN FILES FAIL")
        return 1
    print("design files: the 1 GHz files are the 850 MHz ones at 1.0 ns, and the ECO files the releases' on the patched copies, "
          "with STALLS and reset repair cases added to released runs")
    print("DESIGN FILES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
