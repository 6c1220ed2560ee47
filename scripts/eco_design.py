#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy from the released one.

The patched RTL and testbench stand in a copy under build/, so every file of the released description that
lies under rtl/ or tb/ is named in that copy instead. The bench takes at most twelve runs, so the ECO's own
cases extend released runs: --extend "+test=ahb" "+then=stopped" makes the run "+test=ahb +then=stopped".
The output is generated: edit the released description or this script, never the output.

    scripts/eco_design.py design.json eco/design_eco1.json --copy build/eco1 --extend "+test=ahb" "+then=stopped"
    scripts/eco_design.py design.json eco/design_eco1.json --copy build/eco1 --extend "+test=ahb" "+then=stopped" --check
"""
import argparse
import json
import sys

PATCHED = ("rtl/", "tb/")


def in_copy(path, copy):
    return "%s/%s" % (copy, path) if path.startswith(PATCHED) else path


def eco(design, copy, extensions):
    out = json.loads(json.dumps(design))
    out["files"] = [in_copy(path, copy) for path in out["files"]]
    if not any(path.startswith(copy + "/") for path in out["files"]):
        raise SystemExit("ECO FAIL no RTL file of the description lies under %s" % ", ".join(PATCHED))
    bench = out["bench"]
    bench["files"] = [in_copy(path, copy) for path in bench["files"]]
    plusargs = bench["plusargs"]
    for case, extra in extensions:
        if case not in plusargs:
            raise SystemExit("ECO FAIL bench case '%s' is not a released run" % case)
        plusargs[plusargs.index(case)] = "%s %s" % (case, extra)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("CASE", "PLUSARGS"),
                        help="released bench case and the plusargs that the ECO adds to its run")
    parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
    args = parser.parse_args()
    text = json.dumps(eco(json.load(open(args.design)), args.copy.rstrip("/"), args.extend), indent=2) + "\n"
    if args.check:
        try:
            current = open(args.output).read()
        except OSError as error:
            print("ECO FAIL cannot read %s: %s" % (args.output, error))
            return 1
        if current != text:
            print("ECO FAIL %s is not what %s gives from %s" % (args.output, sys.argv[0], args.design))
            return 1
        print("ECO PASS %s follows %s" % (args.output, args.design))
        return 0
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
