import argparse
import re
import sys

REFERENCE = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\] "
                       r"\[get_ports \{([^}]+)\}\]")
# Equal up to the timer's single-precision rounding.
SAME = 0.01


def read_report(path):
    worst = {}
    ports = {}
    references = {}
    complete = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif fields[0] == "worst" and len(fields) == 4:
                worst[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "port" and len(fields) == 5:
                ports[(fields[1], fields[2], fields[3])] = None if fields[4] in ("INF", "-INF") else float(fields[4])
            elif fields[0] == "reference" and len(fields) == 3:
                references[fields[1]] = fields[2]
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if not complete:
        raise ValueError(f"{path}: report ends early, the session did not finish")
    return worst, ports, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    label = arguments.label
    failures = []

    # The file must stand alone.
    clocks_of_port = {}
    handoff_references = {}
    try:
        with open(arguments.sdc) as sdc:
            for number, line in enumerate(sdc, 1):
                if re.match(r"\s*(source|read_sdc|include)\b", line) or "/opt/" in line:
                    failures.append(f"{arguments.sdc}:{number}: reads or names another file: {line.strip()}")
                match = REFERENCE.match(line)
                if match:
                    clock, pin, port = match.groups()
                    handoff_references.setdefault(clock, set()).add(pin)
                    clocks_of_port[port] = clock
    except OSError as error:
        failures.append(str(error))

    # Nothing may warn from the start of the session to the end of the read.
    try:
        with open(arguments.log) as log:
            text = log.read()
    except OSError as error:
        text = ""
        failures.append(str(error))
    if "HANDOFF SDC READ END" not in text:
        failures.append(f"{arguments.log}: the hand-off SDC was not read to its end")
    for line in text.split("HANDOFF SDC READ END")[0].splitlines():
        if re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line):
            failures.append(f"while reading: {line.strip()}")

    try:
        worst, ports, references = read_report(arguments.report)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        worst, ports, references = {}, {}, {}

    for limit, name in (("max", "setup"), ("min", "hold")):
        handoff = worst.get(("handoff", limit))
        implementation = worst.get(("implementation", limit))
        if handoff is None or implementation is None:
            failures.append(f"worst {name} slack missing")
            continue
        verdict = "same" if abs(handoff - implementation) <= SAME else "DIFFERENT"
        print(f"HANDOFF SDC {label}: worst {name} {handoff:.2f} ps, implementation {implementation:.2f} ps, {verdict}")
        if verdict != "same":
            failures.append(f"worst {name} slack {handoff:.3f} ps against {implementation:.3f} ps")

    # Both files must count each clock's budgets from the same register.
    for clock, pins in sorted(handoff_references.items()):
        if len(pins) != 1:
            failures.append(f"{clock}: budgets count from {len(pins)} registers")
            continue
        pin = next(iter(pins))
        clock_ports = [port for port, owner in clocks_of_port.items() if owner == clock]
        largest = 0.0
        for port in clock_ports:
            for limit in ("max", "min"):
                handoff = ports.get(("handoff", limit, port))
                implementation = ports.get(("implementation", limit, port))
                if handoff is None and implementation is None:
                    continue
                if handoff is None or implementation is None:
                    failures.append(f"{port} {limit}: timed by one constraint set only")
                    continue
                largest = max(largest, abs(handoff - implementation))
        print(f"HANDOFF SDC {label}: {clock} {len(clock_ports)} ports, largest port slack difference {largest:.2f} ps")
        if references.get(clock) != pin:
            failures.append(f"{clock}: budgets count from {pin}, the implementation SDC from {references.get(clock)}")
        if largest > SAME:
            failures.append(f"{clock}: port slacks differ by up to {largest:.3f} ps")
    if not handoff_references:
        failures.append("no port budget with a reference register found")

    for failure in failures[:20]:
        print(f"HANDOFF SDC FAIL {label}: {failure}")
    if failures:
        sys.exit(1)
    print(f"HANDOFF SDC PASS {label}")


if __name__ == "__main__":
    main()
