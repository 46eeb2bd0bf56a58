#!/usr/bin/env python3
"""Spare cells of a layout: count and area by kind, groups, and the largest
distance from any placed standard cell to the nearest group that still
holds a free spare of each kind. A spare is used once an input other than
its clock, scan input or scan enable leaves its group's tie net."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--files", required=True, help="the layout's list of LEF and GDS files (final.files)")
parser.add_argument("--cell-area", type=float, help="the level's standard-cell area in um2, for the share")
parser.add_argument("--limit-pct", type=float, default=2.0)
args = parser.parse_args()

sizes = {}
for line in open(args.files):
    kind, _, path = line.strip().partition(" ")
    if kind != "lef":
        continue
    macro = None
    for text in open(path):
        words = text.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.groups()
    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
if not cells:
    sys.exit("spare_report: no placed component in the DEF")

nets = text[text.index("\nNETS"):text.index("END NETS")]
tied = collections.defaultdict(set)
for match in re.finditer(r"- (spare_g\d+_low)\s(.*?);", nets, re.S):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        tied[inst].add(pin)

spares = [cell for cell in cells if cell[0].startswith("spare_g")]
if not spares:
    sys.exit("spare_report: no spare cell (spare_g*) in the DEF")
groups = collections.defaultdict(list)
for cell in spares:
    groups[cell[0].split("_")[1]].append(cell)


def kind_of(master):
    return re.sub(r"_ASAP7.*", "", master)


def used(cell):
    name, master = cell[0], cell[1]
    if kind_of(master).startswith("TIE"):
        return False
    inputs = {"INV": ["A"], "BUF": ["A"], "SDFH": ["D"]}
    for stem, pins in inputs.items():
        if kind_of(master).startswith(stem):
            return not set(pins) <= tied[name]
    return len(tied[name]) < 2


by_kind = collections.Counter()
area_by_kind = collections.Counter()
used_by_kind = collections.Counter()
for cell in spares:
    width, height = sizes[cell[1]]
    kind = kind_of(cell[1])
    by_kind[kind] += 1
    area_by_kind[kind] += width * height
    if used(cell):
        used_by_kind[kind] += 1
total = sum(area_by_kind.values())
print(f"spare groups: {len(groups)}, cells {len(spares)}, area {total:.2f} um2")
for kind in sorted(by_kind):
    print(f"  {kind:10s} {by_kind[kind]:4d} cells {area_by_kind[kind]:7.2f} um2, used {used_by_kind[kind]}, free {by_kind[kind] - used_by_kind[kind]}")
if args.cell_area:
    share = 100 * total / args.cell_area
    print(f"spare share: {share:.2f}% of {args.cell_area:.1f} um2 (limit {args.limit_pct}%)")

# Coverage: every placed standard cell that is not a spare, tap, filler or tie
logic = [cell for cell in cells if not cell[0].startswith("spare_g") and cell[1] in sizes
         and sizes[cell[1]][1] < 1.0 and not re.match(r"(TAP|FILL|DECAP)", cell[1])]
# Where the floorplan fences the logic (the top's columns), the cells outside
# every fence (the channel's repeaters) count apart.
regions = [tuple(int(v) / units for v in box) for box in
           re.findall(r"\n\s*- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[text.index("\nREGIONS"):text.index("END REGIONS")])] \
    if "\nREGIONS" in text else []


def inside(x, y):
    return any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in regions)


parts = [("", logic)]
if regions:
    parts = [(" in the fences", [c for c in logic if inside(c[2], c[3])]),
             (" outside them", [c for c in logic if not inside(c[2], c[3])])]
for kind in sorted(by_kind):
    if kind.startswith("TIE"):
        continue
    free = [(cell[2], cell[3]) for cell in spares if kind_of(cell[1]) == kind and not used(cell)]
    if not free:
        print(f"coverage {kind}: no free spare")
        continue
    for where, members in parts:
        worst = 0.0
        worst_cell = None
        for name, master, x, y in members:
            distance = min(abs(x - fx) + abs(y - fy) for fx, fy in free)
            if distance > worst:
                worst, worst_cell = distance, name
        print(f"coverage {kind}: {worst:.1f} um at most from a placed cell{where} ({len(members)} cells) to a free spare ({worst_cell})")
