#!/usr/bin/env python3
"""Inputs of the gate-level simulations: cell models by threshold, scan chains traced in a netlist, bad copies."""
import argparse
import glob
import os
import re
import sys

FLAVOUR = re.compile(r'^(\w+)_ASAP7_75t_R$')
STATEMENT = re.compile(r'^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$', re.S)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}
BUFFER = re.compile(r'^(BUF|HB\d|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
TIE = re.compile(r'^TIE')


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [net_name(item) for item in expression[1:-1].split(',')]
    return [net_name(expression)] if expression else []


class Netlist:
    def __init__(self, path, module=None):
        with open(path) as handle:
            text = handle.read()
        start = 0
        if module:
            found = re.search(r'^module\s+' + re.escape(module) + r'\b', text, re.M)
            if not found:
                sys.exit(f'FAIL  no module {module} in {path}')
            start = found.start()
        stop = text.find('endmodule', start)
        if stop < 0:
            sys.exit(f'FAIL  {path} has no endmodule')
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        statements = text[start:stop].split(';')
        header = statements.pop(0)
        self.name = header.split()[1].split('(')[0]
        for statement in statements:
            self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ('input', 'output', 'inout'):
            found = PORT.match(statement)
            width = 1 + int(found.group(2)) - int(found.group(3)) if found.group(2) else 0
            for name in found.group(4).split(','):
                self.ports[net_name(name)] = (found.group(1), width)
            return
        if words[0] == 'assign':
            self.assigns.append(statement)
            return
        if words[0] in KEYWORDS:
            return
        found = STATEMENT.match(statement)
        if not found:
            sys.exit(f'FAIL  unparsed statement in {self.path}: {statement.strip()[:120]}')
        pins = {}
        for pin, expression in PIN.findall(found.group(3)):
            pins[pin] = bits(expression)
        self.instances[net_name(found.group(2))] = (net_name(found.group(1)), pins)

    def port_bits(self, name):
        _, width = self.ports[name]
        return [f'{name}[{index}]' for index in range(width)] if width else [name]


def scan_flops(netlist):
    return [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]


def trace_chains(netlist, block=None, block_chains=None):
    """Follow every chain back from its scan output, giving its length, polarity, own flops and make-up."""
    if netlist.assigns:
        sys.exit(f'FAIL  {netlist.path} has assign statements, which the chain trace does not follow')
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if block is not None and cell == block.name:
                if block.ports[pin][0] != 'output':
                    continue
            elif pin not in OUTPUT_PINS:
                continue
            for index, net in enumerate(reversed(nets)):
                drivers[net] = (name, pin, index)
    inputs = {net: index for index, net in enumerate(netlist.port_bits('scan_in'))}
    ports = {net for name in netlist.ports for net in netlist.port_bits(name)}
    clock_of = {}

    def clock(net):
        path = []
        while net not in ports and net not in clock_of and net in drivers:
            path.append(net)
            cell, pins = netlist.instances[drivers[net][0]]
            net = pins['CLK' if 'CLK' in pins else 'A'][0]
        found = clock_of.get(net, net if net in ports else f'undriven net {net}')
        for step in path:
            clock_of[step] = found
        return found

    visited = {}
    chains = []
    misses = []
    for chain, out_net in enumerate(netlist.port_bits('scan_out')):
        net = out_net
        length = 0
        own = 0
        inverts = 0
        segments = []
        clocks = set()
        while True:
            if net in inputs:
                if inputs[net] != chain:
                    misses.append(f'chain {chain} starts at scan_in[{inputs[net]}]')
                break
            if net not in drivers:
                misses.append(f'chain {chain} reaches net {net}, which nothing drives, after {length} flops')
                break
            name, pin, index = drivers[net]
            cell, pins = netlist.instances[name]
            if block is not None and cell == block.name and pin == 'scan_out':
                block_length, block_inverts = block_chains[index]
                length += block_length
                inverts ^= block_inverts
                segments.append((own, f'{name} chain {index}'))
                clocks.add(clock(pins['clk_core'][0]))
                net = list(reversed(pins['scan_in']))[index]
            elif SCAN_FLOP.match(cell) and pin == 'QN':
                if name in visited:
                    misses.append(f'flop {name} is on chain {visited[name]} and chain {chain}')
                    break
                visited[name] = chain
                length += 1
                own += 1
                clocks.add(clock(pins['CLK'][0]))
                inverts ^= 1
                net = pins['SI'][0]
            elif BUFFER.match(cell):
                net = pins['A'][0]
            elif INVERTER.match(cell):
                inverts ^= 1
                net = pins['A'][0]
            elif TIE.match(cell):
                misses.append(f'chain {chain} is tied off by {name} ({cell}) after {length} flops')
                break
            else:
                misses.append(f'chain {chain} passes through {name} ({cell}) pin {pin} after {length} flops')
                break
            if net.startswith("1'b"):
                misses.append(f'chain {chain} is tied to {net} after {length} flops')
                break
        order = []
        for after, segment in segments:
            order += [f'{after} own flops', segment] if after else [segment]
        before = own - (segments[-1][0] if segments else 0)
        if before:
            order.append(f'{before} own flops')
        if segments and before:
            misses.append(f'chain {chain} holds {before} own flops ahead of {segments[-1][1]}, whose scan input '
                          f'the RTL connects to scan_in[{chain}]')
        chains.append((length, inverts, own, ', then '.join(reversed(order)) + ' on ' + ' and '.join(sorted(clocks))))
        if len(clocks) != 1:
            misses.append(f'chain {chain} has {len(clocks)} clocks')
    unchained = [name for name in scan_flops(netlist) if name not in visited]
    if unchained:
        misses.append(f'{len(unchained)} scan flops are on no chain, for example {unchained[0]}')
    return chains, misses


def chains_command(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    block = block_chains = None
    block_flops = 0
    misses = []
    if arguments.block:
        block = Netlist(arguments.block)
        traced, block_misses = trace_chains(block)
        misses += [f'{block.name}: {text}' for text in block_misses]
        block_chains = [(length, inverts) for length, inverts, _, _ in traced]
        block_flops = len(scan_flops(block))
    chains, top_misses = trace_chains(netlist, block, block_chains)
    misses += top_misses

    copies = sum(1 for cell, _ in netlist.instances.values() if block is not None and cell == block.name)
    total = len(scan_flops(netlist)) + copies * block_flops
    inside = f' ({len(scan_flops(netlist))} own, {copies} x {block_flops} in {block.name})' if block else ''
    lines = [f'{netlist.name}: {len(chains)} chains, {total} scan flops{inside}']
    for index, (length, inverts, own, segments) in enumerate(chains):
        lines.append(f'chain {index:2}  length {length:5}  {"inverts       " if inverts else "keeps polarity"}  {segments}')
    if sum(chain[0] for chain in chains) != total:
        misses.append(f'chain lengths add up to {sum(chain[0] for chain in chains)}, not {total}')
    for index, (length, inverts, _, _) in enumerate(chains):
        if inverts != length % 2:
            misses.append(f'chain {index} has inverters beside its flops')
    lines += [f'FAIL  {text}' for text in misses]
    lines.append('chains traced' if not misses else 'chain trace FAILED')
    print('\n'.join(lines))
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    if misses:
        return 1
    with open(arguments.plusargs, 'w') as handle:
        handle.write(f'+chains={len(chains)}\n+scan_flops={total}\n')
        for index, (length, inverts, _, _) in enumerate(chains):
            handle.write(f'+chain{index}_length={length}\n+chain{index}_inverts={inverts}\n')
    return 0


def flavours_command(arguments):
    """Modules of the LVT and SLVT cells, each a shell around the RVT model of the same function."""
    shells = []
    for path in sorted(glob.glob(os.path.join(arguments.models, '*_RVT_*.v'))) + [os.path.join(arguments.models, 'empty.v')]:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r'^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule', text, re.M | re.S):
            cell = FLAVOUR.match(found.group(1))
            if not cell:
                continue
            ports = [port.strip() for port in found.group(3).split(',')] if found.group(3) else []
            declarations = re.findall(r'^\s*(input|output)\s+([^;]+);', found.group(4), re.M)
            for suffix in ('L', 'SL'):
                body = [f'module {cell.group(1)}_ASAP7_75t_{suffix}' + (f' ({", ".join(ports)});' if ports else ';')]
                body += [f'  {direction} {names.strip()};' for direction, names in declarations]
                if ports:
                    connections = ', '.join(f'.{port}({port})' for port in ports)
                    body.append(f'  {found.group(1)} rvt ({connections});')
                body.append('endmodule')
                shells.append('\n'.join(body))
    if not shells:
        print(f'FAIL  no RVT cell models in {arguments.models}')
        return 1
    with open(arguments.output, 'w') as handle:
        handle.write('\n\n'.join(shells) + '\n')
    return 0


def break_command(arguments):
    """Copy a netlist with one chain tied off at a flop halfway along it, one output's driver taken away, or one
    core chain's top segment moved ahead of its lane chain."""
    netlist = Netlist(arguments.netlist)
    if arguments.segment_first is not None:
        return segment_first(netlist, arguments)
    if arguments.chain is not None:
        _, misses = trace_chains(netlist)
        if misses:
            print('\n'.join(f'FAIL  {text}' for text in misses))
            return 1
        flops = walk_chain(netlist, arguments.chain)
        victim = flops[len(flops) // 2]
        pin = 'SI'
        replacement = "1'b0"
    else:
        drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin_name, nets in pins.items():
                if pin_name in OUTPUT_PINS:
                    drivers[nets[0]] = (name, cell, pins)
        victim, cell, pins = drivers[arguments.output]
        if not BUFFER.match(cell):
            print(f'FAIL  {arguments.output} is driven by {cell}, not a buffer')
            return 1
        pin = 'A'
        replacement = 'undriven_for_selftest'
    with open(arguments.netlist) as handle:
        text = handle.read()
    token = victim if re.fullmatch(r'\w+', victim) else '\\' + victim + ' '
    start = text.find(' ' + token + ' (')
    if start < 0:
        print(f'FAIL  instance {victim} not found in the text')
        return 1
    stop = text.find(';', start)
    statement = re.sub(r'\.' + pin + r'\(([^()]*)\)', '.' + pin + '(' + replacement + ')', text[start:stop], count=1)
    with open(arguments.copy, 'w') as handle:
        handle.write(text[:start] + statement + text[stop:])
    print(f'{arguments.copy}: {victim} pin {pin} now reads {replacement}')
    return 0


def segment_first(netlist, arguments):
    """The order before the RTL's: scan_in feeds the segment, whose last flop feeds the lane, whose scan output
    feeds the buffer to scan_out."""
    chain = arguments.segment_first
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin == 'scan_out':
                for index, net in enumerate(reversed(nets)):
                    drivers[net] = (name, pin, index)
    net = netlist.port_bits('scan_out')[chain]
    reader = None
    first = last = None
    while net in drivers:
        name, pin, index = drivers[net]
        cell, pins = netlist.instances[name]
        if pin == 'scan_out':
            break
        if SCAN_FLOP.match(cell):
            last = last or (name, reader)
            first = name
            net = pins['SI'][0]
        else:
            reader = name
            net = pins['A'][0]
    if net not in drivers or first is None or last[1] is None:
        print(f'FAIL  chain {chain} is no lane chain followed by a buffered top segment')
        return 1
    lane = name

    with open(arguments.netlist) as handle:
        text = handle.read()
    lane_input = connection(text, lane, 'scan_in', index)
    lane_output = connection(text, lane, 'scan_out', index)
    last_output = connection(text, last[0], 'QN', 0)
    text = reconnect(text, first, 'SI', 0, lane_input)
    text = reconnect(text, lane, 'scan_in', index, last_output)
    text = reconnect(text, last[1], 'A', 0, lane_output)
    with open(arguments.copy, 'w') as handle:
        handle.write(text)
    print(f'{arguments.copy}: chain {chain} runs from {lane_input} through {first} to {last[0]}, '
          f'then {lane} chain {index} and {last[1]}')
    return 0


def statement_span(text, instance):
    token = instance if re.fullmatch(r'\w+', instance) else '\\' + instance + ' '
    start = text.find(' ' + token + ' (')
    if start < 0:
        sys.exit(f'FAIL  instance {instance} not found in the text')
    return start, text.find(';', start)


def pin_span(text, instance, pin):
    start, stop = statement_span(text, instance)
    found = re.compile(r'\.' + pin + r'\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S).search(text, start, stop)
    if not found:
        sys.exit(f'FAIL  {instance} has no pin {pin}')
    return found.start(1), found.end(1)


def connection(text, instance, pin, bit):
    """A bit of a pin's connection as the text writes it, escapes included."""
    start, stop = pin_span(text, instance, pin)
    items = text[start:stop].strip('{}').split(',')
    return items[len(items) - 1 - bit].strip()


# An escaped name ends at white space, so it keeps a space after it.
def reconnect(text, instance, pin, bit, net):
    start, stop = pin_span(text, instance, pin)
    expression = text[start:stop]
    items = expression.strip('{}').split(',')
    item = items[len(items) - 1 - bit]
    indent = item[:len(item) - len(item.lstrip())]
    items[len(items) - 1 - bit] = indent + (net + ' ' if net.startswith('\\') else net)
    written = '{' + ','.join(items) + '}' if expression.startswith('{') else items[0]
    return text[:start] + written + text[stop:]


def walk_chain(netlist, chain):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                drivers[nets[0]] = name
    net = netlist.port_bits('scan_out')[chain]
    flops = []
    inputs = set(netlist.port_bits('scan_in'))
    while net not in inputs:
        cell, pins = netlist.instances[drivers[net]]
        if SCAN_FLOP.match(cell):
            flops.append(drivers[net])
            net = pins['SI'][0]
        else:
            net = pins['A'][0]
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    chains = commands.add_parser('chains', help='trace every chain and write its length and polarity as plusargs')
    chains.add_argument('netlist')
    chains.add_argument('--top', help='module to read, where the file holds several')
    chains.add_argument('--block', help='netlist of the hardened block that the chains pass through')
    chains.add_argument('--plusargs', required=True)
    chains.add_argument('--report')
    flavours = commands.add_parser('flavours', help='write LVT and SLVT shells around the RVT cell models')
    flavours.add_argument('models')
    flavours.add_argument('output')
    broken = commands.add_parser('break', help='write a copy of a netlist with one fault, for the self-tests')
    broken.add_argument('netlist')
    broken.add_argument('copy')
    fault = broken.add_mutually_exclusive_group(required=True)
    fault.add_argument('--chain', type=int, help='tie off this chain halfway along')
    fault.add_argument('--output', help='take away the driver of this output port bit')
    fault.add_argument('--segment-first', type=int, metavar='CHAIN',
                       help='move the top segment of this core chain ahead of its lane chain')
    arguments = parser.parse_args()
    return {'chains': chains_command, 'flavours': flavours_command, 'break': break_command}[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
