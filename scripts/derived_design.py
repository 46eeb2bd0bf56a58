#!/usr/bin/env python3
"""Design description of a patched copy: another level's description with
every path under each moved folder taken from the copy, and cases chained
onto its bench runs. The sign-off command takes at most 12 bench runs, so a
new case joins an existing run, which plays its cases in turn."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="the description to derive from")
parser.add_argument("--move", action="append", default=[], metavar="FOLDER=COPY",
                    help="paths under FOLDER are taken from COPY; the first match wins")
parser.add_argument("--chain", action="append", default=[], metavar="CASE=NEW",
                    help="the bench run of CASE plays NEW after it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

moves = []
for move in args.move:
    folder, _, copy = move.partition("=")
    moves.append((folder.rstrip("/") + "/", copy.rstrip("/") + "/"))
counts = [0] * len(moves)


def moved(value):
    if isinstance(value, str):
        for index, (folder, copy) in enumerate(moves):
            if folder in value:
                counts[index] += 1
                return value.replace(folder, copy)
        return value
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


design = moved(json.load(open(args.design)))
for index, (folder, _) in enumerate(moves):
    if counts[index] == 0:
        sys.exit(f"derived_design: no path of {args.design} lies in {folder}")
runs = design["bench"]["plusargs"]
for chain in args.chain:
    case, _, new = chain.partition("=")
    hits = [index for index, run in enumerate(runs) if f"+test={case} " in run + " "]
    if len(hits) != 1:
        sys.exit(f"derived_design: {len(hits)} bench runs of {args.design} play {case}")
    runs[hits[0]] = runs[hits[0]].replace(f"+test={case}", f"+test={case},{new}", 1)
paths = design["files"] + design["bench"]["files"] + [design["model"]] + [m["model"] for m in design.get("macros", []) if m.get("model")]
for path in paths:
    if not os.path.exists(path):
        sys.exit(f"derived_design: {path} does not exist")

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"derived_design: {args.out}: {sum(counts)} paths moved, {len(args.chain)} cases chained")
