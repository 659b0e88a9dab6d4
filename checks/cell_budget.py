#!/usr/bin/env python3
"""Cell budget of both levels by unit and by layout class, as reStructuredText tables"""

import argparse
import collections
import os
import re
import sys
import textwrap

STANDARD_CELL = re.compile(r'_ASAP7_75t_[A-Z]+$')
ANONYMOUS = re.compile(r'^_\d+_$')

# Output pins of the kit's cells. A cell with another output pin leaves its
# net without a driver, and the script stops there rather than guess.
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
REGISTER_MASTER = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC)')
GATE_MASTER = re.compile(r'^ICG')
BUFFER_MASTER = re.compile(r'^(BUF|TIE)')
TIE_MASTER = re.compile(r'^TIE(HI|LO)')
PORTS_ONLY = 'between ports and hard instances'

# Cells that the layout adds, by name and master. Each class takes names
# that no other class takes, and ties are known by their master alone,
# because the tie repair names each tie after the cell it feeds.
LAYOUT_CLASSES = [
    ('timing repair', 'rebuffer*, remap*, split*, clone*',
     re.compile(r'^(rebuffer|remap|split|clone)\d'), None),
    ('hold buffers', 'hold*', re.compile(r'^hold\d'), None),
    ('clock tree and scheduled delays', 'clkbuf*, clkload*, skew_*, sram_eco_*, divider_branch_*, clock_slew_*',
     re.compile(r'^(clkbuf_|clkload\d|skew_[a-z_]+_\d|sram_eco_\d|divider_branch_\d|clock_slew_\d)'), None),
    ('port buffers', 'input*, output*, port_buffer_*',
     re.compile(r'^(input|output|port_buffer_)\d'), None),
    ('slew, load and fanout repair', 'load_slew*, max_length*, wire*, fanout*',
     re.compile(r'^(load_slew|max_length|wire|fanout)\d'), None),
    ('tie cells', 'named after their load', None, TIE_MASTER),
]

PHYSICAL_CLASSES = [
    ('taps and end caps', re.compile(r'^TAPCELL')),
    ('decaps', re.compile(r'^DECAP')),
    ('fillers', re.compile(r'^FILLER')),
]


class BudgetError(Exception):
    pass


# Verilog netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def tokens_of(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise BudgetError(f'cannot read netlist {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.DOTALL)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.read(tokens_of(path))

    def read(self, tokens):
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise BudgetError(f'{self.path}: the netlist ends early')
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise BudgetError(f'{self.path}: expected "{expected}", found "{token}"')
            return token

        def name(token):
            return token[1:] if token.startswith('\\') else token

        def bits(token_list):
            nets = []
            index = 0
            while index < len(token_list):
                token = token_list[index]
                if token in ('{', '}', ','):
                    index += 1
                    continue
                if "'" in token:
                    nets.append(None)
                    index += 1
                    continue
                net = name(token)
                if index + 1 < len(token_list) and token_list[index + 1] == '[':
                    close = token_list.index(']', index)
                    part = token_list[index + 2:close]
                    if ':' in part:
                        high, low = int(part[0]), int(part[2])
                        step = -1 if high >= low else 1
                        nets += [f'{net}[{bit}]' for bit in range(high, low + step, step)]
                    else:
                        nets.append(f'{net}[{part[0]}]')
                    index = close + 1
                elif net in self.widths:
                    high, low = self.widths[net]
                    step = -1 if high >= low else 1
                    nets += [f'{net}[{bit}]' for bit in range(high, low + step, step)]
                    index += 1
                else:
                    nets.append(net)
                    index += 1
            return nets

        while position < len(tokens) and tokens[position] != 'module':
            position += 1
        take('module')
        self.module = name(take())
        while take() != ';':
            pass

        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                kind = token
                declared = []
                width = None
                while (token := take()) != ';':
                    if token == '[':
                        high = int(take())
                        take(':')
                        low = int(take())
                        take(']')
                        width = (high, low)
                    elif token != ',':
                        declared.append(name(token))
                for net in declared:
                    if width:
                        self.widths[net] = width
                    if kind != 'wire':
                        for each in bits([net]):
                            self.ports[each] = kind
                continue
            if token == 'assign':
                left = []
                while (token := take()) != '=':
                    left.append(token)
                right = []
                while (token := take()) != ';':
                    right.append(token)
                self.aliases += list(zip(bits(left), bits(right)))
                continue
            master = name(token)
            if tokens[position] == '#':
                depth = 0
                take('#')
                while True:
                    token = take()
                    depth += token == '('
                    depth -= token == ')'
                    if depth == 0:
                        break
            instance = name(take())
            take('(')
            pins = {}
            while True:
                token = take()
                if token == ')':
                    break
                if token == ',':
                    continue
                if token != '.':
                    raise BudgetError(f'{self.path}: instance {instance} connects by order, not by name')
                pin = name(take())
                take('(')
                depth = 1
                expression = []
                while True:
                    token = take()
                    depth += token == '('
                    depth -= token == ')'
                    if depth == 0:
                        break
                    expression.append(token)
                pins[pin] = bits(expression)
            take(';')
            self.instances.append((master, instance, pins))


# Units at synthesis

def unit_of(instance, module):
    return instance.split('.', 1)[0] if '.' in instance else module


def unit_label(units, module):
    stems = collections.defaultdict(list)
    for unit in units:
        match = re.match(r'^(.*?)(\d+)$', unit)
        if match and unit != module:
            stems[match.group(1)].append(int(match.group(2)))
    labels = {}
    for unit in units:
        match = re.match(r'^(.*?)(\d+)$', unit)
        if unit == PORTS_ONLY:
            labels[unit] = unit
        elif unit == module:
            labels[unit] = f'``{module}`` itself'
        elif match and len(stems[match.group(1)]) > 1:
            numbers = stems[match.group(1)]
            labels[unit] = f'``{match.group(1)}{min(numbers)}`` to ``{match.group(1)}{max(numbers)}``'
        else:
            labels[unit] = f'``{unit}``'
    return labels


def synthesis_budget(netlist):
    cells = [(master, name, pins) for master, name, pins in netlist.instances if STANDARD_CELL.search(master)]
    hard = collections.Counter(master for master, name, pins in netlist.instances
                               if not STANDARD_CELL.search(master))

    # Nets as one name per connected set
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left and right:
            parent[root(left)] = root(right)

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    hard_pins = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                (drivers if pin in OUTPUT_PINS else loads)[root(net)].append(index)
    for master, name, pins in netlist.instances:
        if not STANDARD_CELL.search(master):
            for nets in pins.values():
                for net in nets:
                    if net is not None:
                        hard_pins[root(net)].append(name)
    port_inputs = {root(port) for port, direction in netlist.ports.items() if direction == 'input'}
    for net in loads:
        if net not in drivers and net not in port_inputs and net not in hard_pins:
            raise BudgetError(f'{netlist.path}: net {net} has loads but no driver')

    units = sorted({unit_of(name, netlist.module) for master, name, pins in cells if not ANONYMOUS.match(name)})
    bit = {unit: 1 << position for position, unit in enumerate(units)}
    named = [None if ANONYMOUS.match(name) else unit_of(name, netlist.module) for master, name, pins in cells]
    successors = [set() for cell in cells]
    predecessors = [set() for cell in cells]
    for net, driving in drivers.items():
        for driver in driving:
            for load in loads.get(net, ()):
                successors[driver].add(load)
                predecessors[load].add(driver)

    def cone(ahead, behind):
        # Units that each unnamed cell reaches through unnamed cells alone
        mask = [0] * len(cells)
        work = collections.deque()
        for index in range(len(cells)):
            if named[index] is None:
                for other in ahead[index]:
                    if named[other] is not None:
                        mask[index] |= bit[named[other]]
                if mask[index]:
                    work.append(index)
        while work:
            index = work.popleft()
            for other in behind[index]:
                if named[other] is None and mask[other] | mask[index] != mask[other]:
                    mask[other] |= mask[index]
                    work.append(other)
        return mask

    def nearest(ahead, behind):
        # The unit whose named cells are fewest cells away, the commoner on a tie
        unit = [None] * len(cells)
        frontier = []
        for index in range(len(cells)):
            if named[index] is None:
                reached = collections.Counter(named[other] for other in ahead[index] if named[other] is not None)
                if reached:
                    unit[index] = max(sorted(reached), key=lambda name: reached[name])
                    frontier.append(index)
        while frontier:
            following = []
            for index in frontier:
                for other in sorted(behind[index]):
                    if named[other] is None and unit[other] is None:
                        unit[other] = unit[index]
                        following.append(other)
            frontier = following
        return unit

    fanout = cone(successors, predecessors)
    fanout_unit = nearest(successors, predecessors)
    fanin = cone(predecessors, successors)
    fanin_unit = nearest(predecessors, successors)

    rows = collections.defaultdict(collections.Counter)
    buffers = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        if BUFFER_MASTER.match(master):
            buffers['tie cells' if TIE_MASTER.match(master) else 'buffers'] += 1
            continue
        if named[index] is not None:
            kind = ('registers' if REGISTER_MASTER.match(master)
                    else 'gates' if GATE_MASTER.match(master) else 'logic')
            rows[named[index]][kind] += 1
        elif fanout[index]:
            rows[fanout_unit[index]]['logic'] += 1
            if fanout[index] & (fanout[index] - 1):
                rows[fanout_unit[index]]['shared'] += 1
        elif fanin[index]:
            rows[fanin_unit[index]]['logic'] += 1
            rows[fanin_unit[index]]['outward'] += 1
        else:
            rows[PORTS_ONLY]['logic'] += 1
    return rows, buffers, hard, {name: master for master, name, pins in cells}


# Layout classes

def layout_budget(synthesized, netlist):
    kept = 0
    added = collections.Counter()
    final_names = set()
    for master, name, pins in netlist.instances:
        if not STANDARD_CELL.search(master):
            continue
        final_names.add(name)
        if name in synthesized:
            kept += 1
            continue
        matches = [label for label, names, pattern, master_pattern in LAYOUT_CLASSES
                   if (master_pattern.match(master) if master_pattern
                       else pattern.match(name) and not TIE_MASTER.match(master))]
        if len(matches) != 1:
            reason = 'fits no class' if not matches else f'fits {len(matches)} classes ({", ".join(matches)})'
            raise BudgetError(f'{netlist.path}: instance {name} ({master}) {reason}')
        added[matches[0]] += 1
    removed = collections.Counter()
    for name, master in synthesized.items():
        if name not in final_names:
            kind = 'tie cells' if TIE_MASTER.match(master) else 'buffers' if BUFFER_MASTER.match(master) else 'logic'
            removed[kind] += 1
    return kept, removed, added, final_names


def physical_budget(path, final_names, hard_names):
    counts = collections.Counter()
    placed = set()
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if not inside:
                    inside = line.startswith('COMPONENTS')
                    continue
                if line.startswith('END COMPONENTS'):
                    break
                fields = line.split()
                if len(fields) < 3 or fields[0] != '-':
                    continue
                name, master = fields[1].replace('\\', ''), fields[2]
                if name in final_names or name in hard_names:
                    placed.add(name)
                    continue
                kinds = [label for label, pattern in PHYSICAL_CLASSES if pattern.match(master)]
                if not kinds:
                    raise BudgetError(f'{path}: component {name} ({master}) is in no netlist '
                                      f'and is no tap, decap or filler')
                counts[kinds[0]] += 1
    except OSError as error:
        raise BudgetError(f'cannot read layout {path}: {error.strerror}')
    if not inside:
        raise BudgetError(f'{path}: no COMPONENTS section')
    missing = (final_names | hard_names) - placed
    if missing:
        raise BudgetError(f'{path}: {len(missing)} netlist instances are not in the layout, '
                          f'such as {sorted(missing)[0]}')
    return counts


# Tables

def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}'.rstrip())
        lines += [f'     - {cell}'.rstrip() for cell in row[1:]]
    return lines + ['']


def number(value):
    return f'{value:,}'


def level_report(paths):
    synthesized = Netlist(paths[0])
    final = Netlist(paths[1])
    if synthesized.module != final.module:
        raise BudgetError(f'{paths[1]}: module {final.module}, but synthesis gives {synthesized.module}')
    module = synthesized.module
    rows, buffers, hard, synthesized_cells = synthesis_budget(synthesized)
    kept, removed, added, final_names = layout_budget(synthesized_cells, final)
    hard_names = {name for master, name, pins in final.instances if not STANDARD_CELL.search(master)}
    final_hard = collections.Counter(master for master, name, pins in final.instances
                                     if not STANDARD_CELL.search(master))
    if final_hard != hard:
        raise BudgetError(f'{paths[1]}: the hard instances differ from those of synthesis')
    physical = physical_budget(paths[2], final_names, hard_names)

    labels = unit_label(list(rows), module)
    grouped = collections.defaultdict(collections.Counter)
    for unit, counts in rows.items():
        grouped[labels.get(unit, unit)] += counts

    def cells_of(counts):
        return counts['registers'] + counts['gates'] + counts['logic']

    logic_total = sum(cells_of(counts) for counts in grouped.values())
    synthesized_total = logic_total + sum(buffers.values())
    placed = kept + sum(added.values())
    if placed != len(final_names) or kept != synthesized_total - sum(removed.values()):
        raise BudgetError(f'{module}: the layout classes do not add up to the final netlist')

    # Synthesis by unit
    title = f'{module} at synthesis'
    lines = [title, '~' * len(title), '']
    body = []
    for label, counts in sorted(grouped.items(), key=lambda item: (-cells_of(item[1]), item[0])):
        body.append([label, number(counts['registers']), number(counts['gates']), number(counts['logic']),
                     number(counts['shared']), number(cells_of(counts))])
    body.append(['buffers and tie cells', '0', '0', number(sum(buffers.values())), '0',
                 number(sum(buffers.values()))])
    registers = sum(counts['registers'] for counts in grouped.values())
    gates = sum(counts['gates'] for counts in grouped.values())
    shared = sum(counts['shared'] for counts in grouped.values())
    body.append(['total', number(registers), number(gates),
                 number(synthesized_total - registers - gates), number(shared), number(synthesized_total)])
    lines += table(['Unit', 'Registers', 'Clock gates', 'Other cells', 'Shared', 'Cells'], body)
    lines.append(f'Without its buffers ({buffers["buffers"]}) and tie cells ({buffers["tie cells"]}) the level '
                 f'has {number(logic_total)} cells at synthesis. A shared cell feeds registers of more than '
                 f'one unit and is counted with the unit that it reaches through the fewest cells.')
    outward = sum(counts['outward'] for counts in rows.values())
    if outward:
        lines[-1] += (f' The {number(outward)} cells that feed only ports or hard instances are counted '
                      f'with the unit that drives them.')
    if hard:
        lines.append('')
        lines.append('Hard instances, not counted: ' +
                     ', '.join(f'{count} ``{master}``' for master, count in sorted(hard.items())) + '.')
    lines.append('')

    # Layout by class
    title = f'{module} after layout'
    lines += [title, '~' * len(title), '']
    body = [['cells of the synthesized netlist', 'as synthesized', number(synthesized_total)],
            ['buffers removed ahead of placement', 'as synthesized', number(-removed['buffers'])],
            ['tie cells replaced', 'as synthesized', number(-removed['tie cells'])],
            ['other cells removed or rebuilt by repair', 'as synthesized', number(-removed['logic'])]]
    for label, names, pattern, master_pattern in LAYOUT_CLASSES:
        names = ', '.join(f'``{name}``' if name.endswith('*') else name for name in names.split(', '))
        body.append([label, names, number(added[label])])
    body.append(['placed standard cells', '', number(placed)])
    lines += table(['Class', 'Instance names', 'Cells'], body)
    body = [[f'``{master}``', 'hard instance', number(count)] for master, count in sorted(hard.items())]
    body += [[label, 'physical only', number(physical[label])] for label, pattern in PHYSICAL_CLASSES]
    lines.append('Not counted as placed cells:')
    lines.append('')
    lines += table(['Class', 'Kind', 'Cells'], body)
    return module, synthesized_total, logic_total, placed, hard, lines


def main():
    parser = argparse.ArgumentParser(description='Cell budget of both levels by unit and layout class')
    parser.add_argument('--partition', nargs=3, required=True, metavar=('SYNTH_V', 'FINAL_V', 'FINAL_DEF'))
    parser.add_argument('--top', nargs=3, required=True, metavar=('SYNTH_V', 'FINAL_V', 'FINAL_DEF'))
    parser.add_argument('--output')
    arguments = parser.parse_args()

    try:
        partition = level_report(arguments.partition)
        top = level_report(arguments.top)
    except BudgetError as error:
        print(f'FAIL: {error}', file=sys.stderr)
        return 1

    module, partition_synthesized, partition_logic, partition_placed, partition_hard, partition_lines = partition
    top_module, top_synthesized, top_logic, top_placed, top_hard, top_lines = top
    copies = top_hard.get(module, 0)
    if not copies:
        print(f'FAIL: {arguments.top[1]} has no instance of {module}', file=sys.stderr)
        return 1

    lines = ['Generated by checks/cell_budget.py from',
             '', *[f'- {path}' for path in arguments.partition + arguments.top], '']
    lines += partition_lines + top_lines
    lines += ['Both levels', '~~~~~~~~~~~', '']
    body = [[f'``{module}``', number(copies), number(partition_synthesized), number(partition_logic),
             number(partition_placed), number(copies * partition_placed)],
            [f'``{top_module}``, own cells', '1', number(top_synthesized), number(top_logic),
             number(top_placed), number(top_placed)],
            ['total', '', number(copies * partition_synthesized + top_synthesized),
             number(copies * partition_logic + top_logic), '', number(copies * partition_placed + top_placed)]]
    lines += table(['Level', 'Instances', 'Synthesized cells each', 'Without buffers and ties',
                    'Placed cells each', 'Placed cells in all'], body)
    lines.append('The totals count each partition instance with its own cells, and count '
                 'no hard instance.')
    lines.append('')

    text = '\n'.join(textwrap.fill(line, 79) if len(line) > 79 and not line.startswith(' ') else line
                     for line in lines)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or '.', exist_ok=True)
        with open(arguments.output, 'w') as report:
            report.write(text)
    else:
        print(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
