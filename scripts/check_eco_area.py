#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Cell area that the ECO adds to the frozen engine.")
parser.add_argument("--frozen", required=True, help="final DEF of the frozen engine")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--lefs", required=True, help="file list with one 'lef PATH' a line")
parser.add_argument("--limit-pct", type=float, required=True, help="most cell area the ECO may add, in percent")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("CHECK eco_area FAIL")
    sys.exit(1)


# LIBRARY
# Standard cells that hold logic count, ties too. Taps, fill, decap and the
# SRAMs do not.
areas = {}
try:
    for line in open(args.lefs):
        kind, path = line.split()
        if kind != "lef":
            continue
        master = None
        for text in open(path):
            words = text.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                counted = False
                size = None
            elif master and words[:1] == ["CLASS"]:
                counted = words[1] == "CORE" and words[2] in (";", "TIEHIGH", "TIELOW")
            elif master and words[:1] == ["SIZE"]:
                size = float(words[1]) * float(words[3])
            elif master and words == ["END", master]:
                if counted and size is not None:
                    areas[master] = size
                master = None
except OSError as error:
    fail(f"cannot read the libraries: {error}")
if not areas:
    fail(f"no cell sizes in {args.lefs}")


# COMPONENTS
def cells(path):
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no components")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master in areas:
            found[name] = master
    if not found:
        fail(f"{path} has no standard cells")
    return found


frozen = cells(args.frozen)
eco = cells(args.eco)

frozen_area = sum(areas[master] for master in frozen.values())
eco_area = sum(areas[master] for master in eco.values())
added = [name for name in eco if name not in frozen]
removed = [name for name in frozen if name not in eco]
resized = [name for name in eco if name in frozen and eco[name] != frozen[name]]
added_area = eco_area - frozen_area
share = 100.0 * added_area / frozen_area

print(f"frozen cell area {frozen_area:.2f} um2 in {len(frozen)} cells")
print(f"eco cell area    {eco_area:.2f} um2 in {len(eco)} cells")
print(f"cells added {len(added)} ({sum(areas[eco[name]] for name in added):.2f} um2), "
      f"removed {len(removed)} ({sum(areas[frozen[name]] for name in removed):.2f} um2), resized {len(resized)}")
print(f"added area {added_area:.2f} um2, {share:.3f}% of the frozen cell area, limit {args.limit_pct}%")

if share > args.limit_pct:
    fail(f"the ECO adds {share:.3f}% to the cell area, over {args.limit_pct}%")
print("CHECK eco_area PASS")
