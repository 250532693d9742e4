#!/usr/bin/env python3
# ============================================================================
# netlist_census.py : cell kinds and registers by unit in a netlist
# ============================================================================

import collections
import re
import sys

INSTANCE = re.compile(r'^\s+(\w+)\s+\\?(\S+)\s*\(')
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
GATE     = re.compile(r'^ICG')
MACRO    = re.compile(r'^fakeram')


def unit_of(name):
    match = re.match(r'(g_bank\[\d+\]|u_\w+)', name)
    return match.group(1) if match else '(top)'


def group_of(name, unit):
    rest = name[len(unit) + 1:] if name.startswith(unit + '.') else name
    rest = re.sub(r'\$\S*$', '', rest)
    rest = re.sub(r'\[\d+\]', '[]', rest)
    return rest


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: netlist_census.py NETLIST [GROUPS]')
    netlist = sys.argv[1]
    groups_shown = int(sys.argv[2]) if len(sys.argv) > 2 else 12

    kinds     = collections.Counter()
    registers = collections.Counter()
    gates     = collections.Counter()
    by_group  = collections.defaultdict(collections.Counter)
    total     = 0

    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                continue
            if '_ASAP7_' not in master and not MACRO.match(master):
                continue
            total += 1
            kind = re.sub(r'x[\dp]+(DC)?_ASAP7.*$', '', master)
            kinds[kind] += 1
            unit = unit_of(name)
            if REGISTER.match(master):
                registers[unit] += 1
                by_group[unit][group_of(name, unit)] += 1
            elif GATE.match(master):
                gates[unit] += 1

    if total == 0:
        sys.exit(f'netlist_census: no library cells found in {netlist}')

    print(f'netlist   {netlist}')
    print(f'cells     {total}')
    print(f'registers {sum(registers.values())}')
    print(f'gates     {sum(gates.values())}')
    print()
    print('kind          cells')
    for kind, count in kinds.most_common(12):
        print(f'{kind:12s} {count:6d}')
    print()
    print('unit                 registers  clock gates')
    for unit, count in registers.most_common():
        print(f'{unit:20s} {count:9d}  {gates[unit]:11d}')
    print()
    for unit, _ in registers.most_common(3):
        print(f'{unit}: largest register groups')
        for group, count in by_group[unit].most_common(groups_shown):
            print(f'  {group:44s} {count:6d}')


if __name__ == '__main__':
    main()
