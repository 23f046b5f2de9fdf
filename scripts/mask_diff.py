"""Layers of two GDS files that differ, by area of their XOR, for an ECO's list of changed masks.

Usage: mask_diff.py BEFORE.gds AFTER.gds
"""
import sys

import klayout.db as db

before_path, after_path = sys.argv[1:]
layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit("mask_diff: %s has %d top cells" % (path, len(layout.top_cells())))
    layouts.append(layout)
before, after = layouts

# Hierarchical regions, so that each cell's shapes are compared once
store = db.DeepShapeStore()
store.threads = 4
numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = 0
print("%-9s %14s %14s %14s" % ("layer", "before um2", "after um2", "xor um2"))
for number in numbers:
    regions = []
    for layout in layouts:
        index = layout.find_layer(*number)
        region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = [region.area() * before.dbu * before.dbu for region in regions + [difference]]
    if area[2] > 0:
        changed += 1
    print("%-9s %14.1f %14.1f %14.3f" % ("%d/%d" % number, *area))
print("mask_diff: %d of %d layers differ" % (changed, len(numbers)))
