#!/usr/bin/env python3
"""Which of the die's DRC windows each draw of sign-off's deck held.

drc_windows.py [--gds FINAL.gds] [--list FILE] OUT...

Each OUT is the output folder of a sign-off run that ran the DRC check (``signoff run ... --only drc --seed N
--out OUT``). Its drc/ folder keeps the windows that the run cut from the GDS, one window*.gds each. The die
is split into windows of about 10 um: ceil(width / 10) columns and ceil(height / 10) rows, each window the
die's width and height divided by those counts (25 x 17 windows of 9.640 x 9.450 um on the frozen outline).

A window file holds whole the shapes near the window, some reaching beyond it, and the tap cell nearest to
it. A file is placed in the one window that its shapes fit: each shape comes within REACH_UM of the
window, but those that lie together in a tap's box. Where several windows fit (a file of long straps
alone), the window that holds the median centre of its small shapes settles it, where most of them lie
there; otherwise the file is listed with the windows that it may be, and counted in none. A file with no
shape but the die's outline is counted apart. A file with a tap cell alone comes from a window with no
drawn shape within REACH_UM; given --gds, it holds each such window whose centre lies nearer to that
tap's origin than to any other tap's, since their files are one and the same (a window as near to two
taps is held by neither). The script fails (exit 1) on a folder without window files, a file that it
can't read, a file that no window fits, a median window that the shapes don't fit, a lone tap that the
layout lacks or that no window without a drawn shape lies nearest to, and on two files of one draw in
one window.

Prints each draw's windows, the union, and each window that no draw held, with its position and, given
--gds, how many drawn shapes of the final layout it holds. --list writes one line per window: column, row,
box in um and the draws that held it.
"""
import argparse
import concurrent.futures
import glob
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

OUTLINE_LAYER = 235
# a window file holds whole the shapes that reach into the window, and some beyond it, so a file is placed by
# its small shapes (under 2 um each way: vias, cell and wire pieces), most of which lie inside its window
SMALL_UM = 2.0
SETTLED_SHARE = 0.5
SETTLED_SHAPES = 20
# a file reaches up to 0.82 um beyond its window (a lone tap 0.8 um below a window's edge was in both windows),
# so a median nearer than this to an edge does not settle the window
SETTLED_CLEAR_UM = 1.0
# a window's file holds whole every shape that comes within 0.6 um of the window (the largest gap between a
# window and a shape of its file, but its tap, on the draws of run 24's GDS), so a window fits a file only
# where every shape comes within REACH_UM of it
REACH_UM = 0.61
# and the tap cell nearest the window, which may lie farther: the shapes that miss a window are taken as that
# tap where they lie together in a box of TAP_UM each way (a tap cell is 0.108 x 0.27 um with its rails' ends)
TAP_UM = 0.5
# a file's fit is judged on the shapes that bound it: those with the lowest right and top and the highest left
# and bottom edges, this many of each, more than a tap holds
BOUNDING_SHAPES = 300
TAP_SHAPES = 100


def judge(path):
    """A window file's reading, in a worker process: its die and what its shapes say of its window."""
    try:
        die, shapes = read_window(path)
    except (OSError, RuntimeError, ValueError) as error:
        return {"error": str(error)}
    found = {"die": (die.left, die.bottom, die.right, die.top), "shapes": len(shapes)}
    if not shapes:
        found["kind"] = "empty"
    elif only_tap(shapes):
        found["kind"] = "tap"
        found["tap"] = (min(box.left for box in shapes), min(box.bottom for box in shapes),
                        max(box.right for box in shapes), max(box.top for box in shapes))
    else:
        grid = Grid(die)
        found["kind"] = "shapes"
        found["fit"], found["median"] = grid.fits(shapes), grid.place(shapes)
        found["reach"] = {place: reach(grid.box(*place), shapes) for place in found["fit"] + found["median"]
                          if len(found["fit"]) == 1 or len(found["median"]) == 1}
    return found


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

    def fits(self, shapes):
        """Every window that a file of these shapes may be cut from: each of its shapes comes within REACH_UM
        of the window, but those that fit together in a box of TAP_UM (the nearest tap, written with every file)."""
        edges = np.array([(box.left, box.bottom, box.right, box.top) for box in shapes])
        keep = set()
        for side, sign in ((2, 1), (0, -1), (3, 1), (1, -1)):
            keep.update(np.argsort(sign * edges[:, side], kind="stable")[:BOUNDING_SHAPES].tolist())
        edges = edges[sorted(keep)]
        lefts = self.x0 + np.arange(self.columns) * self.width
        bottoms = self.y0 + np.arange(self.rows) * self.height
        miss_x = (edges[None, :, 0] > lefts[:, None] + self.width + REACH_UM) | \
            (edges[None, :, 2] < lefts[:, None] - REACH_UM)
        miss_y = (edges[None, :, 1] > bottoms[:, None] + self.height + REACH_UM) | \
            (edges[None, :, 3] < bottoms[:, None] - REACH_UM)
        found = []
        for column in range(self.columns):
            for row in range(self.rows):
                missed = edges[miss_x[column] | miss_y[row]]
                if len(missed) == 0 or (len(missed) <= TAP_SHAPES and missed[:, 2].max() - missed[:, 0].min() <= TAP_UM
                                        and missed[:, 3].max() - missed[:, 1].min() <= TAP_UM):
                    found.append((column, row))
        return found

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


def only_tap(shapes):
    """Whether a file holds nothing but a tap cell: the nearest tap of a window with no drawn shape."""
    return (len(shapes) <= TAP_SHAPES and max(box.right for box in shapes) - min(box.left for box in shapes) <= TAP_UM
            and max(box.top for box in shapes) - min(box.bottom for box in shapes) <= TAP_UM)


def reach(box, shapes):
    """The largest gap between a window and a shape of its file, leaving out the shapes beyond REACH_UM."""
    gaps = [max(box.left - shape.right, shape.left - box.right, box.bottom - shape.top, shape.bottom - box.top, 0.0)
            for shape in shapes]
    return max([gap for gap in gaps if gap <= REACH_UM] or [0.0])


def drawn_shapes(layout, top, box, at_most=1000):
    """How many drawn shapes (datatype 0) of the layout touch the box, up to at_most: the windows' files hold
    drawn shapes, and no label or pin text."""
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER or layout.get_info(index).datatype != 0:
            continue
        iterator = top.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            count += 1
            iterator.next()
            if count >= at_most:
                return count
    return count


def place_lone_taps(grid, layout, lone_taps, shapes_in, held):
    """Place each file that holds a tap cell alone: its window has no drawn shape within REACH_UM, and that
    tap's origin lies nearest the window's centre. Where several windows are such, their files are equal
    (the same tap and nothing else), so the file holds each of them. Returns (windows so held, faults)."""
    top, dbu = layout.top_cell(), layout.dbu
    taps = [(instance.dbbox(), instance.trans.disp.to_dtype(dbu)) for instance in top.each_inst()
            if instance.cell.name.startswith("TAPCELL")]
    if lone_taps and not taps:
        print("the final layout has no tap cell to place the files that hold one alone")
        return set(), 1
    origins = np.array([(origin.x, origin.y) for _, origin in taps])
    centres = np.array([(box.center().x, box.center().y) for box, _ in taps])
    nearest, tied = {}, set()
    for place, count in shapes_in.items():
        if count or drawn_shapes(layout, top, grid.box(*place).enlarged(REACH_UM, REACH_UM).to_itype(dbu), 1):
            continue
        centre = grid.box(*place).center()
        distance = np.hypot(origins[:, 0] - centre.x, origins[:, 1] - centre.y)
        # a window at equal distance from two taps may have either: it is held by neither's file
        closest = np.flatnonzero(distance <= distance.min() + 1e-6)
        if len(closest) == 1:
            nearest.setdefault(int(closest[0]), []).append(place)
        else:
            tied.update(int(index) for index in closest)
    faults, equal = 0, set()
    for out, path, box in lone_taps:
        index = int(np.argmin(np.hypot(centres[:, 0] - box.center().x, centres[:, 1] - box.center().y)))
        if taps[index][0].center().distance(box.center()) > 0.05:
            print(f"{path}: no tap of the final layout at {box}")
            faults += 1
            continue
        found = nearest.get(index, [])
        if not found:
            if index not in tied:
                print(f"{path}: no window without a drawn shape lies nearest its tap")
                faults += 1
            else:
                print(f"{out}: {os.path.basename(path)}, a tap alone, holds a window as near to another tap")
            continue
        for place in found:
            if out not in held.setdefault(place, []):
                held[place].append(out)
        if len(found) > 1:
            equal.update(found)
        print(f"{out}: {os.path.basename(path)}, a tap alone, holds window "
              + " ".join(f"{c},{r}" for c, r in found)
              + (" (the same file for each)" if len(found) > 1 else ""))
    return equal, faults


def window_files(out):
    files = glob.glob(os.path.join(out, "drc", "window*.gds"))
    return sorted(files, key=lambda name: int(re.sub(r"\D", "", os.path.basename(name)) or 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outs", nargs="+", metavar="OUT")
    parser.add_argument("--gds", help="the final GDS, to tell whether a window that no draw held has any drawn shape")
    parser.add_argument("--list", help="file for one line per window")
    parser.add_argument("--jobs", type=int, default=1, help="processes that read the window files")
    args = parser.parse_args()

    grid = None
    held = {}
    faults = 0
    empties = 0
    tap_only = 0
    lone_taps = []
    largest_reach = 0.0
    ambiguous = []
    every = [path for out in args.outs for path in window_files(out)]
    with concurrent.futures.ProcessPoolExecutor(max(1, args.jobs)) as pool:
        judged = dict(zip(every, pool.map(judge, every, chunksize=2)))
    for out in args.outs:
        files = window_files(out)
        if not files:
            print(f"{out}: no window files in {out}/drc")
            faults += 1
            continue
        draw = {}
        for path in files:
            found = judged[path]
            if "error" in found:
                print(f"{path}: {found['error']}")
                faults += 1
                continue
            die = db.DBox(*found["die"])
            if grid is None:
                grid = Grid(die)
            elif max(abs(a - b) for a, b in zip(found["die"], grid.die)) > 1e-6:
                print(f"{path}: die {die} differs from the first window's")
                faults += 1
                continue
            if found["kind"] == "empty":
                empties += 1
                continue
            if found["kind"] == "tap":
                tap_only += 1
                lone_taps.append((out, path, db.DBox(*found["tap"])))
                continue
            fit, median = found["fit"], found["median"]
            if len(median) == 1 and median[0] not in fit:
                print(f"{path}: its shapes' median lies in window {median[0]}, which its shapes don't fit")
                faults += 1
                continue
            places = fit if len(fit) == 1 or len(median) != 1 else median
            if len(places) == 1:
                place = places[0]
                if place in draw:
                    print(f"{path}: window {place} already held by {draw[place]}")
                    faults += 1
                else:
                    draw[place] = os.path.basename(path)
                    largest_reach = max(largest_reach, found["reach"][place])
            elif places:
                ambiguous.append((out, os.path.basename(path), places))
            else:
                print(f"{path}: no window fits its {found['shapes']} shapes")
                faults += 1
        for place in draw:
            held.setdefault(place, []).append(out)
        empty_note = f", {empties} without shapes" if empties else ""
        empty_note += f", {tap_only} with a tap alone" if tap_only else ""
        print(f"{out}: {len(files)} window files, {len(draw)} placed{empty_note}: "
              + " ".join(f"{c},{r}" for c, r in sorted(draw)))
        empties = 0
        tap_only = 0

    if grid is None:
        print("no window read")
        print("FAIL")
        return 1

    total = grid.columns * grid.rows
    missing = [(c, r) for r in range(grid.rows) for c in range(grid.columns) if (c, r) not in held]
    shapes_in = {}
    equal = set()
    if args.gds and missing:
        layout = db.Layout()
        layout.read(args.gds)
        for place in missing:
            shapes_in[place] = drawn_shapes(layout, layout.top_cell(), grid.box(*place).to_itype(layout.dbu))
        equal, lone_faults = place_lone_taps(grid, layout, lone_taps, shapes_in, held)
        faults += lone_faults
        missing = [place for place in missing if place not in held]
    elif lone_taps:
        print(f"{len(lone_taps)} files hold a tap alone; --gds places them")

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
    print(f"FIGURE drc_window_files_tap_alone {len(lone_taps)}")
    print(f"FIGURE drc_windows_held_by_an_equal_file {len(equal)}")
    print(f"FIGURE drc_window_reach_um {largest_reach:.3f}")
    if faults:
        print(f"{faults} faults")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
