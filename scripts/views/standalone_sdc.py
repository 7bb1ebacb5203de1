#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$")
CLOCK = re.compile(r"^\s*create_clock\b")


class Unresolved(Exception):
    pass


def read_references(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unresolved(f"{path}: unexpected line '{line}'")
        clock, pin, early, late = fields
        found[clock] = (pin, float(early), float(late))
    return found


def resolve(source, references, corner, layout):
    lines = source.read_text().splitlines()
    clocks = {}
    text = [
        f"# Written by scripts/views/standalone_sdc.py from {source.as_posix()} and the routed",
        f"# {layout} at the {corner} corner. The port budgets of the committed constraints",
        "# count from the clock arrival at one register of the built tree, which is",
        "# written here as a number. Do not edit: rerun make views.",
        "",
    ]
    last_clock = max((number for number, line in enumerate(lines) if CLOCK.match(line)), default=None)
    if last_clock is None:
        raise Unresolved(f"{source}: no create_clock")

    for number, line in enumerate(lines):
        if HELPER.match(line):
            continue

        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                raise Unresolved(f"{source}:{number + 1}: the layout gives no reference for clock {clock}")
            pin, early, late = references[clock]
            clocks[variable] = clock
            text.append(f"# {clock} reaches {pin} at {early:.3f} ps early and {late:.3f} ps late.")
            text.append("# Input delays add that arrival, output delays take it off, the late one")
            text.append("# with -max and the early one with -min.")
            continue

        match = DELAY.match(line)
        if match:
            indent, command, variable, side, budget, rest = match.groups()
            if variable not in clocks:
                raise Unresolved(f"{source}:{number + 1}: ${variable} is no clock reference")
            try:
                budget = float(budget)
            except ValueError:
                raise Unresolved(f"{source}:{number + 1}: budget '{budget}' is no number")
            clock = clocks[variable]
            arrival = references[clock][2] if side == "-max" else references[clock][1]
            delay = budget + arrival if command == "set_input_delay" else budget - arrival
            text.append(f"{indent}{command} -clock {clock} {side} {delay:.3f} {rest}")
            continue

        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$", line):
            raise Unresolved(f"{source}:{number + 1}: cannot resolve '{line.strip()}'")
        text.append(line)

        if number == last_clock:
            text.append("# The tree is built, so every clock is propagated.")
            text.append("set_propagated_clock [all_clocks]")

    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write constraints with the port budgets' reference as numbers")
    parser.add_argument("--sdc", required=True, help="committed constraints")
    parser.add_argument("--references", required=True, help="clock, pin, early and late arrival from the layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="the layout named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = resolve(Path(args.sdc), read_references(args.references), args.corner, args.layout)
    except (Unresolved, OSError) as error:
        print(f"standalone sdc: FAIL, {error}")
        return 1
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
