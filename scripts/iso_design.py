#!/usr/bin/env python3
"""Writes the design description of release 1.1's patched RTL.

Reads the released design.json and prints it with every RTL file that lies
under rtl/ named from the patched copy (--src), so that synthesis, the bench
and sign-off read the copy that make patched (mk/iso.mk).
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--src', required=True, help='folder that holds the patched copy of rtl/')
    parser.add_argument('design', help='the released design.json')
    args = parser.parse_args()
    design = json.loads(Path(args.design).read_text())
    files = []
    for name in design['files']:
        if not name.startswith('rtl/'):
            sys.exit(f'iso_design: {name} is not under rtl/')
        copy = Path(args.src) / name
        if not copy.is_file():
            sys.exit(f'iso_design: {copy} is missing from the patched copy')
        files.append(str(copy))
    design['files'] = files
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
