#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from vt_share import flavours  # noqa: E402

NUMBER = r"-?\d+(?:\.\d+)?"
KINDS = ("port", "buffer", "gate", "register", "macro", "other")


class Unreadable(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def verdict(passed):
    return "PASS" if passed else "FAIL"


# SLVT SHARE
def slvt(design, netlist, limit):
    counts = flavours(str(netlist))
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"no ASAP7 cells in {netlist}")
    share = 100.0 * counts["SL"] / total
    return [f"{design} SLVT {share:.1f}% of {total} cells, limit {limit:g}%: {verdict(share <= limit)}"]


# LAYOUT
def utilization(design, path, limit):
    text = read(path)
    match = re.search(rf"^utilization ({NUMBER})% of a core of ({NUMBER}) um2, (\d+) cells of ({NUMBER}) um2, "
                      rf"(\d+) fillers left out$", text, re.M)
    if not match:
        raise Unreadable(f"{path} has no utilization line")
    share = float(match.group(1))
    return [f"{design} utilization {share:.1f}% ({match.group(4)} of {match.group(2)} um2 in {match.group(3)} cells, "
            f"fillers left out), limit {limit:g}%: {verdict(share <= limit)}"]


def layout(design, path, channel_max, ratio, area_max):
    text = read(path)
    # The columns floorplan's check names its widest channel, the row
    # floorplan's its area and every channel.
    columns = re.search(rf"^check: die ({NUMBER}) x ({NUMBER}) um \(({NUMBER}) : 1\), (\d+) tiles, "
                        rf"widest channel ({NUMBER}) um, spine ({NUMBER}) um$", text, re.M)
    row = re.search(rf"^check: die ({NUMBER}) x ({NUMBER}) um \(({NUMBER}) : 1\), (\d+) um2, (\d+) tiles at "
                    rf"({NUMBER}) um pitch, channels ({NUMBER}) um between tiles and ({NUMBER}) and ({NUMBER}) um "
                    rf"at the ends, spine ({NUMBER}) um, pins west \d+ east \d+ north \d+$", text, re.M)
    status = re.search(r"^exit (\d+)$", text, re.M)
    figures = columns or row
    if not figures or not status:
        raise Unreadable(f"{path} has no figures or no exit status of the layout check")
    failures = re.findall(r"^check failed: (.*)$", text, re.M)
    passed = status.group(1) == "0" and "check passed" in text.splitlines()
    if passed == bool(failures):
        raise Unreadable(f"{path}: the layout check's exit status and its failures disagree")
    if columns:
        channel = float(columns.group(5))
    else:
        channel = max(float(row.group(index)) for index in (7, 8, 9))
    measured = float(figures.group(3))
    lines = [
        f"{design} widest channel {channel:.3f} um, limit {channel_max:g} um: {verdict(channel <= channel_max)}",
        f"{design} outline {figures.group(1)} x {figures.group(2)} um, {measured:.4f} : 1, "
        f"limit {ratio:g} : 1 within 1%: {verdict(abs(measured / ratio - 1) <= 0.01)}",
    ]
    if area_max is not None:
        area = float(figures.group(1)) * float(figures.group(2))
        lines.append(f"{design} die area {area:,.0f} um2, limit {area_max:,.0f} um2: {verdict(area <= area_max)}")
    lines.append(f"{design} layout check on the final DEF: {verdict(passed)}")
    lines.extend(f"{design} layout check failed: {failure}" for failure in failures)
    return lines


# SPARE CELLS
def spares(design, path, clocks_path, pclk_min):
    """The spare check's lines (scripts/targets/spares.py), and the clocks
    that reach the level's own spare flops in a clock tree session."""
    text = read(path)
    lines = [line for line in text.splitlines() if line.startswith(f"{design} spare")]
    if not any(line.startswith(f"{design} spares checked: ") for line in lines):
        raise Unreadable(f"{path} has no verdict of the spare check")
    clusters = re.search(rf"^{design} spares: (\d+) clusters", text, re.M)
    if not clusters:
        raise Unreadable(f"{path} has no cluster count")
    own = {}
    for line in read(clocks_path).splitlines():
        match = re.fullmatch(r"(\S+)/CLK (\S+)", line)
        if not match:
            raise Unreadable(f"{clocks_path}: unexpected line '{line}'")
        if "/" not in match.group(1):
            own[match.group(1)] = match.group(2)
    count = int(clusters.group(1))
    unclocked = sorted(name for name, clock in own.items() if clock not in ("clk", "pclk"))
    on_pclk = sum(1 for clock in own.values() if clock == "pclk")
    passed = len(own) == count and not unclocked and on_pclk >= pclk_min
    lines.append(f"{design} spare flops clocked: {len(own)} of {count} clusters' flops on a tree, "
                 f"{len(own) - on_pclk - len(unclocked)} on clk and {on_pclk} on pclk (at least {pclk_min}): "
                 f"{verdict(passed)}")
    lines.extend(f"{design} spare flop on no single clock: {name} {own[name]}" for name in unclocked[:10])
    # The spare check's own verdict line is counted by its items above.
    return [line for line in lines if not line.startswith(f"{design} spares checked: ")]


# CLOCK TREE
def clock_blocks(text):
    blocks = re.split(r"^Clock (\S+)$", text, flags=re.M)
    return list(zip(blocks[1::2], blocks[2::2]))


def latency(path):
    found = {}
    for clock, block in clock_blocks(read(path)):
        rise = block.split("fall -> fall")[0]
        spread = re.search(rf"^\s+({NUMBER})\s+({NUMBER}) latency$", rise, re.M)
        skew = re.search(rf"^\s+({NUMBER}) skew$", rise, re.M)
        if "rise -> rise" not in rise or not spread or not skew:
            raise Unreadable(f"{path}: no rise latency of {clock}")
        found[clock] = (float(spread.group(1)), float(spread.group(2)), float(skew.group(1)))
    if not found:
        raise Unreadable(f"{path} names no clock")
    return found


def skew(path):
    found = {}
    for clock, block in clock_blocks(read(path)):
        match = re.search(rf"^\s+({NUMBER}) (setup|hold) skew$", block, re.M)
        if not match:
            raise Unreadable(f"{path}: no skew of {clock}")
        found.setdefault(clock, {})[match.group(2)] = float(match.group(1))
    if not found or any(len(sides) != 2 for sides in found.values()):
        raise Unreadable(f"{path} lacks a setup or hold skew")
    return found


def slews(path):
    rows = []
    for line in read(path).splitlines():
        match = re.fullmatch(rf"({NUMBER}) (\w+) (\S+)", line)
        if not match or match.group(2) not in KINDS:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        rows.append((float(match.group(1)), match.group(2), match.group(3)))
    if not any(kind == "register" for _, kind, _ in rows):
        raise Unreadable(f"{path} holds no register clock pin")
    return rows


def clock(design, corner, folder, slew_max):
    folder = Path(folder)
    if not (folder / "session.done").is_file():
        raise Unreadable(f"the clock tree session in {folder} did not finish, see {folder / 'session.log'}")
    lines = []
    inputs = read(folder / "inputs.txt").strip()
    skews = skew(folder / "skew.rpt")
    for name, (early, late, spread) in latency(folder / "latency.rpt").items():
        if name not in skews:
            raise Unreadable(f"{folder / 'skew.rpt'} has no skew of {name}")
        lines.append(f"{design} clock {corner} {name}: insertion {early:.1f} to {late:.1f} ps, spread {spread:.1f} ps; "
                     f"worst timed pair skew setup {skews[name]['setup']:.1f} ps, hold {skews[name]['hold']:.1f} ps")
    rows = slews(folder / "slews.txt")
    over = [row for row in rows if row[0] > slew_max]
    worst = {}
    for slew, kind, name in rows:
        worst.setdefault(kind, (slew, name))
    kinds = ", ".join(f"{kind} {worst[kind][0]:.1f}" for kind in KINDS if kind in worst)
    lines.append(f"{design} clock slew {corner}: {rows[0][0]:.1f} ps at {rows[0][2]} ({kinds}), "
                 f"{len(over)} of {len(rows)} tree pins over {slew_max:g} ps: {verdict(not over)}")
    lines.extend(f"{design} clock slew {corner} over the limit: {slew:.1f} ps {kind} {name}"
                 for slew, kind, name in over[:10])
    return inputs, lines


def main():
    parser = argparse.ArgumentParser(description="Targets of a level that sign-off does not measure")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="verdict file of the level")
    parser.add_argument("--netlist", required=True, help="final netlist, for the SLVT share")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--utilization", help="utilization figures of the final layout")
    parser.add_argument("--utilization-max", type=float, help="largest utilization in percent")
    parser.add_argument("--layout", help="output of the top's layout check on the final DEF")
    parser.add_argument("--channel-max", type=float, help="widest channel in um")
    parser.add_argument("--ratio", type=float, help="width over height of the outline")
    parser.add_argument("--area-max", type=float, help="largest die area in um2")
    parser.add_argument("--clock", action="append", default=[], help="CORNER=FOLDER of a clock tree session")
    parser.add_argument("--slew-max", type=float, required=True, help="largest clock slew in ps")
    parser.add_argument("--spares", help="output of the spare check (scripts/targets/spares.py)")
    parser.add_argument("--spare-clocks", help="the clocks of the spare flops from a clock tree session")
    parser.add_argument("--pclk-spares", type=int, default=0, help="fewest spare flops on pclk")
    args = parser.parse_args()
    if not args.clock:
        parser.error("no clock tree session given")

    steps = [lambda: slvt(args.design, args.netlist, args.slvt_limit)]
    if args.utilization:
        steps.append(lambda: utilization(args.design, args.utilization, args.utilization_max))
    if args.layout:
        steps.append(lambda: layout(args.design, args.layout, args.channel_max, args.ratio, args.area_max))
    if args.spares:
        steps.append(lambda: spares(args.design, args.spares, args.spare_clocks, args.pclk_spares))
    inputs = {}

    def tree(corner, folder):
        read_inputs, lines = clock(args.design, corner, folder, args.slew_max)
        inputs.setdefault(read_inputs, []).append(corner)
        return lines

    for entry in args.clock:
        corner, folder = entry.split("=", 1)
        steps.append(lambda corner=corner, folder=folder: tree(corner, folder))

    lines = []
    for step in steps:
        try:
            lines.extend(step())
        except (Unreadable, ValueError) as error:
            lines.append(f"{args.design} unreadable: FAIL, {error}")

    # The flow may rewrite its results while the sessions run, so every
    # session and the netlist read here must be of the same layout.
    netlist = Path(args.netlist)
    current = f"{netlist} {int(netlist.stat().st_mtime)}" if netlist.is_file() else ""
    if len(inputs) > 1 or any(current not in text.splitlines() for text in inputs):
        lines.append(f"{args.design} inputs: FAIL, the clock tree sessions of "
                     + "; ".join(", ".join(corners) for corners in inputs.values())
                     + " and the final netlist are not all of one layout")
    failed = [line for line in lines if ": FAIL" in line]
    lines.append(f"{args.design} targets: {verdict(not failed)}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
