#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rd_out")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|INV|HB)")
HOLD = re.compile(r"^hold\d+$")
SYNCHRONIZER = re.compile(r"(u_cdc|_sync|\.meta|u_reset_sync)")

# ENDPOINT GROUPS
# Order matters where a buffer feeds several groups: the first one found in this list names it.
GROUPS = ["SRAM inputs", "scan shift", "crossings and synchronizers", "ports", "lane flop to flop",
          "other flop to flop"]


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    if not areas:
        raise netlist.NetlistError("no cell sizes in the LEF files")
    return areas


def read_power(path):
    power = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    if not power:
        raise netlist.NetlistError(f"{path}: no instance power")
    return power


def is_output(instance, pin):
    if MACRO.match(instance.cell):
        return bool(MACRO_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def endpoint_group(instance, pin):
    if MACRO.match(instance.cell):
        return "SRAM inputs"
    if SEQUENTIAL.match(instance.cell):
        if pin == "SI":
            return "scan shift"
        if SYNCHRONIZER.search(instance.name):
            return "crossings and synchronizers"
        if instance.name.startswith("g_lane"):
            return "lane flop to flop"
        return "other flop to flop"
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed netlist by the endpoints that they delay.")
    parser.add_argument("netlist", help="routed structural Verilog")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for areas")
    parser.add_argument("--power", help="instance power table (tab separated: instance, total_w)")
    parser.add_argument("--depth", type=int, default=8, help="gates searched past a hold buffer")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlist)
        top = netlist.top_module(modules)
        areas = lef_areas(arguments.lef)
        power = read_power(arguments.power) if arguments.power else None
    except (OSError, netlist.NetlistError, KeyError) as error:
        print(f"hold buffers: cannot read input: {error}")
        return 2

    loads = collections.defaultdict(list)
    driver = {}
    for instance in top.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if is_output(instance, pin):
                    driver[bit] = (instance, pin)
                else:
                    loads[bit].append((instance, pin))
    outputs = {bit for port, direction in top.directions.items() if direction == "output" for bit in top.bits(port)}
    inputs = {bit for port, direction in top.directions.items() if direction == "input" for bit in top.bits(port)}

    def from_input_port(instance):
        for _ in range(arguments.depth):
            bits = [bit for pin, pin_bits in instance.pins.items() if not is_output(instance, pin) for bit in pin_bits]
            if len(bits) != 1:
                return False
            if bits[0] in inputs:
                return True
            source = driver.get(bits[0])
            if source is None or not BUFFER.match(source[0].cell):
                return False
            instance = source[0]
        return False

    holds = [instance for instance in top.instances if HOLD.match(instance.name)]
    if not holds:
        print("hold buffers: none found")
        return 2

    counts = collections.Counter()
    area = collections.Counter()
    watts = collections.Counter()
    unplaced = []
    for hold in holds:
        found = {"ports"} if from_input_port(hold) else set()
        frontier = [bit for pin, bits in hold.pins.items() if is_output(hold, pin) for bit in bits]
        seen = set(frontier)
        for _ in range(arguments.depth):
            following = []
            for bit in frontier:
                if bit in outputs:
                    found.add("ports")
                for instance, pin in loads.get(bit, []):
                    group = endpoint_group(instance, pin)
                    if group:
                        found.add(group)
                        continue
                    for out_pin, out_bits in instance.pins.items():
                        if is_output(instance, out_pin):
                            for out_bit in out_bits:
                                if out_bit not in seen:
                                    seen.add(out_bit)
                                    following.append(out_bit)
            frontier = following
            if not frontier:
                break
        if not found:
            unplaced.append(hold.name)
            continue
        group = next(name for name in GROUPS if name in found)
        counts[group] += 1
        area[group] += areas.get(hold.cell, 0.0)
        if power is not None:
            watts[group] += power.get(hold.name, 0.0)

    total_cells = sum(1 for instance in top.instances if not re.match(r"^(FILLER|DECAP|TAPCELL)", instance.cell))
    total_power = sum(power.values()) if power else None
    print(f"{len(holds)} hold buffers among {total_cells} cells ({100.0 * len(holds) / total_cells:.1f}%)")
    header = f"{'endpoint group':30} {'buffers':>8} {'area um2':>9}"
    if power is not None:
        header += f" {'power mW':>9} {'share':>7}"
    print(header)
    for group in GROUPS:
        line = f"{group:30} {counts[group]:8d} {area[group]:9.1f}"
        if power is not None:
            line += f" {1000 * watts[group]:9.3f} {100 * watts[group] / total_power:6.2f}%"
        print(line)
    line = f"{'total':30} {sum(counts.values()):8d} {sum(area.values()):9.1f}"
    if power is not None:
        line += f" {1000 * sum(watts.values()):9.3f} {100 * sum(watts.values()) / total_power:6.2f}%"
    print(line)
    if unplaced:
        print(f"hold buffers: {len(unplaced)} reach no endpoint within {arguments.depth} gates, e.g. {unplaced[:3]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
