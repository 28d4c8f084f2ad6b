#!/usr/bin/env python3
"""Give each partition in the top's merged GDS the cells of its own GDS.

The merge reads each partition's GDS into the top's layout, and a cell of the
same name then holds the shapes of every file that brought it. A via that
the top and the partitions define apart under one name comes out as the
union of all of them, so a partition is no longer drawn as in its own GDS.
Each such cell gets a copy with the partition's own shapes, and the
partition's instances point to that copy. Cells whose extra shapes are only
repeats of the same shapes (the kit's cells) are left alone.
"""

import argparse
import sys
from collections import Counter

import klayout.db as db


def shape_counts(layout, cell):
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            counts[(info.layer, info.datatype, shape.to_s())] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("output")
    parser.add_argument("--partition", action="append", default=[], help="NAME=GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.merged)
    copies = 0
    moved = 0
    for item in args.partition:
        name, path = item.split("=", 1)
        own = db.Layout()
        own.read(path)
        own_root = own.cell(name)
        root = layout.cell(name)
        if own_root is None or root is None:
            sys.exit(f"gds_partitions: cell {name} missing in {path} or in {args.merged}")
        hierarchy = [root.cell_index()] + list(root.called_cells())
        for index in [own_root.cell_index()] + list(own_root.called_cells()):
            own_cell = own.cell(index)
            cell = layout.cell(own_cell.name)
            if cell is None:
                sys.exit(f"gds_partitions: cell {own_cell.name} of {name} missing in {args.merged}")
            wanted = shape_counts(own, own_cell)
            merged = shape_counts(layout, cell)
            if set(merged) == set(wanted):
                continue
            if own_cell.child_cells() > 0:
                sys.exit(f"gds_partitions: {own_cell.name} differs and has cells of its own")
            copy = layout.create_cell(f"{own_cell.name}_{name}")
            for layer in own.layer_indexes():
                target = layout.layer(own.get_info(layer))
                for shape in own_cell.shapes(layer).each():
                    copy.shapes(target).insert(shape)
            copies += 1
            for parent_index in hierarchy:
                parent = layout.cell(parent_index)
                for instance in list(parent.each_inst()):
                    if instance.cell_index == cell.cell_index():
                        instance.cell_index = copy.cell_index()
                        moved += 1
    layout.write(args.output)
    print(f"gds_partitions: {copies} cells given partition copies, {moved} instances moved to them")


if __name__ == "__main__":
    main()
