#!/usr/bin/env python3
"""Writes a DEF that holds only the SRAMs and the cells that the ECO added,
for a picture of where the change landed."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="final DEF of the frozen engine")
parser.add_argument("--eco", required=True, help="final DEF of the ECO'd engine")
parser.add_argument("--out", required=True)
args = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                names.add(match.group(1))
    if not names:
        raise SystemExit(f"eco_picture: no components in {path}")
    return names


frozen = components(args.frozen)
kept = 0
added = 0
body = []
with open(args.out, "w") as out:
    section = None
    entry = []
    for line in open(args.eco):
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", line):
            section = line.split()[0]
            continue
        if section and line.startswith("END " + section):
            if section == "COMPONENTS":
                out.write(f"COMPONENTS {kept} ;\n")
                out.writelines(body)
                out.write(line)
            section = None
            continue
        if section in ("NETS", "SPECIALNETS", "PINS"):
            continue
        if section == "COMPONENTS":
            entry.append(line)
            if line.rstrip().endswith(";"):
                match = component.match(entry[0])
                if match and (match.group(1) not in frozen or match.group(2).startswith("fakeram")):
                    body.extend(entry)
                    kept += 1
                    added += match.group(1) not in frozen
                entry = []
            continue
        out.write(line)

if added == 0:
    raise SystemExit("eco_picture: the ECO added no cell")
print(f"eco_picture: {added} added cells and {kept - added} SRAMs kept")
