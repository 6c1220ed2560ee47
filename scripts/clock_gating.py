#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_chains import Design, TraceError, name_of  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram_")
SUFFIX = re.compile(r"\$.*$")
BIT = re.compile(r"\[\d+\]$")


class Reason:
    def __init__(self, patterns, text, line):
        self.patterns = patterns
        self.text = text
        self.line = line
        self.expressions = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
        self.flops = 0

    def matches(self, register):
        return any(expression.match(register) for expression in self.expressions)


def read_reasons(path):
    reasons = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0].split() or not fields[1].strip():
                raise ValueError(f"{path}:{number}: expected register patterns, a tab and a reason")
            reasons.append(Reason(fields[0].split(), fields[1].strip(), number))
    if not reasons:
        raise ValueError(f"{path}: no reasons")
    return reasons


def register_of(instance):
    # Synthesis appends the register's kind after a dollar sign, and bits carry their index.
    return BIT.sub("", SUFFIX.sub("", instance))


def family_of(instance):
    return re.sub(r"\[\d+\]", "[*]", SUFFIX.sub("", instance))


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def trace_clock(design, instance, pin, clocks):
    # Back from a clock pin through buffers and inverters to the nearest clock gate, then on to the port.
    try:
        net = design.pin_net(instance, pin)
    except TraceError as error:
        raise TraceError(f"clock pin of {instance.name}: {error}")
    gate = None
    for _ in range(1000):
        if net[0].startswith("1'b"):
            raise TraceError(f"clock pin of {instance.name} is tied to {net[0][3:]}")
        driver = design.drivers.get(net)
        if driver is None:
            raise TraceError(f"clock pin of {instance.name} traces to net {name_of(net)}, which has no driver")
        kind, target, _ = driver
        if kind == "port":
            if target[0] not in clocks:
                raise TraceError(f"clock pin of {instance.name} traces to port {name_of(target)}, not a clock")
            return gate, target[0]
        if CLOCK_GATE.match(target.cell):
            gate = gate or target
            net = design.pin_net(target, "CLK")
        elif BUFFER.match(target.cell):
            net = design.pin_net(target, "A")
        else:
            raise TraceError(f"clock pin of {instance.name} traces to {target.name} ({target.cell})")
    raise TraceError(f"clock pin of {instance.name} traces through a loop")


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the PDK's RVT behavioural models")
    parser.add_argument("--models", nargs="*", default=[], help="own model files, such as the macros'")
    parser.add_argument("--reasons", default=str(pathlib.Path(__file__).resolve().parent / "clock_gating_reasons.tsv"))
    parser.add_argument("--floor", type=float, default=95.0, help="least share of gated flops in percent")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    arguments = parser.parse_args()

    # INPUTS
    kit_files = sorted(pathlib.Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        print(f"GATING FAIL no RVT models in {arguments.kit}")
        return 1
    try:
        reasons = read_reasons(arguments.reasons)
    except (OSError, ValueError) as error:
        print(f"GATING FAIL cannot read the reasons: {error}")
        return 1
    try:
        pins = {cell: model["pins"] for cell, model in netlist.cell_pins(kit_files + arguments.models).items()}
        modules = netlist.read(arguments.netlist)
        top = netlist.top_module(modules)
        nested = [instance.name for instance in top.instances if instance.cell in modules]
        if nested:
            raise TraceError(f"the netlist is hierarchical ({nested[0]}), and only flat netlists are read")
        design = Design(top, pins)
    except (OSError, netlist.NetlistError, TraceError) as error:
        print(f"GATING FAIL cannot read {arguments.netlist}: {error}")
        return 1

    # FLOPS
    failures = []
    units = {}
    ungated = {}
    gates = [instance for instance in top.instances if CLOCK_GATE.match(instance.cell)]
    used_gates = set()
    flops = [instance for instance in top.instances if FLOP.match(instance.cell)]
    for flop in flops:
        try:
            gate, clock = trace_clock(design, flop, "CLK", arguments.clocks)
        except TraceError as error:
            failures.append(str(error))
            continue
        counts = units.setdefault(unit_of(flop.name), [0, 0])
        counts[0] += 1
        if gate is not None:
            counts[1] += 1
            used_gates.add(gate.name)
            continue
        reason = next((reason for reason in reasons if reason.matches(register_of(flop.name))), None)
        key = (family_of(flop.name), clock, reason.line if reason else 0)
        ungated.setdefault(key, [0, reason])[0] += 1

    # MACROS
    macros = []
    for macro in (instance for instance in top.instances if MACRO.match(instance.cell)):
        try:
            gate, clock = trace_clock(design, macro, "clk", arguments.clocks)
        except TraceError as error:
            failures.append(str(error))
            continue
        macros.append((macro, gate, clock))

    # REPORT
    total = sum(counts[0] for counts in units.values())
    gated = sum(counts[1] for counts in units.values())
    print(f"GATING {'unit':28s} {'flops':>7s} {'gated':>7s} {'share':>8s}")
    for unit in sorted(units):
        count, behind = units[unit]
        print(f"GATING {unit:28s} {count:7d} {behind:7d} {100.0 * behind / count:7.2f}%")
    if total:
        print(f"GATING {'total':28s} {total:7d} {gated:7d} {100.0 * gated / total:7.2f}%")
    stacked = 0
    for gate in gates:
        try:
            upstream, _ = trace_clock(design, gate, "CLK", arguments.clocks)
        except TraceError as error:
            failures.append(str(error))
            continue
        stacked += upstream is not None
    print(f"GATING {len(gates)} clock gates, {len(used_gates)} of them the nearest gate of a flop, {stacked} behind another gate")

    listed = {}
    for (family, clock, _), (count, reason) in sorted(ungated.items()):
        if reason:
            reason.flops += count
            listed.setdefault(reason.line, []).append(f"{count:5d} {family} on {clock}")
        else:
            failures.append(f"{count} ungated flops {family} on {clock} match no reason")
    for reason in reasons:
        if reason.flops:
            print(f"GATING ungated {reason.flops} flops: {reason.text}")
            for line in listed[reason.line]:
                print(f"GATING   {line}")
        else:
            print(f"GATING note: the reason at line {reason.line} ({reason.patterns[0]}) matches no ungated flop")

    for macro, gate, clock in sorted(macros, key=lambda entry: entry[0].name):
        through = f"behind {gate.name}" if gate is not None else "ungated"
        print(f"GATING macro {macro.name} ({macro.cell}) clk on {clock}, {through}")

    # VERDICT
    if not flops:
        failures.append("no flop found")
    if not gates:
        failures.append("no clock gate found")
    share = 100.0 * gated / total if total else 0.0
    if total and share < arguments.floor:
        failures.append(f"share of gated flops {share:.2f}% is below the floor of {arguments.floor:.1f}%")
    for failure in failures[:40]:
        print(f"GATING FAIL {failure}")
    if failures:
        print(f"GATING FAIL {len(failures)} faults")
        return 1
    print(f"GATING PASS {gated} of {total} flops gated ({share:.2f}%), floor {arguments.floor:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
