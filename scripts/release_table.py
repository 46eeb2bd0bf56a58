#!/usr/bin/env python3
"""Writes the README's table of releases side by side.

Each column is read from the build folder of one make signoff: the whole
runs' report.json files and the logs of the project checks. A figure that a
report or log does not hold is printed as 'not found', never guessed.
"""
import argparse
import glob
import json
import os
import re


class Build:
    def __init__(self, root, engine, top, checks, engine_dir, top_dir, floorplan_dir, rtl_checks):
        self.root = root
        self.floorplan_dir = floorplan_dir
        self.rtl_checks = rtl_checks
        self.engine = self.report(engine)
        self.top = self.report(top)
        self.checks = checks
        self.engine_dir = engine_dir
        self.top_dir = top_dir

    def report(self, level):
        path = os.path.join(self.root, 'signoff', level + '.full', 'report.json')
        if not os.path.exists(path):
            return None
        report = json.load(open(path))
        report['values'] = {key: (value['value'] if isinstance(value, dict) else value)
                            for key, value in report['figures'].items()}
        return report

    def lines(self, pattern, regex):
        found = []
        for path in sorted(glob.glob(os.path.join(self.root, pattern))):
            for line in open(path, errors='replace'):
                match = re.search(regex, line)
                if match:
                    found.append(match)
        return found


def figure(report, key, form, scale=1.0):
    if report is None:
        return 'not run'
    value = report['values'].get(key)
    return 'not found' if value is None else form.format(value * scale)


def item(report, check, name):
    for entry in report['checks'].get(check, {}).get('items', []):
        if entry['name'] == name:
            return entry['text']
    return None


def verdict(report):
    if report is None:
        return 'not run'
    failed = [name for name, check in report['checks'].items() if check['status'] not in ('pass', 'n/a')]
    bars = ' under --release' if report.get('release') else ''
    return report['verdict'] + bars + (' (open: ' + ', '.join(failed) + ')' if failed else '')


def ir(report):
    if report is None:
        return 'not run'
    drops = [item(report, 'ir', 'drop/' + rail) for rail in ('VDD', 'VSS')]
    if None in drops:
        return 'not found'
    return ' and '.join('{:.2f}%'.format(float(text.split()[0])) for text in drops)


def clean(report):
    if report is None:
        return 'not run'
    passed = all(report['checks'].get(name, {}).get('status') == 'pass' for name in ('drc', 'lvs', 'routing'))
    return ('pass' if passed else 'FAIL') + ', {} router violations'.format(
        int(report['values'].get('router_violations', -1)))


def flat(build):
    setup, hold = [], []
    for match in build.lines(build.checks + '/flat/timing_*.log',
                             r'^(func|shift)\s+(SS|FF)\s+setup\s+([-\d.]+) ps.*hold\s+([-\d.]+) ps'):
        if match.group(2) == 'SS':
            setup.append(float(match.group(3)))
        else:
            hold.append(float(match.group(4)))
    if not setup or not hold:
        return 'not found'
    return 'SS setup {:+.1f} ps, FF hold {:+.1f} ps'.format(min(setup), min(hold))


def slew(build, corner):
    values = [float(match.group(1)) for match in
              build.lines(build.checks + '/flat/slew_*_' + corner + '.log', r'worst\s+([\d.]+) ps')]
    return '{:.1f} ps'.format(max(values)) if values else 'not found'


def scan(build):
    cycles = build.lines(build.checks + '/scan_sim.final.log', r'SCAN PASS after (\d+) cycles')
    return 'pass, {:,} cycles'.format(int(cycles[-1].group(1))) if cycles else 'not found'


def xcheck(build):
    def state(folder, name):
        path = os.path.join(build.root, folder, name)
        if not os.path.exists(path):
            return 'not run'
        return 'pass' if any('XCHECK PASS' in line for line in open(path)) else 'FAIL'
    return 'RTL {}, layout netlists {}'.format(state(build.rtl_checks, 'xcheck_rtl.log'),
                                               state(build.checks, 'xcheck_final.log'))


def check_log(build, folder, name, regex, form):
    path = os.path.join(build.root, folder, 'check_' + name + '.log')
    if not os.path.exists(path):
        return 'not run'
    text = open(path).read()
    status = re.search(r'^(?:CHECK \w+|PINS .*) (PASS|FAIL)\s*$', text, re.M)
    values = re.findall(regex, text)
    return form(values) + ' (' + (status.group(1) if status else 'no verdict') + ')'


def rows(builds):
    def both(function, *args):
        return tuple(function(build, *args) for build in builds)

    def level(attr, key, form, scale=1.0):
        return tuple(figure(getattr(build, attr), key, form, scale) for build in builds)

    def outline(attr):
        def one(build):
            report = getattr(build, attr)
            return '{} x {} um, {} um2'.format(figure(report, 'die_width_um', '{:.3f}'),
                                               figure(report, 'die_height_um', '{:.3f}'),
                                               figure(report, 'die_area_um2', '{:,.1f}'))
        return both(one)

    def mutants(attr, all_form):
        return both(lambda build: '{} and {}'.format(figure(getattr(build, attr), 'mutants_percent', all_form),
                                                    figure(getattr(build, attr), 'control_mutants_percent', '{:.0f}%')))

    def slvt(attr):
        return both(lambda build: check_log(build, getattr(build, attr), 'vt_mix', r'are SLVT, ([\d.]+)%',
                                            lambda values: values[-1] + '%' if values else 'not found'))

    def fences(build):
        return check_log(build, build.top_dir, 'utilization', r'region (\w+)_column.*utilization ([\d.]+)%',
                         lambda values: ', '.join('{}% {}'.format(value, side) for side, value in values)
                         or 'not found')

    def engine_util(build):
        return check_log(build, build.floorplan_dir, 'utilization', r'utilization ([\d.]+)%',
                         lambda values: values[-1] + '%' if values else 'not found')

    def channels(build):
        return check_log(build, build.top_dir, 'channels', r'channel \w+ ([\d.]+) um',
                         lambda values: 'widest {:.3f} um'.format(max(map(float, values))) if values else 'not found')

    def pins(build):
        return check_log(build, build.engine_dir, 'pins', r'PINS \w+: (\d+) pins of the abstract.*?(\d+) differences',
                         lambda values: '{} pins, {} differences'.format(*values[-1]) if values else 'not found')

    def gates(build):
        return check_log(build, build.engine_dir, 'clock_gates', r'clock gates: (\d+) gates, (\d+) SRAMs',
                         lambda values: '{} gates, {} SRAMs'.format(*values[-1]) if values else 'not found')

    def size(attr):
        # The size check's count (buffers and ties aside) against its bar,
        # beside the synthesized netlist's whole count.
        def one(build):
            report = getattr(build, attr)
            if report is None:
                return 'not run'
            text = item(report, 'size', 'cells')
            match = re.match(r'(\d+) cells \(at most (\d+)\)', text or '')
            status = report['checks'].get('size', {}).get('status')
            if match is None or status is None or 'synth_cells' not in report['values']:
                return 'not found'
            return '{:,} ({:,} counted, bar {:,}; {})'.format(int(report['values']['synth_cells']),
                                                          int(match.group(1)), int(match.group(2)),
                                                          status.upper())
        return both(one)

    def unit(build):
        if build.engine is None or build.top is None:
            return 'not run'
        engine, top = build.engine['values'].get('synth_cells'), build.top['values'].get('synth_cells')
        if engine is None or top is None:
            return 'not found'
        return '{:,} (8 x {:,} + {:,})'.format(int(8 * engine + top), int(engine), int(top))

    table = [
        ('Verdict, engine', 'SIGNOFF PASS', both(lambda build: verdict(build.engine)), 'engine'),
        ('Clock period, SS (func)', 'releases 1.0 to 1.2: 943 ps; 1.3 and 1.4: 870 ps',
         level('engine', 'period_ns', '{:.0f} ps', 1000), 'engine'),
        ('Engine setup slack, SS (func)', '>= 0', level('engine', 'setup_slack_func_SS_ns', '{:+.1f} ps', 1000), 'engine'),
        ('Engine hold slack, FF (func)', '>= 0', level('engine', 'hold_slack_func_FF_ns', '{:+.1f} ps', 1000), 'engine'),
        ('Engine static IR drop, VDD and VSS', '<= 0.5%', both(lambda build: ir(build.engine)), 'engine'),
        ('Engine DRC, LVS, routing', 'clean', both(lambda build: clean(build.engine)), 'engine'),
        ('Engine outline', 'release 1.1: die at most 14,226 um2', outline('engine'), 'engine'),
        ('Engine utilization (synthesized, with scan)', 'the outline\'s', both(engine_util), 'checks'),
        ('Engine clock slew at registers, TT', '<= 60 ps', level('engine', 'clock_slew_ps', '{:.1f} ps'), 'engine'),
        ('Engine clock skew, SS', 'reported', level('engine', 'clock_skew_ns', '{:.1f} ps', 1000), 'engine'),
        ('Engine insertion delay from the clk pin, SS', 'reported', level('engine', 'clock_latency_ns', '{:.1f} ps', 1000), 'engine'),
        ('Engine power, TT (estimate)', '1.2: <= 34.0 mW; 1.3 and 1.4: <= 36.8 mW', level('engine', 'power_mw', '{:.2f} mW'), 'engine'),
        ('Engine pins against release 1.1', 'releases 1.2 to 1.4: equal', both(pins), 'checks'),
        ('SRAMs clocked through their own gates, gate test enables on scan_en', 'releases 1.2 to 1.4: every one',
         both(gates), 'checks'),
        ('Engine SLVT share', '<= 32% of cells', slvt('engine_dir'), 'checks'),
        ('Engine mutants caught, all and control', '>= 85% and >= 70%', mutants('engine', '{:.1f}%'), 'engine'),
        ('Engine cells, synthesized', 'estimate 26,000; bar 52,000, buffers and ties aside', size('engine'), 'engine'),
        ('Verdict, top', 'SIGNOFF PASS', both(lambda build: verdict(build.top)), 'top'),
        ('Top setup slack, SS (func)', '>= 0', level('top', 'setup_slack_func_SS_ns', '{:+.1f} ps', 1000), 'top'),
        ('Top hold slack, FF (func)', '>= 0', level('top', 'hold_slack_func_FF_ns', '{:+.1f} ps', 1000), 'top'),
        ('Top static IR drop, bumps to engine pins, VDD and VSS', '<= 2.0%', both(lambda build: ir(build.top)), 'top'),
        ('Top DRC, LVS, routing', 'clean', both(lambda build: clean(build.top)), 'top'),
        ('Top outline', 'release 1.1: die at most 136,000 um2', outline('top'), 'top'),
        ('Top fence utilization', 'the outline\'s', both(fences), 'checks'),
        ('Plain channels (vertical and row), widest', '<= 10 um', both(channels), 'checks'),
        ('Top SLVT share', '<= 32% of cells', slvt('top_dir'), 'checks'),
        ('Top clock slew at registers, TT', '<= 60 ps', level('top', 'clock_slew_ps', '{:.1f} ps'), 'top'),
        ('Top power, TT (estimate)', '1.2: <= 280 mW; 1.3 and 1.4: <= 303 mW', level('top', 'power_mw', '{:.1f} mW'), 'top'),
        ('Top mutants caught, all and control', '>= 85% and >= 70%', mutants('top', '{:.0f}%'), 'top'),
        ('Top logic cells, synthesized', 'estimate 13,000; bar 26,000, buffers and ties aside', size('top'), 'top'),
        ('Unit cells, synthesized (eight engines and the top)', 'estimate about 221,000', both(unit), 'engine, top'),
        ('Flat timing, both levels, both modes', '>= 0', both(flat), 'checks'),
        ('Clock slew at every tree pin, TT (flat)', '<= 60 ps', both(slew, 'TT'), 'checks'),
        ('Clock slew at every tree pin, SS (flat)', 'release 1.1: <= 60 ps', both(slew, 'SS'), 'checks'),
        ('Scan shift through all 18 chains', 'every bit', both(scan), 'checks'),
        ('Four-state run after reset', 'no unknown control output', both(xcheck), 'checks'),
    ]
    return table


# The levels and folders of each release's make signoff: the engine's and the
# top's whole runs, the folder of the layout checks, the engine's and the
# top's build folders, the folder whose floorplan check stands for the
# engine (release 1.0's ECO keeps the frozen engine's floorplan), and the
# folder of the RTL's four-state run (releases 1.0 and 1.1 run the patched
# RTL's in the ECO's folder).
RELEASES = {
    '1.0': ('csu_engine_eco', 'balaton_csu_eco', 'checks_eco', 'eco/csu_engine', 'balaton_csu', 'csu_engine',
            'checks_eco'),
    '1.1': ('csu_engine_compact', 'balaton_csu_compact', 'checks_compact', 'compact/csu_engine',
            'compact/balaton_csu', 'compact/csu_engine', 'checks_eco'),
    '1.2': ('csu_engine_lp', 'balaton_csu_lp', 'checks_lp', 'lp/csu_engine', 'lp/balaton_csu', 'lp/csu_engine',
            'checks_lp'),
    '1.3': ('csu_engine_fast', 'balaton_csu_fast', 'checks_fast', 'fast/csu_engine', 'fast/balaton_csu',
            'fast/csu_engine', 'checks_fast'),
    '1.4-base': ('csu_engine_spare', 'balaton_csu_spare', 'checks_spare', 'spare/csu_engine', 'spare/balaton_csu',
                 'spare/csu_engine', 'checks_fast'),
    '1.4': ('csu_engine_metal_eco', 'balaton_csu_metal_eco', 'checks_metal_eco', 'readout/csu_engine',
            'spare/balaton_csu', 'spare/csu_engine', 'checks_metal_eco'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--column', action='append', required=True, metavar='RELEASE=FOLDER[=LABEL]',
                        help="a release and the build folder of its run, in the table's order")
    args = parser.parse_args()

    builds, labels = [], []
    for column in args.column:
        release, folder, *label = column.split('=', 2)
        if release not in RELEASES:
            parser.error('no release ' + release)
        builds.append(Build(folder, *RELEASES[release]))
        labels.append(label[0] if label else 'Release ' + release)
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Target\n     - Limit\n' + ''.join('     - {}\n'.format(label) for label in labels) + '     - Run')
    for name, limit, values, run in rows(builds):
        print('   * - {}\n     - {}\n'.format(name, limit) + ''.join('     - {}\n'.format(value) for value in values)
              + '     - {}'.format(run))


if __name__ == '__main__':
    main()
