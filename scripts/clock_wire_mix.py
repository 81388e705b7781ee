#!/usr/bin/env python3
"""Clock wire estimates of the top's register trees from a routed design.

Reads a routed DEF of the top and the platform's setRC.tcl. The clock nets
without a non-default rule are split into spine nets, which drive a buffer,
an inverter, a clock gate or the root multiplexer, and leaf nets, which
drive only clock sinks. For each class it sums the routed length on each
layer and prints the length-weighted resistance (kohm/um) and capacitance
(fF/um) of that mix, and then those of both classes together, the figures
that TOP_CLOCK_WIRE_RC in flow/top/top.mk holds.

usage: clock_wire_mix.py ROUTED.def PLATFORM/setRC.tcl

The DEF comes from the routed database with OpenROAD's write_def.
"""
import re
import sys


def layer_rc(path):
    rc = {}
    for line in open(path):
        match = re.match(r'\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
        if match:
            rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not rc:
        sys.exit(f'no set_layer_rc line in {path}')
    return rc


SPINE_INPUTS = (('BUF', 'A'), ('INV', 'A'), ('HB', 'A'), ('ICG', 'CLK'), ('AO22', 'A1'), ('AO22', 'B1'))


def wire_length(route, units):
    previous_x = previous_y = None
    length = 0
    for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', route):
        x = previous_x if x == '*' else int(x)
        y = previous_y if y == '*' else int(y)
        if previous_x is not None:
            length += abs(x - previous_x) + abs(y - previous_y)
        previous_x, previous_y = x, y
    return length / units


def clock_lengths(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units or '\nNETS ' not in text or '\nCOMPONENTS ' not in text:
        sys.exit(f'{path} is not a routed DEF with units, components and nets')
    units = int(units.group(1))
    components = text[text.index('\nCOMPONENTS '):]
    components = components[:components.index('END COMPONENTS')]
    masters = dict(re.findall(r'^\s*-\s+(\S+)\s+(\S+)', components, re.M))
    nets = text[text.index('\nNETS '):]
    nets = nets[:nets.index('END NETS')]
    lengths = {'spine': {}, 'leaf': {}}
    counts = {'spine': 0, 'leaf': 0}
    for block in nets.split(';\n'):
        if '+ USE CLOCK' not in block or 'NONDEFAULTRULE' in block:
            continue
        header = block.split('+')[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header)
        spine = any(masters.get(inst, '').startswith(prefix) and pin == name
                    for inst, pin in pins for prefix, name in SPINE_INPUTS)
        kind = 'spine' if spine else 'leaf'
        counts[kind] += 1
        for route in re.finditer(r'(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)', block):
            layer = route.group(1)
            lengths[kind][layer] = lengths[kind].get(layer, 0.0) + wire_length(route.group(2), units)
    if not counts['leaf'] or not counts['spine']:
        sys.exit(f'clock nets without a non-default rule in {path}: {counts}')
    return counts, lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rc = layer_rc(sys.argv[2])
    counts, lengths = clock_lengths(sys.argv[1])
    lengths['all'] = {}
    for kind in ('spine', 'leaf'):
        for layer, length in lengths[kind].items():
            lengths['all'][layer] = lengths['all'].get(layer, 0.0) + length
    counts['all'] = counts['spine'] + counts['leaf']
    for kind in ('spine', 'leaf', 'all'):
        total = sum(lengths[kind].values())
        if total <= 0:
            sys.exit(f'{kind} nets carry no routed wire')
        resistance = capacitance = 0.0
        print(f'{kind}: {counts[kind]} clock nets, {total:.0f} um routed')
        for layer in sorted(lengths[kind]):
            if layer not in rc:
                sys.exit(f'layer {layer} has no set_layer_rc')
            share = lengths[kind][layer] / total
            resistance += share * rc[layer][0]
            capacitance += share * rc[layer][1]
            print(f'  {layer:4s} {lengths[kind][layer]:9.0f} um {100 * share:5.1f}%')
        print(f'  {kind} mix {resistance:.4f} kohm/um {capacitance:.3f} fF/um')
    print(f'TOP_CLOCK_WIRE_RC = {resistance:.4f} {capacitance:.3f}')

if __name__ == '__main__':
    main()
