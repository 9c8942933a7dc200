#!/usr/bin/env python3
"""Generates the path tables of correlation.rst from timing reports.

Each view is LABEL=SETUP_REPORT:HOLD_REPORT (one file serves both where the two are the
same). A report holds paths printed by report_checks -format full_clock_expanded -fields
{slew cap input_pins}, each after a line '#PATH max|min STARTPOINT ENDPOINT'. The first
view is the reference, which is sign-off's.

  paths   the per-path table: reference slack, then the later views' differences in slack,
          cell delay, wire delay, worst data slew, launch and capture clock arrival
  steps   the mean difference to the reference of each view, by kind of path
  slacks  the per-path slack table, where the reference gives slacks alone: it is then
          LABEL=tsv:SETUP_TSV:HOLD_TSV, the sta.tsv files of sign-off's slack item
"""

import argparse
import re

NUMBER = re.compile(r'-?\d+\.\d+$')


def signed(value):
    """one decimal with its sign, and no minus on a zero"""
    return '%+.1f' % (round(value, 1) + 0.0)


def split_line(line):
    """numbers in front, then the description without its edge mark"""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words[:1] in (['^'], ['v']):
        words.pop(0)
    return numbers, ' '.join(words)


def parse_path(text):
    start = re.search(r'Startpoint: (\S+)', text).group(1)
    arrival, required = text.split('data arrival time', 1)
    figures = {'slack': float(re.search(r'(-?\d+\.\d+)\s+slack \(', text).group(1))}
    launch = cell = wire = 0.0
    slews = []
    in_data = False
    for line in arrival.splitlines():
        numbers, what = split_line(line)
        if not numbers or not what or what.startswith('clock '):
            continue
        if not in_data:
            pin = what.split()[0]
            if what.startswith('input external delay'):
                in_data = True
                continue
            if '/' in pin and pin.rsplit('/', 1)[0] == start and not pin.endswith('/CLK'):
                in_data = True
            else:
                launch = numbers[-1]
                continue
        if len(numbers) >= 3:
            slews.append(numbers[-3])
        if len(numbers) >= 4:
            cell += numbers[-2]
        else:
            wire += numbers[-2]
    edge = capture = 0.0
    for line in required.split('data required time')[0].splitlines():
        numbers, what = split_line(line)
        if not numbers or not what:
            continue
        if what.startswith('clock ') and 'edge' in what:
            edge = numbers[-1]
        elif '(' in what and not what.startswith('clock'):
            capture = numbers[-1] - edge
    figures.update(launch=launch, capture=capture, cell=cell, wire=wire, slew=max(slews, default=0.0))
    return figures


def parse_report(path):
    paths = {}
    for chunk in open(path).read().split('#PATH ')[1:]:
        head, _, body = chunk.partition('\n')
        side, start, end = head.split()
        body = body.split('#WORST')[0]
        paths[(side, start, end)] = parse_path(body) if 'slack (' in body else None
    return paths


def parse_tsv(path, side):
    paths = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'slack' and fields[1] == side:
            paths[(side, fields[6], fields[5])] = {'slack': float(fields[4]) * 1000.0}
    return paths


def load_view(spec):
    label, files = spec.split('=', 1)
    if files.startswith('tsv:'):
        _, setup_file, hold_file = files.split(':')
        return label, {**parse_tsv(setup_file, 'max'), **parse_tsv(hold_file, 'min')}
    setup_file, _, hold_file = files.partition(':')
    setup = parse_report(setup_file)
    hold = parse_report(hold_file) if hold_file else setup
    return label, {key: (setup if key[0] == 'max' else hold).get(key) for key in setup}


def kind(key):
    side, start, end = key
    if side == 'min':
        return 'hold'
    starts_at_port = '/' not in start
    ends_at_port = '/' not in end
    return {(True, True): 'setup, port to port', (True, False): 'setup, port to register',
            (False, True): 'setup, register to port'}.get((starts_at_port, ends_at_port), 'setup, register to register')


def name(key):
    start = key[1].rsplit('/', 1)[0] if '/' in key[1] else key[1]
    end = key[2].rsplit('/', 1)[0] if '/' in key[2] else key[2]
    return '``%s`` to ``%s``' % (start, end)


def paths_table(views, side):
    (ref_label, ref), others = views[0], views[1:]
    fields = ['slack', 'cell', 'wire', 'slew', 'launch', 'capture']
    lines = ['.. list-table::', '   :header-rows: 1', '',
             '   * - Path', '     - %s slack' % ref_label]
    labels = ' / '.join(label for label, _ in others)
    lines += ['     - %s, %s' % (field.capitalize(), labels) for field in fields]
    for key, figures in ref.items():
        if key[0] != side or figures is None:
            continue
        lines.append('   * - %s' % name(key))
        lines.append('     - %s' % signed(figures['slack']))
        for field in fields:
            cells = []
            for _, view in others:
                other = view.get(key)
                cells.append(signed(other[field] - figures[field]) if other else 'n/a')
            lines.append('     - %s' % ' / '.join(cells))
    return '\n'.join(lines)


def slacks_table(views, side):
    """slacks of the paths that the first later view reports, in its order"""
    (ref_label, ref), others = views[0], views[1:]
    lines = ['.. list-table::', '   :header-rows: 1', '', '   * - Path', '     - %s slack' % ref_label]
    lines += ['     - %s' % label for label, _ in others]
    shown = [key for key in others[0][1] if key[0] == side and key in ref]
    for key in shown:
        lines.append('   * - %s' % name(key))
        lines.append('     - %s' % signed(ref[key]['slack']))
        for _, view in others:
            other = view.get(key)
            lines.append('     - %s' % (signed(other['slack']) if other else 'n/a'))
    return '\n'.join(lines)


def steps_table(views):
    ref = views[0][1]
    kinds = []
    for key in ref:
        if ref[key] is not None and kind(key) not in kinds:
            kinds.append(kind(key))
    lines = ['.. list-table::', '   :header-rows: 1', '', '   * - View']
    lines += ['     - %s' % k for k in kinds]
    for label, view in views[1:]:
        lines.append('   * - %s' % label)
        for k in kinds:
            diffs = [view[key]['slack'] - ref[key]['slack'] for key in ref
                     if ref[key] is not None and view.get(key) and kind(key) == k]
            lines.append('     - %s (%d)' % (signed(sum(diffs) / len(diffs)), len(diffs)) if diffs else '     - n/a')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('table', choices=['paths', 'steps', 'slacks'])
    parser.add_argument('views', nargs='+', help='LABEL=SETUP_REPORT[:HOLD_REPORT], the reference first')
    args = parser.parse_args()
    views = [load_view(spec) for spec in args.views]
    if args.table in ('paths', 'slacks'):
        table = paths_table if args.table == 'paths' else slacks_table
        print(table(views, 'max'))
        print()
        print(table(views, 'min'))
    else:
        print(steps_table(views))


if __name__ == '__main__':
    main()
