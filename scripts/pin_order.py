#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import textwrap

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")

# Orientation of a pin's shapes about its placement point, as in DEF.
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


def number(token, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{what}: cannot read '{token}' as a number")


def statements(lines):
    """Yield the DEF statements between PINS and END PINS as token lists."""
    tokens = []
    for line in lines:
        if line.strip() == "END PINS":
            if tokens:
                raise DefError("PINS section ends inside a statement")
            return
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise DefError("no END PINS")


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unexpected statement in PINS: {' '.join(tokens[:6])}")
    name = tokens[1]
    pin = {"name": name, "use": "SIGNAL", "shapes": [], "place": None}
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        arguments = tokens[position + 2:]
        if keyword == "USE":
            pin["use"] = arguments[0] if arguments else ""
        elif keyword == "LAYER":
            if len(arguments) < 9 or arguments[1] != "(" or arguments[4] != ")" \
                    or arguments[5] != "(" or arguments[8] != ")":
                raise DefError(f"pin {name}: cannot read its LAYER shape")
            layer = arguments[0]
            corners = [number(arguments[i], f"pin {name} shape") for i in (2, 3, 6, 7)]
            pin["shapes"].append((layer, corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) < 5 or arguments[0] != "(" or arguments[3] != ")":
                raise DefError(f"pin {name}: cannot read its placement")
            x = number(arguments[1], f"pin {name} placement")
            y = number(arguments[2], f"pin {name} placement")
            orientation = arguments[4]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {name}: unknown orientation '{orientation}'")
            pin["place"] = (x, y, orientation)
        position += 2
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], "UNITS")
            elif words[:1] == ["DIEAREA"]:
                values = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(values) != 2:
                    raise DefError("DIEAREA is not a rectangle of two corners")
                (x0, y0), (x1, y1) = values
                die = [number(v, "DIEAREA") for v in (x0, y0, x1, y1)]
            elif words[:1] == ["PINS"]:
                declared = number(words[1], "PINS count")
                pins = [parse_pin(tokens) for tokens in statements(stream)]
                break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    if declared is None:
        raise DefError("no PINS section")
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def place_pin(pin, die, units):
    """Return (edge, offset in um, layer) of a signal pin."""
    name = pin["name"]
    if pin["place"] is None:
        raise DefError(f"pin {name} has no placement")
    if len(pin["shapes"]) != 1:
        raise DefError(f"pin {name} has {len(pin['shapes'])} shapes, not one")
    layer, (ax, ay, bx, by) = pin["shapes"][0]
    x, y, orientation = pin["place"]
    turn = ORIENTATIONS[orientation]
    corners = [turn(ax, ay), turn(bx, by)]
    left = x + min(c[0] for c in corners)
    right = x + max(c[0] for c in corners)
    bottom = y + min(c[1] for c in corners)
    top = y + max(c[1] for c in corners)
    die_left, die_bottom, die_right, die_top = die
    if left < die_left or right > die_right or bottom < die_bottom or top > die_top:
        raise DefError(f"pin {name} leaves the die")
    touched = [edge for edge, on in zip(EDGES, (left == die_left, bottom == die_bottom,
                                                 right == die_right, top == die_top)) if on]
    if not touched:
        raise DefError(f"pin {name} is on no edge (at {(left + right) / 2 / units:.3f}, "
                       f"{(bottom + top) / 2 / units:.3f} um)")
    if len(touched) > 1:
        raise DefError(f"pin {name} sits in a corner, on the {' and '.join(touched)} edges")
    edge = touched[0]
    if edge in ("west", "east"):
        offset = (bottom + top) / 2 - die_bottom
    else:
        offset = (left + right) / 2 - die_left
    return edge, offset / units, layer


def table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin order of a DEF as a reStructuredText table.")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="name of the layout run, for the header")
    parser.add_argument("--output", "-o", help="file to write; default standard output")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
        supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
        placed = [(pin["name"], *place_pin(pin, die, units)) for pin in signals]
    except (DefError, OSError) as error:
        print(f"pin_order: {args.def_file}: {error}", file=sys.stderr)
        return 1

    with open(args.def_file, "rb") as stream:
        digest = hashlib.sha256()
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    rows = []
    counts = []
    for edge in EDGES:
        on_edge = sorted((p for p in placed if p[1] == edge), key=lambda p: (p[2], p[0]))
        counts.append(f"{len(on_edge)} on the {edge} edge")
        for order, (name, _, offset, layer) in enumerate(on_edge, 1):
            rows.append((edge, order, name, layer, f"{offset:.3f}"))

    title = "dscd pin order"
    paragraph = (
        f"The die is {width:.2f} x {height:.2f} um. Offsets are in um from the south end of "
        "the west and east edges and from the west end of the south and north edges, to the "
        f"centre of each pin. There are {len(placed)} signal pins: "
        f"{', '.join(counts[:-1])} and {counts[-1]}.")
    if supplies:
        names = " and ".join(pin["name"] for pin in supplies)
        layers = "/".join(sorted({shape[0] for pin in supplies for shape in pin["shapes"]}))
        shapes = sum(len(pin["shapes"]) for pin in supplies)
        paragraph += (f" The supply pins {names} are {shapes} straps on {layers} over the die "
                      "and stand on no edge.")
    text = [
        title,
        "=" * len(title),
        "",
        "This file is generated by scripts/pin_order.py (make pin-order) from the final DEF of",
        f"layout {args.run} (sha256 {digest.hexdigest()[:12]}). Do not edit it by hand.",
        "",
    ] + textwrap.wrap(paragraph, 90)
    text += [""] + table(rows, ("Edge", "Order", "Pin", "Layer", "Offset (um)")) + [""]

    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(text))
    else:
        sys.stdout.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
