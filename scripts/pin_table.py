#!/usr/bin/env python3
"""Write the pin table of a block from its abstract LEF, one CSV row a pin."""

import argparse
import csv
import io
import sys

COLUMNS = ("pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um", "height_um")
EDGES = ("north", "east", "south", "west")
SUPPLY = ("POWER", "GROUND")

# edges are compared in tenths of a nanometre, finer than any LEF database unit here
SCALE = 10000


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def tokens(path):
    """Words of a LEF file without comments, with the line of each."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            quoted = False
            for index, char in enumerate(line):
                if char == '"':
                    quoted = not quoted
                elif char == "#" and not quoted:
                    line = line[:index]
                    break
            for word in line.replace(";", " ; ").split():
                yield word, number


def statement(stream):
    """Rest of a statement up to its semicolon."""
    words = []
    for word, _ in stream:
        if word == ";":
            return words
        words.append(word)
    raise SystemExit("error: the LEF ends inside a statement")


def skip_block(stream, name):
    """Skip to END NAME, for a section that the table does not read."""
    previous = None
    for word, _ in stream:
        if previous == "END" and word == name:
            return
        previous = word
    raise SystemExit(f"error: the LEF ends inside {name}")


def skip_section(stream, name):
    """Skip to the bare END of an OBS or DENSITY section."""
    for word, _ in stream:
        if word == "END":
            return
    raise SystemExit(f"error: the LEF ends inside {name}")


def read_port(stream, pin, origin):
    layer = None
    for word, line in stream:
        if word == "END":
            return
        words = statement(stream)
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if words and words[0] == "MASK":
                words = words[2:]
            if word == "RECT" and words and words[0] == "ITERATE":
                raise SystemExit(f"error: line {line}: RECT ITERATE in pin {pin.name} is not read")
            values = [float(value) for value in words]
            xs = [value + origin[0] for value in values[0::2]]
            ys = [value + origin[1] for value in values[1::2]]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    raise SystemExit(f"error: the LEF ends inside a port of pin {pin.name}")


def read_pin(stream, name, origin):
    pin = Pin(name)
    for word, _ in stream:
        if word == "END":
            end = next(stream, (None, None))[0]
            if end != name:
                raise SystemExit(f"error: pin {name} ends as {end}")
            return pin
        if word == "PORT":
            read_port(stream, pin, origin)
            continue
        words = statement(stream)
        if word == "DIRECTION":
            pin.direction = words[0]
        elif word == "USE":
            pin.use = words[0]
    raise SystemExit(f"error: the LEF ends inside pin {name}")


def read_macro(path, macro):
    """Size and pins of one macro."""
    stream = tokens(path)
    for word, _ in stream:
        if word == "PROPERTYDEFINITIONS":
            skip_block(stream, "PROPERTYDEFINITIONS")
        elif word == "MACRO":
            name = next(stream, (None, None))[0]
            if name == macro:
                break
            skip_block(stream, name)
    else:
        raise SystemExit(f"error: {path} has no MACRO {macro}")

    size = None
    origin = (0.0, 0.0)
    pins = []
    for word, _ in stream:
        if word == "END":
            end = next(stream, (None, None))[0]
            if end != macro:
                raise SystemExit(f"error: MACRO {macro} ends as {end}")
            break
        if word == "PIN":
            pin_name = next(stream, (None, None))[0]
            pins.append(read_pin(stream, pin_name, origin))
        elif word in ("OBS", "DENSITY"):
            skip_section(stream, word)
        else:
            words = statement(stream)
            if word == "SIZE":
                size = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                origin = (float(words[0]), float(words[1]))
    else:
        raise SystemExit(f"error: MACRO {macro} has no END")
    if size is None:
        raise SystemExit(f"error: MACRO {macro} has no SIZE")
    return size, pins


def edges_touched(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = round(size[0] * SCALE), round(size[1] * SCALE)
    touched = set()
    if round(y1 * SCALE) >= height:
        touched.add("north")
    if round(x1 * SCALE) >= width:
        touched.add("east")
    if round(y0 * SCALE) <= 0:
        touched.add("south")
    if round(x0 * SCALE) <= 0:
        touched.add("west")
    return touched


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def pin_row(pin, size):
    if not pin.shapes:
        raise SystemExit(f"error: pin {pin.name} has no shape")
    layers = sorted({shape[0] for shape in pin.shapes}, key=lambda layer: (len(layer), layer))
    touched = set()
    for shape in pin.shapes:
        touched |= edges_touched(shape, size)
    if not touched:
        raise SystemExit(f"error: pin {pin.name} is not on an edge of the macro")
    edges = [edge for edge in EDGES if edge in touched]
    row = {"pin": pin.name, "direction": pin.direction, "use": pin.use,
           "edge": " ".join(edges), "layer": " ".join(layers)}

    # A supply pin spreads over the edges and has no one place.
    if pin.use in SUPPLY:
        return row
    if len(edges) > 1:
        raise SystemExit(f"error: pin {pin.name} lies on the {' and '.join(edges)} edges")
    x0 = min(shape[1] for shape in pin.shapes)
    y0 = min(shape[2] for shape in pin.shapes)
    x1 = max(shape[3] for shape in pin.shapes)
    y1 = max(shape[4] for shape in pin.shapes)
    row.update(x_um=number((x0 + x1) / 2), y_um=number((y0 + y1) / 2),
               width_um=number(x1 - x0), height_um=number(y1 - y0))
    return row


def order(row):
    """Signal pins edge by edge, along each edge, and supply pins last."""
    if row["use"] in SUPPLY:
        return (len(EDGES), 0.0, row["pin"])
    edge = EDGES.index(row["edge"])
    along = float(row["x_um"]) if row["edge"] in ("north", "south") else float(row["y_um"])
    return (edge, along, row["pin"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="iwa")
    parser.add_argument("-o", "--output", help="CSV file, written only if every pin is placed (default: stdout)")
    args = parser.parse_args()

    size, pins = read_macro(args.lef, args.macro)
    if not pins:
        raise SystemExit(f"error: MACRO {args.macro} has no pins")
    rows = sorted((pin_row(pin, size) for pin in pins), key=order)

    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())
    print(f"{args.macro}: {len(rows)} pins, {size[0]} x {size[1]} um", file=sys.stderr)


if __name__ == "__main__":
    main()
