#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CASE_LINE = re.compile(r"^RESETS CASE (\S+) (\S+) (PASS|FAIL)(?:: (.*))?$")
VERDICT = re.compile(r"^(.*? \(\d+ errors\))")
TIMEOUT_EXIT = 124


# A case is broken when the bench did not reach its own verdict, or could not
# set the case up. Broken cases fail like any other, but never count as the
# bench catching a bad input.
def case_result(folder, case):
    log_path = folder / f"{case}.log"
    exit_path = folder / f"{case}.exit"
    if not log_path.is_file():
        return False, True, "no log"
    if not exit_path.is_file():
        return False, True, "no exit status"
    exit_text = exit_path.read_text().strip()
    if not exit_text.isdigit():
        return False, True, f"unreadable exit status '{exit_text}'"
    status = int(exit_text)
    if status == TIMEOUT_EXIT:
        return False, True, "time-out, the run was stopped"

    lines = [match for match in map(CASE_LINE.match, log_path.read_text(errors="replace").splitlines())
             if match and match.group(2) == case]
    if not lines:
        return False, True, f"no case line, simulator exit {status}"
    if len(lines) > 1:
        return False, True, f"{len(lines)} case lines"
    match = lines[0]
    text = match.group(4) or ""
    if match.group(1) != case.split("~")[0]:
        return False, True, f"the case line names test {match.group(1)}"
    if match.group(3) == "FAIL":
        return False, text.startswith("case:"), text
    if status != 0:
        return False, True, f"simulator exit {status} after a PASS line"
    return True, False, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the case logs")
    parser.add_argument("--tests", required=True, help="tests that must each have cases")
    parser.add_argument("--fault", help="name of a bad input, on which the bench must run and fail")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    results = {test: [] for test in args.tests.split()}
    for case in args.cases:
        passed, broken, text = case_result(args.dir, case)
        results.setdefault(case.split("~")[0], []).append((case, passed, broken, text))
        print(f"RESETS CASE {case} {'PASS' if passed else 'FAIL'}: {text}")

    # TESTS
    all_passed = True
    broken_cases = 0
    failed_cases = 0
    total = 0
    for test, cases in results.items():
        failed = [(case, text) for case, passed, _, text in cases if not passed]
        broken_cases += sum(1 for _, _, broken, _ in cases if broken)
        failed_cases += len(failed)
        total += len(cases)
        if not cases:
            print(f"RESETS TEST {test} FAIL: no case ran")
            all_passed = False
            broken_cases += 1
        elif failed:
            case, text = failed[0]
            verdict = VERDICT.match(text)
            text = verdict.group(1) if verdict else text
            print(f"RESETS TEST {test} FAIL: {len(failed)} of {len(cases)} cases, the first {case}: {text}")
            all_passed = False
        else:
            print(f"RESETS TEST {test} PASS: {len(cases)} cases")

    if args.fault is None:
        print("RESETS PASS" if all_passed else "RESETS FAIL")
        return 0 if all_passed else 1

    # BAD INPUT
    if broken_cases != 0:
        print(f"RESETS BAD {args.fault} FAIL: the bench did not reach its verdict in {broken_cases} cases")
        return 1
    if failed_cases == 0:
        print(f"RESETS BAD {args.fault} FAIL: the bench passes all {total} cases on the faulty RTL")
        return 1
    print(f"RESETS BAD {args.fault} PASS: the bench fails {failed_cases} of {total} cases on the faulty RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
