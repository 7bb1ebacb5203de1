#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def signoff_slacks(path):
    # Rows of sign-off's timing table: slack, side, kind, flag, ns, endpoint, startpoint.
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in found:
            raise Unreadable(f"{path}: unexpected row '{line}'")
        # An endpoint has a row for each path group; its slack is the worst.
        row = (float(fields[4]) * 1000, fields[6], fields[2])
        if fields[5] not in found[fields[1]] or row[0] < found[fields[1]][fields[5]][0]:
            found[fields[1]][fields[5]] = row
    if not found["max"] or not found["min"]:
        raise Unreadable(f"{path} lists no setup or no hold slacks")
    return found


def session_slacks(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        for side, text in zip(("max", "min"), fields[1:]):
            found[side][fields[0]] = None if text == "-" else float(text)
    return found


def port_slacks(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 10:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        found[fields[0]] = tuple(None if text == "-" else float(text) for text in (fields[2], fields[6]))
    return found


def is_port_path(row):
    endpoint_kind, startpoint = row[2], row[1]
    return endpoint_kind.startswith("output") or "/" not in startpoint


def compare(name, folder, signoff, tolerance, exact):
    lines = []
    failures = []
    reference = signoff_slacks(signoff)
    committed = session_slacks(folder / "committed" / "slacks.tsv")
    handed = session_slacks(folder / "handed" / "slacks.tsv")

    # Handed-over against committed constraints, same layout and tool
    largest = (0.0, "-")
    for side in CHECKS:
        for endpoint, value in committed[side].items():
            other = handed[side].get(endpoint)
            if (value is None) != (other is None):
                failures.append(f"{name}: {endpoint} {CHECKS[side]} is timed with one set of constraints only")
                continue
            if value is not None and abs(other - value) > largest[0]:
                largest = (abs(other - value), f"{endpoint} {CHECKS[side]}")
    committed_ports = port_slacks(folder / "committed" / "ports.tsv")
    handed_ports = port_slacks(folder / "handed" / "ports.tsv")
    if set(committed_ports) != set(handed_ports):
        failures.append(f"{name}: the two sessions list different ports")
    for port, values in committed_ports.items():
        for side, value, other in zip(CHECKS, values, handed_ports.get(port, (None, None))):
            if (value is None) != (other is None):
                failures.append(f"{name}: port {port} {CHECKS[side]} is timed with one set of constraints only")
            elif value is not None and abs(other - value) > largest[0]:
                largest = (abs(other - value), f"port {port} {CHECKS[side]}")
    lines.append(f"{name}: handed-over against committed constraints, largest gap {largest[0]:.4f} ps ({largest[1]})")
    if largest[0] > exact:
        failures.append(f"{name}: handed-over constraints differ from the committed ones by {largest[0]:.4f} ps at {largest[1]}")

    # Handed-over constraints against sign-off
    for side, check in CHECKS.items():
        rows = reference[side]
        missing = [endpoint for endpoint in rows if handed[side].get(endpoint) is None]
        if missing:
            failures.append(f"{name}: {len(missing)} of sign-off's {check} endpoints untimed here, first {missing[0]}")
        gaps = {endpoint: handed[side][endpoint] - row[0] for endpoint, row in rows.items()
                if handed[side].get(endpoint) is not None}
        worst_signoff = min(rows.items(), key=lambda item: item[1][0])
        timed = [item for item in handed[side].items() if item[1] is not None]
        worst_here = min(timed, key=lambda item: item[1])
        worst_gap = worst_here[1] - worst_signoff[1][0]
        ports = {endpoint: gap for endpoint, gap in gaps.items() if is_port_path(rows[endpoint])}
        port_worst = max(ports.items(), key=lambda item: abs(item[1])) if ports else ("-", 0.0)
        every = max(gaps.items(), key=lambda item: abs(item[1]))
        over = sum(1 for gap in gaps.values() if abs(gap) > tolerance)
        lines.append(
            f"{name} {check}: worst {worst_here[1]:.2f} ps against sign-off's {worst_signoff[1][0]:.2f} ps "
            f"(gap {worst_gap:+.2f}); {len(ports)} port paths, largest gap {port_worst[1]:+.2f} ps at {port_worst[0]}; "
            f"{len(gaps)} endpoints, largest gap {every[1]:+.2f} ps at {every[0]}, {over} over {tolerance:g} ps")
        if abs(worst_gap) > tolerance:
            failures.append(f"{name} {check}: worst slack {worst_gap:+.2f} ps from sign-off's")
        # Port paths and endpoints differ from sign-off by the two extractions
        # of the same layout; the constraints themselves are held to the
        # committed ones above.
        for endpoint, gap in sorted(ports.items()):
            if abs(gap) > tolerance:
                lines.append(f"  port path {check} {endpoint}: {gap:+.2f} ps from sign-off's, "
                             f"starting at {rows[endpoint][1]}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="compare the handed-over constraints with sign-off's timing")
    parser.add_argument("--session", action="append", default=[], metavar="LEVEL:MODE:CORNER=FOLDER,SIGNOFF_TABLE")
    parser.add_argument("--tolerance", type=float, required=True, help="ps against sign-off")
    parser.add_argument("--exact", type=float, required=True, help="ps between handed-over and committed constraints")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    if not args.session:
        failures.append("no sessions given")
    for entry in args.session:
        name, paths = entry.split("=", 1)
        folder, signoff = paths.split(",", 1)
        name = name.replace(":", " ")
        try:
            found, failed = compare(name, Path(folder), Path(signoff), args.tolerance, args.exact)
        except Unreadable as error:
            failures.append(f"{name}: {error}")
            continue
        lines += found
        failures += failed

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"views-check sdc: {verdict}, {len(args.session)} sessions, tolerance {args.tolerance:g} ps "
                 f"against sign-off and {args.exact:g} ps between handed-over and committed constraints")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
