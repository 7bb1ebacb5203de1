#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from netlist import CLOCK_GATE, FLOP, Netlist, Unreadable, read_lef


def fail(problems):
    for problem in problems:
        print(f"gating figures: FAIL, {problem}")
    sys.exit(1)


# Enable duty of each nms_clock_gate instance, by its path below the bench's dut
def read_duty(path):
    duty = {}
    if path is None:
        return duty
    if not path.is_file():
        fail([f"{path} is missing"])
    for line in path.read_text().splitlines()[1:]:
        gate, share = line.split("\t")
        duty[gate] = float(share)
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--clock-pin", action="append", default=[], help="CELL/PIN of a macro's clock")
    parser.add_argument("--duty", type=Path, help="gate enable duty from make power-activity")
    parser.add_argument("--prefix", default="", help="the level's path below the bench's dut")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        netlist.check_cells(lef)
    except Unreadable as error:
        fail([str(error)])
    drivers = netlist.drivers(lef)
    duty = read_duty(args.duty)

    # Every clock pin back to a gate or a clock port
    flops = Counter()
    macros = Counter()
    problems = []
    for name, cell, pin, net in netlist.clock_pins(lef, set(args.clock_pin)):
        if CLOCK_GATE.match(cell):
            continue
        source, _, reason = netlist.trace(net, drivers, set(args.clock_port))
        if source is None:
            problems.append(f"the clock of {name} ({cell} pin {pin}) cannot be traced: {reason}")
        elif FLOP.match(cell):
            flops[source] += 1
        else:
            macros[source] += 1
    if problems:
        fail(problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else []))

    gates = sorted(name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell))
    total = sum(flops.values())
    spares = sum(1 for name, (cell, _) in netlist.instances.items() if FLOP.match(cell) and name.startswith("spare_"))
    gated = sum(count for source, count in flops.items() if source.startswith("gate "))
    lines = [f"Clock gating of {args.netlist}", "",
             f"flops {total} ({spares} spare), clock gates {len(gates)}, flops behind a clock gate {gated} "
             f"({100 * gated / max(total, 1):.1f}%), flops on a clock port {total - gated}", ""]
    lines.append(f"{'clock source':52} {'flops':>6} {'macro pins':>10} {'enable high':>11}")
    for source in sorted(set(flops) | set(macros) | {f"gate {gate}" for gate in gates}):
        kind, name = source.split(" ", 1)
        rtl_gate = args.prefix + name.removesuffix(".u_icg")
        share = f"{100 * duty[rtl_gate]:10.1f}%" if kind == "gate" and rtl_gate in duty else f"{'':11}"
        lines.append(f"{source:52} {flops[source]:6d} {macros[source]:10d} {share}")
    found = {args.prefix + gate.removesuffix(".u_icg") for gate in gates}
    # Gates inside a block of this netlist belong to the block's own figures
    inside = {".".join(gate.split(".")[:depth]) for gate in duty for depth in range(1, gate.count(".") + 1)}
    blocks = inside & set(netlist.instances)
    left = sorted(gate for gate in duty if gate.startswith(args.prefix) and gate not in found
                  and not any(gate.startswith(block + ".") for block in blocks))
    if left:
        lines += ["", "Gates of the RTL with no clock gate cell of that name in the netlist:"]
        lines += [f"{gate:52} {'':6} {'':10} {100 * duty[gate]:10.1f}%" for gate in left]
    if duty:
        lines += ["", f"The enable duty comes from {args.duty}, by the nms_clock_gate instance, which is the "
                      f"clock gate cell's name without .u_icg."]
    else:
        lines += ["", "No enable duty was given (make power-activity writes it)."]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
