#!/usr/bin/env python3
import argparse
import os
import re
import sys
from fractions import Fraction

SIDES = ("north", "south", "east", "west")
COLUMNS = ("port", "direction", "layer", "side", "x_um", "y_um", "lane")

# DEF orientation of a pin: its shapes are given about the placed point in the N orientation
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


class DefError(Exception):
    pass


# DEF READING
def def_tokens(path):
    """Units, die box and the tokens of the PINS section; reading stops at its end."""
    units = None
    die = None
    design = None
    tokens = []
    in_pins = False
    complete = False
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    complete = True
                    break
                tokens.extend(line.split())
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                in_pins = True
    if not complete:
        raise DefError("%s has no complete PINS section" % path)
    if units is None or die is None:
        raise DefError("%s has no UNITS DISTANCE MICRONS or DIEAREA" % path)
    return design, units, die, tokens


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError("point expected near '%s'" % " ".join(tokens[index:index + 6]))
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def skip_options(tokens, index):
    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def parse_pin(tokens):
    """One pin statement (tokens between '-' and ';') as name, direction, use and its ports."""
    pin = {"name": tokens[0], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index]
        elif keyword == "USE":
            pin["use"] = tokens[index]
        elif keyword == "LAYER":
            layer = tokens[index]
            index = skip_options(tokens, index + 1)
            x1, y1, index = point(tokens, index)
            x2, y2, index = point(tokens, index)
            port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index = skip_options(tokens, index + 1)
            xs, ys = [], []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = point(tokens, index)
                xs.append(x)
                ys.append(y)
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, index = point(tokens, index)
            port["place"] = (x, y, tokens[index])
    return pin


def read_pins(path):
    design, units, die, tokens = def_tokens(path)
    pins = []
    statement = None
    for token in tokens:
        if statement is None:
            if token == "-":
                statement = []
            continue
        if token == ";":
            pins.append(parse_pin(statement))
            statement = None
        else:
            statement.append(token)
    return design, units, die, pins


# PIN TABLE
def micron_text(dbu2, units):
    """A doubled DEF coordinate in microns, exact, with at least three decimals."""
    value = Fraction(dbu2, 2 * units)
    digits = 3
    while (value * 10 ** digits).denominator != 1:
        digits += 1
    scaled = int(value * 10 ** digits)
    sign = "-" if scaled < 0 else ""
    whole, fraction = divmod(abs(scaled), 10 ** digits)
    return "%s%d.%0*d" % (sign, whole, digits, fraction)


def pin_rows(path):
    design, units, die, pins = read_pins(path)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        ports = [port for port in pin["ports"] if port["shapes"]]
        if len(ports) != 1 or len(ports[0]["shapes"]) != 1:
            raise DefError("%s: pin %s has %d shapes in %d ports, the table takes exactly one"
                           % (path, pin["name"], sum(len(p["shapes"]) for p in ports), len(ports)))
        port = ports[0]
        if port["place"] is None:
            raise DefError("%s: pin %s is not placed" % (path, pin["name"]))
        layer, x1, y1, x2, y2 = port["shapes"][0]
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise DefError("%s: pin %s has orientation %s" % (path, pin["name"], orientation))

        # doubled coordinates keep the centre of an odd-sized shape exact
        dx, dy = ORIENTATIONS[orientation](x1 + x2, y1 + y2)
        x_centre = 2 * x + dx
        y_centre = 2 * y + dy
        distance = {
            "west": x_centre - 2 * die[0],
            "east": 2 * die[2] - x_centre,
            "south": y_centre - 2 * die[1],
            "north": 2 * die[3] - y_centre,
        }
        side = min(SIDES, key=lambda name: distance[name])
        along = x_centre if side in ("north", "south") else y_centre
        rows.append({
            "port": pin["name"],
            "direction": pin["direction"].lower(),
            "layer": layer,
            "side": side,
            "x2": x_centre,
            "y2": y_centre,
            "along": along,
        })

    # Lanes count west to east on north and south, south to north on east and west, on each side apart.
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"], row["x2"], row["y2"], row["port"]))
    lane = {}
    for row in rows:
        row["lane"] = lane.get(row["side"], 0)
        lane[row["side"]] = row["lane"] + 1
        row["x_um"] = micron_text(row["x2"], units)
        row["y_um"] = micron_text(row["y2"], units)
    return design, rows


def table_text(path, target):
    design, rows = pin_rows(path)
    if not rows:
        raise DefError("%s has no signal pins" % path)
    lines = ["# Generated by flow/pin_order.py from the final DEF of %s with make %s; do not edit." % (design, target),
             "\t".join(COLUMNS)]
    for row in rows:
        lines.append("\t".join(str(row[column]) for column in COLUMNS))
    return "\n".join(lines) + "\n"


def write_table(def_path, out_path, target):
    text = table_text(def_path, target)
    directory = os.path.dirname(os.path.abspath(out_path))
    os.makedirs(directory, exist_ok=True)
    partial = out_path + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, out_path)
    finally:
        if os.path.exists(partial):
            os.remove(partial)
    return text


def main():
    parser = argparse.ArgumentParser(description="pin order table of a level from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", required=True, help="make target named in the table's first line")
    args = parser.parse_args()
    try:
        text = write_table(args.def_file, args.out, args.target)
    except (OSError, DefError, ValueError, IndexError) as error:
        sys.exit("pin_order: %s" % error)
    print("pin_order: %d pins from %s in %s" % (text.count("\n") - 2, args.def_file, args.out))


if __name__ == "__main__":
    main()
