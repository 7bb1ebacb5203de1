#!/usr/bin/env python3
"""Spare cells of a level: count, contents, kept in place, used, reach.

Reads the DEF of the spare stage and the final DEF. A cluster is the group
of cells named spare_K_ROLE; it is complete when it holds every role of the
cluster list with its cell in an allowed flavour. Every spare of the spare
stage must stand in the final DEF with the same master, place and
orientation, fixed. A spare cell is used when an input that the spare stage
put on its cluster's tie net (spare_K_lo, spare_K_hi) is on another net, or
when its output reaches any load but a scan input, a scan output port or
the tied inputs of its own cluster, through buffers and inverters. The
reach is the largest distance, along x plus y, from the centre of any
standard-cell site of the final DEF's rows to the nearest complete cluster's
bounding box, of the clusters that no cell of has been used.
"""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_PORT = re.compile(r"^scan_out(\[\d+\])?$")
BLOCK_SCAN_PIN = re.compile(r"^scan_in\[\d+\]$")


class Unreadable(Exception):
    pass


class Layout:
    """The rows, spare cells, masters and connections of a DEF."""

    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        self.units = None
        self.rows = []
        self.spares = {}
        self.masters = {}
        self.nets = {}
        self.net_of = {}
        section = None
        net = None
        connecting = False
        for line in path.read_text().splitlines():
            if self.units is None:
                match = UNITS.match(line)
                if match:
                    self.units = int(match.group(1))
            match = ROW.match(line)
            if match:
                self.rows.append(tuple(int(value) for value in match.groups()))
                continue
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                self.masters[words[1]] = words[2]
                if words[1].startswith("spare_"):
                    match = COMPONENT.match(line)
                    if not match:
                        raise Unreadable(f"{path}: unparsed spare line '{text}'")
                    name, master, status, x, y, orient = match.groups()
                    if SPARE.match(name):
                        self.spares[name] = (master, status, int(x), int(y), orient)
            elif section == "NETS":
                # A net's pins come before its first option; its wires can
                # take many lines after them.
                if text.startswith("- "):
                    net = text.split()[1]
                    text = text[2 + len(net):]
                    connecting = True
                    self.nets[net] = []
                if connecting and net is not None:
                    head, plus, _ = text.partition(" + ")
                    if text.startswith("+ "):
                        head, plus = "", "+"
                    for instance, pin in CONNECTION.findall(head):
                        self.nets[net].append((instance, pin))
                        if instance != "PIN":
                            self.net_of[(instance, pin)] = net
                    if plus or head.rstrip().endswith(";"):
                        connecting = False
                if text.endswith(";"):
                    net = None
                    connecting = False
        if self.units is None:
            raise Unreadable(f"{path} has no units")
        if not self.rows:
            raise Unreadable(f"{path} has no rows")
        if not self.nets:
            raise Unreadable(f"{path} has no nets")


def read_lefs(lefs):
    """Each cell's size and output pins."""
    sizes = {}
    outputs = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
                pin = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, outputs


def loads(layout, outputs, net, allowed):
    """The loads that a net reaches through repeaters, less the allowed ones
    and those of a scan chain."""
    found = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in layout.nets.get(current, []):
            if (instance, pin) in allowed:
                continue
            if instance == "PIN":
                if not SCAN_PORT.match(pin):
                    found.append(f"port {pin}")
                continue
            master = layout.masters.get(instance, "")
            if pin in outputs.get(master, ()):
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                continue
            if BLOCK_SCAN_PIN.match(pin) and master not in outputs:
                continue
            if REPEATER.match(master) and not SPARE.match(instance):
                pending.extend(layout.net_of[(instance, out)] for out in outputs.get(master, ())
                               if (instance, out) in layout.net_of)
                continue
            found.append(f"{instance}/{pin}")
    return found


def used_cells(stage, final, outputs):
    """The spare cells of the final layout that are used, each with why."""
    tied = {}
    for (instance, pin), net in stage.net_of.items():
        match = SPARE.match(instance)
        if match and net in (f"spare_{match.group(1)}_lo", f"spare_{match.group(1)}_hi"):
            tied[(instance, pin)] = net
    used = {}
    for name, (master, *_rest) in sorted(final.spares.items()):
        reasons = []
        moved = {}
        for (instance, pin), net in sorted(tied.items()):
            if instance == name and final.net_of.get((name, pin)) != net:
                moved.setdefault(net, []).append(pin)
        reasons.extend(f"{', '.join(pins)} off {net}" for net, pins in moved.items())
        for pin in sorted(outputs.get(master, ())):
            net = final.net_of.get((name, pin))
            if net is None:
                continue
            # A tie cell's own inputs on its net are no use of it.
            allowed = {key for key, tie in tied.items() if tie == net}
            reached = loads(final, outputs, net, allowed)
            if reached:
                reasons.append(f"{pin} drives {reached[0]}"
                               + (f" and {len(reached) - 1} more" if len(reached) > 1 else ""))
        if reasons:
            used[name] = reasons
    return used


def clusters_of(spares, roles, flavours, sizes, units):
    """Clusters by number: their cells, completeness and bounding box."""
    found = {}
    for name, (master, _status, x, y, _orient) in spares.items():
        number, role = SPARE.match(name).groups()
        found.setdefault(int(number), {})[role] = (master, x, y)
    result = {}
    for number, cells in sorted(found.items()):
        problems = []
        for role, cell in roles.items():
            if role not in cells:
                problems.append(f"no {role}")
                continue
            master = cells[role][0]
            match = re.fullmatch(rf"{cell}_ASAP7_75t_(\w+)", master)
            if not match or match.group(1) not in flavours:
                problems.append(f"{role} is {master}")
        problems.extend(f"unknown role {role}" for role in cells if role not in roles)
        boxes = []
        for master, x, y in cells.values():
            if master not in sizes:
                raise Unreadable(f"no LEF size of {master}")
            width, height = sizes[master]
            boxes.append((x, y, x + round(width * units), y + round(height * units)))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        result[number] = (cells, problems, box)
    return result


def reach(rows, boxes, site_height):
    """Largest distance from a site centre to the nearest box, and where.

    Along one row the distance to a box is a V in x, flat over the box, and
    the lower envelope of the V's is highest at a row end or where the
    rising arm of one box meets the falling arm of another, so only the
    sites at those places are measured.
    """
    worst = (-1, 0, 0)
    for x0, y0, count_x, count_y, step_x, step_y in rows:
        if count_y != 1 or step_x <= 0:
            raise Unreadable("a row is not one site high and several wide")
        first = x0 + step_x // 2
        last = first + (count_x - 1) * step_x
        cy = y0 + site_height // 2
        dy = [max(0, box[1] - cy, cy - box[3]) for box in boxes]
        places = {first, last}
        for a, box_a in enumerate(boxes):
            for b, box_b in enumerate(boxes):
                if a != b:
                    x = (box_b[0] + box_a[2] + dy[b] - dy[a]) / 2
                    if first <= x <= last:
                        index = int((x - first) // step_x)
                        places.update(first + k * step_x for k in (index, index + 1) if k < count_x)
        for cx in places:
            distance = min(max(0, box[0] - cx, cx - box[2]) + dy[k] for k, box in enumerate(boxes))
            if distance > worst[0]:
                worst = (distance, cx, cy)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True, help="DEF of the spare stage")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--cluster", required=True, help="the cluster list, ROLE:CELL:ROW:TIE words")
    parser.add_argument("--flavours", default="L R", help="allowed flavours")
    parser.add_argument("--reach", type=float, required=True, help="largest reach in um")
    parser.add_argument("--reach-reported", action="store_true", help="report the reach without judging it")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files")
    parser.add_argument("--site-height", type=int, default=270, help="site height in database units")
    args = parser.parse_args()

    design = args.design
    lines = []
    try:
        roles = {}
        for word in args.cluster.split():
            parts = word.split(":")
            if len(parts) != 4:
                raise Unreadable(f"cluster entry '{word}' is not ROLE:CELL:ROW:TIE")
            roles[parts[0]] = parts[1]
        if not roles:
            raise Unreadable("the cluster list is empty")
        flavours = set(args.flavours.split())
        sizes, outputs = read_lefs(args.lef)
        stage_layout = Layout(args.stage)
        final_layout = Layout(args.final)
        units, stage, final = stage_layout.units, stage_layout.spares, final_layout.spares
        if units != final_layout.units:
            raise Unreadable("the two DEFs have different units")
        if not stage:
            raise Unreadable(f"{args.stage} holds no spare cell")

        placed = clusters_of(stage, roles, flavours, sizes, units)
        area = sum(sizes[m][0] * sizes[m][1] for m, *_ in stage.values())
        incomplete = {n: c for n, c in placed.items() if c[1]}
        lines.append(f"{design} spares: {len(placed)} clusters of {len(roles)} cells at the spare stage, "
                     f"{len(stage)} cells, {area:.2f} um2, {len(placed) - len(incomplete)} complete: "
                     f"{'PASS' if not incomplete else 'FAIL'}")
        lines.extend(f"{design} spare cluster {n} incomplete: {', '.join(c[1])}" for n, c in incomplete.items())

        moved = []
        for name, (master, status, x, y, orient) in sorted(stage.items()):
            if name not in final:
                moved.append(f"{name} is gone")
                continue
            f_master, f_status, f_x, f_y, f_orient = final[name]
            if (f_master, f_x, f_y, f_orient) != (master, x, y, orient) or f_status != "FIXED" or status != "FIXED":
                moved.append(f"{name} was {master} {status} ({x} {y}) {orient}, is {f_master} {f_status} "
                             f"({f_x} {f_y}) {f_orient}")
        extra = sorted(set(final) - set(stage))
        moved.extend(f"{name} was not placed by the spare stage" for name in extra)
        lines.append(f"{design} spares kept: {len(stage) - len(moved)} of {len(stage)} cells with the spare stage's "
                     f"master, place and orientation, fixed: {'PASS' if not moved else 'FAIL'}")
        lines.extend(f"{design} spare moved: {item}" for item in moved[:20])

        # USED AND LEFT
        used = used_cells(stage_layout, final_layout, outputs)
        finals = clusters_of(final, roles, flavours, sizes, units)
        used_clusters = {}
        for name in used:
            number, role = SPARE.match(name).groups()
            used_clusters.setdefault(int(number), []).append(role)
        if used:
            lines.append(f"{design} spares used: {len(used)} cells in {len(used_clusters)} "
                         f"cluster{'s' if len(used_clusters) > 1 else ''}")
        else:
            lines.append(f"{design} spares used: none")
        for number, roles_used in sorted(used_clusters.items()):
            left = sorted(role for role in finals[number][0] if role not in roles_used)
            lines.append(f"{design} spare cluster {number} used: "
                         + ", ".join(f"{role} ({'; '.join(used[f'spare_{number}_{role}'])})" for role in sorted(roles_used))
                         + f"; left: {', '.join(left) or 'none'}")
        complete = {n: c for n, c in finals.items() if not c[1] and n not in used_clusters}
        lines.append(f"{design} spares left: {len(final) - len(used)} of {len(final)} cells, "
                     f"{len(complete)} complete clusters unused")

        # REACH
        boxes = [c[2] for c in complete.values()]
        if not boxes:
            lines.append(f"{design} spare reach: no complete cluster in the final layout: "
                         f"{'reported' if args.reach_reported else 'FAIL'}")
        else:
            distance, x, y = reach(final_layout.rows, boxes, args.site_height)
            distance /= units
            judged = "reported" if args.reach_reported else ("PASS" if distance <= args.reach else "FAIL")
            lines.append(f"{design} spare reach: {distance:.2f} um at the site at ({x / units:.3f}, {y / units:.3f}) um "
                         f"from {len(boxes)} complete clusters, limit {args.reach:g} um: {judged}")
    except (Unreadable, ValueError, KeyError) as error:
        lines.append(f"{design} spares unreadable: FAIL, {error}")
    failed = any(line.endswith(": FAIL") or ": FAIL," in line for line in lines)
    lines.append(f"{design} spares checked: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
