#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2x")


class TraceError(Exception):
    pass


class Design:
    def __init__(self, top, pins):
        self.top = top
        self.pins = pins
        self.parent = {}
        for left, right in top.assigns:
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                self.join(target, source)
        self.drivers = {}
        self.loads = {}
        for port in top.ports:
            direction = top.directions.get(port)
            for bit in top.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit, None))
                elif direction == "output":
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for instance in top.instances:
            if not instance.pins:
                continue
            directions = self.directions(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise TraceError(f"{instance.name} ({instance.cell}) has no pin {pin} in its model")
                for bit in bits:
                    net = self.find(bit)
                    if directions[pin] == "output":
                        self.drive(net, ("cell", instance, pin))
                    else:
                        self.loads.setdefault(net, []).append(("cell", instance, pin))

    def directions(self, cell):
        if cell in self.pins:
            return self.pins[cell]
        match = FLAVOUR.match(cell)
        if match and match.group(1) + "R" in self.pins:
            return self.pins[match.group(1) + "R"]
        raise TraceError(f"no model gives the pins of {cell}")

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant or a port bit stays the name of the joined net.
        if first[0].startswith("1'b") or first[0] in self.top.directions:
            first, second = second, first
        self.parent[first] = second

    def drive(self, net, driver):
        if net in self.drivers and not net[0].startswith("1'b"):
            raise TraceError(f"net {name_of(net)} has two drivers")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise TraceError(f"{instance.name} ({instance.cell}) pin {pin} is not connected to one net")
        return self.find(bits[0])

    def forward(self, net):
        # scan inputs and output ports behind buffers, inverters and gates that scan_en opens
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, target, pin in self.loads.get(net, []):
                if kind == "port":
                    if target[0] == "scan_out":
                        found.append(("port", target, inversions))
                elif SCAN_FLOP.match(target.cell) and pin == "SI":
                    found.append(("flop", target, inversions))
                elif BUFFER.match(target.cell) or INVERTER.match(target.cell):
                    output = self.pin_net(target, "Y")
                    stack.append((output, inversions + (1 if INVERTER.match(target.cell) else 0)))
                elif AND_GATE.match(target.cell) and pin in ("A", "B"):
                    # A chain's output gate passes the chain only if scan_en opens it.
                    try:
                        opener, opener_inversions = self.source(self.pin_net(target, "B" if pin == "A" else "A"))
                    except TraceError:
                        continue
                    if opener == "scan_en" and not opener_inversions % 2:
                        stack.append((self.pin_net(target, "Y"), inversions))
        return found

    def source(self, net, gates=None):
        # input port behind buffers, inverters and, where gates is a list, clock gates
        inversions = 0
        path = 0
        while True:
            if net[0].startswith("1'b"):
                raise TraceError(f"net is tied to {net[0]}")
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"net {name_of(net)} has no driver")
            kind, target, pin = driver
            if kind == "port":
                return target[0], inversions
            if BUFFER.match(target.cell) or INVERTER.match(target.cell):
                inversions += 1 if INVERTER.match(target.cell) else 0
                net = self.pin_net(target, "A")
            elif target.cell.startswith("TIE"):
                raise TraceError(f"net is tied by {target.name} ({target.cell})")
            elif gates is not None and CLOCK_GATE.match(target.cell):
                gates.append(target)
                net = self.pin_net(target, "CLK")
            else:
                raise TraceError(f"net {name_of(net)} is driven by {target.name} ({target.cell})")
            path += 1
            if path > 10000:
                raise TraceError(f"net {name_of(net)} is driven through a loop")


def name_of(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace_chain(design, chain, clock, claimed, gate_faults):
    net = design.find(("scan_in", chain))
    flops = []
    inversions = 0
    while True:
        targets = design.forward(net)
        if not targets:
            raise TraceError(f"chain {chain} stops at net {name_of(net)} after {len(flops)} flops")
        if len(targets) > 1:
            names = ", ".join(name_of(target) if kind == "port" else target.name for kind, target, _ in targets[:4])
            raise TraceError(f"chain {chain} forks after {len(flops)} flops into {names}")
        kind, target, path_inversions = targets[0]
        inversions += path_inversions
        if kind == "port":
            if target != ("scan_out", chain):
                raise TraceError(f"chain {chain} leaves at {name_of(target)} after {len(flops)} flops")
            break
        if target.name in claimed:
            raise TraceError(f"chain {chain} enters {target.name}, which chain {claimed[target.name]} holds")
        claimed[target.name] = chain
        flops.append(target)
        if FALLING_SCAN_FLOP.match(target.cell):
            raise TraceError(f"chain {chain} holds the falling-edge flop {target.name}")
        gates = []
        try:
            root, clock_inversions = design.source(design.pin_net(target, "CLK"), gates)
            enable, enable_inversions = design.source(design.pin_net(target, "SE"))
        except TraceError as error:
            raise TraceError(f"chain {chain} flop {target.name}: {error}")
        if root != clock or clock_inversions % 2:
            edge = "inverted " if clock_inversions % 2 else ""
            raise TraceError(f"chain {chain} flop {target.name} runs on {edge}{root}, not {clock}")
        if enable != "scan_en" or enable_inversions % 2:
            raise TraceError(f"chain {chain} flop {target.name} takes SE from {enable}")

        # A clock gate must be held open by scan_en, whatever its functional enable does in shift.
        for gate in gates:
            if gate.name in gate_faults:
                gate_faults[gate.name][1] += 1
                continue
            try:
                test, test_inversions = design.source(design.pin_net(gate, "SE"))
                fault = None if test == "scan_en" and not test_inversions % 2 else f"takes SE from {test}"
            except TraceError as error:
                fault = str(error)
            gate_faults[gate.name] = [fault, 1, chain]
        inversions += 1
        net = design.pin_net(target, "QN")
    if not flops:
        raise TraceError(f"chain {chain} holds no flop")
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="folder of the PDK's RVT behavioural models")
    parser.add_argument("--models", nargs="*", default=[], help="own model files, such as the macros'")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fabric-chain", type=int, default=15)
    parser.add_argument("--output", required=True, help="plusargs file for the shift testbench")
    arguments = parser.parse_args()

    kit_files = sorted(pathlib.Path(arguments.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        print(f"SCAN FAIL no RVT models in {arguments.kit}")
        return 1
    pins = {cell: model["pins"] for cell, model in netlist.cell_pins(kit_files + arguments.models).items()}

    try:
        modules = netlist.read(arguments.netlist)
        top = netlist.top_module(modules)
        nested = [instance.name for instance in top.instances if instance.cell in modules]
        if nested:
            raise TraceError(f"the netlist is hierarchical ({nested[0]}), and only flat netlists are traced")
        design = Design(top, pins)
    except (OSError, netlist.NetlistError, TraceError) as error:
        print(f"SCAN FAIL cannot read {arguments.netlist}: {error}")
        return 1

    failures = 0
    claimed = {}
    gate_faults = {}
    lengths = {}
    inverts = {}
    for chain in range(arguments.chains):
        clock = "fab_clk" if chain == arguments.fabric_chain else "core_clk"
        try:
            flops, invert = trace_chain(design, chain, clock, claimed, gate_faults)
        except TraceError as error:
            print(f"SCAN FAIL {error}")
            failures += 1
            continue
        lengths[chain] = len(flops)
        inverts[chain] = invert
        print(f"SCAN chain {chain:2d} on {clock:8s} {len(flops):5d} flops, output {'inverted' if invert else 'true'}")

    shut = [(name, fault) for name, fault in gate_faults.items() if fault[0]]
    for name, (fault, flops, chain) in shut[:20]:
        print(f"SCAN FAIL clock gate {name} of chain {chain} ({flops} flops behind it): {fault}")
    if shut:
        print(f"SCAN FAIL {len(shut)} of {len(gate_faults)} clock gates on the chains are not opened by scan_en")
        failures += 1

    scan_flops = [instance for instance in top.instances if SCAN_FLOP.match(instance.cell)]
    loose = [instance.name for instance in scan_flops if instance.name not in claimed]
    for name in loose[:10]:
        print(f"SCAN FAIL scan flop {name} is on no chain")
    if loose:
        print(f"SCAN FAIL {len(loose)} scan flops are on no chain")
        failures += 1
    plain = [instance for instance in top.instances if OTHER_FLOP.match(instance.cell)]
    for instance in plain:
        print(f"SCAN note: {instance.name} ({instance.cell}) has no scan input")
    print(f"SCAN {len(claimed)} flops on {len(lengths)} of {arguments.chains} chains, {len(plain)} flops without scan")

    if failures:
        print(f"SCAN FAIL {failures} faults in the chains")
        return 1
    lines = [f"+chains={arguments.chains}", f"+fabric_chain={arguments.fabric_chain}"]
    for chain in range(arguments.chains):
        lines += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={inverts[chain]}"]
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"SCAN chains traced, plusargs in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
