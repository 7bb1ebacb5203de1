#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Sign-off's corners as the flow names them. Setup binds at the slow corner
# and hold at the fast one.
CORNERS = {"SS": "slow", "FF": "fast"}
BINDING = {"setup": "SS", "hold": "FF"}
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    return lines


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no number in line '{line}'") from None


def keep_worst(table, key, slack, start):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, start)


# {check: {endpoint: (slack ps, startpoint)}} of one sign-off session
def signoff_session(folder):
    path = folder / "sta.tsv"
    ends = {check: {} for check in SIDES.values()}
    worst = {}
    complete = False
    for line in lines_of(path):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIDES:
                raise Unreadable(f"{path}: unexpected slack line '{line}'")
            keep_worst(ends[SIDES[fields[1]]], fields[5], number(fields[4], path, line) * 1000, fields[6])
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in SIDES:
                raise Unreadable(f"{path}: unexpected worst line '{line}'")
            worst[SIDES[fields[1]]] = number(fields[2], path, line) * 1000
        elif fields[0] == "end":
            complete = True
    if not complete:
        raise Unreadable(f"{path} ends early, the session did not finish")
    for check in SIDES.values():
        if not ends[check] or check not in worst:
            raise Unreadable(f"{path} has no {check} endpoints")
        if abs(min(slack for slack, _ in ends[check].values()) - worst[check]) > 0.01:
            raise Unreadable(f"{path}: the worst {check} slack is not that of its endpoints")
    return ends


# {(corner, check): {endpoint: (slack ps, startpoint)}} of one flow session
def flow_session(folder):
    path = folder / "endpoints.tsv"
    lines = lines_of(path)
    if lines[0].split("\t") != ["corner", "check", "slack_ps", "endpoint", "startpoint"]:
        raise Unreadable(f"{path}: unexpected header '{lines[0]}'")
    ends = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CORNERS.values() or fields[1] not in SIDES.values():
            raise Unreadable(f"{path}: unexpected line '{line}'")
        keep_worst(ends.setdefault((fields[0], fields[1]), {}), fields[3], number(fields[2], path, line), fields[4])
    for corner in CORNERS.values():
        for check in SIDES.values():
            if not ends.get((corner, check)):
                raise Unreadable(f"{path} has no {check} endpoints at {corner}")
    return ends


def flow_clocks(folder):
    path = folder / "clocks.tsv"
    lines = lines_of(path)
    if lines[0].split("\t") != ["corner", "clock", "mean_ps", "reference", "early_ps", "late_ps"]:
        raise Unreadable(f"{path}: unexpected header '{lines[0]}'")
    found = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        found.append([fields[0], fields[1], fields[3]] + [number(field, path, line) for field in fields[2:3] + fields[4:]])
    if not found:
        raise Unreadable(f"{path} names no clock")
    return found


def signoff_references(folder):
    path = folder / "sta.tsv"
    found = {}
    for line in lines_of(path):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise Unreadable(f"{path}: unexpected reference line '{line}'")
            found[fields[1]] = (fields[2], number(fields[3], path, line) * 1000)
    return found


def cell(value):
    return "-" if value is None else f"{value:+.1f}"


def gap(flow, signoff):
    return None if flow is None or signoff is None else flow - signoff


def table(check, corner, signoff, flows, count):
    listed = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    for name, ends in flows:
        listed += [end for end in sorted(ends, key=lambda end: ends[end][0])[:count] if end not in listed]
    listed.sort(key=lambda end: (end not in signoff, signoff.get(end, (0,))[0], flows[0][1].get(end, (0,))[0]))
    header = ["endpoint", "startpoint (sign-off)", f"sign-off {corner}"]
    for name, _ in flows:
        header += [f"{name} {CORNERS[corner]}", "gap"]
    rows = []
    for end in listed:
        reference = signoff.get(end, (None, None))
        start = reference[1] or flows[0][1].get(end, (None, "-"))[1]
        row = [end, start, cell(reference[0])]
        for _, ends in flows:
            value = ends.get(end, (None,))[0]
            row += [cell(value), cell(gap(value, reference[0]))]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    text = [f"{check} at {corner}, ps (gap: flow less sign-off)"]
    for row in [header] + rows:
        text.append("  ".join(value.ljust(widths[column]) if column < 2 else value.rjust(widths[column])
                              for column, value in enumerate(row)).rstrip())
    return text


def worst(ends):
    return min(slack for slack, _ in ends.values())


def main():
    parser = argparse.ArgumentParser(description="The flow's endpoint slacks beside sign-off's on one layout")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's sessions")
    parser.add_argument("--other", action="append", default=[], metavar="NAME=FOLDER",
                        help="further flow sessions for more columns")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each side")
    parser.add_argument("--out", type=Path, help="file for the tables")
    args = parser.parse_args()

    text = []
    try:
        folders = [("flow", args.flow)] + [tuple(entry.split("=", 1)) for entry in args.other]
        for mode in args.mode:
            signoff = {corner: signoff_session(args.signoff / "timing" / mode / corner) for corner in CORNERS}
            flows = [(name, flow_session(Path(folder) / mode)) for name, folder in folders]
            text.append(f"MODE {mode}")
            for corner in CORNERS:
                for clock, (pin, latency) in sorted(signoff_references(args.signoff / "timing" / mode / corner).items()):
                    text.append(f"sign-off {corner} {clock}: reference {pin}, mean {latency:.1f}")
            for corner, clock, pin, mean, early, late in flow_clocks(args.flow / mode):
                text.append(f"flow {corner} {clock}: reference {pin}, early {early:.1f}, late {late:.1f}, mean {mean:.1f}")
            for check in SIDES.values():
                summary = [f"worst {check}:"]
                for corner, flow_corner in CORNERS.items():
                    summary.append(f"sign-off {corner} {worst(signoff[corner][check]):+.1f}")
                    for name, ends in flows:
                        summary.append(f"{name} {flow_corner} {worst(ends[(flow_corner, check)]):+.1f}")
                text.append(" ".join(summary))
            for check, corner in BINDING.items():
                text.append("")
                text += table(check, corner, signoff[corner][check],
                              [(name, ends[(CORNERS[corner], check)]) for name, ends in flows], args.count)
            text.append("")
    except Unreadable as error:
        print(f"flow-timing: FAIL, {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
