#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a row floorplan's top DEF with bank 0's geometry "
                                     "macro moved one column east, over tile 1.")
    parser.add_argument("--tile", required=True, help="the tile's master")
    parser.add_argument("--macro", required=True, help="the geometry macro's master")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    tiles = {}
    macro = None
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.group(2), match.group(3)
        tile = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
        if master == args.tile and tile:
            tiles[int(tile.group(1))] = int(match.group(4))
        elif master == args.macro and re.search(r"g_bank\\?\[0\\?\]", name):
            macro = (index, match)
    if macro is None or 0 not in tiles or 1 not in tiles:
        print(f"row_bad: no {args.macro} in bank 0, or no tiles 0 and 1, in {args.source}")
        return 1

    # One column pitch east puts the macro over the next tile.
    index, match = macro
    x = int(match.group(4)) + tiles[1] - tiles[0]
    lines[index] = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}\n"
    args.target.write_text("".join(lines))
    print(f"row_bad: {match.group(2)} moved from x {match.group(4)} to {x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
