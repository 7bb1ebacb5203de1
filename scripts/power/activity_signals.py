#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# SRAM PORTS
# Each port of a macro model: clock pin, enable pin, write pin ("-" where
# the port only reads or only writes) and what the port does.
SRAM_PORTS = {
    "fakeram7_128x64": [("clk", "ce_in", "we_in", "read and write")],
    "fakeregfile_64x64": [("rclk", "ren_in", "-", "read"), ("wclk", "wen_in", "-", "write")],
}


def fail(message):
    print(f"power activity: FAIL, {message}")
    sys.exit(1)


def identifier(text):
    text = text.lstrip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    match = re.match(r"[A-Za-z_][\w$]*", text)
    return match.group(0) if match else None


# Strip a leading "if (...)" and return the target of the statement's first
# "<=" outside parentheses.
def target(statement):
    text = statement.strip()
    if re.match(r"if\s*\(", text):
        depth = 0
        for index, char in enumerate(text):
            depth += char == "("
            depth -= char == ")"
            if char == ")" and depth == 0:
                text = text[index + 1:]
                break
    depth = 0
    for index, char in enumerate(text[:-1]):
        depth += char in "([{"
        depth -= char in ")]}"
        if depth == 0 and text[index:index + 2] == "<=":
            return identifier(text[:index])
    return None


# ELABORATED RTL
# gatesyn elab --names writes one flat module with hierarchical names, each
# register assigned in an always block on its clock.
def read_elab(path):
    if not path.is_file():
        fail(f"{path} is missing")
    registers = {}
    gates = []
    instances = []
    block = None
    for line in path.read_text().splitlines():
        clock = re.match(r"\s*always @\((?:pos|neg)edge (\\\S+|\w+)\s*\) begin", line)
        if clock:
            block = identifier(clock.group(1)).split(".")[-1]
            statement = ""
            continue
        if block is not None:
            if line.strip() == "end":
                block = None
                continue
            statement += " " + line
            if statement.rstrip().endswith(";"):
                name = target(statement)
                if name is None:
                    fail(f"{path}: no register in '{statement.strip()[:100]}'")
                registers.setdefault(re.sub(r"(\[[^.\]]*\])+$", "", name), set()).add(block)
                statement = ""
            continue
        cell = re.match(r"\s*(\w+) (\\\S+|\w+)\s*\(", line)
        if cell and cell.group(1) != "module":
            name = identifier(cell.group(2))
            if cell.group(1).startswith("ICG"):
                gates.append(name.rsplit(".", 1)[0])
            else:
                instances.append((cell.group(1), name))
    if not registers:
        fail(f"{path} has no registers")
    return registers, gates, instances


# A stage's registers share the number at the end of their names. Returns
# the module instance and the group.
def group_of(level, name, top):
    scope, _, register = name.rpartition(".")
    module = ".".join(part for part in (level, scope) if part) or top
    stage = re.fullmatch(r"\w+?_(\d+)", register)
    return module, f"{module} stage {stage.group(1)}" if stage else f"{module} {register}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-elab", type=Path, required=True)
    parser.add_argument("--top-elab", type=Path, required=True)
    parser.add_argument("--tile-cell", default="nms_tile")
    parser.add_argument("--top", default="ponderosa_nms")
    parser.add_argument("--tile", default="g_tile[0].u_tile", help="the tile whose registers are counted")
    parser.add_argument("--dut", default="nms_tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--signals", type=Path, required=True)
    parser.add_argument("--dump", type=Path, required=True)
    args = parser.parse_args()

    tile_registers, tile_gates, _ = read_elab(args.tile_elab)
    top_registers, top_gates, top_instances = read_elab(args.top_elab)
    tiles = [name for cell, name in top_instances if cell == args.tile_cell]
    if args.tile not in tiles:
        fail(f"{args.top_elab} has no {args.tile_cell} named {args.tile}")

    # SIGNALS
    rows = [("clock", f"{args.dut}.{args.clock}", "-", "-", "-")]
    for level, registers in ((args.tile, tile_registers), ("", top_registers)):
        for name, clocks in sorted(registers.items()):
            module, group = group_of(level, name, args.top)
            rows.append(("register", f"{args.dut}.{level + '.' if level else ''}{name}", group,
                         "/".join(sorted(clocks)), module))
    for name in ("cand_valid_q", "valid_pipe"):
        if name not in tile_registers:
            fail(f"{args.tile_elab} has no register {name}")
        rows.append(("valid", f"{args.dut}.{args.tile}.{name}", "-", "-", "-"))
    for gate in [f"{tile}.{gate}" for tile in tiles for gate in tile_gates] + top_gates:
        rows.append(("gate", f"{args.dut}.{gate}.enable", gate, "-", "-"))
    for cell, name in top_instances:
        if cell == args.tile_cell:
            continue
        if cell not in SRAM_PORTS:
            fail(f"{args.top_elab} has an instance {name} of {cell}, whose ports are not known")
        for clock, enable, write, kind in SRAM_PORTS[cell]:
            rows.append(("sram", f"{args.dut}.{name}.{clock}", f"{name} {clock}", kind, "-"))
            rows.append(("enable", f"{args.dut}.{name}.{enable}", f"{name} {clock}", kind, "-"))
            if write != "-":
                rows.append(("write", f"{args.dut}.{name}.{write}", f"{name} {clock}", kind, "-"))
    args.signals.parent.mkdir(parents=True, exist_ok=True)
    args.signals.write_text("kind\tpath\tname\tclock\tmodule\n" + "".join("\t".join(row) + "\n" for row in rows))

    # DUMP MODULE
    paths = sorted({row[1] for row in rows})
    lines = [
        "`timescale 1ps/1ps",
        f"// Generated by scripts/power/activity_signals.py from {args.tile_elab.name} and {args.top_elab.name}.",
        "module power_activity_dump;",
        "  initial begin",
        f'    $dumpfile("{args.vcd}");',
    ]
    lines += [f"    $dumpvars(0, {path});" for path in paths]
    lines += [
        "  end",
        "",
        '  final $display("ACTIVITY END %0t ps", $time);',
        "endmodule",
        "",
        f"bind {args.dut.split('.')[0]} power_activity_dump u_power_activity_dump();",
    ]
    args.dump.write_text("\n".join(lines) + "\n")
    print(f"power activity: {len(tile_registers)} registers of {args.tile}, {len(top_registers)} of the top, "
          f"{sum(row[0] == 'gate' for row in rows)} clock gates and {sum(row[0] == 'sram' for row in rows)} "
          f"SRAM ports to dump")


if __name__ == "__main__":
    main()
