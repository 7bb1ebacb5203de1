"""Traces the scan chains of a flat netlist and writes them as a bench include.

Each chain is followed from its scan input port, through buffers and
inverters, to a scan flop's SI pin, then from that flop's QN to the next SI,
until it reaches the scan output port. A plain flop whose D pin the chain
reaches, as the top's entry flops are, is a stage of the chain too. Both
kinds of flop have only QN, so every flop inverts, and the include gives each chain's length and whether the bit
that comes out is the complement of the bit that went in. A hardened block
on a chain counts as its own chain of that number, as traced in its netlist.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STATEMENT = re.compile(r"\s*([^;]*?)\s*;", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
BLOCK_PIN = re.compile(r"^scan_in\[(\d+)\]$")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)


def net_name(text):
    return text.strip()


def pin_bits(pin, net):
    """The bits of a pin, by name, where a bus is given as a concatenation."""
    net = net.strip()
    if not net.startswith("{"):
        return [(pin, net_name(net))]
    parts = [part for part in re.split(r",\s*", net[1:-1].strip()) if part]
    width = len(parts)
    return [(f"{pin}[{width - 1 - index}]", net_name(part)) for index, part in enumerate(parts)]


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);", text, re.S)
    if start is None:
        sys.exit(f"scan_chains: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    cells = {}
    readers = defaultdict(list)
    for statement in STATEMENT.finditer(body):
        words = statement.group(1)
        if not words or words.split()[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        alias = ASSIGN.match(words)
        if alias:
            name = f"assign {net_name(alias.group(1))}"
            cells[name] = ("assign", {"A": net_name(alias.group(2)), "Y": net_name(alias.group(1))})
            readers[net_name(alias.group(2))].append((name, "A"))
            continue
        instance = INSTANCE.match(words)
        if instance is None:
            continue
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.strip():
                pins.update(pin_bits(pin, net))
        cells[name.strip()] = (master, pins)
        for pin, net in pins.items():
            readers[net].append((name.strip(), pin))
    return cells, readers


def next_stops(cells, readers, blocks, net, scan_output):
    """Scan flops and the scan output reached from a net through buffers and inverters."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_output:
            stops.append(("port", None, inverted))
        for name, pin in readers.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif PLAIN_FLOP.match(master) and pin == "D":
                stops.append(("flop", name, inverted))
            elif master in blocks and BLOCK_PIN.match(pin):
                stops.append(("block", (name, int(BLOCK_PIN.match(pin).group(1))), inverted))
            elif master == "assign" or (BUFFER.match(master) and pin == "A"):
                pending.append((pins["Y"], inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], inverted ^ 1))
    return stops


def trace(cells, readers, blocks, scan_input, scan_output):
    """The flops of a chain, with blocks as (instance, chain) pairs, and its parity."""
    stages = []
    length = 0
    inversions = 0
    net = scan_input
    while True:
        stops = next_stops(cells, readers, blocks, net, scan_output)
        if len(stops) != 1:
            where = f"after {stages[-1]}" if stages else f"at {scan_input}"
            found = ", ".join(str(name or "the scan output") for _, name, _ in stops) or "nothing"
            sys.exit(f"scan_chains: chain from {scan_input} {where} reaches {found}")
        kind, name, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            return stages, length, inversions % 2
        if name in stages:
            sys.exit(f"scan_chains: chain from {scan_input} loops at {name}")
        stages.append(name)
        if kind == "block":
            instance, chain = name
            block = blocks[cells[instance][0]]
            length += block["lengths"][chain]
            inversions += block["inverts"][chain]
            net = cells[instance][1].get(f"scan_out[{chain}]")
        else:
            length += 1
            inversions += 1
            net = cells[name][1].get("QN")
        if net is None:
            sys.exit(f"scan_chains: {name} has no scan output net")


def reference(name):
    """A hierarchical reference to an instance of the bench's dut."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=CHAINS.json",
                        help="a hardened block and the chains that its own trace wrote")
    parser.add_argument("--json", help="also write the chains here, for a level above")
    parser.add_argument("netlist")
    parser.add_argument("include")
    args = parser.parse_args()

    blocks = {}
    for block in args.block:
        master, path = block.split("=", 1)
        with open(path) as chains:
            blocks[master] = json.load(chains)
    cells, readers = read_netlist(args.netlist, args.top)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    gates = sorted(name for name, (master, _) in cells.items() if CLOCK_GATE.match(master))

    lengths = []
    parities = []
    stitched = set()
    for chain in range(args.chains):
        stages, length, parity = trace(cells, readers, blocks, f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]")
        lengths.append(length)
        parities.append(parity)
        stitched.update(stages)
        passed = sum(1 for stage in stages if isinstance(stage, tuple))
        print(f"chain {chain}: {length} flops, {passed} blocks passed, {'inverting' if parity else 'not inverting'}")
    missing = scan_flops - stitched
    if missing:
        sys.exit(f"scan_chains: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    for name, (master, _) in cells.items():
        for chain in range(len(blocks.get(master, {}).get("lengths", []))):
            if (name, chain) not in stitched:
                sys.exit(f"scan_chains: chain {chain} of {name} is on no chain")
    total = len(scan_flops) + sum(sum(blocks[master]["lengths"]) for master, _ in cells.values() if master in blocks)
    if not gates:
        sys.exit("scan_chains: the netlist has no clock gate")

    with open(args.include, "w") as include:
        include.write(f"// generated by tb/scan/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int SCAN_FLOPS = {total};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        include.write(f"localparam int GATES = {len(gates)};\n")
        clocks = ", ".join(reference(name) + ".GCLK" for name in gates)
        include.write(f"`define GATED_CLOCKS {{{clocks}}}\n")
    if args.json:
        with open(args.json, "w") as chains:
            json.dump({"lengths": lengths, "inverts": parities}, chains)


if __name__ == "__main__":
    main()
