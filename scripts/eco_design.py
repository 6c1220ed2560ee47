#!/usr/bin/env python3
"""Write the design description of an ECO's patched copy from the released one.

The patched RTL and testbench stand in a copy under build/, so every file of the released description that
lies under rtl/ or tb/ is named in that copy instead, and the ECO's own bench cases are added after the
released ones. The output is generated: edit the released description or this script, never the output.

    scripts/eco_design.py design.json eco/design_eco1.json --copy build/eco1 --case "+test=stopped"
    scripts/eco_design.py design.json eco/design_eco1.json --copy build/eco1 --case "+test=stopped" --check
"""
import argparse
import json
import sys

PATCHED = ("rtl/", "tb/")


def in_copy(path, copy):
    return "%s/%s" % (copy, path) if path.startswith(PATCHED) else path


def eco(design, copy, cases):
    out = json.loads(json.dumps(design))
    out["files"] = [in_copy(path, copy) for path in out["files"]]
    if not any(path.startswith(copy + "/") for path in out["files"]):
        raise SystemExit("ECO FAIL no RTL file of the description lies under %s" % ", ".join(PATCHED))
    bench = out["bench"]
    bench["files"] = [in_copy(path, copy) for path in bench["files"]]
    for case in cases:
        if case in bench["plusargs"]:
            raise SystemExit("ECO FAIL bench case '%s' is already listed" % case)
        bench["plusargs"].append(case)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--case", action="append", default=[], help="bench case to add, as its plusargs")
    parser.add_argument("--check", action="store_true", help="fail if the output differs from what would be written")
    args = parser.parse_args()
    text = json.dumps(eco(json.load(open(args.design)), args.copy.rstrip("/"), args.case), indent=2) + "\n"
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
