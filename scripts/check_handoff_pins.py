import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from handoff_views import ViewError, edge, gds_labels, lef_pins, netlist_ports

SUPPLIES = {"VDD": "power", "VSS": "ground"}
SUPPLY_LAYER = "M9"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    try:
        pins, size, obstructions = lef_pins(arguments.lef)
        ports, _ = netlist_ports(arguments.netlist)
        labels = gds_labels(arguments.gds)
    except (OSError, ValueError, ViewError) as error:
        print(f"HANDOFF PINS FAIL {error}")
        sys.exit(1)
    failures = []

    # Supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"LEF has no {name} pin")
            continue
        direction, pin_use, boxes = pins[name]
        layers = {box[0] for box in boxes}
        if pin_use != use or layers != {SUPPLY_LAYER}:
            failures.append(f"LEF pin {name}: use {pin_use} on {sorted(layers)}, expected {use} on {SUPPLY_LAYER}")
    signals = {name: value for name, value in pins.items() if name not in SUPPLIES}

    # Names and directions against the netlist
    for name in sorted(set(ports) - set(signals)):
        failures.append(f"netlist port {name} has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"LEF pin {name} is no netlist port")
    for name in sorted(set(ports) & set(signals)):
        direction = signals[name][0]
        if direction != ports[name]:
            failures.append(f"{name}: LEF direction {direction or 'none'}, netlist {ports[name]}")
        if not signals[name][2]:
            failures.append(f"LEF pin {name} has no shape")

    # Labels against the LEF, on the pin's own layer
    label_names = set(labels) - set(SUPPLIES)
    for name in sorted(set(signals) - label_names):
        failures.append(f"LEF pin {name} has no GDS label")
    for name in sorted(label_names - set(signals)):
        failures.append(f"GDS label {name} is no LEF pin")
    for name in sorted(set(signals) & label_names):
        layers = {box[0] for box in signals[name][2]}
        if not labels[name] & layers:
            failures.append(f"{name}: GDS label on {sorted(labels[name])}, LEF pin on {sorted(layers)}")
    for name in SUPPLIES:
        if SUPPLY_LAYER not in labels.get(name, set()):
            failures.append(f"GDS has no {name} label on {SUPPLY_LAYER}")

    # Edges and layers as placed
    placement = collections.Counter()
    for name, (direction, _, boxes) in signals.items():
        for box in boxes:
            placement[(edge(box, size), box[0])] += 1
            if edge(box, size) == "inside":
                failures.append(f"LEF pin {name} lies inside the die")

    print(f"HANDOFF PINS: {len(ports)} netlist ports, {len(signals)} LEF signal pins, {len(label_names)} GDS labels, "
          f"supplies {sorted(set(SUPPLIES) & set(pins))} on {SUPPLY_LAYER}")
    print(f"HANDOFF PINS: die {size[0]} x {size[1]} um, obstructions on {' '.join(obstructions)}")
    for (side, layer), count in sorted(placement.items()):
        print(f"  {side:<6} {layer:<4} {count:>4} pin shapes")
    for failure in failures[:20]:
        print(f"HANDOFF PINS FAIL {failure}")
    if len(failures) > 20:
        print(f"HANDOFF PINS FAIL {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print("HANDOFF PINS PASS")


if __name__ == "__main__":
    main()
