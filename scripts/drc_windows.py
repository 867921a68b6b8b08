#!/usr/bin/env python3
"""Count the distinct DRC windows that sign-off runs read: drc_windows.py RUN_FOLDER..."""

import glob
import sys

import klayout.db as db

# Sign-off cuts the die into 37 x 15 windows with a small border. Each window's GDS holds the shapes that
# touch it, so the centre of its M1 shapes (layer 21) lies in its own window.
COLUMNS = 37
ROWS = 15
LAYERS = (21, 25, 45, 18, 17)


def window_of(gds_file, width, height):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    for number in LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            centre = region.bbox().to_dtype(layout.dbu).center()
            return int(centre.x // (width / COLUMNS)), int(centre.y // (height / ROWS))
    sys.exit(f"drc_windows: no shapes on layers {LAYERS} in {gds_file}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py RUN_FOLDER...")
    width, height = 364.608, 145.53
    seen = set()
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {folder}/drc")
        windows = {window_of(name, width, height) for name in files}
        new = windows - seen
        seen |= windows
        print(f"drc_windows: {folder}: {len(files)} windows read, {len(new)} new, {len(seen)} of {COLUMNS * ROWS} so far")
    print(f"drc_windows: {len(seen)} of {COLUMNS * ROWS} windows read ({100.0 * len(seen) / (COLUMNS * ROWS):.0f}%)")


if __name__ == "__main__":
    main()
