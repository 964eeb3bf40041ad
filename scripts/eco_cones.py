#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

PREFIX = 'eco_well_count_'
ZERO, ONE = "1'b0", "1'b1"
ALL = np.uint64(2**64 - 1)
# probability of a one per block of 64 words, None drawing 0.1, 0.5 or 0.9 per variable and word
BIASES = (0.5, 0.1, 0.9, 0.25, 0.75, None)
BLOCK = 64
ROUNDS = 6
CHECKS = 4
OR_GATES = ('sg13g2_or2_1', 'sg13g2_or3_1', 'sg13g2_or4_1')
AND_GATES = ('sg13g2_and2_1', 'sg13g2_and3_1', 'sg13g2_and4_1')
OLD = ('old',)


def fail(message):
    print(f'eco_cones: FAIL, {message}', file=sys.stderr)
    sys.exit(1)


def ones(rows):
    return np.unpackbits(np.atleast_2d(rows).view(np.uint8), axis=1).sum(axis=1)


# liberty

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]", text) + [None]

    def level(operators, below):
        value = below()
        while tokens[0] is not None and (tokens[0] in operators or (operators == '*&' and tokens[0] not in '+|)')):
            if tokens[0] in operators:
                tokens.pop(0)
            value = f'({value} {operators[-1]} {below()})'
        return value

    def factor():
        token = tokens.pop(0)
        if token == '!':
            return f'(~{factor()})'
        if token == '(':
            value, _ = expression(), tokens.pop(0)
            return value
        return {'0': 'Z', '1': 'O'}.get(token, token)

    expression = lambda: level('+|', lambda: level('*&', lambda: level('^', factor)))
    return expression()


class Master:
    def __init__(self, name, pins, ff, gate):
        # a latch, like a cell outside the liberty, is a black box
        self.name, self.outputs, self.kind, self.repeater = name, {}, 'macro', None
        self.inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
        flag = lambda key: [pin for pin, attributes in pins.items() if attributes.get(key) == 'true']
        if gate:
            self.kind, self.clock = 'gate', flag('clock_gate_clock_pin')[0]
            self.outputs = dict.fromkeys(flag('clock_gate_out_pin'))
            self.enables = flag('clock_gate_enable_pin') + flag('clock_gate_test_pin')
        elif ff:
            self.kind, self.clock = 'flop', ff['ff', 'clocked_on']
            self.data = ff.get(('test_cell', 'next_state'), ff['ff', 'next_state'])
            self.asynchronous = [re.sub(r"[!'()\s]", '', ff['ff', key])
                                 for key in ('clear', 'preset') if ('ff', key) in ff]
            self.outputs = {pin: a['function'] == 'IQN'
                            for pin, a in pins.items() if a.get('function') in ('IQ', 'IQN')}
        elif all('IQ' not in a.get('function', '') for a in pins.values()):
            code = {pin: liberty_expression(a['function']) for pin, a in pins.items()
                    if a.get('direction') == 'output' and 'function' in a}
            self.kind = 'comb' if code else 'none'
            self.outputs = {pin: eval(f'lambda {", ".join(self.inputs)}: {text}', {'Z': np.uint64(0), 'O': ALL})
                            for pin, text in code.items()}
            if len(self.inputs) == 1 and len(code) == 1:
                self.repeater = {self.inputs[0]: 'buffer', f'(~{self.inputs[0]})': 'inverter'}.get(*code.values())


def read_liberty(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S).replace('\\\n', ' ')
    cells, stack = {}, []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);', text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"')))
            if len(stack) == 2 and stack[1][0] == 'cell':
                cell = cells[stack[1][1]] = ({}, {}, [False])
        elif match[3]:
            stack.pop()
        elif len(stack) >= 2 and stack[1][0] == 'cell':
            key, value, groups = match[4], match[5].strip().strip('"'), tuple(group for group, _ in stack[2:])
            if groups == ('pin',):
                cell[0].setdefault(stack[2][1], {})[key] = value
            elif groups in (('ff',), ('test_cell', 'ff')):
                cell[1][groups[0], key] = value
            elif not groups and key == 'clock_gating_integrated_cell':
                cell[2][0] = True
    return {name: Master(name, pins, ff, gate[0]) for name, (pins, ff, gate) in cells.items()}


# netlist

class Netlist:
    def __init__(self, path=None):
        self.inputs, self.outputs, self.cells, self.alias, self.buses = [], [], {}, {}, {}
        if path:
            self.read(path)

    def find(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def operand(self, tokens, i):
        if tokens[i] == '{':
            bits, i = [], i + 1
            while tokens[i] != '}':
                part, i = self.operand(tokens, i)
                bits, i = bits + part, i + (tokens[i] == ',')
            return bits, i + 1
        if "'" in tokens[i]:
            width, rest = tokens[i].split("'")
            rest = rest.lstrip('sS')
            value = int(re.sub('[xXzZ_]', '0', rest[1:]), {'b': 2, 'o': 8, 'd': 10, 'h': 16}[rest[0].lower()])
            return [ONE if value >> k & 1 else ZERO for k in reversed(range(int(width or 32)))], i + 1
        name = tokens[i].lstrip('\\')
        if tokens[i + 1] == '[':
            ranged = tokens[i + 3] == ':'
            (high, low), i = (int(tokens[i + 2]), int(tokens[i + 4 if ranged else i + 2])), i + (6 if ranged else 4)
        elif name in self.buses:
            (high, low), i = self.buses[name], i + 1
        else:
            return [name], i + 1
        step = -1 if high >= low else 1
        return [f'{name}[{k}]' for k in range(high, low + step, step)], i

    def read(self, path):
        text = re.sub(r'\(\*.*?\*\)|/\*.*?\*/|//[^\n]*', ' ', open(path).read(), flags=re.S)
        statement = []
        for token in re.findall(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", text):
            if token != ';':
                statement.append(token)
                continue
            tokens, statement = statement + [';'], []
            if tokens[0] in ('input', 'output', 'inout', 'wire', 'reg', 'tri'):
                for name in tokens[6 if tokens[1] == '[' else 1:-1:2]:
                    if tokens[1] == '[':
                        self.buses[name.lstrip('\\')] = (int(tokens[2]), int(tokens[4]))
                    if tokens[0] in ('input', 'output'):
                        getattr(self, tokens[0] + 's').extend(self.operand([name, ';'], 0)[0])
            elif tokens[0] == 'assign':
                left, i = self.operand(tokens, 1)
                for a, b in zip(left, self.operand(tokens, i + 1)[0]):
                    a, b = self.find(a), self.find(b)
                    keep = b in (ZERO, ONE) or (b in self.inputs + self.outputs and a not in (ZERO, ONE))
                    if a != b:
                        self.alias[a if keep else b] = b if keep else a
            elif tokens[0] not in ('module', 'endmodule'):
                pins, i = {}, 3
                while tokens[i] == '.':
                    pin, bits, i = tokens[i + 1], [], i + 3
                    if tokens[i] != ')':
                        bits, i = self.operand(tokens, i)
                    i += 1 + (tokens[i + 1] == ',')
                    pins.update({pin if len(bits) == 1 else f'{pin}[{k}]': bit for k, bit in enumerate(reversed(bits))})
                self.cells[tokens[1].lstrip('\\')] = [tokens[0], pins]

    def net(self, name):
        name = self.find(name)
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
        return self.ids[name]

    def build(self, lib):
        self.ids, self.names = {ZERO: 0, ONE: 1}, [ZERO, ONE]
        self.driver, self.loads, self.fanout = {0: ('const', ZERO), 1: ('const', ONE)}, Counter(), defaultdict(list)
        self.free, self.flops, self.gates, self.macros, self.comb = {}, {}, {}, {}, {}
        for port in self.inputs:
            self.driver[self.net(port)], self.free[self.net(port)] = ('port', port), ('port:' + port, False)
        for name, (master_name, pins) in self.cells.items():
            if master_name not in lib:
                lib[master_name] = Master(master_name, {}, {}, False)
                lib[master_name].kind = 'macro'
            master = lib[master_name]
            if master.kind == 'none':
                continue
            nets = {pin: self.net(net) for pin, net in pins.items()}
            group = {'flop': self.flops, 'gate': self.gates, 'macro': self.macros, 'comb': self.comb}[master.kind]
            group[name] = (master, nets)
            for pin, net in nets.items():
                if pin in master.outputs and net in self.driver:
                    fail(f'net {self.names[net]} has two drivers')
                if pin in master.outputs:
                    self.driver[net] = (master.kind, name, pin)
                elif master.kind != 'macro':
                    self.loads[net] += 1
                    self.fanout[net].append((name, pin))

        # a macro pin is an output where nothing else drives its net, and a register
        # clone shares its register's variable (held to it by clone_misses)
        for name, (_, nets) in self.macros.items():
            for pin, net in nets.items():
                if net not in self.driver:
                    self.driver[net], self.free[net] = ('macro', name, pin), (f'macro:{name}/{pin}', False)
                elif self.driver[net][1] != name:
                    self.loads[net] += 1
                    self.fanout[net].append((name, pin))
        self.original = {name: re.sub(r'_clone\d+$', '', name) for name in self.flops}
        self.original = {name: base if base in self.flops else name for name, base in self.original.items()}
        for name, (master, nets) in self.flops.items():
            self.free.update({nets[pin]: ('flop:' + self.original[name], inverted)
                              for pin, inverted in master.outputs.items() if pin in nets})

        # clock network
        sequential = {**self.flops, **self.gates}
        roots = {self.clock_source(nets[master.clock], True) for master, nets in sequential.values()}
        self.clock, pending = set(), [self.net(port) for kind, port in roots if kind == 'port']
        while pending:
            net = pending.pop()
            if net not in self.clock:
                self.clock.add(net)
                for name, pin in self.fanout[net]:
                    master, nets = self.comb.get(name) or self.gates.get(name) or (None, {})
                    if master and (master.repeater or (master.kind == 'gate' and pin == master.clock)):
                        pending += [nets[out] for out in master.outputs if out in nets]

        # endpoints
        self.endpoints, self.clock_pins = {port: self.net(port) for port in self.outputs}, {}
        for name, (master, nets) in sequential.items():
            pins = [master.data] + master.asynchronous if master.kind == 'flop' else master.enables
            self.endpoints.update({f'{name}/{pin}': nets[pin] for pin in pins if pin in nets})
            self.clock_pins[f'{name}/{master.clock}'] = self.clock_source(nets[master.clock])
        for name, (_, nets) in self.macros.items():
            for pin, net in nets.items():
                if self.driver[net][1] != name and net in self.clock:
                    self.clock_pins[f'{name}/{pin}'] = self.clock_source(net)
                elif self.driver[net][1] != name:
                    self.endpoints[f'{name}/{pin}'] = net

        # order of evaluation
        waiting = {name: sum(self.driver.get(nets[pin], ('',))[0] == 'comb' for pin in master.inputs if pin in nets)
                   for name, (master, nets) in self.comb.items()}
        ready, self.order = [name for name, count in waiting.items() if count == 0], []
        while ready:
            master, nets = self.comb[ready.pop()]
            outputs = [(nets[pin], function) for pin, function in master.outputs.items() if pin in nets]
            self.order.append(([nets.get(pin, 0) for pin in master.inputs], outputs))
            for load, _ in (entry for net, _ in outputs for entry in self.fanout[net]):
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if len(self.order) != len(self.comb):
            fail(f'{len(self.comb) - len(self.order)} cells lie on combinational loops')

    def clock_source(self, net, through_gates=False):
        while True:
            kind, name = self.driver.get(net, ('none', self.names[net]))[:2]
            master, nets = self.comb.get(name) or self.gates.get(name) or (None, {})
            if kind == 'comb' and master.repeater or kind == 'gate' and through_gates:
                net = nets[master.clock if kind == 'gate' else master.inputs[0]]
            else:
                return kind, name

    def evaluate(self, stimulus):
        values = np.zeros((len(self.names), next(iter(stimulus.values())).size), np.uint64)
        values[1] = ALL
        for net, (variable, inverted) in self.free.items():
            values[net] = ~stimulus[variable] if inverted else stimulus[variable]
        for inputs, outputs in self.order:
            rows = values[inputs]
            for net, function in outputs:
                values[net] = function(*rows)
        return values


def stimulus(names, seed):
    rng = np.random.default_rng(seed)
    names, blocks, patterns = sorted(names), [], BLOCK * 64 * len(BIASES)
    for bias in BIASES:
        probability = rng.choice([0.1, 0.5, 0.9], (len(names), BLOCK, 1)) if bias is None else bias
        bits = rng.random((len(names), BLOCK, 64), dtype=np.float32) < probability
        blocks.append(np.packbits(bits, axis=2, bitorder='little').view(np.uint64)[:, :, 0])
    matrix = np.concatenate(blocks, axis=1)

    # in half of the patterns a bus is forced to zeros or ones above or below a random bit,
    # so that compares with small constants and long carries are hit as often as plain values
    buses = defaultdict(list)
    for row, name in enumerate(names):
        match = re.fullmatch(r'(.*)\[(\d+)\](.*)', name)
        if match:
            buses[match[1] + match[3]].append((int(match[2]), row))
    pack = lambda flags: np.packbits(flags, bitorder='little').view(np.uint64)
    for members in buses.values():
        mode = rng.integers(0, 8, patterns)
        cut = rng.integers(0, max(index for index, _ in members) + 2, patterns)
        for index, row in members:
            above = index >= cut
            zeros = pack(((mode == 1) & above) | ((mode == 2) & ~above))
            matrix[row] = matrix[row] & ~zeros | pack(((mode == 3) & above) | ((mode == 4) & ~above))
    return {name: matrix[k] for k, name in enumerate(names)}


def clone_misses(netlist, values):
    return [name for name, base in netlist.original.items() if name != base and any(
        not np.array_equal(values[netlist.flops[name][1][pin]], values[netlist.flops[base][1][pin]])
        for pin in [netlist.flops[name][0].data] + netlist.flops[name][0].asynchronous)]


# signature match

class Matcher:
    def __init__(self, netlist, values):
        self.netlist, self.values = netlist, values
        self.weights = np.random.default_rng(0).integers(1, 2**63, values.shape[1], dtype=np.uint64)
        self.index = defaultdict(list)
        prints = (values * self.weights).sum(axis=1, dtype=np.uint64).tolist()
        for net in range(2, len(netlist.names)):
            if net not in netlist.clock and net in netlist.driver:
                self.index[prints[net]].append(net)

    def rank(self, net, name):
        kind, cell = self.netlist.driver[net][:2]
        master = self.netlist.comb[cell][0] if kind == 'comb' else None
        order = 2 if master and 'dlygate' in master.name else 1 if master and master.repeater == 'buffer' else 0
        return order, self.netlist.names[net] != name, self.netlist.loads[net], self.netlist.names[net]

    def find(self, row, name=None):
        candidates = [net for net in self.index.get(int((row * self.weights).sum(dtype=np.uint64)), ())
                      if np.array_equal(self.values[net], row)]
        if not row.any() or (row == ALL).all():
            candidates = [net for net in candidates if self.netlist.driver[net][0] == 'comb'
                          and not self.netlist.comb[self.netlist.driver[net][1]][0].inputs]
        return min(candidates, key=lambda net: self.rank(net, name), default=None)


# registers near the fanout limit of the specification (24 loads, counted through
# buffers and inverters as the fanout report counts them), whose trees take no new
# load from the patch
FANOUT_LIMIT = 24
CROWDED = 1 << 30


def crowded_nets(netlist):
    crowded = set()
    for name, (master, nets) in netlist.flops.items():
        for pin in master.outputs:
            if pin not in nets:
                continue
            tree, pending, loads = [], [nets[pin]], 0
            while pending:
                net = pending.pop()
                tree.append(net)
                for cell, _ in netlist.fanout[net]:
                    kind = 'comb' if cell in netlist.comb else 'other'
                    repeater = netlist.comb[cell][0] if kind == 'comb' else None
                    if repeater is not None and repeater.repeater in ('buffer', 'inverter'):
                        pending += [out for out_pin, out in netlist.comb[cell][1].items() if out_pin in repeater.outputs]
                    else:
                        loads += 1
            if loads > FANOUT_LIMIT - 4:
                crowded.update(netlist.names[net] for net in tree)
    return crowded


# cones of the changed endpoints

class Extraction:
    def __init__(self, base, patched, lib, values, matcher, complement):
        self.base, self.patched, self.lib, self.values, self.matcher = base, patched, lib, values, matcher
        self.complement, self.complemented, self.rectified = complement, [], []
        self.cells, self.registers, self.clock_gates, self.rewire = [], [], [], []
        self.resolved, self.renamed, self.matches = {}, {}, {}
        self.inverter = min((m for m in lib.values() if m.repeater == 'inverter'), key=lambda m: m.name)
        self.crowded = crowded_nets(base)

    def new(self, key):
        if key not in self.renamed:
            name = self.patched.names[key] if isinstance(key, int) else ''
            generated = not name or re.fullmatch(r'_\d+_|net\d+', name) or name in self.base.ids
            self.renamed[key] = f'{PREFIX}net_{len(self.renamed)}' if generated else name
        return 'new:' + self.renamed[key]

    def add(self, master, inputs, output):
        pins = dict(zip(self.lib[master].inputs, inputs), **{next(iter(self.lib[master].outputs)): output})
        self.cells.append({'name': f'{PREFIX}{len(self.cells)}', 'master': master, 'pins': pins})

    def match(self, net):
        if net not in self.matches:
            row, name = self.values[net], self.patched.names[net]
            constant = not row.any() or (row == ALL).all()
            self.matches[net] = (self.matcher.find(row, name),
                                 None if constant or not self.complement else self.matcher.find(~row, name))
        return self.matches[net]

    def reference(self, candidate):
        net, inverted = candidate
        if inverted and self.match(net)[1] is not None:
            return 'start:' + self.base.names[self.match(net)[1]]
        if inverted and ('not', net) not in self.resolved:
            self.resolved['not', net] = self.new(('not', net))
            self.add(self.inverter.name, [self.resolve(net)], self.resolved['not', net])
        return self.resolved['not', net] if inverted else self.resolve(net)

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        if net in self.patched.clock:
            fail(f'the cone reaches clock net {self.patched.names[net]}')
        kind, cell = self.patched.driver.get(net, ('none', self.patched.names[net]))[:2]
        master, nets = self.patched.comb[cell] if kind == 'comb' else (None, {})
        match, opposite = self.match(net)
        if match is not None:
            self.resolved[net] = 'start:' + self.base.names[match]
        elif kind == 'flop' and cell not in self.base.flops:
            self.resolved[net] = self.new(net)
        elif master and master.repeater == 'buffer':
            self.resolved[net] = self.resolve(nets[master.inputs[0]])
        elif kind == 'const':
            self.resolved[net] = self.new(net)
            tie = next(m for m in self.lib.values() if m.kind == 'comb' and not m.inputs
                       and (next(iter(m.outputs.values()))() == self.values[net]).all())
            self.add(tie.name, [], self.resolved[net])
        elif opposite is not None:
            self.resolved[net] = self.new(net)
            self.complemented.append(self.base.names[opposite])
            self.add(self.inverter.name, ['start:' + self.base.names[opposite]], self.resolved[net])
        elif master:
            outputs = {pin: self.new(nets[pin]) for pin in master.outputs if pin in nets}
            self.resolved.update({nets[pin]: ref for pin, ref in outputs.items()})
            inputs = {pin: self.resolve(nets[pin]) for pin in master.inputs if pin in nets}
            self.cells.append({'name': f'{PREFIX}{len(self.cells)}', 'master': master.name,
                               'pins': {**inputs, **outputs}})
        else:
            fail(f'net {self.patched.names[net]} ({kind} {cell}) has no match in the start netlist')
        return self.resolved[net]

    def trial(self, candidates):
        saved = (len(self.cells), dict(self.resolved), dict(self.renamed), len(self.complemented))
        references = [self.reference(candidate) for candidate in candidates]
        references += [ref for cell in self.cells[saved[0]:] for ref in cell['pins'].values()]
        cost = len(self.cells) - saved[0]
        if any(ref[6:] in self.crowded for ref in references if ref.startswith('start:')):
            cost = CROWDED
        del self.cells[saved[0]:], self.complemented[saved[3]:]
        self.resolved, self.renamed = saved[1], saved[2]
        return cost

    def cone(self, net):
        seen, pending = set(), [net]
        while pending:
            net = pending.pop()
            kind, cell = self.patched.driver.get(net, ('none', None))[:2]
            if net not in seen and net not in self.patched.clock and kind != 'const':
                seen.add(net)
                pending += list(self.patched.comb[cell][1].values()) if kind == 'comb' else []
        return sorted(seen)

    def cover(self, gates, target, rows, candidates, forbidden):
        usable, terms, remaining = np.flatnonzero(~(rows & forbidden).any(axis=1)), [], target.copy()
        while remaining.any() and len(terms) < len(gates):
            best = usable[np.argsort(-ones(rows[usable] & remaining), kind='stable')[:16]]
            best = [k for k in best[ones(rows[best] & remaining) > 0].tolist()
                    if self.trial([candidates[k]]) < CROWDED]
            if not best:
                return []
            choice = min(best, key=lambda k: ((remaining & ~rows[k]).any(), self.trial([candidates[k]]), k))
            terms.append(candidates[choice])
            remaining &= ~rows[choice]
        return [] if remaining.any() else [(gates[len(terms) - 1], [OLD] + terms)]

    def pairs(self, master, target, rows, candidates, allowed, order):
        covers = np.flatnonzero(~(target & ~rows).any(axis=1))
        tight = covers[np.argsort(ones(rows[covers]), kind='stable')[:8]].tolist()
        return [(master, order(candidates[s], candidates[x]))
                for s in tight for x in np.flatnonzero(allowed(rows[s])).tolist()]

    def rectify(self, key, old_row):
        # one gate on the start netlist's own function wherever one serves: an or of added
        # terms, an and of removed ones, or a mux under a select. the start's routed cone
        # then stays as it is, and a cheaper cone of matched nets elsewhere would load
        # registers that the start already holds at their fanout limit
        net = self.patched.endpoints[key]
        if net in self.resolved:
            return self.resolved[net]
        row, old = self.values[net], 'start:' + self.base.names[self.matcher.find(old_row)]
        cone = [n for n in self.cone(net) if n != net]
        candidates = [(n, False) for n in cone] + [(n, True) for n in cone]
        rows = np.concatenate([self.values[cone], ~self.values[cone]])
        added, removed = row & ~old_row, old_row & ~row
        if not removed.any():
            plans = self.cover(OR_GATES, added, rows, candidates, ~row) + self.pairs(
                'sg13g2_a21o_1', added, rows, candidates, lambda s: ~((rows & s & ~row) | (added & ~rows)).any(axis=1),
                lambda s, x: [s, x, OLD])
        elif not added.any():
            plans = self.cover(AND_GATES, removed, ~rows, candidates, row)
        else:
            plans = self.pairs('sg13g2_mux2_1', added | removed, rows, candidates,
                               lambda s: ~((rows ^ row) & s).any(axis=1), lambda s, x: [OLD, x, s])
        value = lambda term: old_row if term is OLD else ~self.values[term[0]] if term[1] else self.values[term[0]]
        function = lambda plan: next(iter(self.lib[plan[0]].outputs.values()))(*map(value, plan[1]))
        cost = lambda plan: 1 + self.trial([term for term in plan[1] if term is not OLD])
        plan = min((plan for plan in plans if np.array_equal(function(plan), row) and cost(plan) < CROWDED),
                   key=cost, default=None)
        if plan is None and not removed.any():
            # two gates: an and-or of one pair on the old function, then an or with one term
            inside = np.flatnonzero(~(rows & ~row).any(axis=1))
            terms = inside[np.argsort(-ones(rows[inside] & added), kind='stable')[:16]].tolist()
            for t in terms:
                if not (rows[t] & added).any() or self.trial([candidates[t]]) >= CROWDED:
                    continue
                rest = added & ~rows[t]
                firsts = self.pairs('sg13g2_a21o_1', rest, rows, candidates,
                                    lambda s: ~((rows & s & ~row) | (rest & ~rows)).any(axis=1),
                                    lambda s, x: [s, x, OLD])
                firsts = [first for first in firsts if cost(first) < CROWDED
                          and np.array_equal(function(first) | rows[t], row)]
                if firsts:
                    first = min(firsts, key=cost)
                    inputs = [old if term is OLD else self.reference(term) for term in first[1]]
                    middle = self.new(('rectify', net))
                    self.add(first[0], inputs, middle)
                    self.resolved[net] = self.new(net)
                    self.add('sg13g2_or2_1', [middle, self.reference(candidates[t])], self.resolved[net])
                    self.rectified.append(f'{key}: {first[0]} and sg13g2_or2_1 on {old[6:]}')
                    return self.resolved[net]
        if plan is None:
            return self.resolve(net)
        inputs = [old if term is OLD else self.reference(term) for term in plan[1]]
        self.resolved[net] = self.new(net)
        self.add(plan[0], inputs, self.resolved[net])
        self.rectified.append(f'{key}: {plan[0]} on {old[6:]}')
        return self.resolved[net]

    def clock(self, net):
        kind, name = self.patched.clock_source(net)
        if kind not in ('gate', 'port'):
            fail(f'clock net {self.patched.names[net]} comes from {kind} {name}')
        if kind == 'port':
            return 'clock:' + name
        output = next(iter(self.patched.gates[name][0].outputs))
        if name in self.base.gates:
            return 'start:' + self.base.names[self.base.gates[name][1][output]]
        return self.new(self.patched.gates[name][1][output])

    def sequential(self, group, target):
        for name, (master, nets) in group.items():
            if name not in self.base.flops and name not in self.base.gates:
                pins = {pin: self.clock(net) if pin == master.clock else
                        self.new(net) if pin in master.outputs else self.resolve(net) for pin, net in nets.items()}
                target.append({'name': name, 'master': master.name, 'pins': pins})

    def rewire_pin(self, key, old_row):
        if '/' not in key:
            fail(f'output port {key} changed, and ports are not rewired')
        instance, pin = key.rsplit('/', 1)
        to = self.rectify(key, old_row)
        for name in [instance] + [n for n, o in self.base.original.items() if o == instance != n]:
            net = (self.base.flops.get(name) or self.base.gates.get(name) or self.base.macros[name])[1][pin]
            self.rewire.append({'inst': name, 'pin': pin, 'from': self.base.names[net], 'to': to})


# the patch applied to the start netlist, on fresh patterns

def self_check(base, patched, patch, lib, names, seeds, set_aside):
    result = Netlist()
    result.inputs, result.outputs, result.alias = base.inputs, base.outputs, base.alias
    result.cells = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
    net = lambda ref: ref if ref.startswith('new:') else ref.split(':', 1)[1]
    for cell in patch['cells'] + patch['registers'] + patch['clock_gates']:
        result.cells[cell['name']] = [cell['master'], {pin: net(ref) for pin, ref in cell['pins'].items()}]
    for change in patch['rewire']:
        result.cells[change['inst']][1][change['pin']] = net(change['to'])
    result.build(lib)

    problems = [f'{name} is undriven' for name in result.names
                if name.startswith('new:') and result.ids[name] not in result.driver]
    problems += [f'{key} is clocked from {result.clock_pins.get(key)}' for key, source in patched.clock_pins.items()
                 if result.clock_pins.get(key) != source]
    for seed in seeds:
        fresh = stimulus(names, seed)
        expected, actual = patched.evaluate(fresh), result.evaluate(fresh)
        failing = np.zeros(expected.shape[1], bool)
        for key, net in patched.endpoints.items():
            if key not in set_aside and key not in result.endpoints:
                problems.append(f'{key} is missing')
            elif key not in set_aside and not np.array_equal(expected[net], actual[result.endpoints[key]]):
                problems.append(f'{key} differs')
                failing |= expected[net] != actual[result.endpoints[key]]
        problems += [f'clone {name} differs from its register' for name in clone_misses(result, actual)]
        if problems:
            return problems, {name: row[failing] for name, row in fresh.items()}
    return problems, None


def main():
    parser = argparse.ArgumentParser()
    for option in ('--start', '--patched', '--liberty', '--out'):
        parser.add_argument(option, required=True)
    parser.add_argument('--report')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--scan-out', default='scan_out', help='output bus of the scan chains, set aside')
    parser.add_argument('--no-complement', action='store_true', help='no inverter on a complemented match')
    parser.add_argument('--drop-cell', type=int, help='leave this copied cell out of the check')
    args = parser.parse_args()
    started = time.time()
    lib = read_liberty(args.liberty)
    base, patched = Netlist(args.start), Netlist(args.patched)
    base.build(lib)
    patched.build(lib)
    names = {variable for netlist in (base, patched) for variable, _ in netlist.free.values()}
    set_aside = {key for key in patched.endpoints if key.split('[')[0] == args.scan_out}

    # the words of fresh patterns on which the check fails are added, and the patch is made again
    patterns, rounds = stimulus(names, args.seed), []
    for round in range(1, ROUNDS + 1):
        base_values, patched_values = base.evaluate(patterns), patched.evaluate(patterns)
        changed = [key for key, net in patched.endpoints.items() if key not in set_aside and (
            key not in base.endpoints or not np.array_equal(patched_values[net], base_values[base.endpoints[key]]))]
        extraction = Extraction(base, patched, lib, patched_values, Matcher(base, base_values), not args.no_complement)
        extraction.sequential(patched.flops, extraction.registers)
        extraction.sequential(patched.gates, extraction.clock_gates)
        for key in changed:
            if key in base.endpoints:
                extraction.rewire_pin(key, base_values[base.endpoints[key]])
        patch = {'cells': extraction.cells, 'registers': extraction.registers,
                 'clock_gates': extraction.clock_gates, 'rewire': extraction.rewire}
        checked = dict(patch, cells=[cell for k, cell in enumerate(patch['cells']) if k != args.drop_cell])
        seeds = range(args.seed + 1 + CHECKS * (round - 1), args.seed + 1 + CHECKS * round)
        problems, failing = self_check(base, patched, checked, lib, names, seeds, set_aside)
        rounds.append(f'round {round}: {next(iter(patterns.values())).size * 64} patterns, '
                      f'{len(changed)} changed endpoints, {len(patch["cells"])} cells, '
                      f'{len(problems)} problems on fresh patterns (seeds {seeds[0]} to {seeds[-1]})')
        print(rounds[-1], flush=True)
        if not problems or args.drop_cell is not None:
            break
        patterns = {name: np.concatenate([row, failing[name]]) for name, row in patterns.items()}
    if problems:
        fail(f'{len(problems)} problems after the patch: ' + '; '.join(problems[:20]))

    references = [ref for item in extraction.cells + extraction.registers + extraction.clock_gates
                  for ref in item['pins'].values()] + [change['to'] for change in extraction.rewire]
    loaded = Counter(ref[6:] for ref in references if ref.startswith('start:'))
    masters = Counter(cell['master'] for cell in patch['cells'])
    patch['summary'] = {'cells_by_master': dict(sorted(masters.items())),
                        'new_nets': len({ref for ref in references if ref.startswith('new:')}),
                        'start_nets_loaded': len(loaded), 'changed_endpoints': changed}
    with open(args.out, 'w') as out:
        json.dump(patch, out, indent=1)

    # report
    clones = {name for name, original in base.original.items() if name != original}
    findings = [f'clone {name} differs from its register' for name in clone_misses(base, base_values)]
    findings += [f'{key} is only in the start netlist' for key in base.endpoints
                 if key not in patched.endpoints and key.rsplit('/', 1)[0] not in clones]
    findings += [f'{key} is clocked from {base.clock_pins[key]} in the start netlist, from {source} in the patched one'
                 for key, source in patched.clock_pins.items() if base.clock_pins.get(key, source) != source]
    kind = lambda net: {'comb': lambda c: base.comb[c][0].name, 'flop': lambda c: base.flops[c][0].name + ' Q'}.get(
        base.driver[net][0], lambda c: base.driver[net][0])(base.driver[net][1])
    lines = [f'start {args.start}: {len(base.flops)} flops ({len(clones)} clones), {len(base.gates)} clock gates, '
             f'{len(base.comb)} logic cells, {len(base.macros)} macros',
             f'patched {args.patched}: {len(patched.flops)} flops, {len(patched.gates)} clock gates, '
             f'{len(patched.comb)} logic cells',
             'patterns at p(1) = ' + ', '.join(str(bias or 'mixed') for bias in BIASES)
             + ', half of them with forced bus values']
    lines += rounds + [f'set aside as scan path: {len(set_aside)} endpoints ({args.scan_out})',
                       f'changed endpoints: {len(changed)}, '
                       f'{sum(key in base.endpoints for key in changed)} of them in the start netlist']
    lines += [f'  {key}' + ('' if key in base.endpoints else ' (new)') for key in changed]
    lines += [f'copied cells: {len(patch["cells"])}']
    lines += [f'  {master} {count}' for master, count in sorted(masters.items())]
    lines += [f'endpoints rebuilt on their own start net: {len(extraction.rectified)}']
    lines += [f'  {line}' for line in extraction.rectified]
    lines += [f'inverters on complemented matches: {len(extraction.complemented)}']
    lines += [f'  {name}' for name in extraction.complemented]
    lines += [f'registers {len(patch["registers"])}, clock gates {len(patch["clock_gates"])}, '
              f'rewired pins {len(patch["rewire"])}, new nets {patch["summary"]["new_nets"]}',
              f'start nets loaded: {len(loaded)}']
    lines += [f'  {name} ({kind(base.ids[name])}, {base.loads[base.ids[name]]} loads, {count} added)'
              for name, count in sorted(loaded.items())]
    lines += [f'findings: {len(findings)}'] + [f'  {finding}' for finding in findings]
    lines += ['eco_cones: PASS, every endpoint and clock pin of the patched netlist matched after the patch',
              f'run time {time.time() - started:.1f} s']
    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-2:]))


if __name__ == '__main__':
    sys.setrecursionlimit(20000)
    main()
