import re

import numpy as np

# LIBERTY FUNCTIONS
# Only combinational outputs are read; flops, latches, clock gates and
# memories end a cone.


def group_end(text, start):
    depth = 1
    brace = re.compile(r'[{}]')
    position = start
    while depth:
        found = brace.search(text, position)
        depth += 1 if found.group() == '{' else -1
        position = found.end()
    return position


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.end())]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if not direction:
                continue
            if direction.group(1) == 'output':
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[match.group(1)] = {'sequential': sequential, 'outputs': outputs}
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'\b0\b', 'zero', expression)
    expression = re.sub(r'\b1\b', '~zero', expression)
    return eval('lambda v, zero: ' + expression)


# NETLIST


class Netlist:
    def __init__(self, path, liberty):
        self.cells = liberty
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:]
        for match in re.finditer(r'\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', body):
            for name in match.group(5).split(','):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports['%s[%d]' % (name, index)] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('<port>', name)
        for match in re.finditer(r'\bassign\s+(\S+)\s*=\s*(\S+)\s*;', body):
            target, source = self._name(match.group(1)), self._name(match.group(2))
            instance = '<assign>' + target
            self.instances[instance] = ('<buffer>', {'A': source, 'X': target})
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ('input', 'output', 'wire', 'assign', 'module', 'inout'):
                continue
            connections = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)', pins):
                if pin.group(2):
                    connections[pin.group(1)] = self._name(pin.group(2))
            self.instances[self._name(name)] = (master, connections)
        for name, (master, connections) in self.instances.items():
            outputs = self.output_pins(master)
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}

    @staticmethod
    def _name(text):
        text = text.strip()
        return text[1:] if text.startswith('\\') else text

    def output_pins(self, master):
        if master == '<buffer>':
            return {'X'}
        if master in self.cells:
            return set(self.cells[master]['outputs'])
        # A memory's outputs have no driver here, so they end every cone.
        return set()

    def combinational(self, instance):
        master = self.instances[instance][0]
        if master == '<buffer>':
            return True
        cell = self.cells.get(master)
        return bool(cell) and not cell['sequential'] and all(cell['outputs'].values())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master == '<buffer>':
                self.compiled[key] = lambda v, zero: v['A']
            else:
                self.compiled[key] = compile_function(self.cells[master]['outputs'][pin])
        return self.compiled[key]

    def register(self, pattern):
        """Instance whose name is the register name followed by synthesis's cell suffix."""
        found = [name for name in self.instances
                 if name == pattern or name.startswith(pattern + '$')]
        if len(found) != 1:
            raise LookupError('register %s: %d matches' % (pattern, len(found)))
        return found[0]

    def inverted(self, instance):
        # A register that resets to 1 is built from a resetting flop that
        # holds the complement.
        return bool(re.search(r'\$_(DFF|DFFE)_[PN][PN]1', instance))

    def cone(self, nets):
        """Combinational fan-in of the nets: instances in evaluation order and the leaf nets."""
        order = []
        leaves = set()
        state = {}
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(self.driver[net][0])
                    state[net] = 2
                    continue
                if net in state:
                    continue
                source = self.driver.get(net)
                if source is None or source[0] == '<port>' or not self.combinational(source[0]):
                    leaves.add(net)
                    state[net] = 2
                    continue
                state[net] = 1
                stack.append((net, True))
                master, connections = self.instances[source[0]]
                for pin, input_net in connections.items():
                    if pin != source[1] and input_net not in state:
                        stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, values, words):
        zero = np.zeros(words, dtype=np.uint64)
        for instance in order:
            master, connections = self.instances[instance]
            inputs = {pin: values.get(net, zero) for pin, net in connections.items()}
            for pin in self.output_pins(master):
                if pin in connections:
                    values[connections[pin]] = self.function(master, pin)(inputs, zero)
        return values


def pack(bits):
    """Boolean patterns to 64-bit words."""
    return np.packbits(bits.astype(np.uint8), bitorder='little').view(np.uint64)
