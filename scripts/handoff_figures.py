#!/usr/bin/env python3
"""Hand-off figures of a routed level that the sign-off command does not judge."""
import argparse
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
SLVT = re.compile(r'_ASAP7_75t_SL$')
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}


class Figures:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def judge(self, name, value, limit, text, at_most=True):
        if limit is None:
            verdict = 'info'
        elif (value <= limit) if at_most else (value >= limit):
            verdict = 'pass'
        else:
            verdict = 'FAIL'
            self.misses.append(name)
        bound = '' if limit is None else f' ({"at most" if at_most else "at least"} {limit:g})'
        print(f'{verdict:4}  {self.level} {name} {text}{bound}')

    def broken(self, name, text):
        print(f'FAIL  {self.level} {name} {text}')
        self.misses.append(name)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE' and name is None:
                    site = words[1]
                elif site and words[0] == 'SIZE':
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'size': None, 'class': ''}
                elif name and words[0] == 'CLASS' and not masters[name]['class']:
                    masters[name]['class'] = words[1]
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ['END', name]:
                    name = None
    return masters, sites


def read_def(path):
    """Rows and placed components of a DEF, in microns."""
    units = None
    rows = []
    components = []
    expected = None
    inside = False
    statement = ''
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[:2] == ['END', 'COMPONENTS']:
                    inside = False
                    continue
                statement += ' ' + line.strip()
                if statement.rstrip().endswith(';'):
                    match = re.match(r'\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
                    if not match:
                        raise ValueError(f'{path}: component not read: {statement.strip()[:80]}')
                    components.append((match.group(1), match.group(2), match.group(6)))
                    statement = ''
            elif words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'ROW':
                rows.append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11]), words[2]))
            elif words[0] == 'COMPONENTS':
                expected = int(words[1])
                inside = True
    if units is None or not rows or expected is None:
        raise ValueError(f'{path}: no UNITS, ROW or COMPONENTS section')
    if expected != len(components):
        raise ValueError(f'{path}: {len(components)} placed components of {expected}')
    return units, rows, components


def read_netlist(path, level):
    """Masters of the instances in the module of the level."""
    masters = []
    inside = False
    text = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('module '):
                inside = stripped.split()[1].split('(')[0] == level
            if not inside or not stripped or stripped.startswith('//'):
                continue
            text += ' ' + stripped
            if not stripped.endswith(';'):
                continue
            words = text.split()
            text = ''
            if words[0] in KEYWORDS or words[0].startswith('.') or words[0] == ');':
                continue
            masters.append(words[0])
    if not masters:
        raise ValueError(f'{path}: no instances in module {level}')
    return masters


def layout(arguments):
    figures = Figures(arguments.level)
    try:
        masters, sites = read_lef(arguments.lef)
        units, rows, components = read_def(arguments.def_file)
        netlist = read_netlist(arguments.netlist, arguments.level)
    except (OSError, ValueError, IndexError) as error:
        figures.broken('inputs', str(error))
        return figures

    unknown = sorted({master for _, master, _ in components if master not in masters
                      or masters[master]['size'] is None})
    if unknown:
        figures.broken('layout:masters', f'{len(unknown)} masters of the DEF missing from the LEF {unknown[:3]}')
        return figures

    # core from the bounding box of the rows, macros by their LEF class
    height = sites.get(rows[0][5])
    if height is None:
        figures.broken('layout:site', f'site {rows[0][5]} of the rows missing from the LEF')
        return figures
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[0] + row[2] * row[4] for row in rows) / units
    top = max(row[1] for row in rows) / units + height
    core_area = (right - left) * (top - bottom)
    macro_area = 0.0
    cell_area = 0.0
    for _, master, _ in components:
        width, height = masters[master]['size']
        if masters[master]['class'] == 'BLOCK':
            macro_area += width * height
        elif not FILL.match(master):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    figures.judge('utilization_pct', utilization, arguments.max_utilization,
                  f'{utilization:.2f}% ({cell_area:.0f} um2 of cells over {core_area:.0f} um2 of rows '
                  f'less {macro_area:.0f} um2 of macros)')

    # threshold flavours of the netlist's cells
    strange = sorted({master for master in netlist if master not in masters})
    if strange:
        figures.broken('netlist:masters', f'{len(strange)} masters of the netlist missing from the LEF {strange[:3]}')
        return figures
    cells = [master for master in netlist if STANDARD_CELL.search(master) and not FILL.match(master)]
    slvt = sum(1 for master in cells if SLVT.search(master))
    share = 100.0 * slvt / len(cells)
    figures.judge('slvt_pct', share, arguments.max_slvt, f'{share:.2f}% ({slvt} of {len(cells)} cells)')
    return figures


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == 'level':
                values.update(level=words[1], corner=words[3], lanes=int(words[5]))
            else:
                values[words[0]] = float(words[1])
    return values


def worst_reported_slack(path):
    """Worst slack of a report_checks file, or None when it holds no path."""
    slacks = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
            if match:
                slacks.append(float(match.group(1)))
            elif 'No paths found' in line:
                return None
    if not slacks:
        raise ValueError(f'{path}: no slack line')
    return min(slacks)


def timing(arguments):
    figures = Figures(arguments.level)
    prefix = arguments.prefix
    try:
        summary = read_summary(prefix + '.summary.txt')
        corner = summary['corner']
        checks = ['setup', 'hold'] if corner == 'slow' else ['hold']
        crossing = {}
        if arguments.lanes:
            for check in checks:
                crossing[check] = worst_reported_slack(f'{prefix}.{check}_crossing.txt')
        unannotated = summary['unannotated_loaded']
        setup, hold = summary['setup_slack'], summary['hold_slack']
    except (OSError, ValueError, KeyError, IndexError) as error:
        figures.broken('inputs', str(error))
        return figures

    tag = {'slow': 'SS', 'fast': 'FF', 'typical': 'TT'}[corner]
    figures.judge(f'lanes/{tag}', summary['lanes'], arguments.lanes, f'{summary["lanes"]} lane copies', at_most=False)
    figures.judge(f'unannotated/{tag}', unannotated, 0, f'{unannotated:.0f} loaded nets without parasitics')
    if corner == 'slow':
        figures.judge(f'setup_slack_ps/{tag}', setup, arguments.min_slack, f'{setup:+.1f} ps', at_most=False)
    figures.judge(f'hold_slack_ps/{tag}', hold, arguments.min_slack, f'{hold:+.1f} ps', at_most=False)
    for check in checks:
        if check not in crossing:
            continue
        if crossing[check] is None:
            figures.broken(f'{check}_crossing/{tag}', 'no path crosses a lane boundary')
        else:
            figures.judge(f'{check}_crossing_ps/{tag}', crossing[check], arguments.min_slack,
                          f'{crossing[check]:+.1f} ps on the worst path through a lane pin', at_most=False)
    return figures


# Register latencies for the clock figures: every rising-edge register's clock pin, early and late, and whether a
# timed path or, towards an output, a chain of enabled arcs joins it to a port.
REQUEST = r'''
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match fakeram* $cell]} {
    dict set register_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
}
set port_registers {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled] {
  dict set port_registers [get_full_name $cell] 1
}
set stream [open $::env(FLAT_OUT).clocks.txt w]
foreach clock [all_clocks] {
  puts $stream "clock [get_name $clock] [get_property $clock period]"
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    if {![dict exists $register_pins $instance]} continue
    set port [dict exists $port_registers $instance]
    puts $stream "register [get_name $clock] $port [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $instance"
  }
}
puts $stream "end"
close $stream
'''


def read_clocks(path):
    periods = {}
    latencies = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words == ['end']:
                complete = True
                continue
            if len(words) == 3 and words[0] == 'clock':
                periods[words[1]] = float(words[2])
                continue
            if len(words) < 6 or words[0] != 'register':
                raise ValueError(f'{path}: line not read: {line.strip()[:80]}')
            early, late = float(words[3]), float(words[4])
            latencies.setdefault(words[1], []).append((words[2] == '1', early, late, words[5]))
    if not complete or not periods:
        raise ValueError(f'{path}: report incomplete')
    return periods, latencies


def clocks(arguments):
    figures = Figures(arguments.level)
    try:
        periods, latencies = read_clocks(arguments.report)
    except (OSError, ValueError, IndexError) as error:
        figures.broken('inputs', str(error))
        return figures

    tag = {'slow': 'SS', 'fast': 'FF', 'typical': 'TT'}[arguments.corner]
    for clock in sorted(periods):
        registers = latencies.get(clock)
        if not registers:
            figures.broken(f'insertion_ps/{clock}/{tag}', 'no register on this clock')
            continue
        late = max(registers, key=lambda register: register[2])
        mean = sum((register[1] + register[2]) / 2 for register in registers) / len(registers)
        figures.judge(f'insertion_ps/{clock}/{tag}', late[2], arguments.max_insertion,
                      f'{late[2]:.1f} ps latest ({late[3]}), mean {mean:.1f} ps over {len(registers)} registers')
        port = [(register[1] + register[2]) / 2 for register in registers if register[0]]
        if not port:
            figures.judge(f'port_skew_ps/{clock}/{tag}', 0.0, None, 'no register on a port path')
            continue
        skew = max(port) - min(port)
        limit = arguments.max_port_skew_pct * periods[clock] / 100.0
        figures.judge(f'port_skew_ps/{clock}/{tag}', skew, round(limit, 1),
                      f'{skew:.1f} ps between {min(port):.1f} and {max(port):.1f} ps over {len(port)} port registers')
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('layout', help='utilization and SLVT share from the final DEF and netlist')
    command.add_argument('level')
    command.add_argument('def_file')
    command.add_argument('netlist')
    command.add_argument('--lef', action='append', required=True)
    command.add_argument('--max-utilization', type=float)
    command.add_argument('--max-slvt', type=float, required=True)

    command = commands.add_parser('timing', help='slacks of a flat timing run')
    command.add_argument('level')
    command.add_argument('prefix')
    command.add_argument('--lanes', type=int, default=0)
    command.add_argument('--min-slack', type=float, default=0.0)

    commands.add_parser('request', help='write the timer commands of the clock report')

    command = commands.add_parser('clocks', help='port register skew and insertion delay from the clock report')
    command.add_argument('level')
    command.add_argument('report')
    command.add_argument('--corner', choices=['slow', 'fast', 'typical'], required=True)
    command.add_argument('--max-port-skew-pct', type=float, required=True)
    command.add_argument('--max-insertion', type=float)

    arguments = parser.parse_args()
    if arguments.command == 'request':
        sys.stdout.write(REQUEST.lstrip())
        return
    figures = {'layout': layout, 'timing': timing, 'clocks': clocks}[arguments.command](arguments)
    if figures.misses:
        print(f'{arguments.level}: {len(figures.misses)} missed: {" ".join(figures.misses)}')
        sys.exit(1)


if __name__ == '__main__':
    main()
