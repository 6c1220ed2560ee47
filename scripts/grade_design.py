#!/usr/bin/env python3
"""Write the design description of a faster grade from release 1.0's.

The grade keeps every entry of design.json but the core clock's period and target, and runs each bench
case at the grade's clock through the testbench's period_ns plusarg, so that sign-off's power counts the
activity at that clock. The output is generated: edit design.json or this script, never the output.

    scripts/grade_design.py design.json design_1600.json --period-ns 0.625
    scripts/grade_design.py design.json design_1600.json --period-ns 0.625 --check
"""
import argparse
import json
import sys


def grade(design, period_ns):
    out = json.loads(json.dumps(design))
    clocks = [clock for clock in out["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("GRADE FAIL design.json has %d core_clk entries, expected one" % len(clocks))
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    plusargs = out["bench"]["plusargs"]
    if not plusargs:
        raise SystemExit("GRADE FAIL design.json lists no bench case")
    for index, case in enumerate(plusargs):
        if "period_ns=" in case:
            raise SystemExit("GRADE FAIL bench case '%s' already sets period_ns" % case)
        plusargs[index] = "%s +period_ns=%s" % (case, period_ns)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
    args = parser.parse_args()
    text = json.dumps(grade(json.load(open(args.design)), args.period_ns), indent=2) + "\n"
    if args.check:
        try:
            current = open(args.output).read()
        except OSError as error:
            print("GRADE FAIL cannot read %s: %s" % (args.output, error))
            return 1
        if current != text:
            print("GRADE FAIL %s is not what %s gives from %s" % (args.output, sys.argv[0], args.design))
            return 1
        print("GRADE PASS %s follows %s" % (args.output, args.design))
        return 0
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
