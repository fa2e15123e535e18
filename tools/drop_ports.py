#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires, for an equivalence check without them."""
import re
import sys


def drop_ports(text, ports):
    header_end = text.index(';')
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r'(\(\s*|,\s*)' + re.escape(port) + r'(?=\s*[,)])', r'\1', header, count=1)
        if not count:
            sys.exit(f'port {port} is not in the module header')
    header = re.sub(r',\s*,', ',', header)
    header = re.sub(r'\(\s*,', '(', header)
    header = re.sub(r',\s*$', '', header.rstrip()) if header.rstrip().endswith(',') else header
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'\1wire\2' + port + ';', body, count=1, flags=re.M)
        if not count:
            sys.exit(f'port {port} has no output declaration')
    return header + body


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, 'w') as handle:
        handle.write(drop_ports(text, ports))


if __name__ == '__main__':
    main()
