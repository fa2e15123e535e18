#!/usr/bin/env python3
"""Fail on layout and synthesis messages that mean a constraint matched nothing or a step left a fault."""
import re
import sys

# message codes of the layout tool and of synthesis
FAULTS = {
    'STA-0366': 'port not found',
    'STA-0349': 'instance not found',
    'STA-0363': 'pin not found',
    'STA-0361': 'net not found',
    'STA-0351': 'clock not found',
    'STA-0471': 'exception with an empty list',
    'STA-0472': 'exception with an empty list',
    'PDN-0259': 'power grid cut off',
    'PSM-9098': 'supply shapes cut off',
    'SDC-002': 'constraint not run',
}


def main():
    found = 0
    for path in sys.argv[1:]:
        with open(path, errors='replace') as handle:
            for number, line in enumerate(handle, 1):
                for code, meaning in FAULTS.items():
                    if re.search(r'\b' + re.escape(code) + r'\b', line):
                        print(f'{path}:{number}: {meaning}: {line.strip()}')
                        found += 1
    if found:
        sys.exit(f'{found} faults in the logs')
    print(f'{len(sys.argv) - 1} logs clean')


if __name__ == '__main__':
    main()
