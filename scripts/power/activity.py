#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The tile's register stages after the input register, as nms_tile.sv
# counts them for TILE_DEPTH. They only label the valid pipeline.
TILE_STAGES = [("frame", 4), ("clip", 12), ("area", 3), ("divider", 10), ("decay", 6)]


def fail(message):
    print(f"power activity: FAIL, {message}")
    sys.exit(1)


class Counter:
    def __init__(self, name):
        self.name = name
        self.clocks = set()
        self.registers = []
        self.bits = 0
        self.cycles = 0
        self.flips = 0
        self.last = -1


def flips(old, new):
    if old == new:
        return 0
    if "x" in old or "z" in old or "x" in new or "z" in new:
        return sum(a != b for a, b in zip(old, new))
    return (int(old, 2) ^ int(new, 2)).bit_count()


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    return (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value


# VCD HEADER
# {path: (id, width, msb, lsb)}
def read_header(stream):
    scopes = []
    found = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width = int(words[2])
            msb, lsb = width - 1, 0
            range_match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
            if range_match:
                msb, lsb = int(range_match.group(1)), int(range_match.group(2))
            found[".".join(scopes + [words[4]])] = (words[3], width, msb, lsb)
        elif words[0] == "$enddefinitions":
            return found
    fail("the dump ends inside its header")


def matching(path, variables):
    exact = variables.get(path)
    if exact:
        return [(path, exact)]
    return [(name, variable) for name, variable in variables.items()
            if name.startswith(path + "[") and re.fullmatch(r"(\[\d+\])+", name[len(path):])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signals", type=Path, required=True)
    parser.add_argument("--vcd", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="the simulation's log with its end time")
    parser.add_argument("--dut", default="nms_tb.dut")
    parser.add_argument("--duty", type=Path, required=True, help="gate enable duty, written here")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.log.is_file():
        fail(f"{args.log} is missing")
    end = re.search(r"^ACTIVITY END (\d+) ps$", args.log.read_text(), re.M)
    if not end:
        fail(f"{args.log} has no end time of the run")
    end_ps = int(end.group(1))
    if not args.vcd.is_file() or args.vcd.stat().st_size == 0:
        fail(f"{args.vcd} is missing or empty")
    if not args.signals.is_file():
        fail(f"{args.signals} is missing")
    rows = [line.split("\t") for line in args.signals.read_text().splitlines()[1:]]

    stream = open(args.vcd, errors="replace")
    variables = read_header(stream)

    # WHAT EACH DUMPED VARIABLE FEEDS
    watch = {}
    width = {}
    missing = []
    groups = {}
    modules = {}
    valid = []
    gates = {}
    ports = {}
    clock_id = None
    for kind, path, name, clock, module in rows:
        found = matching(path, variables)
        if not found:
            missing.append(path)
            continue
        for full, (ident, bits, msb, lsb) in found:
            width[ident] = bits
            if kind == "clock":
                clock_id = ident
            elif kind == "register":
                for table, key in ((groups, name), (modules, module)):
                    counter = table.setdefault(key, Counter(key))
                    counter.clocks.add(clock)
                    counter.bits += bits
                    counter.registers.append(re.sub(r"\[\d+\]", "", full.rsplit(".", 1)[1]))
                    watch.setdefault(ident, []).append(counter)
            elif kind == "valid":
                valid.append((full[len(args.dut) + 1:], ident, msb, lsb))
            elif kind == "gate":
                gates[name] = [ident, 0]
            elif kind in ("sram", "enable", "write"):
                port = ports.setdefault(name, {"kind": clock, "edges": 0, "read": 0, "write": 0, "write_id": None})
                port[f"{kind}_id" if kind != "sram" else "clock_id"] = ident
    if missing:
        fail(f"the dump lacks {len(missing)} signals it was told to count: {', '.join(missing[:10])}")
    if clock_id is None:
        fail("the signal list names no clock")

    # VALUE CHANGES
    value = {ident: "x" * bits for ident, bits in width.items()}
    # Ports on one net share one identifier in the dump
    sram_clocks = {}
    for port in ports.values():
        sram_clocks.setdefault(port["clock_id"], []).append(port)
    valid_counts = {ident: [0] * (abs(msb - lsb) + 1) for _, ident, msb, lsb in valid}
    cycles = 0
    time = 0
    changes = []
    complete = True

    # The changes of one time step. The clock gates and the SRAM macros take
    # their enables as they stood before the edge, and the valid bits count
    # as they stand after it.
    def settle():
        nonlocal cycles
        rise = any(ident == clock_id and new == "1" and value[ident] == "0" for ident, new in changes)
        for ident, new in changes:
            if ident not in sram_clocks or new != "1" or value[ident] != "0":
                continue
            for port in sram_clocks[ident]:
                port["edges"] += 1
                enable = value[port["enable_id"]] == "1"
                writing = port["write_id"] is not None and value[port["write_id"]] == "1"
                if port["kind"] == "write":
                    port["write"] += enable
                elif port["kind"] == "read":
                    port["read"] += enable
                else:
                    port["read"] += enable and not writing
                    port["write"] += enable and writing
        if rise:
            cycles += 1
            for gate in gates.values():
                gate[1] += value[gate[0]] == "1"
        for ident, new in changes:
            old = value[ident]
            if ident in watch and old != new:
                count = flips(old, new)
                for counter in watch[ident]:
                    counter.flips += count
                    if counter.last != cycles:
                        counter.cycles += 1
                        counter.last = cycles
            value[ident] = new
        if rise:
            for ident, counts in valid_counts.items():
                bits = value[ident]
                for index, bit in enumerate(reversed(bits)):
                    counts[index] += bit == "1"
        changes.clear()

    initial = True
    for line in stream:
        if not line.endswith("\n"):
            complete = False
        line = line.strip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            settle()
            time = int(line[1:])
        elif head in "01xzXZ":
            ident = line[1:]
            if ident in width:
                changes.append((ident, head.lower()))
        elif head in "bB":
            bits, ident = line[1:].split()
            if ident in width:
                changes.append((ident, widen(bits.lower(), width[ident])))
        elif line.startswith("$dumpoff"):
            fail(f"the dump is switched off at {time} ps, so it does not cover the whole run")
        elif line.startswith("$dumpvars") or line.startswith("$end"):
            # The values under the first $dumpvars are the start, not changes
            if initial and line.startswith("$end"):
                for ident, new in changes:
                    value[ident] = new
                changes.clear()
                initial = False
        elif head == "$" or head in "rR":
            continue
        else:
            fail(f"cannot read the dump line '{line[:80]}' at {time} ps")
    settle()
    stream.close()
    if not complete or time < end_ps:
        fail(f"the dump is truncated: it ends at {time} ps, and the run at {end_ps} ps")
    if cycles == 0:
        fail("the dump holds no clock edge")

    # REPORT
    lines = [f"Activity of the workload (+test=workload, whole run) on the RTL, from {args.vcd}",
             f"run: {cycles} cycles of {args.dut}.clk in {end_ps / 1000:.1f} ns", ""]

    lines.append("VALID PIPELINE: share of cycles in which each stage holds a valid candidate")
    labels = ["input register"] + [f"{unit} {stage}" for unit, count in TILE_STAGES for stage in range(1, count + 1)]
    bits = []
    for name, ident, msb, lsb in valid:
        counts = valid_counts[ident]
        for index, count in enumerate(counts):
            bit = lsb + index if msb >= lsb else lsb - index
            bits.append((name if len(counts) == 1 else f"{name}[{bit}]", count))
    if len(bits) != len(labels):
        lines.append(f"  The stage labels are left out: {len(bits)} valid bits, and the labels name {len(labels)}.")
        labels = [""] * len(bits)
    for (register, count), label in zip(bits, labels):
        lines.append(f"  {register:36} {label:16} {100 * count / cycles:6.1f}%")

    def counter_table(title, counters):
        out = ["", title, f"  {'':56} {'clock':26} {'bits':>5} {'changed':>8} {'bits':>6}"]
        for counter in counters:
            out.append(f"  {counter.name:56} {'/'.join(sorted(counter.clocks)):26} {counter.bits:5d} "
                       f"{100 * counter.cycles / cycles:7.1f}% {100 * counter.flips / (counter.bits * cycles):5.1f}%")
        return out

    lines += ["", "Register columns: share of cycles in which any bit changes (changed), and mean share of bits "
              "that change in a cycle (bits)."]
    lines += counter_table("REGISTERS BY MODULE", sorted(modules.values(), key=lambda counter: counter.name))
    lines += counter_table("REGISTER GROUPS (a stage's registers, or one register)",
                           sorted(groups.values(), key=lambda counter: counter.name))
    stage_groups = [counter for counter in groups.values() if " stage " in counter.name]
    if stage_groups:
        lines += ["", "Registers of the stage groups:"]
        lines += [f"  {counter.name}: {' '.join(sorted(set(counter.registers)))}"
                  for counter in sorted(stage_groups, key=lambda counter: counter.name)]

    lines += ["", "CLOCK GATES: share of cycles in which the enable is high at the clock's rising edge"]
    for name, (_, high) in sorted(gates.items()):
        lines.append(f"  {name:48} {100 * high / cycles:6.1f}%")

    lines += ["", "SRAM MACROS: share of cycles with a rising edge at the clock pin, with a read and with a write",
              f"  {'':48} {'pin':>5} {'edges':>7} {'reads':>7} {'writes':>7}"]
    for name, port in sorted(ports.items()):
        macro, pin = name.rsplit(" ", 1)
        lines.append(f"  {macro:48} {pin:>5} {100 * port['edges'] / cycles:6.1f}% "
                     f"{100 * port['read'] / cycles:6.1f}% {100 * port['write'] / cycles:6.1f}%")

    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
        print("\n".join(lines[:2] + [f"report: {args.out}"]))
    else:
        print(text, end="")
    args.duty.write_text("gate\tenable_high\n" + "".join(f"{name}\t{high / cycles:.6f}\n"
                                                          for name, (_, high) in sorted(gates.items())))


if __name__ == "__main__":
    main()
