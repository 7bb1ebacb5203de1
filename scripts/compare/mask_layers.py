import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
              | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
              | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoTextOrientation)


def kit_names(paths):
    # The layer properties name most layers ("20 / 0 M2 drawing"), and the
    # technology's LEF/DEF layer map names the rest ("DIEAREA : 235/0").
    names = {}
    for path in paths:
        root = ElementTree.parse(path).getroot()
        if root.tag == "layer-properties":
            for entry in root.iter("properties"):
                source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
                if source and name:
                    names.setdefault((int(source[1]), int(source[2])), name)
        else:
            for text in root.iter("layer-map"):
                for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text.text or ""):
                    names.setdefault((int(layer), int(datatype)), name)
    return names


def mask_of(name):
    return re.split(r"[\s.]", name)[0] if name else ""


def read(path, top_name, problems):
    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
        return None, None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        problems.append(f"{path} cannot be read: {error}")
        return None, None
    top = layout.cell(top_name)
    if top is None:
        problems.append(f"{path} has no cell {top_name}")
        return layout, None
    for index in top.called_cells():
        if layout.cell(index).is_ghost_cell():
            problems.append(f"{path}: cell {layout.cell(index).name} is placed but not defined")
    return layout, top


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


class Differences:
    # Shapes and instances that one cell holds and the other does not, in
    # the cell's own coordinates, keyed by cell name and layer/datatype.
    def __init__(self, layout_a, layout_b):
        self.layouts = (layout_a, layout_b)
        self.maps = (layer_map(layout_a), layer_map(layout_b))
        self.keys = sorted(set(self.maps[0]) | set(self.maps[1]))
        self.regions = defaultdict(lambda: defaultdict(db.Region))
        self.instances = Counter()
        self.cells = set()
        self.blind = []
        self.cell = None
        self.key = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.key = (info.layer, info.datatype)

    def shape(self, shape, _property):
        if isinstance(shape, db.Box):
            shape = db.Polygon(shape)
        elif isinstance(shape, db.Path):
            shape = shape.polygon()
        self.regions[self.cell][self.key].insert(shape)
        self.cells.add(self.cell)

    def text(self, text, _property):
        self.regions[self.cell][self.key].insert(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
        self.cells.add(self.cell)

    def instance(self, side):
        def record(array, _property):
            layout = self.layouts[side]
            child = layout.cell(array.cell_index)
            where = ("base", "changed layout")[side]
            self.instances[(self.cell, child.name, where)] += 1
            self.cells.add(self.cell)
            if child.bbox().empty():
                place = array.trans.disp
                self.blind.append(f"{self.cell}: an instance of {child.name} at {place.x * layout.dbu:.3f}, "
                                  f"{place.y * layout.dbu:.3f} um "
                                  f"is in the {where} only, and {child.name} holds no shapes, "
                                  f"so its masks are not in the file")
                return
            # A box one unit larger keeps a layer that holds only texts.
            for key, index in self.maps[side].items():
                box = child.bbox(index)
                if not box.empty():
                    for trans in array.each_cplx_trans():
                        self.regions[self.cell][key].insert(box.enlarged(1, 1).transformed(trans))
        return record

    def attach(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for side, letter in ((0, "a"), (1, "b")):
            for kind in ("polygon", "box", "path"):
                setattr(diff, f"on_{kind}_in_{letter}_only", self.shape)
            setattr(diff, f"on_text_in_{letter}_only", self.text)
            setattr(diff, f"on_instance_in_{letter}_only", self.instance(side))


def candidates(layout, top, differences):
    # Carry each cell's differences up to the top through every placement,
    # leaf cells first. The flat XOR of a layer lies within their union.
    flat = {}
    names = {layout.cell(index).name for index in top.called_cells()} | {top.name}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.name not in names:
            continue
        gathered = defaultdict(db.Region)
        for key, region in differences.regions.get(cell.name, {}).items():
            gathered[key] += region
        for child_index in cell.each_child_cell():
            child = flat.get(child_index)
            if not child:
                continue
            for parent_inst in layout.cell(child_index).each_parent_inst():
                if parent_inst.parent_cell_index() != index:
                    continue
                for trans in parent_inst.child_inst().cell_inst.each_cplx_trans():
                    for key, region in child.items():
                        gathered[key] += region.transformed(trans)
        if gathered:
            flat[index] = {key: region.merged() for key, region in gathered.items() if not region.is_empty()}
    return flat.get(top.cell_index(), {})


def window(region):
    # The recursive iterator takes rectilinear regions only, so the search
    # runs over the boxes of the differences, one unit larger.
    boxes = db.Region()
    for polygon in region.each():
        boxes.insert(polygon.bbox().enlarged(1, 1))
    return boxes.merged()


def texts_of(layout, top, index, area=None):
    if area is None:
        iterator = db.RecursiveShapeIterator(layout, top, index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    iterator.shape_flags = db.Shapes.STexts
    texts = Counter()
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def xor_within(layouts, tops, indexes, area):
    regions, texts = [], []
    for layout, top, index in zip(layouts, tops, indexes):
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, area, False)) & area)
        texts.append(texts_of(layout, top, index, area))
    return (regions[0] ^ regions[1]).area(), texts


def xor_tiled(layouts, tops, indexes, threads):
    output = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(50, 50)
    processor.dbu = layouts[0].dbu
    texts = []
    for name, layout, top, index in zip("ab", layouts, tops, indexes):
        if index is None:
            index = layout.layer()
        processor.input(name, layout, top.cell_index(), index)
        texts.append(texts_of(layout, top, index))
    processor.output("xor", output)
    processor.queue("_output(xor, a ^ b, true)")
    processor.execute("mask XOR")
    return output.area(), texts


def main():
    parser = argparse.ArgumentParser(description="which masks differ between two GDS of one top cell")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-layers", action="append", required=True, metavar="FILE",
                        help="KLayout layer properties (.lyp) or technology (.lyt) of the kit")
    parser.add_argument("--may-differ", nargs="+", required=True, metavar="MASK",
                        help="masks that may change (M2, V1, ...), every datatype of each")
    parser.add_argument("--flat", action="store_true",
                        help="XOR every layer over the whole top in tiles, not only where cells differ")
    parser.add_argument("--threads", type=int, default=4, help="threads of the tiled XOR")
    args = parser.parse_args()

    start = time.time()
    problems = []
    names = kit_names(args.kit_layers)
    allowed = set(args.may_differ)
    print(f"base {args.base}")
    print(f"changed {args.changed}")
    print(f"top cell {args.top}, masks that may differ: {' '.join(args.may_differ)}")
    layout_a, top_a = read(args.base, args.top, problems)
    layout_b, top_b = read(args.changed, args.top, problems)
    if top_a is not None and top_b is not None and abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        problems.append(f"database units {layout_a.dbu} and {layout_b.dbu} um")
    if top_a is None or top_b is None or problems:
        for problem in problems:
            print(f"not compared: {problem}")
        print("masks: FAIL, the layouts cannot be compared")
        return 1
    print(f"read in {time.time() - start:.1f} s")
    empty = sorted({layout.cell(index).name for layout, top in ((layout_a, top_a), (layout_b, top_b))
                    for index in top.called_cells() if layout.cell(index).bbox().empty()})
    print(f"cells without shapes, compared by placement only: {' '.join(empty) or 'none'}")

    # PER-CELL COMPARISON
    differences = Differences(layout_a, layout_b)
    diff = db.LayoutDiff()
    differences.attach(diff)
    diff.compare(top_a, top_b, DIFF_FLAGS)
    for (cell, child, where), count in sorted(differences.instances.items()):
        print(f"cell {cell}, instances of {child} in the {where} only: {count}")
    cells = sorted(differences.cells)
    print(f"cells that differ: {' '.join(cells) or 'none'} (compared in {time.time() - start:.1f} s)")
    problems += differences.blind

    # XOR OF EACH LAYER
    # By default the XOR runs only over the boxes of the differences of
    # each cell, carried to the top, so identical cells cost nothing.
    layouts, tops = (layout_a, layout_b), (top_a, top_b)
    if not args.flat:
        regions = [candidates(layout, top, differences) for layout, top in zip(layouts, tops)]
    differing = {"metal": [], "base": []}
    held = []
    print(f"{'layer':<18} {'gds':<8} {'class':<6} {'xor um2':>12} {'labels':>6}  result")
    for key in differences.keys:
        name = names.get(key, "") or "unnamed"
        kind = "metal" if mask_of(name) in allowed else "base"
        if kind == "base" and mask_of(name) not in held:
            held.append(mask_of(name))
        indexes = [layer_map.get(key) for layer_map in differences.maps]
        gds = f"{key[0]}/{key[1]}"
        try:
            if args.flat:
                area, texts = xor_tiled(layouts, tops, indexes, args.threads)
            else:
                search = regions[0].get(key, db.Region()) + regions[1].get(key, db.Region())
                area, texts = 0, [Counter(), Counter()]
                if not search.is_empty():
                    area, texts = xor_within(layouts, tops, indexes, window(search))
        except RuntimeError as error:
            problems.append(f"{name} {gds}: {error}")
            print(f"{name:<18} {gds:<8} {kind:<6} {'-':>12} {'-':>6}  not compared")
            continue
        area *= layout_a.dbu ** 2
        labels = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        result = "differs" if area > 0 or labels else "same"
        if result == "differs":
            differing[kind].append(f"{name} ({gds})")
        print(f"{name:<18} {gds:<8} {kind:<6} {area:>12.6f} {labels:>6}  {result}")

    # SUMMARY
    print(f"held fixed: {' '.join(held)}")
    print(f"metal and via layers that differ: {', '.join(differing['metal']) or 'none'}")
    print(f"base layers that differ: {', '.join(differing['base']) or 'none'}")
    for problem in problems:
        print(f"not compared: {problem}")
    elapsed = time.time() - start
    if differing["base"] or problems:
        reason = "base layers differ" if differing["base"] else "part of the layouts cannot be compared"
        print(f"masks: FAIL, {reason} ({elapsed:.1f} s)")
        return 1
    print(f"masks: PASS, no base layer differs ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
