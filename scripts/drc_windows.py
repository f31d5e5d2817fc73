#!/usr/bin/env python3
"""The windows that a run of the sign-off command's drc check drew.

Usage: $PYTHON_EXE scripts/drc_windows.py OUT_DIR [OUT_DIR ...]
For each sign-off output folder, prints the number of window GDS files in its
drc/ folder and, for each window in order, the x and y ranges in um of the
shapes on the first via layer (GDS 21/0), which the power rails do not
cross; the deck's own window boxes are not written out.
"""
import glob
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py OUT_DIR [OUT_DIR ...]")
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {folder}/drc")
        boxes = []
        for path in files:
            layout = db.Layout()
            layout.read(path)
            layer = layout.find_layer(21, 0)
            if layer is None:
                sys.exit(f"drc_windows: {path} has no layer 21/0")
            box = layout.top_cell().dbbox_per_layer(layer)
            boxes.append(f"{box.left:.0f}-{box.right:.0f}x{box.bottom:.0f}-{box.top:.0f}")
        print(folder, len(boxes))
        print(" ".join(boxes))


if __name__ == "__main__":
    main()
