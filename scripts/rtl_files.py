#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description="Write the simulator file list of the RTL that design.json names.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--root", default=".", help="folder that holds the RTL, such as a patched copy")
arguments = parser.parse_args()

files = json.loads(pathlib.Path(arguments.design).read_text())["files"]
missing = 0
folders = []
for name in files:
    path = pathlib.Path(arguments.root) / name
    if not path.is_file():
        print(f"missing RTL file {path}", file=sys.stderr)
        missing += 1
    if path.parent not in folders:
        folders.append(path.parent)
    print(path)

# Modules that the list leaves out are taken from the folders of the listed files, as sign-off reads them.
for folder in folders:
    print(f"-y {folder}")
print("+libext+.v")
sys.exit(1 if missing else 0)
