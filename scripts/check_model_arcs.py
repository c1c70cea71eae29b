#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CASE = re.compile(r'set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+)\}?\]')


def pin_arcs(lines):
    """Timing groups per pin of a Liberty cell, by brace depth."""
    arcs = {}
    stack = []
    for number, line in enumerate(lines, 1):
        text = line.split('//')[0]
        opened = GROUP.match(text)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == 'pin':
                arcs.setdefault(name, 0)
            if kind == 'timing':
                owners = [group for group in stack if group[0] == 'pin']
                if not owners:
                    raise ValueError(f'line {number}: timing group outside a pin')
                arcs[owners[-1][1]] += 1
            continue
        depth = text.count('{') - text.count('}')
        if depth > 0:
            raise ValueError(f'line {number}: unparsed group opening: {line.strip()}')
        for _ in range(-depth):
            if not stack:
                raise ValueError(f'line {number}: unbalanced brace')
            stack.pop()
    if stack:
        raise ValueError('unterminated group at end of file')
    return arcs


def held_ports(sdc_path):
    held = []
    for line in open(sdc_path):
        code = line.split('#')[0]
        if 'set_case_analysis' not in code:
            continue
        match = CASE.search(code)
        if not match:
            raise ValueError(f'{sdc_path}: unparsed case analysis: {line.strip()}')
        held += match.group(1).split()
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--sdc', required=True, help='the mode constraints the model was written with')
    parser.add_argument('--without-arcs', default='', help='ports expected to carry no arc (patterns)')
    parser.add_argument('--drop-arcs', default='', help='fault: strip the timing groups of this pin first')
    args = parser.parse_args()

    try:
        lines = open(args.lib).read().splitlines()
        arcs = pin_arcs(lines)
        held = held_ports(args.sdc)
    except (OSError, ValueError) as error:
        print(f'FAIL model_arcs: {args.lib}: {error}')
        return 1
    if not arcs:
        print(f'FAIL model_arcs: {args.lib}: no pins read')
        return 1
    if args.drop_arcs:
        if args.drop_arcs not in arcs:
            print(f'FAIL model_arcs: {args.drop_arcs} not in {args.lib}')
            return 1
        arcs[args.drop_arcs] = 0

    # Ports held by the mode and the block's listed ports may go without arcs.
    allowed = held + args.without_arcs.split()
    missing = [pin for pin, count in arcs.items()
               if count == 0 and not any(fnmatch.fnmatchcase(pin, pattern.replace('[', '[[]'))
                                         for pattern in allowed)]
    timed = sum(1 for count in arcs.values() if count)
    if missing:
        print(f'FAIL model_arcs: {args.lib}: {len(missing)} of {len(arcs)} pins without an arc: '
              + ' '.join(sorted(missing)))
        return 1
    print(f'PASS model_arcs: {args.lib}: {timed} of {len(arcs)} pins with arcs, '
          f'the rest held by the mode or listed ({" ".join(allowed)})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
