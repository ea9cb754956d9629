#!/usr/bin/env python3
"""Compares the registers and cell counts of two synthesized netlists."""
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
GENERATED = re.compile(r'^_\d+_$')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}


def read_netlist(path):
    text = Path(path).read_text()
    if 'endmodule' not in text:
        raise ValueError(f'{path} has no module')
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[name.lstrip('\\')] = master
    if not cells:
        raise ValueError(f'{path} holds no cells')
    return cells


def register_name(name):
    """the RTL name of a register, without the suffix that synthesis gives its cell"""
    return re.sub(r'\$_\w+_$', '', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--expect-added', default='', help='comma-separated register names that must be added')
    args = parser.parse_args()
    try:
        before, after = read_netlist(args.before), read_netlist(args.after)
    except (OSError, ValueError) as error:
        print(f'error: {error}')
        print('compare_synth: FAIL')
        return 1

    # registers that synthesis numbers rather than names are compared by count only
    registers = {}
    unnamed = {}
    for label, cells in (('before', before), ('after', after)):
        flops = [name for name, master in cells.items() if REGISTER.match(master)]
        registers[label] = collections.Counter(register_name(name) for name in flops if not GENERATED.match(name))
        unnamed[label] = sum(bool(GENERATED.match(name)) for name in flops)
    added = sorted((registers['after'] - registers['before']).elements())
    removed = sorted((registers['before'] - registers['after']).elements())

    print(f'{"":<22} {"before":>8} {"after":>8}')
    groups = collections.OrderedDict(cells=lambda m: True, registers=lambda m: bool(REGISTER.match(m)),
                                     buffers=lambda m: m.startswith('BUF'), inverters=lambda m: m.startswith('INV'))
    for group, test in groups.items():
        counts = [sum(test(master) for master in cells.values()) for cells in (before, after)]
        print(f'{group:<22} {counts[0]:>8} {counts[1]:>8}')
    print(f'{"unnamed registers":<22} {unnamed["before"]:>8} {unnamed["after"]:>8}')
    print(f'registers added: {", ".join(added) or "none"}')
    print(f'registers removed: {", ".join(removed) or "none"}')

    passed = True
    if args.expect_added:
        expected = sorted(args.expect_added.split(','))
        passed = added == expected and not removed and unnamed['before'] == unnamed['after']
        if not passed:
            print(f'expected exactly these registers added, none removed and as many unnamed: {", ".join(expected)}')
    print(f'compare_synth: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
