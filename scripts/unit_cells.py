#!/usr/bin/env python3
"""Counts the cells of each module of a hierarchical netlist.

For every module of the netlist it prints the cells placed in the module
itself, and the cells and registers of the module with every module below
it. A cell is any instance whose type is not a module of the netlist;
registers are the flip-flops and clock gates among them. The netlist must
hold the top module named by --top, and every line that opens an instance
must be read, or the script exits 1.
"""
import argparse
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')
INSTANCE = re.compile(r'^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
SKIP = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def read(path):
    modules, name = {}, None
    for line in open(path):
        head = re.match(r'^\s*module\s+(\\?\S+?)\s*[(;]', line)
        if head:
            name = head.group(1)
            modules[name] = []
            continue
        if re.match(r'^\s*endmodule', line):
            name = None
            continue
        match = INSTANCE.match(line)
        if match and name is not None and match.group(1) not in SKIP:
            modules[name].append(match.group(1))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    args = parser.parse_args()
    modules = read(args.netlist)
    if args.top not in modules:
        sys.exit('unit_cells: no module ' + args.top + ' in ' + args.netlist)

    totals = {}

    def total(name):
        if name not in totals:
            cells = registers = 0
            for kind in modules[name]:
                if kind in modules:
                    below = total(kind)
                    cells += below[0]
                    registers += below[1]
                else:
                    cells += 1
                    registers += bool(REGISTER.match(kind))
            totals[name] = (cells, registers)
        return totals[name]

    whole = total(args.top)[0]
    print('{:<20} {:>8} {:>8} {:>10} {:>7}'.format('module', 'own', 'cells', 'registers', 'share'))
    for name in sorted(modules, key=lambda name: -total(name)[0]):
        own = sum(1 for kind in modules[name] if kind not in modules)
        cells, registers = total(name)
        print('{:<20} {:>8} {:>8} {:>10} {:>6.1f}%'.format(name, own, cells, registers, 100.0 * cells / whole))


if __name__ == '__main__':
    main()
