"""Compares two GDS files layer by layer, and fails if a layer other than metal or via differs.

With --same-cell NAME it compares only the cell NAME and every cell below it, in both files, and
fails on any difference in merged geometry, placements or texts: a block's GDS against the same block
merged into the level above. The merge reads the kit's cells from the kit's GDS and again from the
block's, and so holds each of their texts twice, at the same place; a text counts once there.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    text = open(tech_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"compare: no layer map in {tech_file}")
    return names


# The kit's layer map names metal layers M<n> and via layers V<n>; those at or above the lowest
# metal may differ, and every other layer (devices, contacts, V0, boundaries) must not.
def may_differ(name, lowest_metal):
    match = re.match(r"^[MV](\d+)(\.|$)", name or "")
    return match is not None and int(match.group(1)) >= lowest_metal


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare: {path} has {len(tops)} top cells")
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((layout.layer(info), info) for info in layout.layer_infos())}


# Layers on which a cell or anything below it has shapes
def cell_layers(layout, cell, cache):
    if cell.cell_index() not in cache:
        found = set()
        for key, index in layers_of(layout).items():
            if not cell.begin_shapes_rec(index).at_end():
                found.add(key)
        cache[cell.cell_index()] = found
    return cache[cell.cell_index()]


def instances(cell):
    placed = []
    for inst in cell.each_inst():
        array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
        placed.append((inst.cell.name, str(inst.cplx_trans), array))
    return sorted(placed)


def texts(cell, index, distinct=False):
    found = [str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts)]
    return sorted(set(found) if distinct else found)


def compare(before, after, only_names=None, distinct_texts=False):
    """Returns {(layer, datatype): [(reason, cell)]} for every layer whose shapes differ, with the
    cell whose own content differs; only the cells in only_names, if given. With distinct_texts a
    text that stands twice, at the same place, counts once."""
    differ = {}
    keys_before = layers_of(before)
    keys_after = layers_of(after)
    cache_before = {}
    cache_after = {}
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    if only_names is not None:
        names &= only_names
    for name in sorted(names):
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        if cell_before is None or cell_after is None:
            present = cell_before or cell_after
            layout = before if cell_before else after
            cache = cache_before if cell_before else cache_after
            for key in cell_layers(layout, present, cache):
                differ.setdefault(key, []).append((f"cell {name} only in one file", name))
            continue

        # Own shapes, compared as merged geometry, and texts
        for key in set(keys_before) | set(keys_after):
            region_before = db.Region()
            region_after = db.Region()
            text_before = []
            text_after = []
            if key in keys_before:
                region_before = db.Region(cell_before.shapes(keys_before[key]))
                text_before = texts(cell_before, keys_before[key], distinct_texts)
            if key in keys_after:
                region_after = db.Region(cell_after.shapes(keys_after[key]))
                text_after = texts(cell_after, keys_after[key], distinct_texts)
            if not (region_before ^ region_after).is_empty() or text_before != text_after:
                differ.setdefault(key, []).append((f"shapes of cell {name}", name))

        # Placed cells: a cell placed in one file only changes every layer that it draws on
        placed_before = instances(cell_before)
        placed_after = instances(cell_after)
        if placed_before != placed_after:
            changed = set(placed_before).symmetric_difference(placed_after)
            for child in sorted({entry[0] for entry in changed}):
                layers = set()
                if before.cell(child) is not None:
                    layers |= cell_layers(before, before.cell(child), cache_before)
                if after.cell(child) is not None:
                    layers |= cell_layers(after, after.cell(child), cache_after)
                for key in layers:
                    differ.setdefault(key, []).append((f"placements of {child} in {name}", name))
    return differ


# The named cell and every cell that it places at any depth, in either file
def cell_tree(layouts, name):
    tree = {name}
    for layout in layouts:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"compare: no cell {name} in one of the files")
        tree |= {layout.cell(index).name for index in cell.called_cells()}
    return tree


# The named cells and every cell that only they place, in either file
def enclosed_cells(layouts, names):
    enclosed = set(names)
    grown = True
    while grown:
        grown = False
        for layout in layouts:
            for cell in layout.each_cell():
                parents = {layout.cell(index).name for index in cell.each_parent_cell()}
                if cell.name not in enclosed and parents and parents <= enclosed:
                    enclosed.add(cell.name)
                    grown = True
    return enclosed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file with its layer map")
    parser.add_argument("--lowest-metal", type=int, default=1)
    parser.add_argument("--only-in", nargs="+", default=[], metavar="CELL",
                        help="cells inside which every difference must lie")
    parser.add_argument("--same-cell", metavar="CELL",
                        help="compare only this cell and the cells below it, allowing no difference")
    args = parser.parse_args()

    names = layer_names(args.tech)
    before = read_layout(args.before)
    after = read_layout(args.after)
    if args.same_cell:
        tree = cell_tree([before, after], args.same_cell)
        differ = compare(before, after, tree, distinct_texts=True)
        for key in sorted(differ):
            reasons = [reason for reason, _ in differ[key]]
            more = f" and {len(reasons) - 3} more" if len(reasons) > 3 else ""
            print(f"gds compare: layer {key[0]}/{key[1]} ({names.get(key, 'not in the layer map')}) differs "
                  f"in {args.same_cell}: {'; '.join(reasons[:3])}{more}")
        if differ:
            print(f"gds compare: FAIL, {len(differ)} layers differ in {args.same_cell} and the cells below it")
            return 1
        print(f"gds compare: PASS, {args.same_cell} and the {len(tree) - 1} cells below it are the same in both files")
        return 0
    differ = compare(before, after)
    outside = 0
    if args.only_in:
        enclosed = enclosed_cells([before, after], args.only_in)
        for key in sorted(differ):
            for reason, cell in differ[key]:
                if cell not in enclosed:
                    outside += 1
                    print(f"gds compare: layer {key[0]}/{key[1]} ({names.get(key, 'not in the layer map')}) "
                          f"differs OUTSIDE {' '.join(args.only_in)}: {reason}")
    forbidden = 0
    for key in sorted(differ):
        name = names.get(key, "not in the layer map")
        allowed = may_differ(names.get(key), args.lowest_metal)
        if not allowed:
            forbidden += 1
        reasons = [reason for reason, _ in differ[key]]
        more = f" and {len(reasons) - 3} more" if len(reasons) > 3 else ""
        print(f"gds compare: layer {key[0]}/{key[1]} ({name}) differs"
              f"{'' if allowed else ' BELOW METAL'}: {'; '.join(reasons[:3])}{more}")
    if forbidden:
        print(f"gds compare: FAIL, {forbidden} of {len(differ)} differing layers are not metal or via"
              f" at or above M{args.lowest_metal}")
        return 1
    if outside:
        print(f"gds compare: FAIL, {outside} differences lie outside {' '.join(args.only_in)}")
        return 1
    inside = f", inside {' '.join(args.only_in)}" if args.only_in else ""
    print(f"gds compare: PASS, {len(differ)} layers differ, all metal or via at or above M{args.lowest_metal}{inside}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
