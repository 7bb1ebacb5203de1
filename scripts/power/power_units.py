#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from netlist import CLOCK_GATE, FLOP, Netlist, Unreadable, read_lef

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

# CELL CLASSES
# First match wins. Clock tree buffers are found by name and on the traced
# clock nets.
FILL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"spare_")
CLOCK_NAME = re.compile(r"(clkbuf_|clkload)")
STANDARD = re.compile(r"\w+_ASAP7_75t_(L|R|SL)")
CLASSES = ["flops", "clock gates", "clock tree buffers and inverters", "combinational", "macros",
           "fill, tap, decap and spares"]

# UNITS
# Every instance needs a rule, and the first that matches wins. An instance
# that none matches fails the report. Fill, spares and the clock tree go by
# class before these rules.
REPAIR = ("repair buffers", r"(rebuffer|hold|load_slew|wire)\d+")
UNATTRIBUTED = ("unattributed logic", r"(_\d+_|remap\d+)")
PORTS = ("port buffers", r"(input|output|port_in|port_out)\d+")
UNITS = {
    "tile": [
        PORTS,
        ("frame", r"u_frame\..*"),
        ("clip", r"u_clip\..*"),
        ("area", r"u_area\..*"),
        ("divider", r"u_divider\..*"),
        ("decay", r"u_decay\..*"),
        ("running maximum", r"(max_\w+|wb_slot)[\[$].*"),
        ("valid pipeline", r"valid_pipe[\[$].*"),
        ("input registers", r"(cand_\w+_q|kept_\w+_q|threshold_q|decay_k_q|rst_n_q|gate_enable_q)[\[$].*"),
        REPAIR,
        UNATTRIBUTED,
    ],
    "top": [
        PORTS,
        ("tiles", r"g_tile\[\d+\]\.u_tile"),
        ("bank geometry SRAMs", r"g_bank\[\d+\]\.u_bank\.u_geom_ram\.u_macro"),
        ("bank score SRAMs", r"g_bank\[\d+\]\.u_bank\.u_score_ram\.u_macro"),
        ("bank logic", r"g_bank\[\d+\]\..*"),
        # The handshake's copy of the loader's tready gate and the buffer of
        # tlast's other loads are placed by the flow beside the pins.
        ("loader", r"(u_loader\..*|tready_gate|tlast_fanout\d*)"),
        ("reselect", r"u_reselect\..*"),
        ("sequencer", r"u_sequencer\..*"),
        ("output formatter", r"u_output\..*"),
        ("APB", r"u_apb(_reset)?\..*"),
        ("reset", r"u_core_reset\..*"),
        ("scan entry", r"scan_entry[\[$].*"),
        REPAIR,
        UNATTRIBUTED,
    ],
}
FIRST_RULES = [
    ("fill, tap and decap", "cell FILLER*, DECAP* or TAPCELL*"),
    ("spares", "name spare_*"),
    ("clock tree", "cell ICG*, name clkbuf_* or clkload*, or a buffer or inverter on a traced clock net"),
]
FIRST_UNITS = [unit for unit, _ in FIRST_RULES]


def fail(problems):
    for problem in problems:
        print(f"power units: FAIL, {problem}")
    sys.exit(1)


# INPUTS
def read_table(path, problems):
    rows = []
    if not path.is_file():
        fail([f"{path} is missing"])
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail([f"{path} does not begin with the header {' '.join(COLUMNS)}"])
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if min(values) < 0 or abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise ValueError
        except ValueError:
            problems.append(f"{path} line {number} cannot be parsed: {line}")
            continue
        name = fields[0].replace("\\", "")
        if name in seen:
            problems.append(f"{path} line {number} repeats the instance {name}")
        seen.add(name)
        rows.append((name, fields[1], *values))
    return rows


def read_report(path):
    if not path.is_file():
        fail([f"{path} is missing"])
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail([f"{path} cannot be parsed: {error}"])
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail([f"{path} has no power_mw"])
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return figures, notes


# CLASSES AND UNITS
def cell_class(name, cell, macros, clock_net_cells):
    if FILL.match(cell) or SPARE.match(name):
        return "fill, tap, decap and spares"
    if cell in macros:
        return "macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_NAME.match(name) or name in clock_net_cells:
        return "clock tree buffers and inverters"
    if STANDARD.fullmatch(cell):
        return "combinational"
    return None


def unit_of(name, cls, rules):
    if cls == "fill, tap, decap and spares":
        return "spares" if SPARE.match(name) else "fill, tap and decap"
    if cls in ("clock gates", "clock tree buffers and inverters"):
        return "clock tree"
    for unit, pattern in rules:
        if re.fullmatch(pattern, name):
            return unit
    return None


def clock_net_cells(netlist, lef, named_pins, clock_ports):
    drivers = netlist.drivers(lef)
    found = set()
    for _, _, _, net in netlist.clock_pins(lef, named_pins):
        _, passed, _ = netlist.trace(net, drivers, clock_ports)
        found.update(passed)
    return found


# OUTPUT
def empty():
    return {"cells": 0, "flops": 0, "gates": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
            "fixed": 0.0, "total": 0.0}


def add(row, cls, internal, switching, leakage, fixed):
    row["cells"] += 1
    row["flops"] += cls == "flops"
    row["gates"] += cls == "clock gates"
    row["internal"] += internal
    row["switching"] += switching
    row["leakage"] += leakage
    row["fixed"] += fixed
    row["total"] += internal + switching + leakage + fixed


def table(title, rows, total_mw):
    whole = empty()
    for _, row in rows:
        for key in whole:
            whole[key] += row[key]
    lines = [title, f"{'':32} {'cells':>7} {'flops':>6} {'gates':>5} {'internal':>9} {'switching':>9} "
                    f"{'leakage':>8} {'fixed':>7} {'total mW':>9} {'share':>6}"]
    for name, row in rows + [("total", whole)]:
        lines.append(f"{name:32} {row['cells']:7d} {row['flops']:6d} {row['gates']:5d} {row['internal']:9.3f} "
                     f"{row['switching']:9.3f} {row['leakage']:8.3f} {row['fixed']:7.3f} {row['total']:9.3f} "
                     f"{100 * row['total'] / total_mw:5.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=UNITS, required=True)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--netlist", type=Path, required=True, help="the run's netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock-pin", action="append", default=[], help="CELL/PIN of a macro's clock")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="macro cell")
    parser.add_argument("--tile-run", type=Path, help="the tile's run that the top counts")
    parser.add_argument("--tile-cell", default="nms_tile")
    parser.add_argument("--limits", type=Path, help="limits file with [power] macro_mw")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    problems = []
    rows = read_table(args.run / "power" / "instances.tsv", problems)
    figures, notes = read_report(args.run / "report.json")
    try:
        lef = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        netlist.check_cells(lef)
    except Unreadable as error:
        fail([str(error)])
    macros = set(args.macro) | ({args.tile_cell} if args.level == "top" else set())
    on_clock = clock_net_cells(netlist, lef, set(args.clock_pin), set(args.clock_port))

    # Sign-off counts a tile at its own run's figure, and a macro listed in
    # the limits at its fixed figure beside its Liberty power.
    tile_mw = tile_split = None
    fixed_mw = {}
    note = None
    if args.level == "top":
        if not args.tile_run or not args.limits:
            fail(["the top needs --tile-run and --limits"])
        tile_figures, _ = read_report(args.tile_run / "report.json")
        tile_mw = tile_figures["power_mw"]
        tile_split = [tile_figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage")]
        note = next((text for text in notes if re.search(rf"each {args.tile_cell} counts with", text)), None)
        if note is None:
            problems.append(f"{args.run}/report.json has no note of the mW that each {args.tile_cell} counts with")
        else:
            counted = float(re.search(r"counts with the ([\d.]+) mW", note).group(1))
            if abs(round(tile_mw, 2) - counted) > 1e-9:
                problems.append(f"the tile run {args.tile_run} has {tile_mw:.4f} mW, and the top counted {counted} mW")
        limits = tomllib.loads(args.limits.read_text())
        fixed_mw = limits.get("power", {}).get("macro_mw", {})

    # Every instance into a class and a unit
    names = set()
    units = {}
    classes = {name: empty() for name in CLASSES}
    for name, cell, internal, switching, leakage, total in rows:
        names.add(name)
        if name not in netlist.instances:
            problems.append(f"instance {name} ({cell}) is not in {args.netlist}")
        cls = cell_class(name, cell, macros, on_clock)
        unit = unit_of(name, cls, UNITS[args.level]) if cls else None
        if cls is None:
            problems.append(f"instance {name} has the cell {cell}, which matches no cell class")
            continue
        if unit is None:
            problems.append(f"instance {name} ({cell}) matches no unit rule")
            continue
        if cell == args.tile_cell and args.level == "top":
            internal, switching, leakage = (1e-3 * value for value in tile_split)
        fixed = 1e-3 * fixed_mw.get(cell, 0.0)
        for row in (units.setdefault(unit, empty()), classes[cls]):
            add(row, cls, 1e3 * internal, 1e3 * switching, 1e3 * leakage, 1e3 * fixed)
    missing = set(netlist.instances) - names
    if missing:
        problems.append(f"{len(missing)} instances of {args.netlist} are not in the table, {sorted(missing)[0]} first")

    # Reconciliation with sign-off's figure
    table_mw = 1e3 * sum(row[5] for row in rows)
    tiles = sum(1 for row in rows if row[1] == args.tile_cell) if args.level == "top" else 0
    fixed_total = sum(fixed_mw.get(row[1], 0.0) for row in rows)
    total_mw = table_mw + tiles * (tile_mw or 0.0) + fixed_total
    signoff_mw = figures["power_mw"]
    difference = abs(total_mw - signoff_mw) / signoff_mw
    if difference > TOLERANCE:
        problems.append(f"the cells sum to {total_mw:.3f} mW, and sign-off's power_mw is {signoff_mw:.3f} mW "
                        f"({100 * difference:.3f}% apart, at most {100 * TOLERANCE:g}%)")
    if problems:
        fail(problems)

    sources = [f"{'SOURCES OF THE TOTAL':58} {'mW':>9}",
               f"{'Liberty power of every cell in instances.tsv':58} {table_mw:9.3f}"]
    if tiles:
        sources.append(f"{f'{tiles} {args.tile_cell} at the tile run figure of {tile_mw:.3f} mW':58} "
                       f"{tiles * tile_mw:9.3f}")
    for cell, mw in sorted(fixed_mw.items()):
        count = sum(1 for row in rows if row[1] == cell)
        sources.append(f"{f'{count} {cell} at the fixed {mw} mW of macro_mw':58} {count * mw:9.3f}")
    sources.append(f"{'sum':58} {total_mw:9.3f}")
    sources.append(f"{'sign-off power_mw':58} {signoff_mw:9.3f}  ({100 * difference:.4f}% apart)")
    if tiles:
        sources.append(f"The tile run is {args.tile_run}, and macro_mw comes from {args.limits} [power]. "
                       f"Sign-off's note: {note}.")

    order = FIRST_UNITS + [unit for unit, _ in UNITS[args.level]]
    lines = [f"Power by unit of {args.run} ({args.level}), sign-off power_mw {signoff_mw:.3f} mW", ""]
    lines += table("BY UNIT", [(unit, units[unit]) for unit in order if unit in units], signoff_mw)
    lines += [""] + table("BY CELL CLASS", [(cls, classes[cls]) for cls in CLASSES], signoff_mw)
    lines += [""] + sources
    lines += ["", "SIGN-OFF FIGURES AND NOTES"]
    lines.append(", ".join(f"{key.replace('_power_mw', '')} {figures[key]:.3f}"
                           for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                       "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                       "macro_power_mw") if key in figures) + " mW")
    lines += [f"note: {text}" for text in notes]
    lines += ["", "UNIT RULES (first match)"]
    lines += [f"{unit:26} {rule}" for unit, rule in FIRST_RULES]
    lines += [f"{unit:26} name {pattern}" for unit, pattern in UNITS[args.level]]
    if tiles:
        lines.append(f"The tiles row holds the tile run's internal, switching and leakage power for each "
                     f"{args.tile_cell}, and the SRAM rows their macro_mw in the fixed column.")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
