#!/usr/bin/env python3
# =============================================================================
# cone_patch.py : new registers' logic cones as an ECO patch
# =============================================================================
"""Writes the logic of an ECO as a Tcl data file for the layout stage.

The patched RTL is synthesized as a whole. Every register of that netlist
that the start layout lacks is new, and its fan-in cone is copied down to
the registers, macro pins and ports that the start layout already holds,
which keep their names. A new register behind a clock gate of the synthesis
gets a hold multiplexer on its D input instead, since the layout stage hangs
it on an existing clock leaf.

The output is generated and not kept in the repository.
"""

import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
REGISTER = re.compile(r'^(DFFHQNx[123])_ASAP7_75t_(R|L|SL)$')


def read_directions(lef_files):
    outputs = {}
    for name in lef_files:
        macro = pin = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
    return outputs


def read_netlist(name):
    text = open(name).read()
    ports = set()
    for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        if kind == 'input':
            ports.update(n.strip() for n in names.split(','))
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances[name.lstrip('\\')] = (master, dict(PIN.findall(body)))
    return ports, instances


def port_name(net):
    return re.sub(r'\[\d+\]$', '', net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--start', required=True, help='netlist of the start layout')
    parser.add_argument('--lef', nargs='+', required=True, help='cell, macro and block LEF files')
    parser.add_argument('--prefix', required=True, help='prefix of new cell and net names')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    _, start = read_netlist(args.start)

    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if REGISTER.match(master) and name not in start)
    if not registers:
        sys.exit('cone_patch: the patched netlist has no new register')

    cells = []
    nets = {}
    copied = set()
    count = [0]

    def new_net(key):
        if key not in nets:
            count[0] += 1
            nets[key] = f'{args.prefix}n{count[0]}'
        return ['new', nets[key]]

    def new_cell():
        count[0] += 1
        return f'{args.prefix}u{count[0]}'

    # A net of the patched netlist as the start layout knows it, copying the
    # gates behind it on first use.
    def reference(net):
        if net in ports:
            return ['port', net]
        if re.fullmatch(r"1'[hb]([01])", net):
            sys.exit(f'cone_patch: constant {net} in a cone')
        if net not in driver:
            if port_name(net) in ports:
                return ['port', net]
            sys.exit(f'cone_patch: net {net} has no driver')
        name, pin = driver[net]
        master, pins = instances[name]
        if REGISTER.match(master):
            if name in start:
                return ['pin', name, pin]
            return new_net(net)
        if master.startswith('ICG'):
            sys.exit(f'cone_patch: clock gate {name} drives data net {net}')
        if master not in outputs or not master.endswith(('_R', '_L', '_SL')):
            if name not in start:
                sys.exit(f'cone_patch: macro {name} is not in the start layout')
            return ['pin', name, pin]
        if name not in copied:
            copied.add(name)
            connections = []
            for pin_name, pin_net in sorted(pins.items()):
                if pin_name in outputs[master]:
                    connections.append([pin_name, new_net(pin_net)])
                else:
                    connections.append([pin_name, reference(pin_net)])
            cells.append([new_cell(), master, connections])
        return new_net(net)

    # registers, with a hold multiplexer where synthesis gated the clock
    entries = []
    enables = {}
    for name in registers:
        master, pins = instances[name]
        drive, vt = REGISTER.match(master).groups()
        scan_master = f'SDFH{drive[-2:]}_ASAP7_75t_{vt}'
        data = reference(pins['D'])
        output = new_net(pins['QN'])
        clock = pins['CLK']
        if clock in driver and instances[driver[clock][0]][0].startswith('ICG'):
            gate = driver[clock][0]
            enable_net = instances[gate][1]['ENA']
            if enable_net not in enables:
                enable = reference(enable_net)
                inverted = new_net(f'{gate}/enable_n')
                cells.append([new_cell(), f'INVx1_ASAP7_75t_{vt}', [['A', enable], ['Y', inverted]]])
                enables[enable_net] = (enable, inverted)
            enable, inverted = enables[enable_net]
            held = new_net(f'{name}/q')
            cells.append([new_cell(), f'INVx1_ASAP7_75t_{vt}', [['A', output], ['Y', held]]])
            muxed = new_net(f'{name}/d')
            cells.append([new_cell(), f'AO22x1_ASAP7_75t_{vt}',
                          [['A1', enable], ['A2', data], ['B1', inverted], ['B2', held], ['Y', muxed]]])
            data = muxed
        elif clock not in ports:
            sys.exit(f'cone_patch: register {name} is clocked by {clock}, neither a port nor a gate')
        # the layout database keeps a bus index in an instance name escaped
        entries.append([re.sub(r'([\[\]])', r'\\\1', name), scan_master, data, output])

    def tcl(item):
        if isinstance(item, list):
            return '{' + ' '.join(tcl(part) for part in item) + '}'
        return '{' + item + '}' if re.search(r'[\s\[\]$\\{}]', item) else item

    with open(args.out, 'w') as out:
        out.write('# generated by eco/cone_patch.py from ' + args.netlist + '\n')
        out.write('set patch_nets {\n')
        for net in sorted(set(nets.values()), key=lambda n: int(n[len(args.prefix) + 1:])):
            out.write(f'  {net}\n')
        out.write('}\n\nset patch_cells {\n')
        for cell in cells:
            out.write('  ' + tcl(cell) + '\n')
        out.write('}\n\nset patch_registers {\n')
        for entry in entries:
            out.write('  ' + tcl(entry) + '\n')
        out.write('}\n')
    print(f'cone_patch: {len(entries)} new registers, {len(cells)} new cells, {len(set(nets.values()))} new nets')


if __name__ == '__main__':
    main()
