"""Lists the nets of a SPEF whose loads the extracted wire does not reach from the driver."""
import argparse
import re
import sys


def open_nets(path, pattern):
    names = {}
    section = None
    net = None
    opens = []
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and len(fields) == 2 and fields[0].startswith('*'):
                names[fields[0]] = fields[1]
                continue
            if line.startswith('*D_NET'):
                name = names.get(fields[1], fields[1])
                net = (name, [], {}) if pattern.search(name) else None
                section = 'net'
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                missing = unreached(net)
                if missing:
                    opens.append((net[0], [names.get(pin.split(':')[0], pin) for pin in missing]))
                net = None
            elif section == 'conn' and fields and fields[0] in ('*I', '*P'):
                direction = fields[2]
                # A port's direction is the die's, so an input port drives the net
                if fields[0] == '*P':
                    direction = {'I': 'O', 'O': 'I', 'B': 'B'}[direction]
                net[1].append((fields[1], direction))
            elif section == 'res' and len(fields) == 4:
                net[2].setdefault(fields[1], []).append(fields[2])
                net[2].setdefault(fields[2], []).append(fields[1])
    return opens


def unreached(net):
    _, pins, graph = net
    drivers = [pin for pin, direction in pins if direction == 'O']
    if not drivers or len(pins) < 2:
        return []
    seen = {drivers[0]}
    stack = [drivers[0]]
    while stack:
        node = stack.pop()
        for other in graph.get(node, ()):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return [pin for pin, _ in pins if pin not in seen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    parser.add_argument('--nets', default=r'^clock_', help='regular expression of the nets to check')
    arguments = parser.parse_args()
    opens = open_nets(arguments.spef, re.compile(arguments.nets))
    for name, pins in opens:
        print(name, ' '.join(pins))
    return 0


if __name__ == '__main__':
    sys.exit(main())
