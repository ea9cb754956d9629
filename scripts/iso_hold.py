#!/usr/bin/env python3
"""Fails when the ECO stage's own timing check reads a hold miss."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--figures', required=True, help='figures written by the check mode of flow/lib/eco.tcl')
    parser.add_argument('--corner', required=True)
    args = parser.parse_args()
    try:
        words = Path(args.figures).read_text().split()
        if not words or len(words) % 2:
            raise ValueError(f'{args.figures} is not a list of names and values')
        figures = dict(zip(words[0::2], words[1::2]))
        figures = {name.strip('{}'): value.strip('{}') for name, value in figures.items()}
        key = f'hold_wns_{args.corner}'
        if key not in figures:
            raise ValueError(f'{args.figures} has no {key}')
        hold = float(figures[key])
    except (OSError, ValueError) as error:
        print(f'error: {error}')
        print('iso_hold: FAIL')
        return 1
    print(f'hold at {args.corner} is {hold:g} ps')
    passed = hold >= 0
    print(f'iso_hold: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
