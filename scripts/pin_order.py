#!/usr/bin/env python3
"""Pin order along the edges of the top, from its DEF, and its comparison with the committed copy."""

import argparse
import re
import sys
import textwrap

EDGES = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}

# Where the rectangle (x, y) of a pin lands for each placement orientation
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

INTRO = {
    "north": "The north edge faces ingress. It carries the arrivals and grants input by input, "
             "inputs 4t to 4t+3 above tile t, and the clock and the slot strobe near the centre.",
    "south": "The south edge faces the crossbar datapath. It carries the settings, output by "
             "output, outputs 4t to 4t+3 below tile t, and the crossbar load near the centre.",
    "west": "The west edge carries the resets, the AHB-Lite port, test and BIST. The ports of "
            "all 18 scan chains follow ``scan_en``, ``scan_in[k]`` beside ``scan_out[k]``.",
    "east": "These pins sit on the east edge.",
}


class DefError(Exception):
    pass


def statements(lines):
    """Yield the words of each statement of a DEF section, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END "):
            if words:
                raise DefError("statement not closed before " + line.strip())
            return
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        while ";" in words:
            end = words.index(";")
            yield words[:end]
            words = words[end + 1:]
    raise DefError("section not closed")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise DefError("expected a point at '" + " ".join(words[at:at + 4]) + "'")
    return int(words[at + 1]), int(words[at + 2])


def parse_pin(words):
    """Name, net, direction, use and ports of one pin; each port has its shapes and placement."""
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise DefError(pin["name"] + ": unexpected '" + words[at] + "'")
        key = words[at + 1]
        if key == "PORT" or (key in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if key == "PORT":
                at += 2
                continue
        if key == "NET":
            pin["net"] = words[at + 2]
            at += 3
        elif key == "DIRECTION":
            pin["direction"] = words[at + 2]
            at += 3
        elif key == "USE":
            pin["use"] = words[at + 2]
            at += 3
        elif key == "SPECIAL":
            at += 2
        elif key == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low = point(words, at)
            high = point(words, at + 4)
            port["shapes"].append((layer, low, high))
            at += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = point(words, at + 2)
            port["place"] = (origin, words[at + 6])
            at += 7
        elif key == "POLYGON":
            raise DefError(pin["name"] + ": polygon pins are not read")
        else:
            raise DefError(pin["name"] + ": unknown pin keyword " + key)
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DefError("the die area is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                for statement in statements(text):
                    if statement[0] != "-":
                        raise DefError("pin statement without a name: " + " ".join(statement[:6]))
                    pins.append(parse_pin(statement))
                break
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before the pins")
    if not pins:
        raise DefError("no PINS section")
    return units, die, pins


def pin_centre(pin):
    """Centre and layers of a signal pin, from the bounding box of its one port."""
    if len(pin["ports"]) != 1:
        raise DefError(pin["name"] + ": " + str(len(pin["ports"])) + " ports")
    port = pin["ports"][0]
    if port["place"] is None:
        raise DefError(pin["name"] + " is not placed")
    if not port["shapes"]:
        raise DefError(pin["name"] + " has no shape")
    (origin_x, origin_y), orientation = port["place"]
    if orientation not in ORIENTATIONS:
        raise DefError(pin["name"] + ": orientation " + orientation)
    turn = ORIENTATIONS[orientation]
    xs, ys, layers = [], [], []
    for layer, low, high in port["shapes"]:
        for corner in (low, high):
            x, y = turn(*corner)
            xs.append(origin_x + x)
            ys.append(origin_y + y)
        if layer not in layers:
            layers.append(layer)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, "/".join(layers)


def bus_split(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_numbers(names):
    """Input or output number of each bit of a bus that has a _valid bus beside it, such as arr_output."""
    widths = {}
    for name in names:
        bus, bit = bus_split(name)
        if bit is not None:
            widths[bus] = widths.get(bus, 0) + 1
    numbers = {}
    for name in names:
        bus, bit = bus_split(name)
        if bit is None or "_" not in bus:
            continue
        valid = bus.rsplit("_", 1)[0] + "_valid"
        if valid not in widths or widths[bus] % widths[valid]:
            continue
        numbers[name] = bit // (widths[bus] // widths[valid])
    return numbers


def edge_rows(units, die, pins):
    low_x, low_y, high_x, high_y = die
    rows = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        x, y, layer = pin_centre(pin)
        gaps = {"north": high_y - y, "south": y - low_y, "west": x - low_x, "east": high_x - x}
        edge = min(EDGES, key=lambda name: gaps[name])
        along = {"north": x - low_x, "south": x - low_x, "west": high_y - y, "east": high_y - y}[edge]
        rows[edge].append({
            "name": pin["name"],
            "direction": DIRECTIONS.get(pin["direction"], str(pin["direction"]).lower()),
            "layer": layer,
            "along": along / units,
            "x": x / units,
            "y": y / units,
        })
    for edge in EDGES:
        rows[edge].sort(key=lambda row: (row["along"], row["name"]))
    return rows, supplies


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def heading(text, mark):
    return [text, mark * len(text)]


def render(units, die, pins):
    rows, supplies = edge_rows(units, die, pins)
    numbers = port_numbers([pin["name"] for pin in pins])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    out = heading("Pin order, generated by scripts/pin_order.py from the top's final DEF", "-")
    counts = ["%d on the %s edge" % (len(rows[edge]), edge) for edge in EDGES if rows[edge]]
    if len(counts) > 1:
        counts[-1] = "and " + counts[-1]
    description = (
        "The tables list every signal pin of ``desna_sch`` along the edges of its %.3f um by %.3f um "
        "die, west to east on the north and south edges and north to south on the west edge. "
        "Positions are the centre of the pin's shape in um. *Along* counts from the west end of the "
        "north and south edges and from the north end of the west edge, and *Port* gives the input "
        "or output that a bit of a per-port bus belongs to. ``make pin-order-check`` fails when a "
        "new DEF no longer gives these tables." % (width, height))
    summary = ["Of the %d signal pins, there are %s." % (sum(len(rows[edge]) for edge in EDGES), ", ".join(counts)),
               "The east edge holds pins too, listed last." if rows["east"] else "No pin sits on the east edge."]
    if supplies:
        layers = sorted({shape[0] for pin in supplies for port in pin["ports"] for shape in port["shapes"]})
        summary.append("The supplies (%s) are straps on %s and are not listed."
                       % (", ".join("``%s``" % pin["name"] for pin in supplies), " and ".join(layers)))
    out += [""] + textwrap.wrap(description, 90) + [""] + textwrap.wrap(" ".join(summary), 90)
    for edge in EDGES:
        if not rows[edge]:
            continue
        out += [""] + heading(edge.capitalize() + " edge", "~") + [""] + textwrap.wrap(INTRO[edge], 90) + [""]
        lines = []
        for index, row in enumerate(rows[edge]):
            port = numbers.get(row["name"])
            lines.append([
                str(index + 1), "``%s``" % row["name"], row["direction"], row["layer"],
                "" if port is None else str(port),
                "%.3f" % row["along"], "%.3f" % row["x"], "%.3f" % row["y"],
            ])
        out += table(["No.", "Pin", "Dir", "Layer", "Port", "Along", "x", "y"], lines)
    return "\n".join(out) + "\n"


def write(arguments):
    units, die, pins = read_def(arguments.definition)
    text = render(units, die, pins)
    with open(arguments.out, "w") as out:
        out.write(text)
    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print("pin order: %d signal pins of %s written to %s" % (signals, arguments.definition, arguments.out))


def compare(arguments):
    texts = []
    for path in (arguments.generated, arguments.committed):
        with open(path) as text:
            texts.append(text.read().splitlines())
    generated, committed = texts
    for number, (new, old) in enumerate(zip(generated, committed), start=1):
        if new != old:
            print("pin order differs from %s at line %d:" % (arguments.committed, number))
            print("  committed: " + old)
            print("  new:       " + new)
            return 1
    if len(generated) != len(committed):
        number = min(len(generated), len(committed)) + 1
        longer = generated if len(generated) > len(committed) else committed
        print("pin order differs from %s at line %d, where %s ends:" % (
            arguments.committed, number,
            "the committed copy" if longer is generated else "the new pin order"))
        print("  " + longer[number - 1])
        return 1
    print("pin order matches %s (%d lines)" % (arguments.committed, len(committed)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the pin order of a DEF as reStructuredText")
    writer.add_argument("definition", help="the top's DEF")
    writer.add_argument("out", help="reStructuredText to write")
    checker = commands.add_parser("compare", help="compare a new pin order with the committed one")
    checker.add_argument("generated")
    checker.add_argument("committed")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
            return 0
        return compare(arguments)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("pin order: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
