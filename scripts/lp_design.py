#!/usr/bin/env python3
"""Design description of a derived copy (the low-power or the speed-grade
one): another level's description with its file list moved into the copy.
Everything else, the bench runs included, stays as it was, but for the first
clock's period where --period-ns gives one."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="the description whose file list moves")
parser.add_argument("--source", required=True, help="source folder that the copy replaces, such as build/eco/tree/rtl")
parser.add_argument("--copy", required=True, help="the copy of that folder, with the low-power patches")
parser.add_argument("--out", required=True)
parser.add_argument("--period-ns", type=float,
                    help="period of the first clock, for a level signed off at another period: the sign-off "
                         "command runs every bench run at it")
args = parser.parse_args()

design = json.load(open(args.design))
source = args.source.rstrip("/") + "/"
moved = 0
files = []
for path in design["files"]:
    if path.startswith(source):
        path = args.copy.rstrip("/") + "/" + path[len(source):]
        moved += 1
    if not os.path.exists(path):
        sys.exit(f"lp_design: {path} does not exist")
    files.append(path)
if moved == 0:
    sys.exit(f"lp_design: no file of {args.design} lies in {source}")
design["files"] = files
if args.period_ns is not None:
    design["clocks"][0]["period_ns"] = args.period_ns
    design["clocks"][0]["target_ns"] = args.period_ns

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"lp_design: {args.out}: {moved} of {len(files)} files moved into {args.copy}")
