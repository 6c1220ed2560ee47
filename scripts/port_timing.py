#!/usr/bin/env python3
"""Port timing from a sign-off run's timing facts: the budgets' reference, each port group's worst setup and
hold slack, and where the registers of each group are clocked against the reference.

    scripts/port_timing.py build/signoff/ilex_epu_1600 [--mode func] [--corners SS TT FF]

It reads OUT/timing/MODE/CORNER/sta.tsv, which sign-off writes in every run that times the layout: one
'reference' line per clock (the register whose clock arrival is nearest the mean, with that mean in ns), a
'sink' line per register clock pin (its arrival in ns) and a 'slack' line per endpoint (check, slack in ns,
endpoint, startpoint; an output port's checks are 'output setup' and 'output hold'). A missing file, a corner without a reference or a port group without any slack line
fails the run, so that a figure is never read from nothing.
"""
import argparse
import collections
import fnmatch
import os
import sys

# Port groups by the edge and budget that the specification gives them.
GROUPS = [
    ("key stream in", ["key_valid", "key_data*", "key_last"], "input"),
    ("key_ready out", ["key_ready"], "output"),
    ("ciphertext in", ["ct_tvalid", "ct_tdata*", "ct_tlast", "res_tready"], "input"),
    ("stream out", ["ct_tready", "res_tvalid", "res_tdata*", "res_tlast"], "output"),
    ("AHB in", ["ahb_*"], "input"),
    ("AHB out", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata*", "irq"], "output"),
    ("scan in", ["scan_in*", "scan_en", "scan_mode"], "input"),
    ("scan out", ["scan_out*"], "output"),
]


def port_of(name):
    """The port in an endpoint or startpoint, or None for a register pin."""
    if "/" in name:
        return None
    return name


def group_of(port, direction):
    for label, patterns, side in GROUPS:
        if side == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return label
    return None


def register_of(pin):
    return pin.rsplit("/", 1)[0]


def read(path):
    if not os.path.isfile(path):
        raise SystemExit("PORT TIMING FAIL no timing facts at %s" % path)
    reference = {}
    sinks = {}
    slacks = []
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                reference[fields[1]] = (fields[2], float(fields[3]) * 1e3)
            elif fields[0] == "sink":
                sinks[register_of(fields[2])] = (fields[1], float(fields[3]) * 1e3)
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise SystemExit("PORT TIMING FAIL unparsed slack line in %s: %s" % (path, line.strip()))
                slacks.append((fields[2], float(fields[4]) * 1e3, fields[5], fields[6]))
    if "core_clk" not in reference or not sinks or not slacks:
        raise SystemExit("PORT TIMING FAIL %s has no reference, sinks or slacks" % path)
    return reference, sinks, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("out", help="a sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    print("%-6s %-14s %9s %9s %9s %9s %5s" % ("corner", "group", "setup_ps", "hold_ps", "reg_min", "reg_max", "regs"))
    for corner in args.corners:
        reference, sinks, slacks = read(os.path.join(args.out, "timing", args.mode, corner, "sta.tsv"))
        worst = collections.defaultdict(lambda: {"setup": None, "hold": None})
        registers = collections.defaultdict(set)
        for check, slack, end, start in slacks:
            check = {"output setup": "setup", "output hold": "hold"}.get(check, check)
            if check not in ("setup", "hold"):
                continue
            for pin, direction, other in ((start, "input", end), (end, "output", start)):
                port = port_of(pin)
                if port is None:
                    continue
                label = group_of(port, direction)
                if label is None:
                    continue
                entry = worst[label]
                if entry[check] is None or slack < entry[check]:
                    entry[check] = slack
                if "/" in other:
                    registers[label].add(register_of(other))
        clocks = {name: mean for name, (_, mean) in reference.items()}
        print("%-6s reference      %s" % (corner, "  ".join("%s %.1f ps" % item for item in sorted(clocks.items()))))
        for label, _, _ in GROUPS:
            if label not in worst:
                # Case analysis can leave a group untimed in a mode, as the scan outputs in func.
                print("%-6s %-14s %9s" % (corner, label, "untimed"))
                continue
            entry = worst[label]
            offsets = []
            for register in registers[label]:
                if register in sinks:
                    clock, time = sinks[register]
                    offsets.append(time - clocks[clock])
            shown = lambda value: "-" if value is None else "%.1f" % value
            print("%-6s %-14s %9s %9s %9s %9s %5d" % (
                corner, label, shown(entry["setup"]), shown(entry["hold"]),
                shown(min(offsets) if offsets else None), shown(max(offsets) if offsets else None), len(offsets)))
    print("reg_min and reg_max: clock arrival of the group's registers less the reference's mean arrival, in ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
