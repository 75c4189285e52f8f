#!/usr/bin/env python3
"""Reading aids for layouts and sign-off output, used by run record r09. They print figures; they judge nothing.

  tree DEF PORT              the buffer and inverter tree behind an input port: count, depth, name prefixes
  wires OLD.def NEW.def RE   routed length of the nets whose names match RE, and those that changed
  caps OLD.spef NEW.spef NET total capacitance of a net and the coupling and ground parts that changed
  arrivals OLD NEW MODE CORNER
                             clock arrival at each sink in two sign-off output folders (timing/MODE/CORNER/sta.tsv)
                             and the spread of the change for each clock

Each stops with an error when its input has none of what it looks for, so that an empty result is never printed as
a figure.
"""
import collections
import re
import sys

BUFFER = re.compile(r'__(buf|inv|clkbuf|clkinv|dlygate)')


def fail(message):
    sys.exit(f'trace_layout: {message}')


def def_sections(path):
    components, nets, section, current = {}, {}, None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*- (\S+) (\S+)', line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == 'nets':
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                if current is not None:
                    nets[current].append(line)
    if not components or not nets:
        fail(f'{path} has no COMPONENTS or no NETS')
    return components, nets


def tree(path, port):
    components, nets = def_sections(path)
    # the connections stand before the first '+', the routing points after it
    pins = {name: re.findall(r'\( (\S+) (\S+) \)', ' '.join(text).split(' + ')[0]) for name, text in nets.items()}
    driven = collections.defaultdict(dict)
    for net, connections in pins.items():
        for instance, pin in connections:
            driven[instance][pin] = net
    start = [net for net, connections in pins.items() if ('PIN', port) in connections]
    if not start:
        fail(f'no net of {path} reaches port {port}')
    front, seen, prefixes, depth, leaves = [(start[0], 0)], set(), collections.Counter(), 0, 0
    while front:
        net, level = front.pop()
        depth = max(depth, level)
        for instance, pin in pins.get(net, []):
            if instance == 'PIN' or pin in ('X', 'Y'):
                continue
            if BUFFER.search(components.get(instance, '')) and pin == 'A':
                if instance not in seen:
                    seen.add(instance)
                    prefixes[re.sub(r'\d.*', '', instance.lstrip('\\'))] += 1
                    output = driven[instance].get('X') or driven[instance].get('Y')
                    front.append((output, level + 1))
            else:
                leaves += 1
    print(f'{path}: {len(seen)} buffers and inverters behind {port} on {depth} levels, {leaves} loads')
    for prefix, count in prefixes.most_common():
        print(f'  {count:6d} {prefix}')


def routed_lengths(path, pattern):
    _, nets = def_sections(path)
    lengths = {}
    for name, text in nets.items():
        if not re.search(pattern, name):
            continue
        total = 0
        for segment in re.findall(r'(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*'
                                  r'(?:(?!NEW\b)[A-Za-z]\S*\s*)?)+)', ' '.join(text)):
            last_x = last_y = None
            for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', segment):
                x = last_x if x == '*' else int(x)
                y = last_y if y == '*' else int(y)
                if last_x is not None:
                    total += abs(x - last_x) + abs(y - last_y)
                last_x, last_y = x, y
        lengths[name] = total / 1000.0
    return lengths


def wires(old_path, new_path, pattern):
    old, new = routed_lengths(old_path, pattern), routed_lengths(new_path, pattern)
    if not old or not new:
        fail(f'no net matches {pattern}')
    changes = sorted(((new.get(name, 0.0) - old.get(name, 0.0), name) for name in set(old) | set(new)),
                     key=lambda item: -abs(item[0]))
    changed = [item for item in changes if abs(item[0]) > 0.5]
    print(f'{len(old)} and {len(new)} nets match; {len(changed)} changed by more than 0.5 um')
    for delta, name in changed:
        print(f'  {delta:+9.1f} um  {old.get(name, 0.0):9.1f} -> {new.get(name, 0.0):9.1f}  {name}')


def spef_net(path, wanted):
    names, total, parts, current, section = {}, None, collections.Counter(), None, None
    with open(path) as handle:
        for line in handle:
            if section is None and re.match(r'^\*\d+ ', line):
                index, name = line.split()[:2]
                names[index] = name.replace('\\', '')
                continue
            if line.startswith('*D_NET'):
                _, index, cap = line.split()[:3]
                current, section = names.get(index, index), 'net'
                if current == wanted:
                    total = float(cap)
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES') or line.startswith('*END'):
                section = 'net'
                continue
            if section == 'cap' and current == wanted:
                fields = line.split()
                if len(fields) == 3:
                    parts['ground'] += float(fields[2])
                elif len(fields) == 4:
                    other = fields[2].split(':')[0]
                    parts[names.get(other, other)] += float(fields[3])
    if total is None:
        fail(f'{path} has no net {wanted}')
    return total, parts


def caps(old_path, new_path, net):
    old_total, old_parts = spef_net(old_path, net)
    new_total, new_parts = spef_net(new_path, net)
    print(f'{net}: {old_total * 1000:.1f} fF -> {new_total * 1000:.1f} fF')
    changes = sorted(((new_parts[key] - old_parts[key], key) for key in set(old_parts) | set(new_parts)),
                     key=lambda item: -abs(item[0]))
    for delta, key in changes:
        if abs(delta) >= 1e-4:
            print(f'  {delta * 1000:+7.2f} fF  {key}')


def sinks(folder, mode, corner):
    arrivals = {}
    with open(f'{folder}/timing/{mode}/{corner}/sta.tsv') as handle:
        for line in handle:
            if line.startswith('sink\t'):
                _, clock, pin, value = line.rstrip('\n').split('\t')[:4]
                arrivals[(clock, pin)] = float(value)
    if not arrivals:
        fail(f'{folder}: no sink lines for {mode} {corner}')
    return arrivals


def arrivals(old_folder, new_folder, mode, corner):
    old, new = sinks(old_folder, mode, corner), sinks(new_folder, mode, corner)
    for label, table in (('old', old), ('new', new)):
        values = table.values()
        print(f'{label}: {len(table)} sinks, spread of arrival over all clocks {max(values) - min(values):.4f} ns')
    for clock in sorted({clock for clock, _ in old}):
        deltas = sorted(new[key] - old[key] for key in old if key[0] == clock and key in new)
        count = len(deltas)
        print(f'{clock}: {count} sinks in both, change min {deltas[0] * 1000:+.1f} median '
              f'{deltas[count // 2] * 1000:+.1f} max {deltas[-1] * 1000:+.1f} ps')
    print(f'sinks only in new: {len(set(new) - set(old))}, only in old: {len(set(old) - set(new))}')


COMMANDS = {'tree': (tree, 2), 'wires': (wires, 3), 'caps': (caps, 3), 'arrivals': (arrivals, 4)}

if __name__ == '__main__':
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS or len(sys.argv) != COMMANDS[sys.argv[1]][1] + 2:
        fail('usage: see the top of this file')
    COMMANDS[sys.argv[1]][0](*sys.argv[2:])
