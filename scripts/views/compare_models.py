#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}
LISTED = 20
# The SRAMs' typical view serves the slow and fast corners as well.
ESTIMATED_CORNERS = {"slow", "fast"}


class Unreadable(Exception):
    pass


def read_paths(path):
    # name, direction, then slack, startpoint, endpoint and estimate for setup and for hold
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 10:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        entry = {"direction": fields[1]}
        for side, start in (("max", 2), ("min", 6)):
            slack, startpoint, endpoint, estimate = fields[start:start + 4]
            entry[side] = None if slack == "-" else (float(slack), startpoint, endpoint, estimate == "1")
        found[fields[0]] = entry
    if not found:
        raise Unreadable(f"{path} lists nothing")
    return found


def table(rows, corner, first, second):
    lines = [f"  {'name':<40} {'dir':<6} {first:>9} {second:>9} {'gap':>8}  worst path ({second})"]
    for name, direction, value, other, path in rows:
        mark = " (estimate)" if path[3] and corner in ESTIMATED_CORNERS else ""
        lines.append(f"  {name:<40} {direction:<6} {value:9.2f} {other:9.2f} {value - other:+8.2f}  "
                     f"{path[1]} -> {path[2]}{mark}")
    return lines


def compare(name, corner, model, layout, first, second, tolerance, listed, exceptions=(), constants=()):
    # Gaps are model slack minus layout slack: positive where the model is optimistic.
    lines = []
    failures = []
    notes = []
    # A port bounded by an exception alone (a reset's max-delay bound) has no
    # counterpart in a Liberty model, which times it against the clock.
    for key in sorted(set(model) & set(layout) & set(exceptions)):
        for side, check in CHECKS.items():
            value, other = model[key][side], layout[key][side]
            text = lambda path: "-" if path is None else f"{path[0]:.2f}"
            lines.append(f"  {key} {check}, bounded by an exception: model {text(value)} ps, layout {text(other)} ps, not compared")
        del model[key], layout[key]
    # A pin on a clock net is left out on the side where it carries the clock.
    alone = {key for key in set(model) ^ set(layout)
             if any((model.get(key) or layout.get(key))[side] is not None for side in CHECKS)}
    if alone:
        failures.append(f"{name}: {len(alone)} timed names are in one table only, first {sorted(alone)[0]}")
    for side, check in CHECKS.items():
        pairs = []
        for key in sorted(set(model) & set(layout)):
            value, other = model[key][side], layout[key][side]
            if (value is None) != (other is None):
                if key in constants:
                    lines.append(f"  {key} {check}: held by case analysis in the model session, not compared")
                else:
                    failures.append(f"{name} {check}: {key} is timed on one side only")
                continue
            if value is None:
                continue
            estimate = other[3] or value[3]
            pairs.append((key, layout[key]["direction"], value[0], other[0], other[:3] + (estimate,)))
        if not pairs:
            failures.append(f"{name} {check}: nothing timed")
            continue
        worst_model = sorted(pairs, key=lambda pair: pair[2])[:listed]
        worst_layout = sorted(pairs, key=lambda pair: pair[3])[:listed]
        shown = sorted({pair[0]: pair for pair in worst_model + worst_layout}.values(), key=lambda pair: pair[3])
        over = [pair for pair in pairs if abs(pair[2] - pair[3]) > tolerance]
        optimistic = [pair for pair in over if pair[2] > pair[3]]
        largest = max(pairs, key=lambda pair: abs(pair[2] - pair[3]))
        lines.append(f"{name} {check}: {len(pairs)} compared, worst {worst_model[0][2]:.2f} ps ({first}) and "
                     f"{worst_layout[0][3]:.2f} ps ({second}), largest gap {largest[2] - largest[3]:+.2f} ps at "
                     f"{largest[0]}, {len(over)} over {tolerance:g} ps, {len(optimistic)} of them optimistic")
        lines += table(shown, corner, first, second)
        hidden = [pair for pair in over if pair[0] not in {row[0] for row in shown}]
        if hidden:
            lines.append(f"  further gaps over {tolerance:g} ps:")
            lines += table(sorted(hidden, key=lambda pair: pair[3]), corner, first, second)
        lines.append("")
        # An optimistic model would let an integration pass that the layout fails.
        for pair in optimistic:
            failures.append(f"{name} {check}: {pair[0]} {pair[2] - pair[3]:+.2f} ps optimistic "
                            f"with {pair[3]:.2f} ps in the layout")
        false_misses = [pair for pair in pairs if pair[2] < 0 <= pair[3]]
        if false_misses:
            notes.append(f"{name} {check}: {len(false_misses)} negative in the model that pass in the {second}, "
                         f"worst {min(pair[2] for pair in false_misses):.2f} ps at "
                         f"{min(false_misses, key=lambda pair: pair[2])[0]}")
        if any(pair[4][3] for pair in pairs) and corner in ESTIMATED_CORNERS:
            notes.append(f"{name} {check}: paths at the SRAMs rest on their typical view and are estimates")
    return lines, failures, notes


def main():
    parser = argparse.ArgumentParser(description="compare Liberty models with their routed layouts")
    parser.add_argument("--ports", action="append", default=[], metavar="LEVEL:MODE:CORNER=FOLDER")
    parser.add_argument("--boundary", action="append", default=[], metavar="MODE:CORNER=FOLDER")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--exception", action="append", default=[], metavar="LEVEL:PORT",
                        help="a port bounded by a timing exception alone")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT",
                        help="a port that case analysis may hold on one side only")
    parser.add_argument("--listed", type=int, default=LISTED)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    notes = []
    if not args.ports and not args.boundary:
        failures.append("nothing to compare")

    lines.append("TILE BOUNDARY: the top with the tile's Liberty (model) against the flat tile (flat)")
    lines.append("")
    for entry in args.boundary:
        name, folder = entry.split("=", 1)
        corner = name.split(":")[1]
        name = "boundary " + name.replace(":", " ")
        try:
            model = read_paths(Path(folder) / "model" / "boundary.tsv")
            flat = read_paths(Path(folder) / "flat" / "boundary.tsv")
        except Unreadable as error:
            failures.append(f"{name}: {error}")
            continue
        found, failed, noted = compare(name, corner, model, flat, "model", "flat", args.tolerance, args.listed)
        lines += found
        failures += failed
        notes += noted

    lines.append("LEVEL PORTS: each level's Liberty in a wrapper (model) against its routed layout (layout)")
    lines.append("")
    for entry in args.ports:
        name, folder = entry.split("=", 1)
        corner = name.split(":")[2]
        name = name.replace(":", " ")
        try:
            model = read_paths(Path(folder) / "model" / "ports.tsv")
            layout = read_paths(Path(folder) / "handed" / "ports.tsv")
        except Unreadable as error:
            failures.append(f"{name}: {error}")
            continue
        level = name.split(" ")[0]
        exceptions = [entry.split(":", 1)[1] for entry in args.exception if entry.split(":", 1)[0] == level]
        found, failed, noted = compare(name, corner, model, layout, "model", "layout", args.tolerance, args.listed,
                                       exceptions, args.constant)
        lines += found
        failures += failed
        notes += noted

    lines += [f"NOTE {note}" for note in notes]
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"views-check models: {verdict}, {len(args.boundary)} boundary and {len(args.ports)} port comparisons, "
                 f"tolerance {args.tolerance:g} ps")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
