#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def ports(netlist, module):
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif found and not line.strip().startswith(("input", "output", "inout")) and line.strip():
                break
    return found


def main():
    # A module with the level's own ports around one instance of its
    # Liberty cell, so that the level's constraints read unchanged.
    parser = argparse.ArgumentParser(description="write a wrapper around a level's Liberty cell")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    found = ports(args.netlist, args.module)
    if not found:
        print(f"wrapper: FAIL, no ports of {args.module} in {args.netlist}")
        return 1
    names = [name for _, _, name in found]
    lines = [f"module {args.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in found]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.module} u_model (\n{connections}\n  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
