#!/usr/bin/env python3
"""Compare a handed-over SPEF with the parasitics that sign-off extracted.

Both must agree line for line, apart from the header lines that name the
date, program, vendor and version. A missing or empty file fails.
"""
import argparse
import sys
from pathlib import Path

HEADER = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


def body(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise OSError(f"{path} is missing or empty")
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith(HEADER):
                yield number, line.rstrip("\n")


def compare(ours, theirs):
    count = 0
    left, right = body(ours), body(theirs)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            return count, None
        if a is None or b is None or a[1] != b[1]:
            where = f"line {a[0]} of {ours}" if a else f"the end of {ours}"
            text = f"'{a[1][:80]}'" if a else "nothing"
            other = f"'{b[1][:80]}'" if b else "nothing"
            return count, f"{where} reads {text}, sign-off's {other}"
        count += 1


def main():
    parser = argparse.ArgumentParser(description="compare handed-over SPEF with sign-off's extraction")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SPEF,SIGNOFF_SPEF[,...]")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []
    failures = []
    for entry in args.level:
        name, files = entry.split("=", 1)
        ours, *theirs = [Path(file) for file in files.split(",")]
        if not theirs:
            failures.append(f"{name}: no sign-off SPEF named")
        for other in theirs:
            try:
                count, difference = compare(ours, other)
            except OSError as error:
                failures.append(f"{name}: {error}")
                continue
            if difference:
                failures.append(f"{name}: {difference}")
            else:
                lines.append(f"{name}: {ours} equals {other} on {count} lines")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"views-check spef: {verdict}, {len(args.level)} levels against sign-off's extraction")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
