#!/usr/bin/env python3
"""Give every VCD identifier that starts with '#' a new one.

sta's read_vcd takes any word that starts with '#' as a time stamp, so a
real or vector value change whose identifier starts with '#' (such as
'r42328.7 #K&', which Verilator wrote for a bench variable in runs/024)
stops it with 'Error: stoll'. The new identifiers come from characters that
no identifier in the file uses at its start.

    vcd_ids.py IN OUT

Exits with 1, and writes no OUT, on a line that it cannot read.
"""

import os
import re
import sys

VAR = re.compile(r'^(\s*\$var\s+\S+\s+\d+\s+)(\S+)(\s.*)$')
TIME = re.compile(r'^#\d+\s*$')
SCALAR = re.compile(r'^([01xzXZ])(\S+)\s*$')
VECTOR = re.compile(r'^([bBrR]\S+\s+)(\S+)\s*$')


def fail(message):
    print(f'vcd_ids: {message}', file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) != 3:
        fail('usage: vcd_ids.py IN OUT')
    source, target = argv[1], argv[2]

    # First pass: identifiers of the header
    used = set()
    with open(source) as vcd:
        for line in vcd:
            match = VAR.match(line)
            if match:
                used.add(match.group(2))
            elif '$enddefinitions' in line:
                break
        else:
            fail(f'{source} has no $enddefinitions')
    hashed = sorted(code for code in used if code.startswith('#'))
    renamed = {}
    serial = 0
    for code in hashed:
        while True:
            serial += 1
            new = f'~#{serial}'
            if new not in used:
                break
        renamed[code] = new
        used.add(new)

    partial = target + '.part'
    with open(source) as vcd, open(partial, 'w') as out:
        header = True
        for number, line in enumerate(vcd, 1):
            if header:
                match = VAR.match(line)
                if match and match.group(2) in renamed:
                    line = f'{match.group(1)}{renamed[match.group(2)]}{match.group(3)}\n'
                if '$enddefinitions' in line:
                    header = False
                out.write(line)
                continue
            text = line.strip()
            if not text or TIME.match(text) or text.startswith('$'):
                out.write(line)
                continue
            match = SCALAR.match(text)
            if match:
                code = match.group(2)
                out.write(f'{match.group(1)}{renamed.get(code, code)}\n')
                continue
            match = VECTOR.match(text)
            if match:
                code = match.group(2)
                out.write(f'{match.group(1)}{renamed.get(code, code)}\n')
                continue
            os.unlink(partial)
            fail(f'{source} line {number}: cannot read {text[:60]!r}')
    os.replace(partial, target)
    print(f'vcd_ids: {len(renamed)} identifiers starting with # renamed in {os.path.basename(target)}')


if __name__ == '__main__':
    main(sys.argv)
