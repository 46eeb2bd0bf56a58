#!/usr/bin/env python3
"""The engine power that the top's sign-off configuration gives, against the
power that the engine's own whole run measured. Fails where they differ by
more than the rounding of the configuration's figure (0.005 mW), or where
either figure is missing."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--engine-run", required=True, help="folder of the engine's whole run")
parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
parser.add_argument("--macro", required=True, help="the engine's macro name in the top")
args = parser.parse_args()

try:
    report = json.load(open(f"{args.engine_run}/report.json"))
    measured = report["figures"]["power_mw"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL no power figure in {args.engine_run}/report.json: {error}")
    sys.exit(1)
verdict = report.get("verdict", "")

given = None
for line in open(args.top_config):
    found = re.match(r"\s*macro_mw\.%s\s*=\s*([0-9.]+)\s*$" % re.escape(args.macro), line)
    if found:
        given = float(found.group(1))
if given is None:
    print(f"FAIL {args.top_config} gives no macro_mw.{args.macro}")
    sys.exit(1)

difference = given - measured
status = "PASS" if abs(difference) <= 0.005 else "FAIL"
print(f"ENGINE POWER {args.macro}: {given} mW in {args.top_config}, {measured:.4f} mW measured by "
      f"{args.engine_run} ({verdict}), difference {difference:+.4f} mW {status}")
sys.exit(0 if status == "PASS" else 1)
