#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows drawn over several runs of the sign-off's drc
# ============================================================================
# The sign-off command checks a large die on a sample of its 10 um windows,
# and writes each window's clipped layout as drc/windowN.gds. This script
# reads those clips from one or more run folders and counts the distinct
# windows drawn, each known by the shapes that it holds (see clip_key), out
# of the die's whole 10 um windows. It counts and reports; it judges nothing.
#
#   drc_windows.py [--die-um W H] [--pitch-um 10] [--json OUT] RUN_FOLDER...
#
# Each RUN_FOLDER is an --out folder of `signoff run --only drc`, or of a
# whole run, and must hold its report.json, whose drc verdict is printed.
# A folder without window clips or report, or a clip without shapes, stops
# the script with an error.

import argparse
import hashlib
import json
import math
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY_LAYER = (235, 0)


def clip_key(path):
    """A clip's identity: a digest of every shape that it holds, bar the die
    boundary that every clip keeps whole. A clip keeps whole the straps and
    cells that meet its window, so neither its box nor its shapes' boxes
    name the window reliably; the same window drawn by two runs gives the
    same shapes, and two windows give different ones."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            shapes.append((info.layer, info.datatype, box.left, box.bottom,
                           box.right, box.top))
    if not shapes:
        raise SystemExit(f"drc_windows: no shapes in {path}")
    shapes.sort()
    return hashlib.sha1(repr(shapes).encode()).hexdigest()


def clip_place(path, pitch_um):
    """The grid cell of a clip's window: the median centre of its shapes
    smaller than half a window, which are the cells and wires that the window
    cut, not the straps and rows that a clip keeps whole."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    pitch_dbu = pitch_um / layout.dbu
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() < pitch_dbu / 2 and box.height() < pitch_dbu / 2:
                xs.append((box.left + box.right) / 2)
                ys.append((box.bottom + box.top) / 2)
    if not xs:
        raise SystemExit(f"drc_windows: no small shapes in {path}")
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // pitch_dbu), int(ys[len(ys) // 2] // pitch_dbu)


def die_size(runs):
    """The die's width and height from the boundary layer of the first clip,
    which every clip keeps whole."""
    clips = sorted((Path(runs[0]) / "drc").glob("window*.gds"))
    if not clips:
        raise SystemExit(f"drc_windows: no window clips in {runs[0]}/drc")
    layout = db.Layout()
    layout.read(str(clips[0]))
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is None:
        raise SystemExit(f"drc_windows: no boundary layer in {clips[0]}")
    box = layout.top_cell().dbbox_per_layer(index)
    if box.empty() or box.left != 0 or box.bottom != 0:
        raise SystemExit(f"drc_windows: boundary of {clips[0]} is {box}")
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-um", nargs=2, type=float,
                        help="die width and height; default: the box of the clips' boundary layer")
    parser.add_argument("--pitch-um", type=float, default=10.0)
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--map", action="store_true",
                        help="also place each window on the grid and print the windows never drawn")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    if args.die_um:
        width, height = args.die_um
    else:
        width, height = die_size(args.runs)
    columns = math.ceil(width / args.pitch_um - 1e-6)
    rows = math.ceil(height / args.pitch_um - 1e-6)
    total = columns * rows

    seen = set()
    per_run = []
    places = {}
    for run in args.runs:
        if not args.die_um and die_size([run]) != (width, height):
            raise SystemExit(f"drc_windows: {run} is of another die")
        folder = Path(run) / "drc"
        clips = sorted(folder.glob("window*.gds"))
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}")
        report = Path(run) / "report.json"
        if not report.exists():
            raise SystemExit(f"drc_windows: no report in {run}")
        checks = json.loads(report.read_text()).get("checks", {})
        if "drc" not in checks:
            raise SystemExit(f"drc_windows: no drc check in {report}")
        verdict = checks["drc"]["status"]
        windows = set()
        for clip in clips:
            key = clip_key(clip)
            windows.add(key)
            if args.map and key not in places:
                column, row = clip_place(clip, args.pitch_um)
                places[key] = (column, row)
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: {run} holds {len(clips)} clips of "
                             f"{len(windows)} windows")
        new = windows - seen
        seen |= windows
        per_run.append({"run": run, "clips": len(clips), "windows": len(windows),
                        "new": len(new), "drawn": len(seen), "drc": verdict})
        print(f"{run}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, "
              f"{len(seen)} of {total} drawn, drc {verdict}")

    print(f"drawn: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")
    if args.map:
        cells = set(places.values())
        if len(cells) != len(places):
            print(f"map: {len(places)} windows fall on {len(cells)} grid cells")
        print("map, north at the top, # drawn, . never drawn:")
        for row in reversed(range(rows)):
            print(f"  {row:2d} " + "".join("#" if (column, row) in cells else "." for column in range(columns)))
        missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in cells]
        print(f"never drawn: {len(missing)} grid cells")
    if args.json:
        Path(args.json).write_text(json.dumps(
            {"total": total, "drawn": len(seen), "runs": per_run,
             "windows": sorted(seen)}, indent=1) + "\n")


if __name__ == "__main__":
    sys.exit(main())
