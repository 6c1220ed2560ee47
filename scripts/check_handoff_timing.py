import argparse
import sys

CLOCK_PORTS = {"core_clk", "fab_clk"}


def read_report(path):
    """Port slacks {(set, limit, port): ps or None}, reference latencies {clock: (early, late)}."""
    slacks = {}
    latency = {}
    complete = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif fields[0] == "port" and len(fields) == 5:
                value = fields[4]
                slacks[tuple(fields[1:4])] = None if value in ("INF", "-INF", "") else float(value)
            elif fields[0] == "latency" and len(fields) == 6:
                latency[(fields[1], fields[2])] = (float(fields[4]), float(fields[5]))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if not complete:
        raise ValueError(f"{path}: report ends early, the session did not finish")
    return slacks, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--asynchronous", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        flat_report, latency = read_report(arguments.flat)
        model_report, _ = read_report(arguments.model)
    except (OSError, ValueError) as error:
        print(f"HANDOFF TIMING FAIL {arguments.corner}: {error}")
        sys.exit(1)
    if {clock for environment, clock in latency if environment == "bare"} != CLOCK_PORTS:
        print(f"HANDOFF TIMING FAIL {arguments.corner}: reference latencies missing")
        sys.exit(1)

    # The reference register's clock path is common to every output path, and the flat timing gives back its
    # pessimism there. That credit can't exceed the spread of its early and late arrival.
    credit_bound = max(late - early for (environment, _), (early, late) in latency.items() if environment == "bare")

    failures = []
    compared = 0
    largest = (0.0, "")
    largest_credit = (0.0, "")
    largest_driven = (0.0, "")
    groups = {}
    ports = sorted({port for _, _, port in flat_report} - CLOCK_PORTS)
    for port in ports:
        for limit in ("max", "min"):
            flat = flat_report.get(("flat_bare", limit, port))
            model = model_report.get(("model_bare", limit, port))
            implementation = flat_report.get(("implementation_bare", limit, port))
            driven = model_report.get(("model_driven", limit, port))
            flat_driven = flat_report.get(("flat_driven", limit, port))
            label = f"{port} {'setup' if limit == 'max' else 'hold'}"
            if port in arguments.asynchronous:
                print(f"  {label}: asynchronous, flat {flat} ps, model {model} ps, not compared")
                continue
            if flat is None and model is None:
                continue
            if flat is None or model is None:
                failures.append(f"{label}: timed on one side only (flat {flat}, model {model})")
                continue
            signed_off = flat_report.get(("signoff_bare", limit, port))
            if signed_off is not None and implementation is not None and signed_off < implementation - arguments.tolerance:
                print(f"  {label}: {signed_off:.2f} ps with the crossing or reset release paths that the model "
                      f"leaves out, {implementation:.2f} ps without them, timed flat at sign-off")
            compared += 1
            difference = model - flat
            if abs(difference) > abs(largest[0]):
                largest = (difference, label)
            if abs(difference) > arguments.tolerance:
                failures.append(f"{label}: model {model:.2f} ps, flat {flat:.2f} ps, {difference:+.2f} ps")
            if implementation is not None:
                credit = implementation - model
                if credit > largest_credit[0]:
                    largest_credit = (credit, label)
                if credit < -arguments.tolerance or credit > credit_bound + arguments.tolerance:
                    failures.append(f"{label}: model {model:.2f} ps against {implementation:.2f} ps with the "
                                    f"reference register, outside 0 to {credit_bound:.1f} ps")

            # Budgets are judged with the driver, as the layout was timed.
            if driven is None or flat_driven is None:
                failures.append(f"{label}: not timed with the driver (flat {flat_driven}, model {driven})")
                continue
            if abs(driven - flat_driven) > abs(largest_driven[0]):
                largest_driven = (driven - flat_driven, label)
            if driven < 0:
                failures.append(f"{label}: model slack {driven:.2f} ps with the driver, budget missed")
            base = port.split("[")[0]
            group = groups.setdefault(base, {"ports": set(), "max": None, "min": None})
            group["ports"].add(port)
            group[limit] = driven if group[limit] is None else min(group[limit], driven)

    corner = arguments.corner
    print(f"  {'ports':<14} {'bits':>4} {'setup':>9} {'hold':>9}   (worst model slack with the driver, ps)")
    for base, group in sorted(groups.items()):
        setup = "-" if group["max"] is None else f"{group['max']:.1f}"
        hold = "-" if group["min"] is None else f"{group['min']:.1f}"
        print(f"  {base:<14} {len(group['ports']):>4} {setup:>9} {hold:>9}")
    print(f"HANDOFF TIMING {corner}: {compared} port checks, largest model - flat {largest[0]:+.2f} ps ({largest[1]}), "
          f"tolerance {arguments.tolerance} ps")
    print(f"HANDOFF TIMING {corner}: model below the reference register's timing by up to {largest_credit[0]:.1f} ps "
          f"({largest_credit[1]}), bound {credit_bound:.1f} ps")
    print(f"HANDOFF TIMING {corner}: with the driver, largest model - flat {largest_driven[0]:+.2f} ps "
          f"({largest_driven[1]}), not judged")
    if not compared:
        failures.append("no port compared")
    for failure in failures[:20]:
        print(f"HANDOFF TIMING FAIL {corner}: {failure}")
    if len(failures) > 20:
        print(f"HANDOFF TIMING FAIL {corner}: {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print(f"HANDOFF TIMING PASS {corner}")


if __name__ == "__main__":
    main()
