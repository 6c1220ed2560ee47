import argparse
import re
import sys

LABEL_DATATYPE = 2
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
BOUNDARY = (100, 0)
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);")


class ViewError(Exception):
    pass


# NETLIST PORTS

def netlist_ports(path, top="ilex_epu"):
    """{bit name: direction} of the top module, from its header and port declarations."""
    header = None
    ports = {}
    names = []
    with open(path) as netlist:
        text = ""
        for line in netlist:
            if line.lstrip().startswith("//"):
                continue
            if header is None:
                text += line
                match = re.search(r"\bmodule\s+(\S+)\s*\(([^)]*)\)\s*;", text, re.S)
                if match:
                    if match.group(1) != top:
                        raise ViewError(f"{path}: first module is {match.group(1)}, not {top}")
                    header = [name.strip() for name in match.group(2).split(",") if name.strip()]
                continue
            match = DECLARATION.match(line)
            if not match:
                if line.strip():
                    break
                continue
            direction, msb, lsb, declared = match.groups()
            for name in (name.strip() for name in declared.split(",")):
                names.append(name)
                if msb is None:
                    ports[name] = direction
                    continue
                step = -1 if int(msb) >= int(lsb) else 1
                for index in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{index}]"] = direction
    if header is None:
        raise ViewError(f"{path}: no module header of {top}")
    if sorted(header) != sorted(names):
        missing = sorted(set(header) ^ set(names))
        raise ViewError(f"{path}: header and declarations of {top} differ in {missing[:5]}")
    return ports, header


# LEF PINS

def lef_pins(path, macro="ilex_epu"):
    """{pin: (direction, use, [(layer, x1, y1, x2, y2)])}, the die size and the obstruction layers."""
    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ViewError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = ["", "", []]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.append(layer)
            elif words[0] == "RECT" and pin:
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise ViewError(f"{path}:{number}: unreadable RECT") from None
                pins[pin][2].append((layer,) + box)
    if size is None:
        raise ViewError(f"{path}: no MACRO {macro} with a SIZE")
    return {name: tuple(value) for name, value in pins.items()}, size, obstructions


def edge(box, size):
    layer, x1, y1, x2, y2 = box
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 0.5 else "inside"


# GDS LABELS

def gds_labels(path, top="ilex_epu"):
    """{label: set of metal names} of the top cell's text on the label datatype."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ViewError(f"{path}: no cell {top}")
    metals = {number: name for name, number in GDS_LAYERS.items()}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer not in metals:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, set()).add(metals[info.layer])
    return labels


# LEF ABSTRACT
# Only the routing layers are blocked. The implant layers say nothing to the top's router, and M9 stays open
# for the top's straps onto the supply pins.
def write_lef(source, target, blocked):
    with open(source) as lef:
        lines = lef.readlines()
    kept = []
    in_obstruction = False
    skip = False
    found = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            skip = words[1] not in blocked
            if not skip:
                found.add(words[1])
        if in_obstruction and skip and words[:1] in (["LAYER"], ["RECT"], ["POLYGON"]):
            continue
        if line.startswith("# generated-by"):
            continue
        kept.append(line)
    if found != set(blocked):
        raise ViewError(f"{source}: obstructions on {sorted(found)}, expected {blocked}")
    with open(target, "w") as lef:
        lef.write("# Abstract of ilex_epu, written by make handoff from the routed layout\n")
        lef.writelines(kept)


# GDS MERGE
# The kit's SRAM macros come as LEF only and are empty cells in the flow's GDS. Each gets its outline and its
# pin shapes and labels from its LEF, so that the top's checks see the pins. Obstructions are left out, since
# a drawn obstruction would join every pin of its layer.
def write_gds(source, target, tech_lef, macro_lefs):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    filled = []
    for macro_lef in macro_lefs:
        abstract = db.Layout()
        abstract.read(macro_lef, options)
        for macro in abstract.each_cell():
            cell = layout.cell(macro.name)
            if cell is None:
                continue
            if not cell.is_empty():
                raise ViewError(f"{source}: macro {macro.name} already has a layout")
            for index in abstract.layer_indexes():
                info = abstract.get_info(index)
                base, _, purpose = info.name.partition(".")
                if info.name == "OUTLINE":
                    targets = [BOUNDARY]
                elif base in GDS_LAYERS and purpose == "PIN":
                    targets = [(GDS_LAYERS[base], DRAWING_DATATYPE), (GDS_LAYERS[base], PIN_DATATYPE)]
                elif base in GDS_LAYERS and purpose == "LABEL":
                    targets = [(GDS_LAYERS[base], LABEL_DATATYPE)]
                else:
                    continue
                for layer, datatype in targets:
                    cell.shapes(layout.layer(layer, datatype)).insert(macro.shapes(index))
            filled.append(macro.name)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        raise ViewError(f"{target}: cells still empty: {empty}")
    layout.write(target)
    return filled


# WRAPPER
def write_wrapper(netlist, target):
    ports, header = netlist_ports(netlist)
    declarations = []
    with open(netlist) as text:
        for line in text:
            match = DECLARATION.match(line)
            if match:
                declarations.append(line.strip())
            elif declarations and line.strip():
                break
    with open(target, "w") as wrapper:
        wrapper.write("module ilex_epu_top (" + ", ".join(header) + ");\n")
        for line in declarations:
            wrapper.write("  " + line + "\n")
        connections = ", ".join(f".{name}({name})" for name in header)
        wrapper.write(f"  ilex_epu u_block ({connections});\n")
        wrapper.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("source")
    lef.add_argument("target")
    lef.add_argument("--blocked", nargs="+", default=[f"M{index}" for index in range(1, 9)])
    gds = commands.add_parser("gds")
    gds.add_argument("source")
    gds.add_argument("target")
    gds.add_argument("--tech-lef", required=True)
    gds.add_argument("--macro-lef", nargs="+", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("target")
    arguments = parser.parse_args()

    try:
        if arguments.command == "lef":
            write_lef(arguments.source, arguments.target, arguments.blocked)
        elif arguments.command == "gds":
            filled = write_gds(arguments.source, arguments.target, arguments.tech_lef, arguments.macro_lef)
            print(f"GDS merged with the abstracts of {', '.join(filled)}")
        else:
            write_wrapper(arguments.netlist, arguments.target)
    except (OSError, ViewError) as error:
        print(f"HANDOFF VIEW FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
