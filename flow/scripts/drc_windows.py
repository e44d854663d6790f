#!/usr/bin/env python3
"""Counts the die windows that signoff's drc check drew, for one or more --out folders of it.

Run with a Python that has klayout (PYTHON_EXE): drc_windows.py DIE_WIDTH DIE_HEIGHT OUT [OUT ...]
"""

import argparse
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    to_um = db.CplxTrans(layout.dbu)
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = to_um * region.bbox()
        # Straps and rails run through the clip, so only layers cut to the window count.
        if box.width() < 2 * WINDOW_UM and box.height() < 2 * WINDOW_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc_windows: no layer of {path} is cut to a window")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    parser.add_argument("outs", nargs="+", help="--out folders of signoff runs with drc")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.width / WINDOW_UM - 1e-9)
    rows = math.ceil(arguments.height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = arguments.width / columns, arguments.height / rows
    union = set()
    for out in arguments.outs:
        files = sorted(Path(out, "drc").glob("window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {out}/drc")
        drawn = set()
        for path in files:
            x, y = window_centre(path)
            drawn.add((int(x // pitch_x), int(y // pitch_y)))
        if len(drawn) != len(files):
            raise SystemExit(f"drc_windows: {out}: {len(files)} window files give {len(drawn)} windows")
        union |= drawn
        print(f"{out}: {len(drawn)} windows")
    total = columns * rows
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), grid {columns} x {rows}")


if __name__ == "__main__":
    sys.exit(main())
