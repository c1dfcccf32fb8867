#!/usr/bin/env python3
"""Nets of a flat gate-level netlist that carry given functions of deskew's
registers: a finder for the sources of a metal edit, not a check.

The netlist is cut at every register and memory output, which take random
values (4,096 patterns), and every gate is evaluated from its Liberty
function. A net carries a function when its values equal the function's on
every pattern; a net with the inverse is listed with a minus sign. Values are
those of the registers' outputs: synthesis keeps a register that resets to 1
inverted in a register that resets to 0 (a name ending in _PP1P_ or _PN1_),
so such an output is the register's inverse.

usage: net_functions.py LIBERTY NETLIST
"""
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def block_of(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block_of(text, match.end())
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block_of(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = (sequential, pins)
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body)}
        instances.append((master, name.strip().lstrip('\\'), pins))
    return instances


def evaluate(function, values):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    if expression.strip() == '1':
        return MASK
    if expression.strip() == '0':
        return 0
    return eval(expression, {}, values) & MASK


def simulate(cells, instances, seed=1):
    generator = random.Random(seed)
    values = {"1'b0": 0, "1'b1": MASK}
    gates = []
    for master, name, pins in instances:
        sequential, library_pins = cells.get(master, (True, {}))
        outputs = [pin for pin, (direction, _) in library_pins.items() if direction == 'output' and pins.get(pin)]
        if master not in cells:
            outputs = [pin for pin in pins if 'DOUT' in pin]
        if sequential or master not in cells:
            for pin in outputs:
                values[pins[pin]] = generator.getrandbits(WIDTH)
        elif outputs:
            gates.append((pins, library_pins, outputs))
    driven = {pins[pin] for pins, _, outputs in gates for pin in outputs}
    remaining = gates
    while remaining:
        waiting = []
        for gate in remaining:
            pins, library_pins, outputs = gate
            inputs = {pin: pins[pin] for pin, (direction, _) in library_pins.items()
                      if direction == 'input' and pin in pins}
            if any(net in driven and net not in values for net in inputs.values()):
                waiting.append(gate)
                continue
            for net in inputs.values():
                if net not in values:
                    values[net] = generator.getrandbits(WIDTH)
            operands = {pin: values[net] for pin, net in inputs.items()}
            for pin in outputs:
                values[pins[pin]] = evaluate(library_pins[pin][1], operands)
        if len(waiting) == len(remaining):
            raise SystemExit('net_functions: %d gates in a loop or unread' % len(waiting))
        remaining = waiting
    return values


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    cells = read_liberty(sys.argv[1])
    instances = read_netlist(sys.argv[2])
    values = simulate(cells, instances)
    outputs = {}
    for master, name, pins in instances:
        if 'Q' in pins and name.startswith('u_deskew.'):
            outputs[re.sub(r'\$_\w+$', '', name)] = values[pins['Q']]

    def register(name):
        if 'u_deskew.' + name not in outputs:
            raise SystemExit('net_functions: no register u_deskew.%s' % name)
        return outputs['u_deskew.' + name]

    state = [[register('g_lane[%d].state[%d]' % (lane, bit)) for bit in range(2)] for lane in range(4)]
    settled = [state[lane][1] & ~state[lane][0] & MASK for lane in range(4)]
    joining = [~state[lane][1] & state[lane][0] & MASK for lane in range(4)]
    any_settled = settled[0] | settled[1] | settled[2] | settled[3]
    counting = 0
    for bit in range(6):
        counting |= register('refuse_count[%d]' % bit)
    refuse_start = ~any_settled & register('marker_was_missing') & register('early_risk') & MASK
    # frame_position resets to 15, so its registers hold its inverse
    position_zero = MASK
    for bit in range(4):
        position_zero &= register('frame_position[%d]' % bit)
    functions = [
        ('any_settled', any_settled),
        ('any lane_joining', joining[0] | joining[1] | joining[2] | joining[3]),
        ('refuse_count non-zero', counting),
        ('refuse_start', refuse_start),
        ('refusing', refuse_start | counting),
        ('marker_set_left', register('released') & position_zero),
    ]
    functions += [('lane_joining[%d]' % lane, joining[lane]) for lane in range(4)]
    nets = {}
    for net, value in values.items():
        nets.setdefault(value, []).append(net)
    print('%d instances, %d nets simulated over %d random patterns' % (len(instances), len(values), WIDTH))
    for name, value in functions:
        found = sorted(nets.get(value, [])) + ['-' + net for net in sorted(nets.get(~value & MASK, []))]
        print('%-22s %s' % (name, ' '.join(found[:6]) if found else 'none'))


if __name__ == '__main__':
    main()
