#!/usr/bin/env python3
"""Holds the view SDCs against the flow's SDCs as sign-off reads them.

Usage: check_view_sdc.py --run RUN --cases MODE_CORNER ... --flow-figures DIR
                         --view-figures DIR --sdc MODE_CORNER=FILE ... [--report FILE]
The figures are written by check_view_sdc.tcl, flow_CASE.txt and view_CASE.txt
with the constraints as read beside them (.txt.sdc).
"""
import argparse
import math
import re
import sys

# Both reads time the same database, SPEF and libraries, so equal constraints
# give equal slack. The figures are written to 0.1 fs, and 0.01 ps leaves room
# for that rounding and for the order in which threads add up delays.
SLACK_TOLERANCE_PS = 0.01
GENERATOR = "flow/scripts/view_sdc.tcl"

PLAIN_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                  "set_driving_cell", "set_load", "set_timing_derate", "set_input_delay", "set_output_delay",
                  "set_max_delay", "set_false_path", "set_units"}
QUERIES = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
           "get_lib_cells": "lib_cell", "get_nets": "net"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
PORT_DELAYS = {"set_input_delay": "input", "set_output_delay": "output"}
ENVIRONMENT = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
               "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_case_analysis",
               "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_units",
               "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
               "set_operating_conditions", "set_clock_transition", "set_min_pulse_width"}


class CheckError(Exception):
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
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Tcl words
def split_words(text, where):
    """Top-level words of one command, with braces and brackets kept."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = []
        while index < len(text):
            char = text[index]
            if depth and depth[-1] == "{":
                if char == "{":
                    depth.append("{")
                elif char == "}":
                    depth.pop()
            elif char in "{[":
                depth.append(char)
            elif char == "]":
                if not depth or depth[-1] != "[":
                    raise CheckError(f"{where}: unbalanced ]")
                depth.pop()
            elif char.isspace() and not depth:
                break
            index += 1
        if depth:
            raise CheckError(f"{where}: unbalanced {depth[-1]}")
        words.append(text[start:index])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def objects(word, where):
    """The objects of a query as a sorted tuple of (kind, name)."""
    if not word.startswith("["):
        return (("name", unbrace(word)),)
    words = split_words(word[1:-1], where)
    if words[0] == "list":
        found = set()
        for part in words[1:]:
            found |= set(objects(part, where))
        return tuple(sorted(found))
    if words[0] in QUERIES and len(words) == 2:
        return tuple(sorted((QUERIES[words[0]], name) for name in unbrace(words[1]).split()))
    raise CheckError(f"{where}: unparsed query {word}")


def commands(text, path):
    """(line number, words) of each command, continuations joined."""
    found = []
    pending = ""
    first = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            first = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        found.append((first, split_words(pending, f"{path}:{first}")))
        pending = ""
    if pending:
        raise CheckError(f"{path}: ends in a continuation")
    return found


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not a number")


# the constraints as read, written out by write_sdc
def read_constraints(path):
    delays = {}
    exceptions = set()
    environment = []
    for line, words in commands(read_text(path), path):
        where = f"{path}:{line}"
        command = words[0]
        if command in PORT_DELAYS:
            read_port_delay(delays, PORT_DELAYS[command], words[1:], where)
        elif command in EXCEPTIONS:
            exceptions |= read_exception(command, words[1:], where)
        elif command in ENVIRONMENT:
            environment.append(" ".join(
                "+".join(f"{kind}:{name}" for kind, name in objects(word, where)) if word.startswith("[") else word
                for word in words))
        else:
            raise CheckError(f"{where}: unparsed command {command}")
    return delays, exceptions, sorted(environment)


def read_port_delay(delays, direction, words, where):
    options = {"-clock": None, "-reference_pin": None}
    flags = set()
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in options:
            options[word] = objects(words[index + 1], where)
            index += 2
            continue
        if word in ("-clock_fall", "-rise", "-fall", "-min", "-max", "-add_delay",
                    "-network_latency_included", "-source_latency_included"):
            flags.add(word)
        elif word.startswith("-") and not re.match(r"^-[0-9.]", word):
            raise CheckError(f"{where}: unparsed option {word}")
        else:
            positional.append(word)
        index += 1
    if len(positional) != 2:
        raise CheckError(f"{where}: {len(positional)} values where a delay and its ports belong")
    value = number(positional[0], where)
    clock = " ".join(name for _, name in options["-clock"] or ())
    reference = " ".join(name for _, name in options["-reference_pin"] or ())
    edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
    sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
    extra = " ".join(sorted(flags & {"-clock_fall", "-network_latency_included", "-source_latency_included"}))
    for kind, port in objects(positional[1], where):
        if kind != "port":
            raise CheckError(f"{where}: delay on a {kind}")
        for side in sides:
            for edge in edges:
                delays.setdefault((port, direction, side, edge), set()).add((value, clock, reference, extra))


def read_exception(command, words, where):
    value = None
    flags = set()
    points = {}
    throughs = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            points[word] = objects(words[index + 1], where)
            index += 2
            continue
        if word in ("-through", "-rise_through", "-fall_through"):
            throughs.append((word, objects(words[index + 1], where)))
            index += 2
            continue
        if word in ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-start", "-end"):
            flags.add(word)
        elif value is None and not word.startswith("-") or re.match(r"^-[0-9.]", word):
            value = number(word, where)
        else:
            raise CheckError(f"{where}: unparsed word {word} in {command}")
        index += 1
    starts = [(option, item) for option in ("-from", "-rise_from", "-fall_from") for item in points.get(option, ())]
    ends = [(option, item) for option in ("-to", "-rise_to", "-fall_to") for item in points.get(option, ())]
    found = set()
    for start in starts or [("-from", ("any", "*"))]:
        for end in ends or [("-to", ("any", "*"))]:
            found.add((command, " ".join(sorted(flags)), value, start, end, tuple(throughs)))
    return found


def read_figures(path, case, read_as):
    mode, corner = case.split("_")
    figures = {"propagated": {}, "picked": {}, "slack": {}}
    lines = read_text(path).rstrip("\n").split("\n")
    if lines[0].split() != ["session", mode, corner, read_as]:
        raise CheckError(f"{path}: session '{lines[0]}', {mode} {corner} {read_as} expected")
    if lines[-1] != "end":
        raise CheckError(f"{path}: incomplete")
    for number_, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if words[0] == "propagated" and len(words) == 3:
            figures["propagated"][words[1]] = words[2]
        elif words[0] == "picked" and len(words) == 3:
            figures["picked"][words[1]] = words[2]
        elif words[0] == "slack" and len(words) == 5:
            figures["slack"][tuple(words[1:4])] = words[4]
        else:
            raise CheckError(f"{path}:{number_}: unparsed line: {line}")
    if not figures["slack"] or not figures["propagated"]:
        raise CheckError(f"{path}: no slack or no clocks")
    figures["delays"], figures["exceptions"], figures["environment"] = read_constraints(path + ".sdc")
    return figures


def without_pins(entries):
    return {(value, clock, extra) for value, clock, _, extra in entries}


def describe(entries):
    return " and ".join(
        f"{value:.4f} {clock or 'no clock'}{' from ' + reference if reference else ''}{' ' + extra if extra else ''}"
        for value, clock, reference, extra in sorted(entries)) or "none"


# one mode and corner
def check_case(report, case, flow, view):
    both = sorted(set(flow["propagated"]) | set(view["propagated"]))
    unpropagated = [f"{clock} in the {side}" for clock in both for side, figures in (("flow", flow), ("view", view))
                    if figures["propagated"].get(clock) != "1"]
    report.judge(not unpropagated, f"clocks_{case}",
                 f"{len(both)} clocks, propagated by the SDC itself; not propagated: {unpropagated or 'none'}")

    differences = [f"{line} (flow only)" for line in flow["environment"] if line not in view["environment"]]
    differences += [f"{line} (view only)" for line in view["environment"] if line not in flow["environment"]]
    report.judge(not differences and len(flow["environment"]) == len(view["environment"]), f"constraints_{case}",
                 f"{len(flow['environment'])} clock, uncertainty, case, derate, driver and load commands as read, "
                 f"{len(differences)} differences {differences[:3]}")

    # port delays, port by port, with the reference pins apart
    faults = []
    moved = {}
    keys = sorted(set(flow["delays"]) | set(view["delays"]))
    for key in keys:
        port, direction, side, edge = key
        ours, theirs = view["delays"].get(key, set()), flow["delays"].get(key, set())
        if without_pins(ours) != without_pins(theirs):
            faults.append(f"{port} {direction} {side} {edge}: {describe(ours)} in the view, "
                          f"{describe(theirs)} in the flow's SDC")
        elif ours != theirs:
            for (_, clock, mine, _), (_, _, helper, _) in zip(sorted(ours), sorted(theirs)):
                moved.setdefault((clock, mine, helper), set()).add(port)
    ports = {key[0] for key in keys}
    report.judge(not faults and keys, f"port_delays_{case}",
                 f"{len(keys)} delays at {len(ports)} ports, value and clock, {len(faults)} differences"
                 + (f", first {faults[0]}" if faults else ""))
    for fault in faults[1:4]:
        report.say(f"NOTE port_delays_{case}: {fault}")

    pins = sorted({(clock, reference) for entries in view["delays"].values() for _, clock, reference, _ in entries})
    text = ", ".join(f"{clock} from {reference}" for clock, reference in pins)
    text += "; sign-off's helper picked " + ", ".join(f"{pin} for {clock}" for clock, pin in sorted(flow["picked"].items()))
    for (clock, mine, helper), moved_ports in sorted(moved.items()):
        text += f"; {clock} at {len(moved_ports)} ports from {mine} in the view, {helper} as sign-off reads it"
    report.judge(not moved and pins, f"references_{case}", f"the view counts {text}")

    only_flow = flow["exceptions"] - view["exceptions"]
    only_view = view["exceptions"] - flow["exceptions"]
    examples = [f"{item[0]} {item[1]} {item[2]} {item[3][1][1]} to {item[4][1][1]} ({side} only)"
                for side, items in (("flow", only_flow), ("view", only_view)) for item in sorted(items, key=str)[:2]]
    report.judge(not only_flow and not only_view and flow["exceptions"], f"exceptions_{case}",
                 f"{len(flow['exceptions'])} start and end pairs of set_max_delay and set_false_path, "
                 f"{len(only_flow)} in the flow's SDC only, {len(only_view)} in the view only {examples}")

    # slack, port by port
    missing = sorted(set(flow["slack"]) ^ set(view["slack"]))
    worst = None
    count = 0
    for key in sorted(set(flow["slack"]) & set(view["slack"])):
        ours, theirs = view["slack"][key], flow["slack"][key]
        if ours == theirs:
            continue
        try:
            difference = float(ours) - float(theirs)
        except ValueError:
            difference = math.inf
        if not abs(difference) <= SLACK_TOLERANCE_PS:
            count += 1
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
    text = f"{len(flow['slack'])} port slacks within {SLACK_TOLERANCE_PS} ps"
    if missing:
        text += f", {len(missing)} in one read only {[' '.join(key) for key in missing[:3]]}"
    if worst:
        text += f", {count} differ, worst {worst[0]:+.4f} ps at {' '.join(worst[1])}"
    report.judge(not missing and not worst, f"slack_{case}", text)


# the view files themselves
def check_view_file(report, case, path, run, references):
    text = read_text(path)
    lines = text.split("\n")
    header = []
    for line in lines:
        if not line.startswith("#"):
            break
        header.append(line)
    head = "\n".join(header)
    dated = re.search(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d(:\d\d)?\b|\b(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)"
                      r"[a-z]* \d", head)
    named = GENERATOR in head and f"run {run}" in head and lines[0].startswith("# Molonglo-FPC")
    report.judge(named and not dated, f"header_{case}",
                 f"names {GENERATOR} and run {run}: {'yes' if named else 'no'}; date: "
                 f"{dated.group(0) if dated else 'none'}")

    faults = []
    for line, words in commands(text, path):
        command = words[0]
        outside = re.sub(r"\{[^{}]*\}", "", " ".join(words))
        if command == "set":
            if words != ["set", "sdc_version", "2.1"]:
                faults.append(f"line {line}: set {words[1] if len(words) > 1 else ''}")
        elif command not in PLAIN_COMMANDS:
            faults.append(f"line {line}: {command}")
        if re.search(r"\$|\bsource\b|\bproc\b|(^|[\s\[])/[A-Za-z]", outside):
            faults.append(f"line {line}: {outside[:60]}")
    report.judge(not faults, f"plain_{case}", f"{len(commands(text, path))} commands of plain SDC, "
                 f"{len(faults)} others {faults[:3]}")

    # reference pins of the header, one row for each clock
    listed = set()
    rows = 0
    for line in header:
        found = re.match(r"^#\s+(clk\w*)\s+(func|shift)\s+(SS|TT|FF)\s+(\S+)\s+(\S+)\s+(\S+/\S+)$", line)
        if not found:
            continue
        rows += 1
        try:
            float(found.group(4))
            float(found.group(5))
        except ValueError:
            rows = -99
        if f"{found.group(2)}_{found.group(3)}" == case:
            listed.add(found.group(6))
    report.judge(rows == 2 and len(listed) == 2, f"header_table_{case}",
                 f"{rows} rows of clock, mode, corner, mean, offset and pin for {case}, 2 expected")
    if references is not None:
        report.judge(listed == references, f"header_pins_{case}",
                     f"header lists {sorted(listed)} for {case}, read as {sorted(references)}")


def pairs(values, option):
    found = {}
    for value in values or []:
        if "=" not in value:
            raise CheckError(f"{option} {value}: MODE_CORNER=FILE expected")
        key, path = value.split("=", 1)
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds the view SDCs against the flow's SDCs as sign-off reads them.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--flow-figures", required=True)
    parser.add_argument("--view-figures", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report(arguments.report)
    try:
        files = pairs(arguments.sdc, "--sdc")
        references = {}
        for case in arguments.cases:
            if case not in files:
                raise CheckError(f"case {case} without --sdc {case}=FILE")
            flow = read_figures(f"{arguments.flow_figures}/flow_{case}.txt", case, "flow")
            view = read_figures(f"{arguments.view_figures}/view_{case}.txt", case, "view")
            check_case(report, case, flow, view)
            references[case] = {reference for entries in view["delays"].values() for _, _, reference, _ in entries
                                if reference}
        for case, path in sorted(files.items()):
            check_view_file(report, case, path, arguments.run, references.get(case))
    except CheckError as error:
        report.say(f"FAIL view_sdc_check: cannot run: {error}")
        report.close("VIEW SDC CHECK FAIL")
        sys.exit(2)

    if report.failures:
        report.close(f"VIEW SDC CHECK FAIL: {report.failures} failed")
        sys.exit(1)
    report.close("VIEW SDC CHECK PASS")


if __name__ == "__main__":
    main()
