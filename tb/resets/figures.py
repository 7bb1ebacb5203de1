#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CASE_LINE = re.compile(r"^FIGURES CASE (\S+) (\S+) (PASS|FAIL)(?:: (.*))?$")
RESULT_LINE = re.compile(r"^FIGURES RESULT (\S+) (.*)$")
TIMEOUT_EXIT = 124


def yes_no(text):
    if text not in ("yes", "no"):
        raise ValueError(text)
    return text == "yes"


def pclk_or_none(text):
    return None if text == "none" else float(text)


def word(text):
    if not re.fullmatch(r"[0-9a-f]{8}|0", text):
        raise ValueError(text)
    return int(text, 16)


# Fields that every result line of a test must carry
FIELDS = {
    "presetn_list_end": {"least_margin_ps": int, "k1_lead_ps": int, "end_offset": int, "apb_cycles": int,
                         "reported": yes_no, "first_read": pclk_or_none},
    "presetn_after_end": {"least_margin_ps": int, "k1_lead_ps": int, "end_before": int, "apb_cycles": int, "before": yes_no,
                          "after_reads": int, "after_nonzero": int, "after_word": word,
                          "next_word": word, "next_expected": word},
    "ready_rst_n_alone": {"least_margin_ps": int, "fall_ns": float, "ready_pclk": float, "ready_after_rst_n_pclk": float},
    "ready_overlap": {"least_margin_ps": int, "fall_ns": float, "offset_ns": float, "apb_later": yes_no, "ready_pclk": float,
                      "ready_after_rst_n_pclk": float},
}

# Plusargs of the case name that the tables sort by
KEYS = {
    "presetn_list_end": {"pclk_phase_ns": float, "apb_cycles": int, "end_offset": int},
    "presetn_after_end": {"pclk_phase_ns": float, "apb_cycles": int, "end_before": int},
    "ready_rst_n_alone": {"pclk_phase_ns": float, "fall_ns": float},
    "ready_overlap": {"pclk_phase_ns": float, "fall_ns": float, "offset_ns": float},
}


def case_keys(case):
    words = case.split("~")
    test = words[0]
    if test not in KEYS:
        raise ValueError(f"unknown test {test}")
    keys = {}
    for item in words[1:]:
        name, _, value = item.partition("@")
        if name in KEYS[test]:
            keys[name] = KEYS[test][name](value)
    missing = set(KEYS[test]) - set(keys)
    if missing:
        raise ValueError(f"no {', '.join(sorted(missing))} in the name")
    return test, keys


# A case is broken when the bench did not reach its own verdict, or its
# result line is missing or cannot be read.
def case_result(folder, case, test):
    log_path = folder / f"{case}.log"
    exit_path = folder / f"{case}.exit"
    if not log_path.is_file():
        return None, "no log"
    if not exit_path.is_file():
        return None, "no exit status"
    exit_text = exit_path.read_text().strip()
    if not exit_text.isdigit():
        return None, f"unreadable exit status '{exit_text}'"
    status = int(exit_text)
    if status == TIMEOUT_EXIT:
        return None, "time-out, the run was stopped"

    case_lines = []
    result_lines = []
    for line in log_path.read_text(errors="replace").splitlines():
        if not line.startswith("FIGURES "):
            continue
        case_match = CASE_LINE.match(line)
        result_match = RESULT_LINE.match(line)
        if case_match and case_match.group(2) == case:
            case_lines.append(case_match)
        elif result_match and result_match.group(1) == case:
            result_lines.append(result_match)
        else:
            return None, f"unparsed line '{line[:80]}'"
    if len(case_lines) != 1:
        return None, f"{len(case_lines)} case lines, simulator exit {status}"
    match = case_lines[0]
    if match.group(1) != test:
        return None, f"the case line names test {match.group(1)}"
    if match.group(3) == "FAIL":
        return None, (match.group(4) or "FAIL")[:200]
    if status != 0:
        return None, f"simulator exit {status} after a PASS line"
    if len(result_lines) != 1:
        return None, f"{len(result_lines)} result lines"

    values = {}
    for item in result_lines[0].group(2).split():
        name, sep, text = item.partition("=")
        if not sep:
            return None, f"unparsed result field '{item}'"
        values[name] = text
    parsed = {}
    for name, kind in FIELDS[test].items():
        if name not in values:
            return None, f"result has no {name}"
        try:
            parsed[name] = kind(values[name])
        except ValueError:
            return None, f"unreadable {name} '{values[name]}'"
    return parsed, ""


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()


def list_end_table(results, end_either):
    columns = sorted({(keys["pclk_phase_ns"], keys["apb_cycles"]) for keys, _ in results})
    offsets = sorted({keys["end_offset"] for keys, _ in results})
    cells = {(keys["pclk_phase_ns"], keys["apb_cycles"], keys["end_offset"]): values for keys, values in results}
    misses = 0
    rows = []
    for offset in offsets:
        row = [f"{offset:+d}"]
        claim = "no" if offset < end_either else "either" if offset == end_either else "yes"
        held = True
        for phase, length in columns:
            values = cells.get((phase, length, offset))
            if values is None:
                row.append("-")
                continue
            row.append("yes" if values["reported"] else "no")
            if claim != "either" and values["reported"] != (claim == "yes"):
                held = False
        misses += not held
        row += [claim, "held" if held else "MISS"]
        rows.append(row)
    leads = {}
    for keys, values in results:
        leads.setdefault(keys["pclk_phase_ns"], set()).add(values["k1_lead_ps"])
    header = ["T-k1"] + [f"{phase}/{length}" for phase, length in columns] + ["claim", ""]
    print_table("LIST END AT PRESETN'S RELEASE: list reported in LIST_STATUS within 40 pclk cycles of e1 "
                "(columns: pclk phase ns / presetn pclk cycles)", header, rows)
    print("  k1 after pclk edge e1 + 1: " + ", ".join(
        f"{'/'.join(str(lead) for lead in sorted(lead_set))} ps at phase {phase}" for phase, lead_set in sorted(leads.items())))
    for label, chosen in (("T <= k1", lambda o: o <= 0), ("T = k1 + 1", lambda o: o == 1),
                          ("T >= k1 + 2", lambda o: o >= 2)):
        picked = [values for keys, values in results if chosen(keys["end_offset"])]
        print(f"  {label}: {sum(v['reported'] for v in picked)} of {len(picked)} reported")
    print(f"  pclk edges at least {min(v['least_margin_ps'] for _, v in results)} ps from a clk edge around the release")
    reported = [(values["first_read"], keys) for keys, values in results if values["reported"]]
    if reported:
        print("  first read showing the list: %.1f to %.1f pclk cycles after e1" % (
            min(r for r, _ in reported), max(r for r, _ in reported)))
    print()
    return misses


def after_end_table(results):
    columns = sorted({(keys["pclk_phase_ns"], keys["apb_cycles"]) for keys, _ in results})
    befores = sorted({keys["end_before"] for keys, _ in results})
    cells = {(keys["pclk_phase_ns"], keys["apb_cycles"], keys["end_before"]): values for keys, values in results}
    misses = 0
    rows = []
    for before in befores:
        row = [str(before)]
        held = True
        for phase, length in columns:
            values = cells.get((phase, length, before))
            if values is None:
                row.append("-")
                continue
            next_ok = values["next_word"] == values["next_expected"]
            row.append(f"{'yes' if values['before'] else 'no'} {values['after_nonzero']}/{values['after_reads']} "
                       f"{'ok' if next_ok else '%08x' % values['next_word']}")
            if values["after_nonzero"] != 0 or not next_ok:
                held = False
        misses += not held
        row.append("held" if held else "MISS")
        rows.append(row)
    header = ["T before fall"] + [f"{phase}/{length}" for phase, length in columns] + [""]
    print_table("LIST END BEFORE PRESETN FALLS: word seen before the reset, LIST_STATUS reads not 0 of those in "
                "40 pclk cycles after e1, next list's word (T is the n-th clk edge before the fall)", header, rows)
    return misses


# A cell holds the figure of every case with that row and column, as one
# value or as least-most where the other keys move it
def ready_table(title, results, row_key, column_key, bound):
    columns = sorted({keys[column_key] for keys, _ in results})
    row_values = sorted({keys[row_key] for keys, _ in results})
    cells = {}
    for keys, values in results:
        cells.setdefault((keys[row_key], keys[column_key]), []).append(values["ready_pclk"])
    rows = []
    for value in row_values:
        row = [f"{value:+.1f}" if row_key == "offset_ns" else f"{value:.1f}"]
        for column in columns:
            figures = cells.get((value, column))
            if not figures:
                row.append("-")
            elif max(figures) - min(figures) < 0.005:
                row.append(f"{max(figures):.2f}")
            else:
                row.append(f"{min(figures):.2f}-{max(figures):.2f}")
        rows.append(row)
    print_table(title, [row_key] + [str(column) for column in columns], rows)
    worst_keys, worst = max(results, key=lambda item: item[1]["ready_pclk"])
    best_keys, best = min(results, key=lambda item: item[1]["ready_pclk"])
    over = [values for _, values in results if values["ready_pclk"] > bound]
    print(f"  worst {worst['ready_pclk']:.3f} pclk cycles at " +
          ", ".join(f"{name} {value}" for name, value in worst_keys.items()) +
          f"; least {best['ready_pclk']:.3f}; {len(over)} of {len(results)} over {bound:g}")
    after = [values["ready_after_rst_n_pclk"] for _, values in results]
    print(f"  from rst_n's first high sample alone: {min(after):.3f} to {max(after):.3f} pclk cycles")
    if "apb_later" in worst:
        later = sum(values["apb_later"] for _, values in results)
        print(f"  e1 + 2 is the later reference in {later} of {len(results)} cases")
    margins = [values["least_margin_ps"] for _, values in results]
    print(f"  pclk edges at least {min(margins)} ps from a clk edge around the resets")
    print()
    return len(over)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the case logs")
    parser.add_argument("--cases", required=True, type=pathlib.Path, help="file of case names, one a line")
    parser.add_argument("--end-either", required=True, type=int, help="T - k1 at which either outcome holds")
    parser.add_argument("--ready-bound", required=True, type=float, help="pclk cycles")
    parser.add_argument("--label", help="name of the run in the last line")
    parser.add_argument("--bad", choices=("miss", "broken"),
                        help="a bad input, on which the table must fail in this way")
    args = parser.parse_args()

    if not args.cases.is_file():
        print(f"RESET FIGURES FAIL: {args.cases} is missing")
        return 1
    cases = args.cases.read_text().split()
    if not cases:
        print(f"RESET FIGURES FAIL: {args.cases} lists no case")
        return 1

    by_test = {test: [] for test in FIELDS}
    broken = []
    for case in cases:
        try:
            test, keys = case_keys(case)
        except ValueError as error:
            broken.append((case, str(error)))
            continue
        values, reason = case_result(args.dir, case, test)
        if values is None:
            broken.append((case, reason))
        else:
            by_test[test].append((keys, values))

    misses = {}
    if by_test["presetn_list_end"]:
        misses["list end at the release"] = list_end_table(by_test["presetn_list_end"], args.end_either)
    if by_test["presetn_after_end"]:
        misses["list end before presetn"] = after_end_table(by_test["presetn_after_end"])
    if by_test["ready_rst_n_alone"]:
        misses["ready after rst_n alone"] = ready_table(
            "S_AXIS_TREADY AFTER RST_N ALONE: pclk cycles from the first clk edge that samples rst_n high "
            "to the clk edge after which s_axis_tready is high (columns: pclk phase ns)",
            by_test["ready_rst_n_alone"], "fall_ns", "pclk_phase_ns", args.ready_bound)
    if by_test["ready_overlap"]:
        misses["ready after both resets"] = ready_table(
            "S_AXIS_TREADY AFTER BOTH RESETS: pclk cycles from the later of that edge and pclk edge e1 + 2 "
            "(rows: presetn's fall after rst_n's, columns: pclk phase ns, each cell over rst_n's four fall times)",
            by_test["ready_overlap"], "offset_ns", "pclk_phase_ns", args.ready_bound)

    for case, reason in broken:
        print(f"BROKEN {case}: {reason}")
    missed = sum(misses.values())
    for name, count in misses.items():
        print(f"CLAIM {name}: {'held' if count == 0 else f'MISSED in {count} rows or cases'}")

    if args.bad:
        caught = (missed > 0 and not broken) if args.bad == "miss" else bool(broken)
        print(f"RESET FIGURES BAD {args.label or args.dir.name} {'PASS' if caught else 'FAIL'}: "
              f"{missed} misses, {len(broken)} broken cases of {len(cases)}, {args.bad} expected")
        return 0 if caught else 1
    passed = missed == 0 and not broken
    print(f"RESET FIGURES {'PASS' if passed else 'FAIL'}: {len(cases) - len(broken)} of {len(cases)} cases "
          f"measured, {missed} claim misses, {len(broken)} broken")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
