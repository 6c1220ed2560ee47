#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

EDGES = ("west", "north", "east", "south")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SUPPLY_USES = ("POWER", "GROUND")


class ParseError(Exception):
    pass


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ORIENTATIONS
# DEF pin shapes are given relative to the pin's placement point.
def orient(x, y, orientation):
    table = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in table:
        raise ParseError(f"unknown orientation {orientation}")
    return table[orientation]


# DEF
def read_def(path):
    units = None
    die = None
    pins = []
    inside = False
    declared = None
    statement = []
    with opener(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [(int(a), int(b)) for a, b in POINT.findall(line)]
                    if len(points) < 2:
                        raise ParseError(f"line {number}: DIEAREA not understood")
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement and statement[-1].endswith(";"):
                pins.append(def_pin(statement, number))
                statement = []
        else:
            if inside:
                raise ParseError("PINS section has no END PINS")
    if units is None or die is None:
        raise ParseError("no UNITS DISTANCE MICRONS or DIEAREA before the pins")
    if declared is None:
        raise ParseError("no PINS section")
    if statement:
        raise ParseError("pin statement without its closing semicolon")
    if len(pins) != declared:
        raise ParseError(f"PINS declares {declared} pins, {len(pins)} read")
    scale = 1.0 / units
    for pin in pins:
        pin["rects"] = [tuple(v * scale for v in rect) for rect in pin["rects"]]
    die = tuple(v * scale for v in die)
    return die, pins


def def_pin(words, number):
    text = " ".join(words).rstrip(";").strip()
    if not text.startswith("- "):
        raise ParseError(f"line {number}: pin statement does not start with '-'")
    parts = [part.strip() for part in text[2:].split(" + ")]
    name = parts[0].split()[0]
    use = "SIGNAL"
    ports = [[]]
    for part in parts[1:]:
        keyword = part.split()[0]
        if keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword in ("LAYER", "POLYGON"):
            corners = [(int(a), int(b)) for a, b in POINT.findall(part)]
            if len(corners) < 2 or (keyword == "LAYER" and len(corners) != 2):
                raise ParseError(f"line {number}: pin {name} shape not understood: {part}")
            ports[-1].append(("shape", part.split()[1], corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            found = POINT.search(part)
            tail = part[found.end():].split() if found else []
            if not found or not tail:
                raise ParseError(f"line {number}: pin {name} placement not understood: {part}")
            ports[-1].append(("place", (int(found.group(1)), int(found.group(2))), tail[0]))
        elif keyword == "USE":
            use = part.split()[1]
        elif keyword in ("NET", "DIRECTION", "SPECIAL") or keyword.startswith("ANTENNA"):
            continue
        else:
            raise ParseError(f"line {number}: pin {name} has '{keyword}', which is not read")

    rects = []
    layers = []
    for port in ports:
        placement = [item for item in port if item[0] == "place"]
        shapes = [item for item in port if item[0] == "shape"]
        if shapes and not placement:
            raise ParseError(f"line {number}: pin {name} has a shape that is not placed")
        if not shapes:
            continue
        (origin_x, origin_y), orientation = placement[-1][1], placement[-1][2]
        for _, layer, corners in shapes:
            moved = [orient(x, y, orientation) for x, y in corners]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
            layers.append(layer)
    if not rects:
        raise ParseError(f"line {number}: pin {name} has no placed shape")
    return {"name": name, "use": use, "rects": rects, "layers": layers}


# LEF
def read_lef(path, macro_name):
    size = None
    pins = []
    macro = None
    pin = None
    in_port = False
    layer = None
    with opener(path) as stream:
        lines = list(enumerate(stream, 1))
    for number, line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and (macro_name is None or words[1] == macro_name):
                macro = words[1]
            continue
        keyword = words[0]
        if pin is None:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": [], "layers": []}
            elif keyword == "END" and words[1:2] == [macro]:
                break
            elif keyword == "OBS":
                pin = {"skip": True}
            continue
        if pin.get("skip"):
            if keyword == "END" and len(words) == 1:
                pin = None
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [w for w in words[1:] if w != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"line {number}: pin {pin['name']} RECT not understood")
                x1, y1, x2, y2 = (float(v) for v in values)
                pin["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                pin["layers"].append(layer)
            elif keyword == "END":
                in_port = False
            elif keyword not in ("POLYGON", "VIA", "WIDTH", "CLASS"):
                raise ParseError(f"line {number}: pin {pin['name']} port has '{keyword}', which is not read")
            continue
        if keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "END":
            if words[1:2] != [pin["name"]]:
                raise ParseError(f"line {number}: END {' '.join(words[1:2])} inside pin {pin['name']}")
            if not pin["rects"]:
                raise ParseError(f"line {number}: pin {pin['name']} has no RECT")
            pins.append(pin)
            pin = None
        elif keyword not in ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY") and not keyword.startswith("ANTENNA"):
            raise ParseError(f"line {number}: pin {pin['name']} has '{keyword}', which is not read")
    if macro is None:
        raise ParseError("no MACRO" + (f" {macro_name}" if macro_name else ""))
    if size is None:
        raise ParseError(f"macro {macro} has no SIZE")
    if pin is not None:
        raise ParseError("file ends inside a pin")
    return (0.0, 0.0, size[0], size[1]), pins


# EDGES
def edge_of(rect, die, tolerance):
    left, bottom, right, top = die
    x1, y1, x2, y2 = rect
    touches = []
    if abs(x1 - left) <= tolerance:
        touches.append("west")
    if abs(x2 - right) <= tolerance:
        touches.append("east")
    if abs(y2 - top) <= tolerance:
        touches.append("north")
    if abs(y1 - bottom) <= tolerance:
        touches.append("south")
    return touches[0] if len(touches) == 1 else None


def bus_label(base, bits):
    if bits == [None]:
        return base
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return f"{base}[{','.join(reversed(runs))}]"


def signal_rows(die, pins, tolerance):
    groups = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        found = BIT.match(pin["name"])
        base, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        for rect, layer in zip(pin["rects"], pin["layers"]):
            edge = edge_of(rect, die, tolerance)
            if edge is None:
                raise ParseError(f"pin {pin['name']} on {layer} lies on no single edge of the outline")
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            group = groups.setdefault((edge, base, layer), {"bits": set(), "along": []})
            group["bits"].add(bit)
            group["along"].append(along)
    rows = []
    for (edge, base, layer), group in groups.items():
        bits = sorted(group["bits"], key=lambda b: -1 if b is None else b)
        low = min(group["along"])
        rows.append((EDGES.index(edge), low, edge, bus_label(base, bits), layer, len(group["bits"]),
                     low, max(group["along"])))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer in sorted(set(pin["layers"])):
            rects = [r for r, l in zip(pin["rects"], pin["layers"]) if l == layer]
            vertical = all((r[3] - r[1]) > (r[2] - r[0]) for r in rects)
            centres = sorted(((r[0] + r[2]) / 2 if vertical else (r[1] + r[3]) / 2) for r in rects)
            widths = sorted({round((r[2] - r[0]) if vertical else (r[3] - r[1]), 4) for r in rects})
            steps = sorted({round(b - a, 4) for a, b in zip(centres, centres[1:])})
            span = (min(r[1] for r in rects), max(r[3] for r in rects)) if vertical else \
                   (min(r[0] for r in rects), max(r[2] for r in rects))
            rows.append((pin["name"], layer, "vertical" if vertical else "horizontal", len(rects),
                         "/".join(f"{w:g}" for w in widths), "/".join(f"{s:g}" for s in steps) or "-",
                         centres[0], centres[-1], span))
    return rows


# OUTPUT
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tables of a block from its DEF or LEF, in reStructuredText.")
    parser.add_argument("layout", help="DEF or LEF of the block (.gz allowed)")
    parser.add_argument("--macro", help="macro to read from a LEF, by default the first")
    parser.add_argument("--tolerance", type=float, default=0.001, help="distance from the outline that still counts as on it (um)")
    parser.add_argument("--tables", choices=("signals", "supplies", "both"), default="both")
    parser.add_argument("--out", help="file to write, standard output by default")
    args = parser.parse_args()

    try:
        stem = args.layout[:-3] if args.layout.endswith(".gz") else args.layout
        if stem.endswith(".def"):
            die, pins = read_def(args.layout)
        elif stem.endswith(".lef"):
            die, pins = read_lef(args.layout, args.macro)
        else:
            raise ParseError("the file name must end in .def or .lef")
        signals = signal_rows(die, pins, args.tolerance)
        supplies = supply_rows(pins)
        if not signals:
            raise ParseError("no signal pins")
    except (OSError, EOFError, ValueError, IndexError, UnicodeDecodeError, ParseError) as error:
        print(f"pin_table: {args.layout}: {error}", file=sys.stderr)
        return 1

    signal_table = list_table(
        ("edge", "pins", "layer", "count", "from (µm)", "to (µm)"),
        [(edge, f"``{label}``", layer, count, f"{low:.3f}", f"{high:.3f}")
         for edge, label, layer, count, low, high in signals])
    supply_table = ""
    if supplies:
        supply_table = list_table(
            ("net", "layer", "direction", "straps", "width (µm)", "pitch (µm)", "first centre (µm)", "last centre (µm)", "extent (µm)"),
            [(name, layer, direction, count, width, pitch, f"{first:.3f}", f"{last:.3f}", f"{span[0]:.3f} to {span[1]:.3f}")
             for name, layer, direction, count, width, pitch, first, last, span in supplies])
    if args.tables == "signals":
        text = signal_table
    elif args.tables == "supplies":
        if not supplies:
            print(f"pin_table: {args.layout}: no supply pins", file=sys.stderr)
            return 1
        text = supply_table
    else:
        text = signal_table + ("\n" + supply_table if supply_table else "")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
