#!/usr/bin/env python3
"""Write a copy of the top's DEF with one logic cell moved into the clock
station, a bad input on which the top's layout check must fail."""
import re
import sys
from pathlib import Path

ROW = re.compile(r"^ROW \S+_station\S* \S+ (\d+) (\d+) ")
CELL = re.compile(r"^(\s*- (\S+) (\S+) \+ PLACED \( )(\d+) (\d+)( \) )(\S+)( ;.*)$")
KEPT = re.compile(r"^(BUF|INV|CKINV|HB|TAPCELL|FILLER|DECAP)")


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    lines = source.read_text().splitlines(keepends=True)
    station = next((ROW.match(line) for line in lines if ROW.match(line)), None)
    if station is None:
        print(f"station_bad: no station row in {source}")
        return 1
    x, y = int(station.group(1)), int(station.group(2))
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if match and match.group(3).endswith("_ASAP7_75t_R") and not KEPT.match(match.group(3)):
            lines[index] = f"{match.group(1)}{x + 540} {y}{match.group(6)}N{match.group(8)}\n"
            target.write_text("".join(lines))
            print(f"station_bad: {match.group(2)} ({match.group(3)}) moved to ({x + 540}, {y})")
            return 0
    print(f"station_bad: no logic cell found in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
