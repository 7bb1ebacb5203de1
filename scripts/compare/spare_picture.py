#!/usr/bin/env python3
"""Picture of a level's spare grid from the spare stage's DEF.

Draws the die, the rows, the macros and hardened blocks, each spare cluster
(red on clk, blue on pclk) and the outline of the sites within the reach of
each cluster, along x plus y. Writes ImageMagick's vector format and renders
it with convert.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "targets"))
from spares import COMPONENT, ROW, SPARE, read_sizes  # noqa: E402


def read(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = [tuple(int(v) for v in m.groups()) for m in (ROW.match(line) for line in text.splitlines()) if m]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if match:
            name, master, _status, x, y, _orient = match.groups()
            components.append((name, master, int(x), int(y)))
    # The flops on pclk, as the spare stage connects them.
    pclk = set()
    nets = re.search(r"^\s*- pclk\b(.*?);", text[text.index("\nNETS"):], re.M | re.S)
    if nets:
        pclk = set(re.findall(r"\(\s*(spare_\d+)_flop\s+CLK\s*\)", nets.group(1)))
    return units, die, rows, components, pclk


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells and blocks")
    parser.add_argument("--reach", type=float, required=True, help="reach in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--from-y", type=float, help="lowest y in um that the picture shows")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    units, die, rows, components, pclk = read(args.def_file)
    sizes = read_sizes(args.lef)
    die_w = (die[2] - die[0]) / units
    low = die[1] / units if args.from_y is None else args.from_y
    die_h = die[3] / units - low
    scale = args.width / die_w
    margin = 30
    height = int(die_h * scale) + margin

    def px(x, y):
        return f"{(x / units - die[0] / units) * scale:.1f},{margin + (die[3] / units - y / units) * scale:.1f}"

    out = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0,0 {args.width},{height}",
           "fill black stroke none font 'DejaVu-Sans' font-size 14", f'text 4,18 "{args.title}"']
    out.append("fill '#e4e4e4' stroke none")
    for x0, y0, count_x, _count_y, step_x, _step_y in rows:
        out.append(f"rectangle {px(x0, y0 + 270)} {px(x0 + count_x * step_x, y0)}")
    out.append("fill '#9a9a9a' stroke '#505050' stroke-width 1")
    clusters = {}
    for name, master, x, y in components:
        spare = SPARE.match(name)
        if spare:
            width, high = sizes[master]
            box = clusters.setdefault(int(spare.group(1)), [x, y, x, y])
            box[0] = min(box[0], x)
            box[1] = min(box[1], y)
            box[2] = max(box[2], x + round(width * units))
            box[3] = max(box[3], y + round(high * units))
        elif master in sizes and sizes[master][0] > 5:
            width, high = sizes[master]
            out.append(f"rectangle {px(x, y + round(high * units))} {px(x + round(width * units), y)}")
    reach = round(args.reach * units)
    for number, (x0, y0, x1, y1) in sorted(clusters.items()):
        colour = "'#1f4fd0'" if f"spare_{number}" in pclk else "'#d02020'"
        points = [(x0 - reach, y0), (x0, y0 - reach), (x1, y0 - reach), (x1 + reach, y0),
                  (x1 + reach, y1), (x1, y1 + reach), (x0, y1 + reach), (x0 - reach, y1)]
        out.append(f"fill none stroke {colour} stroke-width 1")
        out.append("polygon " + " ".join(px(x, y) for x, y in points))
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        out.append(f"fill {colour} stroke none")
        out.append(f"circle {px(cx, cy)} {px(cx, cy).split(',')[0]},{float(px(cx, cy).split(',')[1]) + 4:.1f}")
    out.append("fill none stroke black stroke-width 1")
    out.append(f"rectangle {px(die[0], die[3])} {px(die[2], max(die[1], round(low * units)))}")
    mvg = Path(args.out).with_suffix(".mvg")
    mvg.write_text("\n".join(out) + "\n")
    subprocess.run(["convert", f"mvg:{mvg}", "-colors", "64", f"PNG8:{args.out}"], check=True)
    mvg.unlink()
    print(f"spare_picture: {len(clusters)} clusters, {len(pclk)} on pclk, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
