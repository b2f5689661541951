#!/usr/bin/env python3
"""Which of the die's DRC windows each draw of sign-off's deck held.

drc_windows.py [--gds FINAL.gds] [--list FILE] OUT...

Each OUT is the output folder of a sign-off run that ran the DRC check (``signoff run ... --only drc --seed N
--out OUT``). Its drc/ folder keeps the windows that the run cut from the GDS, one window*.gds each. The die
is split into windows of about 10 um: ceil(width / 10) columns and ceil(height / 10) rows, each window the
die's width and height divided by those counts (25 x 17 windows of 9.640 x 9.450 um on the frozen outline).

A window file holds whole the shapes near the window, some reaching beyond it. A file is placed in the window
that holds the median centre of its small shapes, where most of them lie. Where its shapes are too few, or
spread over windows, to settle it (a lone tap cell, say), the file is listed with the windows that it may be,
and counted in none. A file
with no shape but the die's outline is counted apart. The script fails (exit 1) on a folder without window
files, a file that it can't read, a file that no window can hold, and on two files of one draw in one window.

Prints each draw's windows, the union, and each window that no draw held, with its position and, given
--gds, whether the final layout has any shape in it. --list writes one line per window: column, row, box in
um and the draws that held it.
"""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

OUTLINE_LAYER = 235
# a window file holds whole the shapes that reach into the window, and some beyond it, so a file is placed by
# its small shapes (under 2 um each way: vias, cell and wire pieces), most of which lie inside its window
SMALL_UM = 2.0
SETTLED_SHARE = 0.5
SETTLED_SHAPES = 20
# a file reaches up to 0.82 um beyond its window (a lone tap 0.8 um below a window's edge was in both windows),
# so a median nearer than this to an edge does not settle the window
SETTLED_CLEAR_UM = 1.0


def read_window(path):
    """(die box, bounding boxes of the merged shapes of every layer but the outline) of a window file, in um."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    die = None
    shapes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if layout.get_info(index).layer == OUTLINE_LAYER:
            die = region.bbox().to_dtype(dbu)
            continue
        shapes.extend(polygon.bbox().to_dtype(dbu) for polygon in region.merged().each())
    if die is None:
        raise ValueError(f"{path}: no die outline (layer {OUTLINE_LAYER})")
    return die, shapes


class Grid:
    def __init__(self, die):
        self.die = (die.left, die.bottom, die.right, die.top)
        self.x0, self.y0 = die.left, die.bottom
        self.columns = math.ceil(round(die.width(), 6) / 10.0)
        self.rows = math.ceil(round(die.height(), 6) / 10.0)
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def box(self, column, row):
        return db.DBox(self.x0 + column * self.width, self.y0 + row * self.height,
                       self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def index(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) // self.height)))
        return column, row

    def place(self, shapes):
        """The window of a file's shapes, or the windows that it may be: the window of the median centre of
        its small shapes, where they number at least SETTLED_SHAPES, at least SETTLED_SHARE of them lie in that
        window and the median lies SETTLED_CLEAR_UM inside it; otherwise every window that holds the centre of
        one of them, and the windows beside such a centre within SETTLED_CLEAR_UM."""
        small = [box.center() for box in shapes if box.width() < SMALL_UM and box.height() < SMALL_UM]
        if not small:
            small = [box.center() for box in shapes]
        xs = sorted(point.x for point in small)
        ys = sorted(point.y for point in small)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        place = self.index(x, y)
        inside = sum(1 for point in small if self.index(point.x, point.y) == place)
        box = self.box(*place)
        clear = min(x - box.left, box.right - x, y - box.bottom, box.top - y)
        if len(small) >= SETTLED_SHAPES and inside >= SETTLED_SHARE * len(small) and clear >= SETTLED_CLEAR_UM:
            return [place]
        found = set()
        for point in small:
            for dx in (-SETTLED_CLEAR_UM, 0.0, SETTLED_CLEAR_UM):
                for dy in (-SETTLED_CLEAR_UM, 0.0, SETTLED_CLEAR_UM):
                    found.add(self.index(point.x + dx, point.y + dy))
        return sorted(found)


def window_files(out):
    files = glob.glob(os.path.join(out, "drc", "window*.gds"))
    return sorted(files, key=lambda name: int(re.sub(r"\D", "", os.path.basename(name)) or 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outs", nargs="+", metavar="OUT")
    parser.add_argument("--gds", help="the final GDS, to tell whether a window that no draw held has any shape")
    parser.add_argument("--list", help="file for one line per window")
    args = parser.parse_args()

    grid = None
    held = {}
    faults = 0
    empties = 0
    ambiguous = []
    for out in args.outs:
        files = window_files(out)
        if not files:
            print(f"{out}: no window files in {out}/drc")
            faults += 1
            continue
        draw = {}
        for path in files:
            try:
                die, shapes = read_window(path)
            except (OSError, RuntimeError, ValueError) as error:
                print(f"{path}: {error}")
                faults += 1
                continue
            if grid is None:
                grid = Grid(die)
            elif max(abs(a - b) for a, b in zip((die.left, die.bottom, die.right, die.top), grid.die)) > 1e-6:
                print(f"{path}: die {die} differs from the first window's")
                faults += 1
                continue
            if not shapes:
                empties += 1
                continue
            found = grid.place(shapes)
            if len(found) == 1:
                place = found[0]
                if place in draw:
                    print(f"{path}: window {place} already held by {draw[place]}")
                    faults += 1
                else:
                    draw[place] = os.path.basename(path)
            elif found:
                ambiguous.append((out, os.path.basename(path), found))
            else:
                print(f"{path}: no window for its {len(shapes)} shapes")
                faults += 1
        for place in draw:
            held.setdefault(place, []).append(out)
        empty_note = f", {empties} without shapes" if empties else ""
        print(f"{out}: {len(files)} window files, {len(draw)} placed{empty_note}: "
              + " ".join(f"{c},{r}" for c, r in sorted(draw)))
        empties = 0

    if grid is None:
        print("no window read")
        print("FAIL")
        return 1

    total = grid.columns * grid.rows
    missing = [(c, r) for r in range(grid.rows) for c in range(grid.columns) if (c, r) not in held]
    shapes_in = {}
    if args.gds and missing:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        dbu = layout.dbu
        for place in missing:
            box = grid.box(*place).to_itype(dbu)
            count = 0
            for index in layout.layer_indexes():
                if layout.get_info(index).layer == OUTLINE_LAYER:
                    continue
                iterator = top.begin_shapes_rec_touching(index, box)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
                    if count >= 1000:
                        break
            shapes_in[place] = count

    print(f"windows of {grid.width:.3f} x {grid.height:.3f} um, {grid.columns} x {grid.rows} = {total}")
    print(f"held by at least one of {len(args.outs)} draws: {len(held)} of {total}")
    for out, name, found in ambiguous:
        places = " ".join(f"{c},{r}" for c, r in found)
        settled = [place for place in found if place in held]
        print(f"{out}: {name} lies in one of the windows {places}, too few shapes to tell which"
              + (f" ({len(settled)} of them held by a draw)" if settled else ""))
    for place in missing:
        box = grid.box(*place)
        layout_note = ""
        if place in shapes_in:
            layout_note = ", no shape of the layout" if shapes_in[place] == 0 else \
                f", {shapes_in[place]}{'+' if shapes_in[place] >= 1000 else ''} shapes of the layout"
        print(f"not drawn: window {place[0]},{place[1]} at ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}) um{layout_note}")
    if args.list:
        with open(args.list, "w") as handle:
            for row in range(grid.rows):
                for column in range(grid.columns):
                    box = grid.box(column, row)
                    draws = " ".join(os.path.basename(os.path.normpath(out)) for out in held.get((column, row), []))
                    handle.write(f"{column} {row} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                                 f"{draws or '-'}\n")
    print(f"FIGURE drc_windows_held {len(held)}")
    print(f"FIGURE drc_windows_not_drawn {len(missing)}")
    print(f"FIGURE drc_windows_ambiguous {len(ambiguous)}")
    if faults:
        print(f"{faults} faults")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
