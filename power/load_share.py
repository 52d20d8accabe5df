#!/usr/bin/env python3
"""Share of the workload's cycles in which each register group loads a new value.

Registers are the flops of the synthesized netlist, grouped by their RTL name. A
register loads a new value in a cycle when its value in the simulation dump
differs from the cycle before. An array counts each element on its own, so the
flop-weighted share is what a clock gate for each element would leave running.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r'^\s*((?:DFF|SDF)\S*)\s+\\?(\S+)\s+\(')
GATE = re.compile(r'^\s*(ICG\S*)\s+\\?(\S+)\s+\(')
PIN = re.compile(r'\.(\w+)\(([^)]*)\)')


def read_netlist(path):
    """flop name -> (register, element, has enable, clock net); gated clock nets"""
    flops = {}
    gated = set()
    text = open(path).read()
    for statement in text.split(';'):
        head = statement.lstrip()
        flop = FLOP.match(head)
        gate = GATE.match(head)
        if not (flop or gate):
            continue
        pins = {pin: net.strip().lstrip('\\').strip() for pin, net in PIN.findall(statement)}
        if gate:
            gated.add(pins.get('GCLK'))
            continue
        name = flop.group(2)
        base, _, kind = name.partition('$')
        flops[name] = (base, 'DFFE' in kind or 'SDFFCE' in kind or 'DFFSRE' in kind, pins.get('CLK'))
    return flops, gated


def element_of(bit, names):
    """the dumped variable that holds a flop: the bit itself, its vector, or a packed array"""
    for candidate in (bit, re.sub(r'\[\d+\]$', '', bit), re.sub(r'(\[\d+\])+$', '', bit)):
        if candidate in names:
            return candidate
    return None


def read_dump(path, scope, clock, flops):
    """cycle count, the element of each flop, and for each element the number of cycles in which it changed"""
    ids = collections.defaultdict(list)
    local_ids = {}
    stack = []
    clock_id = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var':
                path_name = '.'.join(stack)
                name = words[4]
                if len(words) > 6 and words[5].startswith('['):
                    name += words[5] if not re.match(r'\[\d+:\d+\]', words[5]) else ''
                full = path_name + '.' + name
                if full == clock:
                    clock_id = words[3]
                if full.startswith(scope + '.'):
                    local_ids[full[len(scope) + 1:]] = words[3]
            elif words[0] == '$enddefinitions':
                break
        element = {}
        for name, (bit, _, _) in flops.items():
            element[name] = element_of(bit, local_ids)
            if element[name] is not None and element[name] not in ids[local_ids[element[name]]]:
                ids[local_ids[element[name]]].append(element[name])
        if clock_id is None:
            sys.exit(f'load_share: clock {clock} not in the dump')
        changed = collections.Counter()
        last_cycle = {}
        cycle = -1
        clock_value = None
        for line in dump:
            if line[0] in '#$':
                continue
            if line[0] in 'bBrR':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code == clock_id:
                if value == '1' and clock_value == '0':
                    cycle += 1
                clock_value = value
                continue
            if code in ids and cycle >= 0 and last_cycle.get(code) != cycle:
                last_cycle[code] = cycle
                for local in ids[code]:
                    changed[local] += 1
    return cycle + 1, changed, element


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--dump', required=True)
    parser.add_argument('--scope', default='fde_tb.dut')
    parser.add_argument('--clock', default='fde_tb.clk')
    parser.add_argument('--power', help="sign-off's power/instances.tsv, for each group's flop power")
    parser.add_argument('--min-flops', type=int, default=100)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    flops, gated = read_netlist(args.netlist)
    cycles, changed, element_of_flop = read_dump(args.dump, args.scope, args.clock, flops)
    missing = sorted(name for name, element in element_of_flop.items() if element is None)
    if missing:
        sys.exit(f'load_share: {len(missing)} registers not in the dump: ' + ' '.join(missing))

    power = collections.Counter()
    if args.power:
        for line in open(args.power).read().splitlines()[1:]:
            fields = line.split('\t')
            if fields[0] in flops:
                power[re.sub(r'(\[\d+\])+$', '', element_of_flop[fields[0]])] += float(fields[5]) * 1e3

    groups = collections.defaultdict(lambda: {'flops': 0, 'enable': 0, 'gated': 0, 'elements': set()})
    elements = collections.Counter(element_of_flop.values())
    for name, (_, enable, clock) in flops.items():
        element = element_of_flop[name]
        register = re.sub(r'(\[\d+\])+$', '', element)
        group = groups[register]
        group['flops'] += 1
        group['enable'] += enable
        group['gated'] += clock in gated
        group['elements'].add(element)

    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for register, group in groups.items():
        unit = units[register.split('.')[0]]
        unit[0] += group['flops']
        unit[1] += group['gated']
        unit[2] += sum(elements[element] * changed[element] / cycles for element in group['elements'])
        unit[3] += power[register]

    with open(args.output, 'w') as table:
        table.write('# generated by power/load_share.py from the synthesized netlist and the workload dump\n')
        table.write(f'# {cycles} cycles\n')
        table.write('register\tflops\twith_enable\tgated\tload_share\tflop_share\tpower_mw\n')
        for register, group in sorted(groups.items(), key=lambda item: -item[1]['flops']):
            if group['flops'] < args.min_flops:
                continue
            weights = [(elements[element], changed[element] / cycles) for element in group['elements']]
            flop_share = sum(count * share for count, share in weights) / group['flops']
            load_share = max(share for _, share in weights)
            if len(weights) > 1:
                load_share = None
            table.write('\t'.join([register, str(group['flops']), str(group['enable']), str(group['gated']),
                                   '-' if load_share is None else f'{load_share:.3f}', f'{flop_share:.3f}',
                                   f"{power[register]:.3f}"]) + '\n')
        table.write('\nunit\tflops\tgated\tflop_share\tpower_mw\n')
        for name, (flops_in_unit, gated_in_unit, loads, unit_power) in sorted(units.items(), key=lambda item: -item[1][3]):
            table.write(f'{name}\t{flops_in_unit}\t{gated_in_unit}\t{loads / flops_in_unit:.3f}\t{unit_power:.3f}\n')

    print(f'load_share: {cycles} cycles, {len(flops)} flops in {len(groups)} registers')


if __name__ == '__main__':
    main()
