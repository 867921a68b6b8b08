# Every weighted product over all 2^24 inputs, with its rounding input tied low and high, in two netlists
#
# Usage: product_rounding.py SYNTHESIZED ROUTED [--swapped]
# The products are found in the synthesized netlist, where each is a module of its own, and under their
# instance names in the flat routed netlist. --swapped compares each tie value with the other rounding,
# which must fail.
import argparse
import glob
import gzip
import os
import re
import sys

import numpy as np

LIBRARY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
WORDS = (1 << 24) // 64


def liberty_functions():
    functions = {}
    for path in glob.glob(LIBRARY + '/asap7sc7p5t_*_SS_nldm_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    functions.setdefault(cell, {})[pin] = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    if not functions:
        sys.exit('no cell functions found in ' + LIBRARY)
    return functions


def read_netlist(path):
    modules = {}
    text = open(path).read()
    for module in re.finditer(r'^module\s+(\S+?)\s*\((.*?)^endmodule', text, re.S | re.M):
        cells = {}
        for cell in re.finditer(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);', module.group(2), re.S | re.M):
            if cell.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', cell.group(3), re.S):
                pins[pin.group(1)] = pin.group(2).strip().lstrip('\\').strip()
            cells[cell.group(2).strip().lstrip('\\')] = (cell.group(1), pins)
        modules[module.group(1)] = cells
    return modules


def drivers_of(cells):
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in FUNCTIONS.get(kind, {}):
                drivers[net] = (name, pin)
    return drivers


def plane(bits):
    return np.packbits(bits.astype(np.uint8), bitorder='little').view(np.uint64)


def evaluate(cells, drivers, net, known):
    if net in known:
        return known[net]
    if net not in drivers:
        raise KeyError('undriven net ' + net)
    name, pin = drivers[net]
    kind, pins = cells[name]
    expression = FUNCTIONS[kind][pin]
    if 'IQ' in expression:
        raise KeyError('the cone of a product leaves it at register %s (net %s)' % (name, net))
    v = {}
    for input_pin in set(re.findall(r'v\["(\w+)"\]', expression)):
        v[input_pin] = evaluate(cells, drivers, pins[input_pin], known)
    value = eval(expression) if expression.strip() not in ('0', '1') else (ONES if expression.strip() == '1' else ZERO)
    known[net] = value
    return value


def wrong_bits(cells, drivers, inputs, outputs, round_nets, tie):
    known = {}
    for net, (port, inverted) in inputs.items():
        known[net] = ~PORTS[port] if inverted else PORTS[port]
    for net in round_nets:
        known[net] = ONES if tie else ZERO
    return sum(1 for bit, net in enumerate(outputs)
               if not np.array_equal(evaluate(cells, drivers, net, known), EXPECTED[tie][bit]))


parser = argparse.ArgumentParser()
parser.add_argument('synthesized')
parser.add_argument('routed')
parser.add_argument('--swapped', action='store_true')
arguments = parser.parse_args()
sys.setrecursionlimit(100000)

FUNCTIONS = liberty_functions()
ONES = np.full(WORDS, np.uint64(0xffffffffffffffff))
ZERO = np.zeros(WORDS, dtype=np.uint64)

# Input planes and expected products
index = np.arange(1 << 24, dtype=np.int64)
similarity = index & 0xff
operand = index >> 8
PORTS = {}
for bit in range(8):
    PORTS['similarity[%d]' % bit] = plane((similarity >> bit) & 1)
for bit in range(16):
    PORTS['value[%d]' % bit] = plane((operand >> bit) & 1)
EXPECTED = {}
for tie in (0, 1):
    product = (similarity * operand + 128 * (tie ^ arguments.swapped)) >> 8
    EXPECTED[tie] = [plane((product >> bit) & 1) for bit in range(16)]
del index, similarity, operand

synthesized = read_netlist(arguments.synthesized)
top = synthesized['tree_aggregator']
top_drivers = drivers_of(top)
routed = read_netlist(arguments.routed)['tree_aggregator']
routed_drivers = drivers_of(routed)

failed = 0
checked = 0
for instance, (module, instance_pins) in sorted(top.items()):
    if not module.startswith('weighted_product'):
        continue
    cells = synthesized[module]
    drivers = drivers_of(cells)
    outputs = ['product[%d]' % bit for bit in range(16)]
    inputs = {port: (port, 0) for port in PORTS}
    synthesized_wrong = [wrong_bits(cells, drivers, inputs, outputs, ['round'], tie) for tie in (0, 1)]

    # Port bits by the nets at the instance, most significant first
    port_nets = {}
    for port in ('similarity', 'value', 'product'):
        names = [name.strip().lstrip('\\').strip() for name in instance_pins[port].strip('{} ').split(',')]
        for bit, name in enumerate(reversed(names)):
            port_nets['%s[%d]' % (port, bit)] = name

    # Routed inputs
    # An input bit held in a register is known at that register's output, whose name the routed
    # netlist keeps, so buffers, clones and swapped pins on the way are simulated too. Other bits are
    # known at the routed net of their name, else at the net that a cell of the product reads for them.
    prefix = instance + '/'
    routed_inputs = {}
    held = set()
    for port, net in port_nets.items():
        if port.startswith('product'):
            continue
        inverted = 0
        while net in top_drivers:
            name, pin = top_drivers[net]
            kind, pins = top[name]
            if re.match(r'(INV|BUF|HB)', kind):
                inverted ^= kind.startswith('INV')
                net = pins['A']
                continue
            if pin == 'QN' and 'QN' in routed.get(name, ('', {}))[1]:
                routed_inputs[routed[name][1]['QN']] = (port, inverted)
                held.add(port)
            break
    read_at = {}
    round_nets = set()
    for name, (kind, pins) in cells.items():
        if prefix + name not in routed:
            continue
        for pin, net in pins.items():
            if net == 'round':
                round_nets.add(routed[prefix + name][1][pin])
            elif net in PORTS:
                read_at.setdefault(net, set()).add(routed[prefix + name][1][pin])
    for port, net in port_nets.items():
        if port.startswith('product') or port in held:
            continue
        for known_net in ([net] if net in routed_drivers else read_at.get(port, [])):
            routed_inputs[known_net] = (port, 0)

    # Routed outputs: the net of the port's name, else the output of the cell that drove the bit
    routed_outputs = []
    for port in outputs:
        if port_nets[port] in routed_drivers:
            routed_outputs.append(port_nets[port])
        elif port in drivers and prefix + drivers[port][0] in routed:
            name, pin = drivers[port]
            routed_outputs.append(routed[prefix + name][1][pin])
        else:
            raise KeyError('%s of %s not found in the routed netlist' % (port, instance))
    routed_wrong = [wrong_bits(routed, routed_drivers, routed_inputs, routed_outputs, sorted(round_nets), tie)
                    for tie in (0, 1)]

    checked += 1
    if any(synthesized_wrong) or any(routed_wrong):
        failed += 1
    print('%s: %d rounding inputs, %d of 24 input bits from registers; wrong product bits tied low, high: '
          'synthesized %d, %d; routed %d, %d' % (instance, len(round_nets), len(held), *synthesized_wrong, *routed_wrong))

print('product rounding: %d products, %d exact in both netlists with both ties' % (checked, checked - failed))
if checked == 0 or failed:
    sys.exit(1)
