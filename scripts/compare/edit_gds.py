import argparse
import re
import sys

import klayout.db as db


def move_component(layout, top, def_path, name, step):
    # The GDS carries no instance names: take the component's master and
    # place from the DEF, and move the instance of that master nearest to it.
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if match is None:
        return None
    master = match.group(1)
    x, y = (round(int(value) / units / layout.dbu) for value in match.group(2, 3))
    candidates = [inst for inst in top.each_inst() if inst.cell.name == master]
    if not candidates:
        return None
    inst = min(candidates, key=lambda item: abs(item.bbox().left - x) + abs(item.bbox().bottom - y))
    before = inst.bbox()
    inst.transform(db.Trans(step, 0))
    return f"{name} ({master}) at {before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f} um"


def move_empty(layout, top, step):
    candidates = [inst for inst in top.each_inst() if inst.cell.bbox().empty()]
    if not candidates:
        return None
    inst = min(candidates, key=lambda item: (item.cell.name, item.trans.disp.y, item.trans.disp.x))
    before = inst.trans.disp
    inst.transform(db.Trans(step, 0))
    return f"instance of {inst.cell.name}, which holds no shapes, at {before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f} um"


def move_shape(layout, top, layer, step):
    shapes = top.shapes(layout.layer(*layer))
    candidates = [shape for shape in shapes.each() if not shape.is_text()]
    if not candidates:
        return None
    shape = min(candidates, key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.bbox()
    shape.transform(db.Trans(0, step))
    return f"shape of {layer[0]}/{layer[1]} in {top.name} at {before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f} um"


def main():
    parser = argparse.ArgumentParser(description="write a copy of a GDS with one deliberate change")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move-component", metavar="NAME", help="move a component of the DEF along x")
    change.add_argument("--move-shape", metavar="LAYER/DATATYPE",
                        help="move the lowest shape of the top cell on this layer along y")
    change.add_argument("--move-empty", action="store_true",
                        help="move an instance of a cell that holds no shapes along x")
    change.add_argument("--rename-top", metavar="NAME")
    parser.add_argument("--def", dest="def_file", help="DEF that places the component")
    parser.add_argument("--step", type=float, default=0.054, help="distance in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"edit_gds: {args.gds} has no cell {args.top}")
        return 1
    step = round(args.step / layout.dbu)

    if args.rename_top:
        top.name = args.rename_top
        done = f"top cell {args.top} renamed to {args.rename_top}"
    elif args.move_empty:
        done = move_empty(layout, top, step)
    elif args.move_component:
        done = move_component(layout, top, args.def_file, args.move_component, step)
    else:
        layer = tuple(int(value) for value in args.move_shape.split("/"))
        done = move_shape(layout, top, layer, step)
    if done is None:
        print(f"edit_gds: nothing in {args.top} to change")
        return 1

    if not args.rename_top:
        done += f" moved by {args.step} um"
    layout.write(args.out)
    print(f"edit_gds: {args.out}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
