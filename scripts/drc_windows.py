#!/usr/bin/env python3
import argparse
import glob
import os
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs, each with drc/window*.gds")
args = parser.parse_args()


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()

    # a window's clip is where most drawn layers end; the boundary layer spans the die, and
    # long wires and pin layers reach past the clip
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if not box.empty() and box != die:
            boxes.append(box)
    if not boxes:
        sys.exit(f"drc_windows: no drawn layer in {path}")
    left, bottom, right, top_edge = (statistics.median(edge) for edge in zip(*[(b.left, b.bottom, b.right, b.top) for b in boxes]))
    return (round((left + right) / 2), round((bottom + top_edge) / 2))


seen = set()
for folder in args.draws:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window of the deck in {folder}/drc")
    keys = {window_key(path) for path in files}
    if len(keys) != len(files):
        sys.exit(f"drc_windows: {len(files)} windows in {folder} but {len(keys)} distinct places")
    new = keys - seen
    seen |= keys
    print(f"{folder}: {len(keys)} windows, {len(new)} not in an earlier draw, {len(seen)} in all")
