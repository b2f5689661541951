#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys
import textwrap

TRACK_TOLERANCE_UM = 0.024
SUPPLY_TOLERANCE_UM = 0.001
COLUMNS = ["pin", "direction", "edge", "layer", "order", "x_um", "y_um", "width_um", "height_um"]

# orientation of a placed pin: (x, y) of a shape point in the pin's frame to the die's
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    entries = [entry for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(pins.group(1)):
        raise TableError(f"{path}: PINS says {pins.group(1)}, found {len(entries)}")
    terms = []
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = re.split(r"\+ PORT\b", entry)
        if len(ports) > 1:
            ports = ports[1:]
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise TableError(f"{path}: pin {name} has a polygon or via shape, which the table can't hold")
            if not layers:
                continue
            if not place:
                raise TableError(f"{path}: pin {name} has shapes but no placement")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENTATIONS:
                raise TableError(f"{path}: pin {name} has orientation {orientation}")
            for layer, *corners in layers:
                xa, ya, xb, yb = map(int, corners)
                points = [ORIENTATIONS[orientation](x, y) for x, y in ((xa, ya), (xb, yb))]
                xs = [origin_x + x for x, _ in points]
                ys = [origin_y + y for _, y in points]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise TableError(f"{path}: pin {name} has no shape")
        terms.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "input",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return dbu, outline, terms


def edge_names(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if ya == yb:
            name = "north" if ya == max(ys) else "south" if ya == min(ys) else "notch_north"
        elif xa == xb:
            name = "east" if xa == max(xs) else "west" if xa == min(xs) else "notch_east"
        else:
            raise TableError("the die outline has a slanted edge")
        edges.append((name, xa, ya, xb, yb))
    return edges


def pin_edge(edges, shape):
    _, x0, y0, x1, y1 = shape
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    found = []
    for name, xa, ya, xb, yb in edges:
        if ya == yb and ya in (y0, y1) and min(xa, xb) <= x <= max(xa, xb):
            found.append(name)
        elif xa == xb and xa in (x0, x1) and min(ya, yb) <= y <= max(ya, yb):
            found.append(name)
    return found


def table_rows(dbu, outline, terms):
    edges = edge_names(outline)
    signal = {}
    supply = []
    for term in terms:
        if term["use"] in ("POWER", "GROUND"):
            for shape in term["shapes"]:
                supply.append((term["name"], term["direction"], shape))
            continue
        if len(term["shapes"]) != 1:
            raise TableError(f"signal pin {term['name']} has {len(term['shapes'])} shapes, the table holds one")
        shape = term["shapes"][0]
        found = pin_edge(edges, shape)
        if len(found) != 1:
            raise TableError(f"signal pin {term['name']} lies on {len(found)} edges of the die")
        signal.setdefault(found[0], []).append((term["name"], term["direction"], shape))

    rows = []
    order_names = ["north", "east", "south", "west", "notch_north", "notch_east"]
    for edge in order_names + sorted(set(signal) - set(order_names)):
        horizontal = edge in ("north", "south", "notch_north")
        pins = sorted(signal.get(edge, []), key=lambda pin: (pin[2][1] + pin[2][3]) if horizontal else (pin[2][2] + pin[2][4]))
        for order, (name, direction, shape) in enumerate(pins, 1):
            rows.append(row(name, direction, edge, order, shape, dbu))
    supply.sort(key=lambda pin: (pin[2][1] + pin[2][3], pin[2][2], pin[0]))
    for order, (name, direction, shape) in enumerate(supply, 1):
        rows.append(row(name, direction, "area", order, shape, dbu))
    return rows


def row(name, direction, edge, order, shape, dbu):
    layer, x0, y0, x1, y1 = shape
    return {
        "pin": name,
        "direction": direction,
        "edge": edge,
        "layer": layer,
        "order": str(order),
        "x_um": f"{(x0 + x1) / 2 / dbu:.3f}",
        "y_um": f"{(y0 + y1) / 2 / dbu:.3f}",
        "width_um": f"{(x1 - x0) / dbu:.3f}",
        "height_um": f"{(y1 - y0) / dbu:.3f}",
    }


def write_rst(rows, path, source):
    signal = sum(1 for entry in rows if entry["edge"] != "area")
    supply = len(rows) - signal
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    for entry in rows:
        writer.writerow([entry[column] for column in COLUMNS])
    body = "".join(f"   {line}\n" for line in buffer.getvalue().splitlines())
    paragraphs = [
        f"This file is generated by ``scripts/pin_table.py`` from {source}; regenerate it with "
        "``make pin-table`` rather than edit it. ``make check-pin-order`` holds it to the pins of the placed "
        "database.",
        "Every signal pin is listed with the edge of the die that it sits on, its layer, the centre and size "
        "of its shape, and its order along that edge, counted from the west end of a horizontal edge and from "
        "the south end of a vertical one. The edges ``notch_north`` and ``notch_east`` are the two inner edges "
        f"of the notch. Positions may move by up to {TRACK_TOLERANCE_UM * 1000:.0f} nm along the edge from one "
        "run to the next, since detailed routing moves each signal pin onto the nearest track of its layer. The "
        "supply pins are the power grid's M9 straps (edge ``area``), one row for each strap, ordered from west "
        "to east. They lie on the top face of the block rather than on an edge, and do not move after the power "
        "grid is built.",
        f"The table holds {signal} signal pins and {supply} supply straps.",
    ]
    text = "\n\n".join(textwrap.fill(paragraph, 110) for paragraph in paragraphs)
    with open(path, "w") as handle:
        handle.write(f"""Renfrew-EQ pin order
====================

{text}

.. csv-table::
   :header: {", ".join(COLUMNS)}
   :widths: 14, 8, 10, 6, 6, 10, 10, 8, 8

{body}""")


def read_rst(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(".. csv-table::"))
    except StopIteration:
        raise TableError(f"{path}: no csv-table")
    header = None
    body = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if stripped.startswith(":header:"):
            header = [name.strip() for name in stripped[len(":header:"):].split(",")]
        elif stripped.startswith(":"):
            continue
        elif stripped:
            if not line.startswith("   "):
                break
            body.append(stripped)
    if header != COLUMNS:
        raise TableError(f"{path}: the table's columns are {header}, not {COLUMNS}")
    rows = []
    for number, values in enumerate(csv.reader(body), 1):
        if len(values) != len(COLUMNS):
            raise TableError(f"{path}: table row {number} has {len(values)} fields: {values}")
        rows.append(dict(zip(COLUMNS, values)))
    if not rows:
        raise TableError(f"{path}: the table is empty")
    return rows


def strap_key(entry):
    return (entry["pin"], entry["layer"], *(float(entry[field]) for field in COLUMNS[5:]))


def compare(table, database):
    misses = []
    committed = {}
    for entry in table:
        committed.setdefault(entry["edge"] == "area", []).append(entry)
    placed = {}
    for entry in database:
        placed.setdefault(entry["edge"] == "area", []).append(entry)

    # signal pins: the same pins, each on its edge and layer, in the same order, within the move onto tracks
    table_signal = {entry["pin"]: entry for entry in committed.get(False, [])}
    database_signal = {entry["pin"]: entry for entry in placed.get(False, [])}
    for name in sorted(set(database_signal) - set(table_signal)):
        misses.append(f"{name}: in the database, not in the table")
    for name in sorted(set(table_signal) - set(database_signal)):
        misses.append(f"{name}: in the table, not in the database")
    worst = 0.0
    for name in sorted(set(table_signal) & set(database_signal)):
        want = database_signal[name]
        have = table_signal[name]
        for field in ("direction", "edge", "layer", "order"):
            if have[field] != want[field]:
                misses.append(f"{name}: {field} {have[field]} in the table, {want[field]} in the database")
        along, across = ("x_um", "y_um") if want["edge"] in ("north", "south", "notch_north") else ("y_um", "x_um")
        shift = abs(float(have[along]) - float(want[along]))
        worst = max(worst, shift)
        if shift > TRACK_TOLERANCE_UM + 1e-6:
            misses.append(f"{name}: {shift * 1000:.0f} nm along the edge from the database")
        if abs(float(have[across]) - float(want[across])) > SUPPLY_TOLERANCE_UM / 2:
            misses.append(f"{name}: off the edge by {abs(float(have[across]) - float(want[across])) * 1000:.0f} nm")
        for field in ("width_um", "height_um"):
            if have[field] != want[field]:
                misses.append(f"{name}: {field} {have[field]} in the table, {want[field]} in the database")

    # supply straps: the same straps, unmoved
    table_supply = committed.get(True, [])
    database_supply = placed.get(True, [])
    if not database_supply:
        misses.append("the database has no supply straps: it must come from the power grid stage or later")
    else:
        unmatched = [strap_key(entry) for entry in database_supply]
        for entry in table_supply:
            key = strap_key(entry)
            match = next((other for other in unmatched if other[:2] == key[:2] and
                          all(abs(a - b) <= SUPPLY_TOLERANCE_UM for a, b in zip(other[2:], key[2:]))), None)
            if match is None:
                misses.append(f"{entry['pin']} strap at {entry['x_um']} {entry['y_um']}: in the table, not in the database")
            else:
                unmatched.remove(match)
        for key in unmatched:
            misses.append(f"{key[0]} strap at {key[2]:.3f} {key[3]:.3f}: in the database, not in the table")
    return misses, worst, len(table_signal), len(table_supply), len(database_supply)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--source", default="a final DEF")
    arguments = parser.parse_args()

    try:
        database = table_rows(*read_def(arguments.def_file))
        if arguments.mode == "write":
            write_rst(database, arguments.table, arguments.source)
            print(f"{arguments.table}: {len(database)} rows from {arguments.def_file}")
            return 0
        misses, worst, signal, supply, database_supply = compare(read_rst(arguments.table), database)
    except (OSError, TableError) as error:
        print(f"pin table: {error}")
        print("FAIL")
        return 1

    for miss in misses[:40]:
        print(miss)
    if len(misses) > 40:
        print(f"... and {len(misses) - 40} more")
    print(f"FIGURE pin_table_signal_pins {signal}")
    print(f"FIGURE pin_table_supply_straps {supply}")
    print(f"FIGURE pin_table_worst_shift_nm {worst * 1000:.0f}")
    print(f"FIGURE pin_table_misses {len(misses)}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
