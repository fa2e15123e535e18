#!/usr/bin/env python3
"""Clock power of a group of registers in the sign-off's workload run, from its power per instance."""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import BUFFER, INVERTER, OUTPUT_PINS, Netlist  # noqa: E402

CLOCK_CELL = re.compile(r'^ICG')
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter='\t')
        if next(rows, None) != HEADER:
            sys.exit(f'FAIL  {path} does not start with the columns {HEADER}')
        for row in rows:
            if len(row) != len(HEADER):
                sys.exit(f'FAIL  unparsed line in {path}: {row}')
            power[row[0]] = [float(value) for value in row[2:]]
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('power', help="the sign-off's power per instance (instances.tsv)")
    parser.add_argument('registers', help='regular expression that the names of the group match')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    power = read_power(arguments.power)
    group = {name for name, (cell, pins) in netlist.instances.items()
             if re.match(arguments.registers, name) and 'CLK' in pins and cell.startswith('SDFH')}
    if not group:
        sys.exit(f'FAIL  no register of {netlist.name} matches {arguments.registers}')

    # clock cells and the sinks of each net
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    sinks[net].append((name, pin))

    def is_clock_cell(name):
        cell = netlist.instances[name][0]
        return bool(BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_CELL.match(cell))

    # registers of the group, and all clocked sinks, below each clock cell
    below = {}

    def count(name):
        if name in below:
            return below[name]
        cell, pins = netlist.instances[name]
        output = next(net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets)
        mine = every = 0
        for sink, pin in sinks[output]:
            if pin in ('CLK', 'A') and is_clock_cell(sink) and pin != 'ENA':
                sink_mine, sink_every = count(sink)
                mine += sink_mine
                every += sink_every
            else:
                every += 1
                mine += sink in group
        below[name] = (mine, every)
        return below[name]

    # the clock cells on the way from each register to the clock port
    tree = set()
    for name in group:
        net = netlist.instances[name][1]['CLK'][0]
        while net in driver and is_clock_cell(driver[net]):
            tree.add(driver[net])
            pins = netlist.instances[driver[net]][1]
            net = pins['CLK' if 'CLK' in pins else 'A'][0]

    missing = sorted(name for name in group | tree if name not in power)
    if missing:
        sys.exit(f'FAIL  {len(missing)} instances have no power, for example {missing[0]}')
    registers_internal = sum(power[name][0] for name in group)
    registers_total = sum(power[name][3] for name in group)
    shared = 0.0
    own = 0
    for name in tree:
        mine, every = count(name)
        shared += power[name][3] * mine / every
        own += mine == every
    print(f'{netlist.name}: {len(group)} registers matching {arguments.registers}')
    print(f'registers_internal_mw {registers_internal * 1e3:.4f}')
    print(f'registers_total_mw {registers_total * 1e3:.4f}')
    print(f'clock_cells {len(tree)} (only this group below: {own})')
    print(f'clock_cells_share_mw {shared * 1e3:.4f}')
    print(f'clock_power_mw {(registers_internal + shared) * 1e3:.4f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
