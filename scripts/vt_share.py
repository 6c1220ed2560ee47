#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def def_counts(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    counts = {}
    declared = None
    found = 0
    inside = False
    statement = ""
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                raise netlist.NetlistError(f"{path}: cannot read component '{' '.join(parts)[:60]}'")
            counts[parts[2]] = counts.get(parts[2], 0) + 1
            found += 1
    if declared is None:
        raise netlist.NetlistError(f"{path}: no COMPONENTS section")
    if found != declared:
        raise netlist.NetlistError(f"{path}: {found} components read of {declared} declared")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.design)
    try:
        if re.search(r"\.def(\.gz)?$", path.name):
            counts = def_counts(path)
        else:
            modules = netlist.read(path)
            counts = netlist.leaf_counts(modules, netlist.top_module(modules, arguments.top))
    except (OSError, netlist.NetlistError, ValueError) as error:
        print(f"VT FAIL cannot read {path}: {error}")
        return 1

    flavours = {name: 0 for name in NAMES}
    excluded = {}
    for cell, count in sorted(counts.items()):
        match = FLAVOUR.search(cell)
        if FILL.match(cell):
            reason = "fill"
        elif TAP.match(cell):
            reason = "tap"
        elif match:
            flavours[match.group(1)] += count
            continue
        else:
            reason = "macro"
        excluded.setdefault(reason, {})[cell] = count

    for reason in ("fill", "tap", "macro"):
        for cell, count in sorted(excluded.get(reason, {}).items()):
            print(f"VT excluded {reason:5} {cell} {count}")

    total = sum(flavours.values())
    if total == 0:
        print(f"VT FAIL no standard cells in {path}")
        return 1
    for key, name in NAMES.items():
        print(f"VT {name:5} {flavours[key]:7d} {100.0 * flavours[key] / total:6.2f}%")
    share = 100.0 * flavours["SL"] / total
    print(f"VT cells {total}, SLVT share {share:.2f}% against a limit of {arguments.limit:.0f}%")
    if share > arguments.limit:
        print("VT FAIL")
        return 1
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
