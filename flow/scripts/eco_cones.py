#!/usr/bin/env python3
"""Fan-in cones of changed registers in a flat synthesised netlist."""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*)\),?$')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path, errors='replace'):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    instances = {}
    current = None
    for line in open(path):
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                current = clean(match.group(2))
                instances[current] = {'master': match.group(1), 'pins': {}}
            continue
        if line.strip() == ');':
            current = None
            continue
        match = PIN.match(line)
        if not match:
            continue
        pin, net = match.group(1), match.group(2).strip()
        if net.startswith('{'):
            # a bus, most significant bit first
            bits = [clean(bit) for bit in net.strip('{}').split(',')]
            for index, bit in enumerate(reversed(bits)):
                instances[current]['pins'][f'{pin}[{index}]'] = bit
        else:
            instances[current]['pins'][pin] = clean(net)
    return instances


def is_sequential(master):
    return re.search(r'df|dl|lgcp|RM_IHP|IOPad', master) is not None


def is_buffer(master):
    return master.startswith('sg13g2_buf_')


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', nargs='+', required=True,
                        help='regular expressions on the new registers')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    instances = read_netlist(args.netlist)

    def direction(inst, pin):
        master = instances[inst]['master']
        pin = pin.split('[')[0]
        if master not in directions or pin not in directions[master]:
            sys.exit(f'no direction for {master}/{pin}')
        return directions[master][pin]

    driver = {}
    loads = defaultdict(list)
    for name, inst in instances.items():
        for pin, net in inst['pins'].items():
            if direction(name, pin) == 'output':
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # buffers are wires here
    def resolve(net):
        while net in driver and is_buffer(instances[driver[net][0]]['master']):
            net = instances[driver[net][0]]['pins']['A']
        return net

    registers = sorted(name for name in instances
                       if is_sequential(instances[name]['master'])
                       and any(re.search(pattern, name) for pattern in args.registers))
    if not registers:
        sys.exit('no register matches ' + ' '.join(args.registers))

    # cones back to registers, macros and pads
    cone = set()
    stack = [resolve(instances[name]['pins']['D']) for name in registers]
    while stack:
        net = stack.pop()
        if net not in driver:
            continue
        name, _ = driver[net]
        master = instances[name]['master']
        if is_sequential(master) or name in cone:
            continue
        cone.add(name)
        for pin, input_net in instances[name]['pins'].items():
            if direction(name, pin) == 'input':
                stack.append(resolve(input_net))

    new_drivers = set(registers) | cone
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f'{args.prefix}net_{len(net_names)}'
        return net_names[net]

    lines = []
    for name in registers:
        lines.append(['flop', name, instances[name]['master']])
    for name in sorted(cone):
        lines.append(['cell', args.prefix + name.strip('_'), instances[name]['master']])

    def connect(cell, name, pin, net):
        if direction(name, pin) == 'output':
            lines.append(['connect', cell, pin, 'new', new_net(net)])
            return
        net = resolve(net)
        if net in ("1'b0", "1'b1"):
            lines.append(['connect', cell, pin, 'constant', net[-1]])
        elif net not in driver:
            sys.exit(f'{name}/{pin}: {net} has no driver')
        elif driver[net][0] in new_drivers:
            lines.append(['connect', cell, pin, 'new', new_net(net)])
        else:
            source, source_pin = driver[net]
            lines.append(['connect', cell, pin, 'pin', source, source_pin])

    for name in registers:
        for pin, net in sorted(instances[name]['pins'].items()):
            if pin in ('CLK', 'RESET_B'):
                # the same clock leaf or reset branch as a register of the
                # same source
                siblings = sorted(load for load, load_pin in loads[net]
                                  if load_pin == pin and load not in new_drivers)
                lines.append(['connect', name, pin, 'sibling', siblings])
            else:
                connect(name, name, pin, net)
    for name in sorted(cone):
        for pin, net in sorted(instances[name]['pins'].items()):
            connect(args.prefix + name.strip('_'), name, pin, net)

    def tcl(item):
        if isinstance(item, list):
            return '{' + ' '.join(tcl(part) for part in item) + '}'
        return '{' + item + '}'

    with open(args.out, 'w') as out:
        for line in lines:
            out.write(' '.join(tcl(item) for item in line) + '\n')
    print(f'{len(registers)} registers, {len(cone)} cone cells, {len(net_names)} new nets')


if __name__ == '__main__':
    main()
