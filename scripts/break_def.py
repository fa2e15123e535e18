#!/usr/bin/env python3
"""Copy a stitched DEF with one core chain's top segment moved ahead of its lane chain, for the floorplan check's
self-test."""
import argparse
import re
import sys

CONNECTION = re.compile(r'\( (\S+) (\S+) \)')


def net_spans(text):
    """Start and end of every net statement in the NETS section, by name."""
    begin = re.search(r'^NETS \d+ ;', text, re.M)
    end = text.find('\nEND NETS', begin.end()) if begin else -1
    if end < 0:
        sys.exit('FAIL  no NETS section')
    spans = {}
    for found in re.finditer(r'^\s*- (\S+)', text[begin.end():end], re.M):
        start = begin.end() + found.start()
        spans[found.group(1)] = (start, text.find(';', start))
    return spans


def connections(text, span):
    start, stop = span
    head = re.split(r' \+ ', text[start:stop], maxsplit=1)[0]
    return CONNECTION.findall(head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('copy')
    parser.add_argument('--segment-first', type=int, required=True, metavar='CHAIN',
                        help='core chain whose top segment is moved ahead of its lane chain')
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    spans = net_spans(text)
    net_of = {}
    for net, span in spans.items():
        for connection in connections(text, span):
            net_of[connection] = net

    # walk back from scan_out
    chain = arguments.segment_first
    net = net_of.get(('PIN', f'scan_out[{chain}]'))
    reader = None
    first = last = lane = None
    while net is not None:
        outputs = [(inst, pin) for inst, pin in connections(text, spans[net])
                   if inst != 'PIN' and (pin in ('Y', 'QN') or pin.startswith('scan_out['))]
        if len(outputs) != 1:
            break
        inst, pin = outputs[0]
        if pin.startswith('scan_out['):
            lane = inst
            index = int(pin[len('scan_out['):-1])
            break
        if pin == 'QN':
            last = last or (inst, reader)
            first = inst
            net = net_of.get((inst, 'SI'))
        else:
            reader = inst
            net = net_of.get((inst, 'A'))
    if lane is None or first is None or last[1] is None:
        print(f'FAIL  chain {chain} is no lane chain followed by a buffered top segment')
        return 1

    # scan_in feeds the first flop, the last flop feeds the lane, and the lane feeds the buffer to scan_out
    lane_input = net_of[(lane, f'scan_in[{index}]')]
    lane_output = net_of[(lane, f'scan_out[{index}]')]
    last_output = net_of[(last[0], 'QN')]
    moves = [
        ((first, 'SI'), net_of[(first, 'SI')], lane_input),
        ((lane, f'scan_in[{index}]'), lane_input, last_output),
        ((last[1], 'A'), last_output, lane_output),
    ]
    edits = {}
    for (inst, pin), source, target in moves:
        edits.setdefault(source, []).append(('remove', f' ( {inst} {pin} )'))
        edits.setdefault(target, []).append(('add', f' ( {inst} {pin} )'))

    # Statements are rewritten from the end of the file backwards, so that the spans still to come stay valid.
    for net in sorted(edits, key=lambda name: spans[name][0], reverse=True):
        start, stop = spans[net]
        statement = text[start:stop]
        for action, connection in edits[net]:
            if action == 'remove':
                if connection not in statement:
                    sys.exit(f'FAIL  {connection.strip()} not found on net {net}')
                statement = statement.replace(connection, '', 1)
            else:
                head = statement.index(net) + len(net)
                statement = statement[:head] + connection + statement[head:]
        text = text[:start] + statement + text[stop:]
    with open(arguments.copy, 'w') as handle:
        handle.write(text)
    print(f'{arguments.copy}: chain {chain} runs from {lane_input} through {first} to {last[0]}, '
          f'then {lane} chain {index} and {last[1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
