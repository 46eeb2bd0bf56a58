#!/usr/bin/env python3
"""Every spare cell of the start DEF is in the final DEF with the same
master, place and orientation, and, with --ties, every input that was on its
group's tie net is still there."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="DEF of the stage that placed the spares")
parser.add_argument("--final", required=True)
parser.add_argument("--ties", action="store_true", help="the spares must all still be unused")
args = parser.parse_args()


def read(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (spare_g\S+) (\S+)[^;]*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, status, x, y, orient)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    tied = collections.defaultdict(set)
    for match in re.finditer(r"- (spare_g\d+_low)\s(.*?);", nets, re.S):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            tied[inst].add((match.group(1), pin))
    return cells, tied


start_cells, start_tied = read(args.start)
final_cells, final_tied = read(args.final)
if not start_cells:
    sys.exit("FAIL no spare cell in " + args.start)
failures = []
for name, state in sorted(start_cells.items()):
    if name not in final_cells:
        failures.append(f"{name} is missing")
    elif final_cells[name] != state:
        failures.append(f"{name} was {' '.join(state)}, is {' '.join(final_cells[name])}")
    elif args.ties and start_tied[name] - final_tied[name]:
        pins = " ".join(sorted(pin for _, pin in start_tied[name] - final_tied[name]))
        failures.append(f"{name} left its tie net on {pins}")
extra = sorted(set(final_cells) - set(start_cells))
for name in extra:
    failures.append(f"{name} is not in the start DEF")
left = sorted(name for name in start_cells if start_tied[name] - final_tied[name])
for failure in failures:
    print("FAIL " + failure)
print(f"SPARES {len(start_cells)} cells, {len(left)} off their tie nets ({' '.join(left) or 'none'}): "
      + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
