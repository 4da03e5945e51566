# ==============================================================================
# drc_windows.py : die windows that DRC runs read
# ==============================================================================
#
# Each DRC run cuts the windows that it reads into files window<N>.gds of its
# drc folder. A clip holds every shape that touches its window whole, so long
# wires reach far past it. Shapes of at most SMALL_UM in both sizes stay near
# the window, and the square that holds most of them places the clip.

import argparse
import collections
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0
MARGIN_UM = 0.6
INSIDE_SHARE = 0.5

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the streamed layout of the die")
parser.add_argument("--top", default="tag_matcher")
parser.add_argument("--out", required=True, help="table of window squares per run")
parser.add_argument("runs", nargs="+", help="drc folders, each named after its seed")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Die grid
# ------------------------------------------------------------------------------
die = db.Layout()
die.read(arguments.gds)
outline = die.cell(arguments.top).dbbox()
columns = int(-(-outline.width() // WINDOW_UM))
lines = int(-(-outline.height() // WINDOW_UM))
step_x = outline.width() / columns
step_y = outline.height() / lines


def square_of(clip_file):
    clip = db.Layout()
    clip.read(str(clip_file))
    tops = clip.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {clip_file}: {len(tops)} top cells")
    centres = []
    for index in clip.layer_indexes():
        for shape in tops[0].each_shape(index):
            box = shape.dbbox()
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                centres.append(box.center())
    if not centres:
        sys.exit(f"FAIL {clip_file}: no shape small enough to place the clip")

    # Each clip also holds the shapes of one tap cell, which may stand a few
    # windows away, so the clip goes to the square that holds most of them
    counts = collections.Counter((int((point.x - outline.left) // step_x),
                                  int((point.y - outline.bottom) // step_y)) for point in centres)
    column, line = counts.most_common(1)[0][0]
    window = db.DBox(outline.left + column * step_x, outline.bottom + line * step_y,
                     outline.left + (column + 1) * step_x, outline.bottom + (line + 1) * step_y)
    reach = window.enlarged(MARGIN_UM + SMALL_UM)
    inside = sum(reach.contains(point) for point in centres) / len(centres)
    if not (0 <= column < columns and 0 <= line < lines) or inside < INSIDE_SHARE:
        sys.exit(f"FAIL {clip_file}: {inside:.1%} of its small shapes lie near square {column}.{line}")
    return column, line


# ------------------------------------------------------------------------------
# Squares of each run
# ------------------------------------------------------------------------------
seen = set()
rows = []
for run in arguments.runs:
    folder = pathlib.Path(run)
    clips = sorted(folder.glob("window*.gds"))
    if not clips:
        sys.exit(f"FAIL {folder}: no window clips")
    squares = {square_of(clip) for clip in clips}
    if len(squares) != len(clips):
        sys.exit(f"FAIL {folder}: {len(clips)} clips on {len(squares)} squares")
    added = squares - seen
    seen |= squares
    rows.append((folder.parent.name if folder.name == "drc" else folder.name, len(squares), len(added), len(seen), sorted(squares)))

with open(arguments.out, "w") as table:
    table.write(f"# grid {columns} x {lines}, squares {step_x:.3f} x {step_y:.3f} um\n")
    for name, drawn, added, total, squares in rows:
        listed = " ".join(f"{column}.{line}" for column, line in squares)
        table.write(f"{name} {drawn} {added} {total} {listed}\n")

for name, drawn, added, total, _ in rows:
    print(f"{name:12} drawn {drawn:4}  new {added:4}  read so far {total:4} of {columns * lines}")
