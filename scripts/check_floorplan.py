#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import bisect
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
TAP_MASTER = 'TAPCELL_ASAP7_75t_R'
SCAN_FLOP = re.compile(r'^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$')
PLAIN_FLOP = re.compile(r'^(DFF|SDFL|DHL|DLL)')
# the first stage of a two-stage synchronizer (reset_sync's stage1_n); the NoC's u_noc_stage1 is no synchronizer
SYNCHRONIZER_FIRST = re.compile(r'(^|[./])stage1_n\b')
CLOCK_CELL = re.compile(r'^(ICG|BUF|INV|CKINV|CKBUF|HB)')
BUFFER = re.compile(r'^(BUF|INV|HB)')
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']

# targets of the floorplan document, by level
TARGETS = {
    'walker_lane': {
        'top_layer': 'M5',
        'utilization_max': 50.0,
        'orientations': {'N', 'FN'},
        'pin_sides': [
            ('seg_', 'N'),
            ('task_', 'S'), ('tuple_', 'S'), ('ctl_', 'S'), ('scan_', 'S'),
            ('rst_n', 'S'), ('clk_core', 'S'),
        ],
        'macro_rule': 'pin_side_inwards',
        'chains': 4,
        'halo': 2.0,
        'tap_reach': 30.0,
    },
    'fiber_walker': {
        'top_layer': 'M7',
        'utilization_max': None,
        'orientations': {'N', 'FN'},
        'pin_sides': [
            ('mem_', 'N'),
            ('task_', 'S'), ('tuple_', 'S'), ('cfg_', 'S'), ('scan_', 'S'), ('test_mode', 'S'),
            ('clk_core', 'S'), ('clk_cfg', 'S'), ('rst_', 'S'),
            ('noc_in_', 'W'), ('clk_noc', 'W'), ('noc_out_', 'E'),
        ],
        'macro_rule': 'banks_north_lanes_in_a_row',
        'chains': 18,
        'halo': 2.0,
        'tap_reach': 30.0,
        'channel_max': 12.0,
    },
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, name, text):
        print(f'{"pass" if ok else "FAIL"}  {name}: {text}')
        if not ok:
            self.items.append(name)


def read_lef(paths):
    """Sizes, pin directions and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'size': (0.0, 0.0), 'pins': {}, 'class': ''}
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'CLASS' and pin is None:
                    masters[name]['class'] = words[1]
                elif name and words[0] == 'PIN':
                    pin = words[1]
                    masters[name]['pins'][pin] = 'INPUT'
                elif name and pin and words[0] == 'DIRECTION':
                    masters[name]['pins'][pin] = words[1]
                elif name and words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(section):
    text = ' '.join(section)
    return [part.strip() for part in text.split(';') if part.strip().startswith('-')]


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    sections = {}
    design = {'rows': [], 'die': None, 'units': 1000.0}
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current:
                if stripped.startswith('END ' + current):
                    current = None
                else:
                    sections[current].append(stripped)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                design['units'] = float(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [float(value) for value in re.findall(r'-?\d+', stripped)]
                design['die'] = numbers[:4]
            elif words[0] == 'ROW':
                design['rows'].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'REGIONS', 'GROUPS') and len(words) == 3:
                current = words[0]
                sections[current] = []
    units = design['units']
    design['die'] = [value / units for value in design['die']]
    design['rows'] = [(x / units, y / units, count, step / units) for x, y, count, step in design['rows']]

    components = {}
    for statement in statements(sections.get('COMPONENTS', [])):
        words = statement.split()
        match = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        place = None
        if match:
            place = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
        components[words[1]] = {'master': words[2], 'place': place}
    design['components'] = components

    pins = {}
    for statement in statements(sections.get('PINS', [])):
        words = statement.split()
        layer = re.search(r'\+ LAYER (\w+)', statement)
        match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        pins[words[1]] = {
            'layer': layer.group(1) if layer else None,
            'place': (int(match.group(2)) / units, int(match.group(3)) / units) if match else None,
        }
    design['pins'] = pins

    nets = {}
    for statement in statements(sections.get('NETS', [])):
        name = statement.split()[1]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', statement)
    design['nets'] = nets
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', line)
            if match:
                settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def box(component, masters):
    x, y, orient = component['place']
    width, height = masters[component['master']]['size']
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(place, die):
    x, y = place
    distances = {'W': x - die[0], 'E': die[2] - x, 'S': y - die[1], 'N': die[3] - y}
    return min(distances, key=distances.get)


def check_settings(level, settings, targets, failures):
    top = targets['top_layer']
    layers = settings.get('signal_layers', '')
    highest = layers.split('-')[-1] if layers else ''
    failures.check(highest in LAYERS and LAYERS.index(highest) <= LAYERS.index(top), 'settings:signal_layers',
                   f'{layers or "missing"}, highest allowed {top}')
    clocks = settings.get('clock_layers', '')
    highest = clocks.split('-')[-1] if clocks else ''
    failures.check(highest in LAYERS and LAYERS.index(highest) <= LAYERS.index(top), 'settings:clock_layers',
                   f'{clocks or "missing"}, highest allowed {top}')
    orientations = set(settings.get('macro_orientations', '').split())
    failures.check(orientations == {'R0', 'MY'}, 'settings:macro_orientations',
                   f'{" ".join(sorted(orientations)) or "missing"}, planned R0 MY')
    chains = settings.get('scan_chains', '')
    failures.check(chains == str(targets['chains']), 'settings:scan_chains',
                   f'{chains or "missing"}, planned {targets["chains"]}')
    reach = settings.get('tap_reach', '')
    failures.check(reach != '' and float(reach) <= targets['tap_reach'], 'settings:tap_reach',
                   f'{reach or "missing"} um, at most {targets["tap_reach"]}')
    halo = settings.get('macro_halo', '')
    failures.check(halo != '' and float(halo) >= targets['halo'], 'settings:macro_halo',
                   f'{halo or "missing"} um, at least {targets["halo"]}')


def check_layout(level, design, masters, targets, failures):
    die = design['die']
    rows = design['rows']
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    components = design['components']
    unplaced = [name for name, component in components.items() if component['place'] is None]
    failures.check(not unplaced, 'placement:placed', f'{len(unplaced)} instances without a place')

    macros = {name: c for name, c in components.items()
              if c['place'] and masters.get(c['master'], {}).get('class') == 'BLOCK'}
    cells = {name: c for name, c in components.items()
             if c['place'] and name not in macros and c['master'] in masters}

    # macros
    bad = [f'{name} {c["place"][2]}' for name, c in macros.items() if c['place'][2] not in targets['orientations']]
    failures.check(not bad, 'macros:orientation', f'{len(macros)} macros, {len(bad)} not R0 or MY {bad[:3]}')
    boxes = {name: box(c, masters) for name, c in macros.items()}
    outside = [name for name, b in boxes.items()
               if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] + 1e-6 or b[3] > die[3] + 1e-6]
    failures.check(not outside, 'macros:inside_die', f'{len(outside)} outside {outside[:3]}')
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    failures.check(not clashes, 'macros:overlap', f'{len(clashes)} overlapping pairs {clashes[:2]}')

    edge = 0.06
    if targets['macro_rule'] == 'pin_side_inwards':
        wrong = []
        for name, c in macros.items():
            b = boxes[name]
            if c['place'][2] == 'N':
                ok = abs(b[2] - core[2]) < edge
            else:
                ok = abs(b[0] - core[0]) < edge
            if not ok:
                wrong.append(name)
        failures.check(not wrong, 'macros:edge_and_pin_side',
                       f'{len(wrong)} macros not flush with the core edge behind them {wrong[:3]}')
    else:
        banks = {n: b for n, b in boxes.items() if components[n]['master'].startswith('fakeram')}
        lanes = sorted((b[0], n) for n, b in boxes.items() if components[n]['master'] == 'walker_lane')
        away = [n for n, b in banks.items() if core[3] - b[3] > 0.1]
        failures.check(not away, 'macros:banks_north', f'{len(banks)} banks, {len(away)} not at the north edge')
        order = [n for _, n in lanes]
        failures.check(order == sorted(order) and len(order) == 4, 'macros:lane_order',
                       f'west to east {order}')
        gaps = [boxes[order[i + 1]][0] - boxes[order[i]][2] for i in range(len(order) - 1)]
        rows_apart = len({round(boxes[n][1], 3) for n in order}) == 1
        failures.check(rows_apart and all(0 < gap <= targets['channel_max'] for gap in gaps), 'macros:lane_row',
                       f'one row {rows_apart}, channels {[round(g, 3) for g in gaps]} um')
        bad = [n for n in order if components[n]['place'][2] != 'N']
        failures.check(not bad, 'macros:lane_orientation', f'{len(bad)} lanes not R0')

    # keep-outs around macros
    halo = targets['halo'] - 0.01
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    inside = 0
    for name, c in cells.items():
        cell_box = box(c, masters)
        if any(overlaps(cell_box, g) for g in grown):
            inside += 1
    failures.check(inside == 0, 'placement:keep_out', f'{inside} cells within {targets["halo"]} um of a macro')

    # utilization as the plan defines it: cells without fill, decap and taps over the core less the macros
    fill = re.compile(r'^(FILLER|DECAP|TAPCELL)')
    cell_area = sum(masters[c['master']]['size'][0] * masters[c['master']]['size'][1]
                    for c in cells.values() if not fill.match(c['master']))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    limit = targets['utilization_max']
    failures.check(limit is None or utilization <= limit, 'placement:utilization',
                   f'{utilization:.1f}% ({cell_area:.0f} um2 over {core_area - macro_area:.0f} um2)'
                   + (f', at most {limit}%' if limit else ', no bar at this level'))

    # taps along every row within reach of each cell
    taps = {}
    for c in cells.values():
        if c['master'] == TAP_MASTER:
            x, y, _ = c['place']
            taps.setdefault(round(y, 3), []).append(x)
    for row in taps.values():
        row.sort()
    far = 0
    reach = targets['tap_reach']
    for c in cells.values():
        if c['master'] == TAP_MASTER:
            continue
        x, y, _ = c['place']
        row = taps.get(round(y, 3), [])
        where = bisect.bisect_left(row, x)
        nearest = min([abs(row[i] - x) for i in (where - 1, where) if 0 <= i < len(row)], default=1e9)
        if nearest > reach:
            far += 1
    failures.check(far == 0, 'placement:taps', f'{far} cells further than {reach} um from a tap in their row')

    # pins
    top = targets['top_layer']
    high = [name for name, pin in design['pins'].items()
            if pin['layer'] and LAYERS.index(pin['layer']) > LAYERS.index(top)]
    failures.check(not high, 'pins:layers', f'{len(high)} pins above {top}')
    wrong = []
    unknown = []
    for name, pin in design['pins'].items():
        if name in ('VDD', 'VSS') or pin['place'] is None:
            continue
        side = next((s for prefix, s in targets['pin_sides'] if name.startswith(prefix)), None)
        if side is None:
            unknown.append(name)
        elif pin_side(pin['place'], die) != side:
            wrong.append(name)
    failures.check(not unknown, 'pins:planned', f'{len(unknown)} pins with no planned side {unknown[:3]}')
    failures.check(not wrong, 'pins:sides', f'{len(wrong)} pins on the wrong edge {wrong[:3]}')
    return cells


def check_scan(level, design, masters, cells, targets, failures):
    plain = [name for name, c in cells.items() if PLAIN_FLOP.match(c['master'])]
    failures.check(not plain, 'scan:swapped', f'{len(plain)} flops without scan {plain[:3]}')
    flops = {name for name, c in cells.items() if SCAN_FLOP.match(c['master'])}

    driver = {}
    readers = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            if inst == 'PIN':
                if design['pins'].get(pin) is not None and not pin.startswith('scan_out'):
                    driver.setdefault(net, ('PIN', pin))
                continue
            master = design['components'].get(inst, {}).get('master')
            direction = masters.get(master, {}).get('pins', {}).get(pin)
            if direction == 'OUTPUT':
                driver[net] = (inst, pin)
            readers[(inst, pin)] = net

    def source(inst, pin):
        """The driver of a pin, behind repair buffers."""
        net = readers.get((inst, pin))
        for _ in range(256):
            found = driver.get(net)
            if found is None or found[0] == 'PIN':
                return found
            master = design['components'][found[0]]['master']
            if not BUFFER.match(master):
                return found
            net = readers.get((found[0], 'A'))
        return None

    enable = [name for name in flops if source(name, 'SE') != ('PIN', 'scan_en')]
    failures.check(not enable, 'scan:enable', f'{len(enable)} scan flops whose SE is not on scan_en')

    def clock_root(inst):
        net = readers.get((inst, 'CLK'))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return net
            if source[0] == 'PIN':
                return source[1]
            master = design['components'][source[0]]['master']
            if not CLOCK_CELL.match(master):
                return net
            inputs = [pin for pin, d in masters[master]['pins'].items() if d == 'INPUT' and pin not in ('SE', 'ENA')]
            net = readers.get((source[0], inputs[0])) if inputs else None
        return net

    own = 0
    following = {}
    for name in flops:
        found = source(name, 'SI')
        if found == (name, 'QN'):
            own += 1
        elif found is not None:
            following[name] = found
    if not following:
        failures.check(own == len(flops), 'scan:chains',
                       f'not stitched yet: each of {own} scan inputs holds its own flop ({len(flops)} flops)')
        return
    # A chain starts at a scan input port, or at a lane's scan output, whose chain the lane's scan input
    # port feeds as the RTL connects it.
    def partition(inst):
        return inst != 'PIN' and masters.get(design['components'][inst]['master'], {}).get('class') == 'BLOCK'

    lane_outputs = {source for source in following.values() if partition(source[0])}
    starts = [name for name, source in following.items() if source[0] == 'PIN' or source in lane_outputs]
    failures.check(len(starts) == targets['chains'], 'scan:chain_count',
                   f'{len(starts)} chains, planned {targets["chains"]}')
    rewired = []
    for inst, c in design['components'].items():
        if not partition(inst):
            continue
        for pin, direction in masters[c['master']]['pins'].items():
            if pin.startswith('scan_in') and direction == 'INPUT':
                found = source(inst, pin)
                if found is None or found[0] != 'PIN' or not found[1].startswith('scan_in'):
                    rewired.append(f'{inst}/{pin}')
    failures.check(not rewired, 'scan:lane_inputs',
                   f'{len(rewired)} lane scan inputs not fed from a scan_in port {rewired[:2]}')
    mixed = []
    ends = []
    after = {source[0]: name for name, source in following.items() if source[0] != 'PIN'}
    for start in starts:
        clocks = set()
        flop = start
        while flop:
            clocks.add(clock_root(flop))
            last = flop
            flop = after.get(flop)
        if len(clocks) > 1:
            mixed.append((start, sorted(clocks)))
        if SYNCHRONIZER_FIRST.search(last):
            ends.append(last)
    failures.check(not mixed, 'scan:one_clock', f'{len(mixed)} chains mixing clocks {mixed[:2]}')
    failures.check(not ends, 'scan:ends', f'{len(ends)} chains ending on a synchronizer first stage {ends[:2]}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('level', choices=sorted(TARGETS))
    parser.add_argument('def_file')
    parser.add_argument('settings')
    parser.add_argument('--lef', action='append', default=[], help='further LEF files, such as a block view')
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    lefs = [os.path.join(PLATFORM, 'lef', name) for name in (
        'asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram7_128x64.lef', 'fakeram7_64x256.lef', 'fakeram_256x64.lef')]
    failures = Failures()
    for path in [arguments.def_file, arguments.settings] + arguments.lef + lefs:
        if not os.path.isfile(path):
            failures.check(False, 'inputs', f'{path} is missing')
    if failures.items:
        sys.exit(1)
    masters = read_lef(lefs + arguments.lef)
    design = read_def(arguments.def_file)
    missing = sorted({c['master'] for c in design['components'].values()} - set(masters))
    failures.check(not missing, 'inputs:masters', f'{len(missing)} masters without a LEF {missing[:3]}')

    check_settings(arguments.level, read_settings(arguments.settings), targets, failures)
    cells = check_layout(arguments.level, design, masters, targets, failures)
    check_scan(arguments.level, design, masters, cells, targets, failures)

    if failures.items:
        print(f'{len(failures.items)} checks failed: {" ".join(failures.items)}')
        sys.exit(1)
    print('all checks passed')


if __name__ == '__main__':
    main()
