import argparse
import collections
import decimal
import re
import sys

MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "TAPERRULE", "PROPERTY"}
SUPPLY_USES = {"power", "ground"}
SHOWN = 20


class FootprintError(Exception):
    pass


# LEF READING
# Every statement of the macro is read, and one that is not understood stops the check, so that a shape
# in an unexpected form can never pass as equal.
def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, word


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path))
        self.position = 0

    def fail(self, message):
        number = self.words[min(self.position, len(self.words) - 1)][0] if self.words else 0
        raise FootprintError(f"{self.path}:{number}: {message}")

    def peek(self):
        if self.position >= len(self.words):
            self.fail("the file ends early")
        return self.words[self.position][1]

    def next(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.next())
        self.next()
        if not words:
            self.fail("empty statement")
        return words

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                self.position -= 1
                self.fail(f"'{word}' expected, '{found}' found")


def number(reader, word):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        reader.fail(f"'{word}' is no number")


def shape(reader, layer, words):
    kind = words[0]
    if layer is None:
        reader.fail(f"{kind} before any LAYER")
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            reader.fail("RECT needs four coordinates")
        x1, y1, x2, y2 = (number(reader, value) for value in values)
        return (layer, "RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        if len(values) < 6 or len(values) % 2:
            reader.fail("POLYGON needs pairs of coordinates")
        return (layer, "POLYGON") + tuple(number(reader, value) for value in values)
    if kind == "VIA":
        return (layer, "VIA") + tuple(values)
    reader.fail(f"'{kind}' is not understood in a port or obstruction")


def shapes_until_end(reader):
    found = []
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if words[0] == "LAYER":
            if len(words) < 2:
                reader.fail("LAYER without a name")
            layer = words[1]
        elif words[0] == "CLASS":
            continue
        else:
            found.append(shape(reader, layer, words))
    reader.next()
    return found


def read_pin(reader, name):
    attributes = {}
    ports = []
    while True:
        word = reader.peek()
        if word == "END":
            reader.next()
            reader.expect(name)
            return attributes, sorted(tuple(sorted(port)) for port in ports)
        if word == "PORT":
            reader.next()
            ports.append(shapes_until_end(reader))
            continue
        words = reader.statement()
        if words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA"):
            key = words[0] if words[0] not in ("DIRECTION", "USE", "SHAPE") else words[0].lower()
            value = " ".join(words[1:])
            attributes[key] = value.lower() if key in ("direction", "use", "shape") else value
        else:
            reader.fail(f"'{words[0]}' is not understood in pin {name}")


def read_macro(reader, name):
    header = {}
    pins = {}
    obstructions = []
    while True:
        word = reader.peek()
        if word == "END":
            reader.next()
            reader.expect(name)
            return header, pins, sorted(obstructions)
        if word == "PIN":
            reader.next()
            pin = reader.next()
            if pin in pins:
                reader.fail(f"pin {pin} is given twice")
            pins[pin] = read_pin(reader, pin)
            continue
        if word == "OBS":
            reader.next()
            obstructions.extend(shapes_until_end(reader))
            continue
        words = reader.statement()
        if words[0] not in MACRO_STATEMENTS:
            reader.fail(f"'{words[0]}' is not understood in macro {name}")
        if words[0] in header and words[0] != "PROPERTY":
            reader.fail(f"{words[0]} is given twice in macro {name}")
        header[words[0]] = words[1:]


def read_lef(path, macro):
    reader = Reader(path)
    found = None
    while reader.position < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            body = read_macro(reader, name)
            if name == macro:
                if found:
                    reader.fail(f"macro {macro} is given twice")
                found = body
        elif word == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect("END", "UNITS")
        elif word == "END":
            reader.expect("LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.position -= 1
            reader.fail(f"'{word}' is not understood outside a macro")
    if found is None:
        raise FootprintError(f"{path}: no MACRO {macro}")
    header, pins, obstructions = found
    size = header.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        raise FootprintError(f"{path}: macro {macro} has no SIZE of the form W BY H")
    if not pins:
        raise FootprintError(f"{path}: macro {macro} has no pin")
    return header, pins, obstructions


# COMPARISON
def text(values):
    return " ".join(format(value.normalize(), "f") if isinstance(value, decimal.Decimal) else str(value)
                    for value in values)


def extent(item):
    return (item[0], item[1], item[4] - item[2], item[5] - item[3]) if item[1] == "RECT" else item


def pin_difference(name, reference, candidate):
    (reference_attributes, reference_ports), (attributes, ports) = reference, candidate
    for key in sorted(set(reference_attributes) | set(attributes)):
        if reference_attributes.get(key) != attributes.get(key):
            return "attribute", (f"pin {name}: {key} {attributes.get(key, 'not given')}, "
                                 f"reference {reference_attributes.get(key, 'not given')}")
    if ports == reference_ports:
        return None, None
    shapes = sorted(item for port in ports for item in port)
    reference_shapes = sorted(item for port in reference_ports for item in port)
    layers = sorted({item[0] for item in shapes})
    reference_layers = sorted({item[0] for item in reference_shapes})
    if layers != reference_layers:
        return "layer", f"pin {name}: on {' '.join(layers)}, reference on {' '.join(reference_layers)}"
    if len(ports) != len(reference_ports):
        return "shapes", f"pin {name}: {len(ports)} ports, reference {len(reference_ports)}"
    if len(shapes) != len(reference_shapes):
        return "shapes", f"pin {name}: {len(shapes)} shapes, reference {len(reference_shapes)}"
    first = next((index for index, (item, reference_item) in enumerate(zip(shapes, reference_shapes))
                  if item != reference_item), None)
    if first is None:
        return "shapes", f"pin {name}: the reference's shapes in other ports"
    kind = "moved" if sorted(map(extent, shapes)) == sorted(map(extent, reference_shapes)) else "reshaped"
    return kind, f"pin {name} {kind}: {text(shapes[first])}, reference {text(reference_shapes[first])}"


def compare(reference, candidate):
    reference_header, reference_pins, reference_obstructions = reference
    header, pins, obstructions = candidate
    failures = []
    kinds = collections.Counter()

    # Outline and macro statements
    for key in sorted(set(reference_header) | set(header)):
        if reference_header.get(key) != header.get(key):
            failures.append(f"macro {key} {' '.join(header.get(key, ['not given']))}, "
                            f"reference {' '.join(reference_header.get(key, ['not given']))}")
            kinds["outline"] += 1
    if obstructions != reference_obstructions:
        failures.append(f"obstructions: {len(obstructions)} shapes on {' '.join(sorted({item[0] for item in obstructions}))}, "
                        f"reference {len(reference_obstructions)} on "
                        f"{' '.join(sorted({item[0] for item in reference_obstructions}))}")
        kinds["obstructions"] += 1

    # Pins by name
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name} of the reference is missing")
        kinds["missing"] += 1
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name} is not in the reference")
        kinds["extra"] += 1
    for name in sorted(set(pins) & set(reference_pins)):
        kind, message = pin_difference(name, reference_pins[name], pins[name])
        if kind:
            failures.append(message)
            kinds[kind] += 1
    return failures, kinds


def summary(label, path, lef):
    header, pins, obstructions = lef
    supplies = sorted(name for name, (attributes, _) in pins.items() if attributes.get("use") in SUPPLY_USES)
    shapes = sum(len(port) for _, ports in pins.values() for port in ports)
    width, _, height = header["SIZE"]
    print(f"HANDOFF FOOTPRINT: {label} {path}: {len(pins)} pins ({len(pins) - len(supplies)} signal, "
          f"supplies {' '.join(supplies) or 'none'}), {shapes} pin shapes, die {width} x {height} um, "
          f"{len(obstructions)} obstruction shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="ilex_epu")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference, arguments.macro)
        candidate = read_lef(arguments.lef, arguments.macro)
    except (OSError, FootprintError) as error:
        print(f"HANDOFF FOOTPRINT FAIL {error}")
        sys.exit(1)

    summary("reference", arguments.reference, reference)
    summary("LEF", arguments.lef, candidate)
    failures, kinds = compare(reference, candidate)
    differing = sum(kinds[kind] for kind in ("attribute", "layer", "shapes", "moved", "reshaped"))
    print(f"HANDOFF FOOTPRINT: {differing} of {len(reference[1])} reference pins differ, "
          f"{kinds['missing']} missing, {kinds['extra']} added "
          f"({kinds['moved']} moved, {kinds['reshaped']} reshaped, {kinds['layer']} on another layer, "
          f"{kinds['shapes']} with other shape counts, {kinds['attribute']} with other attributes)")
    for failure in failures[:SHOWN]:
        print(f"HANDOFF FOOTPRINT FAIL {failure}")
    if len(failures) > SHOWN:
        print(f"HANDOFF FOOTPRINT FAIL {len(failures) - SHOWN} more")
    if failures:
        sys.exit(1)
    print("HANDOFF FOOTPRINT PASS every pin and supply, the outline and the obstructions equal the reference")


if __name__ == "__main__":
    main()
