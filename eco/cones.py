#!/usr/bin/env python3
"""Functional patch of release 1.2: the fan-in cones of the new and changed registers.

Both netlists are flat Yosys JSON with the registers under their RTL names. Every register output, macro output and
input port is a free variable with the same random values in both. A net of the new netlist is cut where the old one
has a net with the same values that a SAT run proves equal, and the cells in front of the cuts are copied.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 2048
BLOCKS = [(0.5, 768), (0.1, 320), (0.9, 320), (0.03, 320), (0.97, 320)]
CANDIDATES = 12
FANOUT = 8
DIODES = {'sg13g2_antennanp'}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n  cell \("?([A-Za-z0-9_]+)"?\) \{', text):
            name = match.group(1)
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\n    pin \("?([A-Za-z0-9_]+)"?\) \{(.*?)\n    \}', body, re.S):
                direction = re.search(r'direction : "?(\w+)"?;', pin.group(2))
                function = re.search(r'function : "([^"]*)";', pin.group(2))
                if direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            sequential = bool(re.search(r'\n    (ff|latch|statetable) \(', body))
            cells[name] = {'inputs': inputs, 'outputs': outputs, 'sequential': sequential}
    return cells


def python_function(function, inputs):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % pin, 'v[%r]' % pin, expression)
    return eval('lambda v, m: (%s) & m' % expression)


def verilog_function(function, inputs, names):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % pin, names[pin], expression)
    return expression


class Netlist:
    def __init__(self, path, library):
        design = json.loads(Path(path).read_text())
        top = [m for m in design['modules'].values() if int(m.get('attributes', {}).get('top', 0) or 0)]
        if len(top) != 1:
            sys.exit('%s: expected one top module' % path)
        module = top[0]
        self.library = library
        self.names = {}
        for name, net in module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    label = name if len(net['bits']) == 1 else '%s[%d]' % (name, index + net.get('offset', 0))
                    if bit not in self.names or (net.get('hide_name', 0) == 0 and self.names[bit][1]):
                        self.names[bit] = (label, net.get('hide_name', 0))
        self.names = {bit: label for bit, (label, hidden) in self.names.items()}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.free = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            connections = {pin: bits for pin, bits in cell['connections'].items()}
            self.cells[name] = (kind, connections)
            info = library.get(kind)
            for pin, bits in connections.items():
                direction = cell.get('port_directions', {}).get(pin)
                if info is not None:
                    direction = 'output' if pin in info['outputs'] else 'input'
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == 'output':
                        self.driver[bit] = (name, pin)
                        if info is None or info['sequential'] or info['outputs'].get(pin) is None:
                            label = '%s/%s' % (name, pin) if len(bits) == 1 else '%s/%s[%d]' % (name, pin, index)
                            if info is not None and info['sequential']:
                                label = name if pin == 'Q' else '%s/%s' % (name, pin)
                            self.free[bit] = label
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                if isinstance(bit, int) and port['direction'] == 'input':
                    self.free[bit] = name if len(port['bits']) == 1 else '%s[%d]' % (name, index)
        self.ports = module['ports']

    def resolve(self, bit):
        """The net in front of any buffers that drive this one."""
        while bit in self.driver and bit not in self.free:
            kind, connections = self.cells[self.driver[bit][0]]
            info = self.library[kind]
            if len(info['inputs']) != 1 or list(info['outputs'].values()) != [info['inputs'][0]]:
                break
            bit = connections[info['inputs'][0]][0]
        return bit

    def fanout(self, bit):
        """Loads of a net, antenna diodes aside, as the fanout limit counts them."""
        count = sum(1 for cell, _ in self.loads.get(bit, []) if self.cells[cell][0] not in DIODES)
        for port in self.ports.values():
            if port['direction'] == 'output':
                count += port['bits'].count(bit)
        return count

    def driver_inputs(self, bit):
        """Input nets of the combinational gate that drives a net, or None for any other driver."""
        if bit not in self.driver or bit in self.free:
            return None
        name, _ = self.driver[bit]
        kind, connections = self.cells[name]
        info = self.library[kind]
        if info['sequential'] or len(info['outputs']) != 1:
            return None
        return [connections[pin][0] for pin in info['inputs'] if pin in connections]

    def registers(self):
        return {name: connections for name, (kind, connections) in self.cells.items()
                if self.library.get(kind, {}).get('sequential') and 'D' in connections}

    def simulate(self, values):
        mask = (1 << WIDTH) - 1
        value = {'0': 0, '1': mask, 'x': 0, 'z': 0}
        for bit, label in self.free.items():
            value[bit] = values(label)
        order = self.order()
        functions = {}
        for name in order:
            kind, connections = self.cells[name]
            info = self.library[kind]
            inputs = {pin: value[connections[pin][0]] for pin in info['inputs'] if pin in connections}
            for pin, function in info['outputs'].items():
                if pin not in connections or not isinstance(connections[pin][0], int):
                    continue
                key = (kind, pin)
                if key not in functions:
                    functions[key] = python_function(function, info['inputs'])
                value[connections[pin][0]] = functions[key](inputs, mask)
        self.value = value

    def order(self):
        done = set(self.free) | {'0', '1', 'x', 'z'}
        combinational = [name for name, (kind, _) in self.cells.items()
                         if kind in self.library and not self.library[kind]['sequential']
                         and any(function is not None for function in self.library[kind]['outputs'].values())]
        waiting = {}
        ready = []
        for name in combinational:
            kind, connections = self.cells[name]
            inputs = [connections[pin][0] for pin in self.library[kind]['inputs'] if pin in connections]
            missing = [bit for bit in inputs if bit not in done and bit in self.driver]
            if missing:
                waiting[name] = set(missing)
            else:
                ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for bit in missing:
                users.setdefault(bit, []).append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            kind, connections = self.cells[name]
            for pin in self.library[kind]['outputs']:
                if pin in connections:
                    bit = connections[pin][0]
                    for user in users.get(bit, []):
                        waiting[user].discard(bit)
                        if not waiting[user]:
                            ready.append(user)
                            del waiting[user]
        if waiting:
            sys.exit('combinational loop through %d cells' % len(waiting))
        return order

    def cone(self, bit, stop):
        """Cells between a net and the free variables, or the nets in stop."""
        cells = []
        seen = set()
        work = [bit]
        while work:
            net = work.pop()
            if net in seen or net in self.free or net in stop or not isinstance(net, int):
                continue
            seen.add(net)
            name, _ = self.driver[net]
            cells.append(name)
            kind, connections = self.cells[name]
            work.extend(connections[pin][0] for pin in self.library[kind]['inputs'] if pin in connections)
        return cells

    def verilog(self, bit, prefix):
        """Assignments for the cone of a net in the free variables, and the free variables it reads."""
        lines = []
        reads = set()
        done = set()

        def net_name(net):
            if net in ('0', '1'):
                return "1'b" + net
            if net in self.free:
                reads.add(self.free[net])
                return free_name(self.free[net])
            return '%s_%d' % (prefix, net)

        for name in reversed(self.cone(bit, set())):
            kind, connections = self.cells[name]
            info = self.library[kind]
            for pin, function in info['outputs'].items():
                if pin not in connections or connections[pin][0] in done:
                    continue
                out = connections[pin][0]
                done.add(out)
                names = {p: net_name(connections[p][0]) for p in info['inputs'] if p in connections}
                lines.append('  wire %s = %s;' % (net_name(out), verilog_function(function, info['inputs'], names)))
        return lines, net_name(bit), reads


def free_name(label):
    return 'v_' + hashlib.sha1(label.encode()).hexdigest()[:16]


def random_values(seed):
    def values(label):
        generator = random.Random('%s/%s' % (seed, label))
        word = 0
        position = 0
        for probability, count in BLOCKS:
            for _ in range(count):
                if generator.random() < probability:
                    word |= 1 << position
                position += 1
        return word
    return values


def prove(old, old_bit, new, new_bit, work, inverted=False):
    """Runs a SAT proof that two nets are equal, or one the inverse of the other, for every value of the free
    variables."""
    return prove_form(old, [old_bit], new, new_bit, work, '~{o0}' if inverted else '{o0}')


PROOFS = {}


def prove_form(old, old_bits, new, new_bit, work, form, labels=()):
    """Proves that a net of the new netlist equals a function of nets of the old one and of free variables."""
    key = (tuple(old_bits), new_bit, form, tuple(labels))
    if key not in PROOFS:
        PROOFS[key] = run_proof(old, old_bits, new, new_bit, work, form, labels)
    return PROOFS[key]


def run_proof(old, old_bits, new, new_bit, work, form, labels):
    old_lines = []
    old_nets = {}
    inputs = set(labels)
    for index, bit in enumerate(old_bits):
        lines, net, reads = old.verilog(bit, 'o%d' % index)
        old_lines += lines
        old_nets['o%d' % index] = net
        inputs |= reads
    new_lines, new_net, new_reads = new.verilog(new_bit, 'n')
    inputs = sorted(inputs | new_reads)
    expression = form.format(x=free_name(labels[0]) if labels else '', **old_nets)
    text = ['module miter(%s);' % ', '.join([free_name(label) for label in inputs] + ['same'])]
    text += ['  input %s;' % free_name(label) for label in inputs]
    text += ['  output same;'] + old_lines + new_lines + ['  assign same = %s == (%s);' % (new_net, expression), 'endmodule']
    path = Path(work) / 'miter.v'
    path.write_text('\n'.join(text) + '\n')
    result = subprocess.run(['yosys', '-q', '-p', 'read_verilog %s; sat -prove same 1 -verify' % path],
                            capture_output=True, text=True, timeout=600)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old', required=True, help='flat JSON of the signed-off layout netlist')
    parser.add_argument('--new', required=True, help='flat JSON of the patched synthesis')
    parser.add_argument('--tcl', required=True, help='patch for the database, as Tcl')
    parser.add_argument('--seed', default='fbrx')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    values = random_values(arguments.seed)
    old.simulate(values)
    new.simulate(values)

    # registers
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    dropped = sorted(set(old_registers) - set(new_registers))
    changed = sorted(name for name in set(new_registers) & set(old_registers)
                     if new.value[new_registers[name]['D'][0]] != old.value[old_registers[name]['D'][0]])
    print('registers added: %d (%s)' % (len(added), ' '.join(added)))
    print('registers changed: %d (%s)' % (len(changed), ' '.join(changed)))
    if dropped:
        print('registers of 1.1 without a match: %d (%s)' % (len(dropped), ' '.join(dropped[:20])))

    # old nets by their values
    mask = (1 << WIDTH) - 1
    by_value = {}
    for bit, word in old.value.items():
        if isinstance(bit, int):
            by_value.setdefault(word, []).append(bit)

    # A changed register whose next state differs from 1.1's by one term keeps 1.1's logic, and one gate adds or
    # removes the term: its old next state is d, the term an old net s, alone or with a new register x.
    forms = [('and_not', '{o0} & ~{o1}', False), ('or', '{o0} | {o1}', False),
             ('or_with', '{o0} | ({o1} & {x})', True), ('and_not_with', '{o0} & ~({o1} & {x})', True)]
    corrections = {}

    # terms may also be the AND of two nets of the register's read logic, for a decode and a qualifier
    neighbours = {}
    for name in changed:
        family = name.split('[')[0]
        nets = set()
        for other, connections in old_registers.items():
            if other.split('[')[0] == family:
                nets.update(bit for cell in old.cone(connections['D'][0], set())
                            for bit in [old.cells[cell][1][pin][0] for pin in old.library[old.cells[cell][0]]['outputs']
                                        if pin in old.cells[cell][1]])
        neighbours[name] = sorted(nets)
    # A net of 1.1 takes the new loads only while it stays within the fanout limit. Where it would not, the gate that
    # drives it is cloned for the new loads, if the gate's own inputs have room for one more load. Otherwise the net is
    # refused, and the patch is made again, which copies the gate in front of it from the patched netlist instead.
    forbidden = set()
    cloned = set()
    while True:
        corrections = {}
        with tempfile.TemporaryDirectory() as scratch:
            for name in changed:
                n = new.resolve(new_registers[name]['D'][0])
                d = old_registers[name]['D'][0]
                word_new = new.value[n]
                word_old = old.value[d]
                for form, template, with_register in forms:
                    for register in (added if with_register else [None]):
                        x = new.value[new_registers[register]['Q'][0]] if register else mask
                        if form.startswith('and_not'):
                            possible = not (word_new & ~word_old & mask)
                            must_one = word_old & ~word_new & mask
                            must_zero = word_old & word_new & x
                        else:
                            possible = not (word_old & ~word_new & mask)
                            must_one = word_new & ~word_old & mask
                            must_zero = ~word_new & x & mask
                        if not possible or must_one & ~x:
                            continue
                        terms = sorted((bit for bit, word in old.value.items() if isinstance(bit, int) and bit not in forbidden
                                        and word & must_one == must_one and not word & must_zero),
                                       key=lambda bit: len(old.cone(bit, set())))
                        terms = [[term] for term in terms[:CANDIDATES]]
                        nets = [bit for bit in neighbours[name] if old.value[bit] & must_one == must_one and bit not in forbidden]
                        for index, first in enumerate(nets):
                            for second in nets[index + 1:]:
                                if not old.value[first] & old.value[second] & must_zero:
                                    terms.append([first, second])
                        for term in terms[:2 * CANDIDATES]:
                            labels = [new.free[new_registers[register]['Q'][0]]] if register else []
                            pair = template.replace('{o1}', '({o1} & {o2})') if len(term) == 2 else template
                            if prove_form(old, [d] + term, new, n, scratch, pair, labels):
                                corrections[name] = (form, d, term, register)
                                break
                        if name in corrections:
                            break
                    if name in corrections:
                        break

        # copy back from the roots to the first proved net of 1.1
        roots = [new.resolve(new_registers[name]['D'][0]) for name in added + changed if name not in corrections]
        cuts = {}
        copied = []
        refused = 0
        seen = set()
        work = list(roots)
        with tempfile.TemporaryDirectory() as scratch:
            while work:
                bit = work.pop(0)
                if bit in seen or not isinstance(bit, int):
                    continue
                seen.add(bit)
                if bit in new.free and new.free[bit] in added:
                    continue
                match = None
                if bit not in roots:
                    for inverted in (False, True):
                        word = new.value[bit] ^ (mask if inverted else 0)
                        candidates = sorted((net for net in by_value.get(word, []) if net not in forbidden),
                                            key=lambda net: (net not in old.free, len(old.cone(net, set()))))
                        for candidate in candidates[:CANDIDATES]:
                            if prove(old, candidate, new, bit, scratch, inverted):
                                match = (candidate, inverted)
                                break
                            refused += 1
                        if match is not None:
                            break
                if match is not None:
                    cuts[bit] = match
                    continue
                if bit in new.free:
                    sys.exit('net %s of the patched netlist reads %s, which 1.1 lacks' % (new.names.get(bit), new.free[bit]))
                name, _ = new.driver[bit]
                if name not in copied:
                    copied.append(name)
                kind, connections = new.cells[name]
                work.extend(new.resolve(connections[pin][0]) for pin in library[kind]['inputs'] if pin in connections)

        added_loads = {}
        for bit, (match, inverted) in cuts.items():
            pins = 1 if inverted else sum(1 for name in copied + added for pin, bits in new.cells[name][1].items()
                                          if pin in library[new.cells[name][0]]['inputs'] and new.resolve(bits[0]) == bit)
            added_loads[match] = added_loads.get(match, 0) + pins
        for form, d, term, register in corrections.values():
            for net in term:
                added_loads[net] = added_loads.get(net, 0) + 1
        for net in cloned:
            added_loads.pop(net, None)
        for net in cloned:
            for input_net in old.driver_inputs(net):
                added_loads[input_net] = added_loads.get(input_net, 0) + 1
        over = {net for net, pins in added_loads.items() if old.fanout(net) + pins > FANOUT}
        if not over:
            break
        for net in sorted(over, key=lambda net: old.names[net]):
            inputs = old.driver_inputs(net)
            if inputs is not None and net not in cloned and all(old.fanout(bit) + added_loads.get(bit, 0) < FANOUT for bit in inputs):
                cloned.add(net)
            else:
                forbidden.add(net)
        print('nets of 1.1 that the patch would take over the fanout limit: %s' % ' '.join(old.names[net] for net in over))

    print('changed registers kept on 1.1 logic with one term: %d of %d' % (len(corrections), len(changed)))
    print('cuts proved: %d (%d inverted), candidates refused by the proof: %d, gates of 1.1 cloned at full nets: %d'
          % (len(cuts), sum(inverted for _, inverted in cuts.values()), refused, len(cloned)))
    print('cells copied: %d, inverters at cuts: %d, registers added: %d'
          % (len(copied), sum(inverted for _, inverted in cuts.values()), len(added)))

    # gates of 1.1 in front of the changed registers, removed once nothing reads them
    replaced = set()
    for name in changed:
        if name in corrections:
            continue
        replaced.update(old.cone(old_registers[name]['D'][0], {net for net, _ in cuts.values()}))

    # patch as Tcl: cells and nets that 1.1 already names get a flag_ prefix
    def local(name):
        path, _, base = name.rpartition('/')
        return (path + '/' if path else '') + 'flag_' + base.strip('_').replace('$', '_')

    def new_net(bit):
        return local(new.names.get(bit, 'net%d' % bit))

    def clone_net(net):
        return local(old.names[net]) + '_clone'

    def old_connection(net):
        return ('new {%s}' % clone_net(net)) if net in cloned else ('old {%s}' % old.names[net])

    def connection(bit):
        bit = new.resolve(bit)
        if bit in cuts and not cuts[bit][1]:
            return old_connection(cuts[bit][0])
        if bit in ('0', '1'):
            return 'tie %s' % bit
        if bit in new.free and new.free[bit] in added:
            return 'new {%s}' % new.free[bit].replace('$_DFF_PN0_', '')
        return 'new {%s}' % new_net(bit)

    lines = []
    for net in sorted(cloned, key=lambda net: old.names[net]):
        name, output = old.driver[net]
        kind, connections = old.cells[name]
        pins = ['%s {old {%s}}' % (pin, old.names[connections[pin][0]]) for pin in library[kind]['inputs'] if pin in connections]
        lines.append('eco_copy {%s} %s {%s %s {new {%s}}}' % (local(name) + '_clone', kind, ' '.join(pins), output, clone_net(net)))
    for bit, (match, inverted) in sorted(cuts.items(), key=lambda item: new_net(item[0])):
        if inverted:
            lines.append('eco_copy {%s} sg13g2_inv_1 {A {%s} Y {%s}}'
                         % (local(old.names[match]) + '_inverse', old_connection(match), connection(bit)))
    for name in copied + added:
        kind, connections = new.cells[name]
        pins = ['%s {%s}' % (pin, connection(bits[0])) for pin, bits in sorted(connections.items())]
        lines.append('eco_copy {%s} %s {%s}' % (name if name in added else local(name), kind, ' '.join(pins)))
    for name in changed:
        if name not in corrections:
            lines.append('eco_reconnect {%s} D {%s}' % (name, connection(new_registers[name]['D'][0])))
            continue
        form, d, term, register = corrections[name]
        cell = local(name.replace('$_SDFF_PP0_', '').replace('$_DFF_PN0_', '')) + '_term'
        net = cell + '_net'
        previous = 'old {%s}' % old.names[d]
        if len(term) == 1:
            term_net = old_connection(term[0])
        else:
            term_net = 'new {%s_and_net}' % cell
            lines.append('eco_copy {%s_and} sg13g2_and2_1 {A {%s} B {%s} X {%s}}'
                         % (cell, old_connection(term[0]), old_connection(term[1]), term_net))
        if form == 'and_not':
            lines.append('eco_copy {%s} sg13g2_nor2b_1 {A {%s} B_N {%s} Y {new {%s}}}' % (cell, term_net, previous, net))
        elif form == 'or':
            lines.append('eco_copy {%s} sg13g2_or2_1 {A {%s} B {%s} X {new {%s}}}' % (cell, previous, term_net, net))
        elif form == 'or_with':
            lines.append('eco_copy {%s} sg13g2_a21o_1 {A1 {%s} A2 {new {%s}} B1 {%s} X {new {%s}}}'
                         % (cell, term_net, register.replace('$_DFF_PN0_', ''), previous, net))
        else:
            lines.append('eco_copy {%s_nand} sg13g2_nand2_1 {A {%s} B {new {%s}} Y {new {%s_nand_net}}}'
                         % (cell, term_net, register.replace('$_DFF_PN0_', ''), cell))
            lines.append('eco_copy {%s} sg13g2_and2_1 {A {%s} B {new {%s_nand_net}} X {new {%s}}}'
                         % (cell, previous, cell, net))
        lines.append('eco_reconnect {%s} D {new {%s}}' % (name, net))
    for name in sorted(replaced):
        lines.append('eco_replaced {%s}' % name)

    # registers of 1.1 on the same clock and on the same reset as each new one
    for name in added:
        same = {}
        for pin in ('CLK', 'RESET_B'):
            bit = new.resolve(new_registers[name][pin][0])
            same[pin] = sorted(other for other, connections in new_registers.items()
                               if other in old_registers and new.resolve(connections[pin][0]) == bit)
            if not same[pin]:
                sys.exit('%s: no register of 1.1 shares its %s' % (name, pin))
        lines.append('eco_register {%s} {%s} {%s}' % (name, ' '.join(same['CLK']), ' '.join(same['RESET_B'])))
    Path(arguments.tcl).write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
