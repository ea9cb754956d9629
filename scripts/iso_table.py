#!/usr/bin/env python3
"""Prints the before-and-after table of the isolation ECO from two sign-off reports."""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ('func', 'angle_off', 'scan', 'mbist')
CORNERS = ('SS', 'TT', 'FF')


def rows(before, after):
    yield 'cells added', None, after.get('cells_added'), ''
    yield 'cells removed', None, after.get('cells_removed'), ''
    yield 'cells resized', None, after.get('cells_resized'), ''
    yield 'cells moved', None, after.get('cells_moved'), ''
    yield 'nets rerouted', None, after.get('nets_rerouted'), ''
    for mode in MODES:
        for check in ('setup', 'hold'):
            for corner in CORNERS:
                key = f'{check}_slack_{mode}_{corner}_ns'
                yield f'{check} {mode} {corner}', before.get(key), after.get(key), 'ps'
    for key, label, unit in (('clock_slew_ps', 'clock slew at TT', 'ps.'), ('power_mw', 'power', 'mW')):
        yield label, before.get(key), after.get(key), unit
    for net in ('VDD', 'VDD_ANG', 'VSS'):
        key = f'drop_{net}_pct'
        yield f'drop {net}', before.get(key), after.get(key), '%'
    for key, label, unit in (('placed_cells', 'placed cells', ''), ('wire_length_um', 'wire length', 'um')):
        yield label, before.get(key), after.get(key), unit


def figures(report):
    """The report's figures, with each supply's drop read from the ir check's items."""
    result = dict(report['figures'])
    for item in report['checks']['ir']['items']:
        match = re.match(r'drop/(\w+)$', item['name'])
        number = re.match(r'([0-9.]+) %', item['text'])
        if not match or not number:
            raise ValueError(f"unread ir item {item['name']}: {item['text']}")
        result[f'drop_{match.group(1)}_pct'] = float(number.group(1))
    return result


def value(number, unit):
    if number is None:
        return '-'
    if unit == 'ps':
        return f'{number * 1000:+.1f}'
    if unit == 'ps.':
        return f'{number:.1f}'
    if isinstance(number, float):
        return f'{number:.3f}' if unit == 'mW' else f'{number:.2f}' if unit == '%' else f'{number:.0f}'
    return str(number)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help="release 1.0's report.json")
    parser.add_argument('after', help="the ECO configuration's report.json")
    args = parser.parse_args()
    try:
        before = figures(json.loads(Path(args.before).read_text()))
        after = figures(json.loads(Path(args.after).read_text()))
    except (OSError, ValueError, KeyError) as error:
        print(f'error: {error}')
        return 1
    lines = [(label, value(old, unit), value(new, unit), unit.rstrip('.')) for label, old, new, unit in rows(before, after)]
    missing = [label for label, old, new, unit in lines if new == '-']
    width = max(len(line[0]) for line in lines)
    rule = f'{"=" * width} ========= ========= ====='
    print(rule)
    print(f'{"figure":<{width}} {"release":>9} {"ECO":>9} {"unit":<5}')
    print(rule)
    for label, old, new, unit in lines:
        print(f'{label:<{width}} {old:>9} {new:>9} {unit:<5}')
    print(rule)
    if missing:
        print(f'error: the ECO report has no figure for {", ".join(missing)}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
