#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="Design description of the patched copy of the sources.")
parser.add_argument("--tree", required=True, help="folder of the patched copy")
parser.add_argument("--folders", nargs="+", required=True, help="source folders that were copied")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Paths into the copied folders move into the copy. The rest (the
# specification, the flow and the constraints) stay with the project.
roots = tuple(folder.rstrip("/") + "/" for folder in args.folders)


def move(path):
    return f"{args.tree}/{path}" if path.startswith(roots) else path


design = json.load(open(f"{args.tree}/designs/csu_engine.json"))
design["files"] = [move(path) for path in design["files"]]
design["inc"] = [move(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [move(path) for path in bench[key]]

# The bench reads its cases from tests/cases unless +cases names another
# folder, and the patched cases are those of the copy.
if bench["data"]:
    bench["plusargs"] = [f"{plusargs} +cases={bench['data'][0]}" for plusargs in bench["plusargs"]]
design["model"] = move(design["model"])
design["macros"] = [dict(macro, model=move(macro["model"])) for macro in design["macros"]]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
