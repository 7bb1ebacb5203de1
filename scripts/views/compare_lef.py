#!/usr/bin/env python3
"""Compare a level's abstract LEF with its routed DEF, pin by pin.

The outline (SIZE against DIEAREA) and, for every pin, its direction, use
and each shape (layer and rectangle, in um) must agree. A pin that is in one
file only, a shape that cannot be read, or an empty file fails.
"""
import argparse
import re
import sys
from pathlib import Path

# DEF orientations as maps of a pin shape's offset from its placement point.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def rect(layer, x1, y1, x2, y2):
    return (layer, round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def read_lef(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        entry = {"direction": None, "use": "SIGNAL", "shapes": set()}
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                entry["direction"] = words[1]
            elif words[0] == "USE":
                entry["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unreadable(f"{path}: pin {name}: unreadable line '{line.strip()}'")
                entry["shapes"].add(rect(layer, *map(float, words[1:5])))
            elif words[0] in ("PORT", "END", "SHAPE", "CLASS"):
                continue
            else:
                raise Unreadable(f"{path}: pin {name}: unexpected line '{line.strip()}'")
        pins[name] = entry
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), pins


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        raise Unreadable(f"{path}: the die does not start at the origin")
    outline = (round(x1 / scale, 3), round(y1 / scale, 3))
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"{path}: unexpected pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        entry = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pending = []
        index = 2

        def point(at):
            if tokens[at] != "(" or tokens[at + 3] != ")":
                raise Unreadable(f"{path}: pin {name}: unreadable point")
            return int(tokens[at + 1]), int(tokens[at + 2])

        while index < len(tokens):
            word = tokens[index]
            if word == "DIRECTION":
                entry["direction"] = tokens[index + 1]
                index += 2
            elif word == "USE":
                entry["use"] = tokens[index + 1]
                index += 2
            elif word == "NET":
                index += 2
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                first = point(index)
                second = point(index + 4)
                pending.append((layer, first, second))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = point(index + 1)
                orient = tokens[index + 5]
                if orient not in ORIENT:
                    raise Unreadable(f"{path}: pin {name}: orientation {orient}")
                for layer, first, second in pending:
                    ax, ay = ORIENT[orient](*first)
                    bx, by = ORIENT[orient](*second)
                    entry["shapes"].add(rect(layer, (x + ax) / scale, (y + ay) / scale,
                                             (x + bx) / scale, (y + by) / scale))
                pending = []
                index += 6
            elif word in ("+", "PORT", "SPECIAL"):
                index += 1
            else:
                raise Unreadable(f"{path}: pin {name}: unexpected word '{word}'")
        if pending:
            raise Unreadable(f"{path}: pin {name} has shapes without a placement")
        pins[name] = entry
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS {section.group(1)} but {len(pins)} read")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description="compare an abstract LEF with its routed DEF, pin by pin")
    parser.add_argument("--level", action="append", required=True, metavar="MACRO=LEF,DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []
    failures = []
    for entry in args.level:
        macro, files = entry.split("=", 1)
        lef, def_ = files.split(",", 1)
        try:
            size, lef_pins = read_lef(lef, macro)
            outline, def_pins = read_def(def_)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            failures.append(f"{macro}: {error}")
            continue
        if size != outline:
            failures.append(f"{macro}: LEF SIZE {size[0]} x {size[1]} um, DEF die {outline[0]} x {outline[1]} um")
        for name in sorted(set(lef_pins) ^ set(def_pins)):
            failures.append(f"{macro}: pin {name} is in the {'LEF' if name in lef_pins else 'DEF'} only")
        shapes = 0
        for name in sorted(set(lef_pins) & set(def_pins)):
            ours, theirs = lef_pins[name], def_pins[name]
            for field in ("direction", "use"):
                if ours[field] != theirs[field]:
                    failures.append(f"{macro}: pin {name} {field} {ours[field]} in the LEF, {theirs[field]} in the DEF")
            if not ours["shapes"]:
                failures.append(f"{macro}: pin {name} has no shape in the LEF")
            for shape in sorted(ours["shapes"] - theirs["shapes"]):
                failures.append(f"{macro}: pin {name} shape {shape} is in the LEF only")
            for shape in sorted(theirs["shapes"] - ours["shapes"]):
                failures.append(f"{macro}: pin {name} shape {shape} is in the DEF only")
            shapes += len(ours["shapes"])
        layers = sorted({shape[0] for pin in lef_pins.values() for shape in pin["shapes"]})
        lines.append(f"{macro}: outline {size[0]} x {size[1]} um; {len(lef_pins)} pins in the LEF, "
                     f"{len(def_pins)} in the DEF, {shapes} shapes on {' '.join(layers)}")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"views-check lef: {verdict}, {len(args.level)} levels, pins and outline against the routed DEF")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:20] + (["..."] if len(lines) > 21 else []) + lines[-1:] if len(lines) > 21 else lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
