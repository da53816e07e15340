#!/usr/bin/env python3
import re
import sys

import numpy as np

from netlist import Netlist, pack, read_liberty

PATTERNS = 1 << 15
WORDS = PATTERNS // 64
FUNCTIONAL = {'scan_en': 0}

if len(sys.argv) != 5:
    sys.exit('usage: find_nets.py NETLIST LIBERTY APB_RTL OUTPUT_TCL')
netlist_path, liberty_path, apb_path, output_path = sys.argv[1:5]
design = Netlist(netlist_path, read_liberty(liberty_path))
generator = np.random.default_rng(2027)
failures = []
lines = ['# Written by eco/layout/find_nets.py from %s' % netlist_path]

# RTL CONSTANTS
apb_text = open(apb_path).read()
loop_word = int(re.search(r"ADDRESS_LOOP\s*=\s*10'h([0-9A-Fa-f]+)", apb_text).group(1), 16)
loop_select = int(re.search(r'SELECT_LOOP\s*=\s*(\d+)', apb_text).group(1))

# SIMULATION
# A leaf that a query does not set keeps one random value through every
# query, so that two runs differ only in what they set.
random_leaves = {}


def random_words(net):
    if net not in random_leaves:
        low = generator.integers(0, 2, WORDS, dtype=np.uint64)
        random_leaves[net] = generator.integers(0, 1 << 63, WORDS, dtype=np.uint64) * 2 + low
    return random_leaves[net]


def random_values(width):
    return generator.integers(0, 1 << width, PATTERNS, dtype=np.int64)


def instance_of(register):
    return design.instances[design.register(register)][1]


class Stimulus:
    def __init__(self):
        self.leaves = {}

    def net(self, net, values):
        self.leaves[net] = pack(values & 1)

    def register(self, name, values):
        # A register that the netlist holds in complement gets the complement.
        instance = design.register(name)
        level = values & 1
        if design.inverted(instance):
            level = 1 - level
        self.net(design.instances[instance][1]['Q'], level)

    def vector(self, name, width, values):
        for bit in range(width):
            self.register('%s[%d]' % (name, bit), values >> bit)

    def run(self, targets):
        order, leaves = design.cone(targets)
        values = {}
        for net in sorted(leaves):
            if net in self.leaves:
                values[net] = self.leaves[net]
            elif net in FUNCTIONAL:
                values[net] = np.zeros(WORDS, dtype=np.uint64)
            else:
                values[net] = random_words(net)
        return design.simulate(order, values, WORDS), order


# Synthesis keeps the names of registers but not of the logic between
# them, so a net is known by its response to the random values, compared
# with the function that the RTL gives it.
def matches(values, order, target):
    """Nets of the cone equal to the target (polarity 1) or to its complement (0)."""
    found = []
    for instance in order:
        master, connections = design.instances[instance]
        for pin in sorted(design.output_pins(master)):
            net = connections.get(pin)
            if net is None:
                continue
            if np.array_equal(values[net], target):
                found.append((net, 1))
            elif np.array_equal(values[net], ~target):
                found.append((net, 0))
    return found


def emit(name, candidates):
    """Candidates in order of preference: true polarity first, then fewest loads."""
    if not candidates:
        failures.append('%s: no net has this function' % name)
        return
    ranked = sorted(candidates, key=lambda item: (-item[1], len(design.loads.get(item[0], []))))
    lines.append('set eco_net(%s) {%s}' % (name, ' '.join('{%s %d}' % item for item in ranked)))


# GAIN SELECT LOAD
# The gain selects load at start, and the top bit of each loads 0, so its
# D with Q at 1 is the complement of start.
def load_of(register):
    flop = instance_of(register)
    stimulus = Stimulus()
    stimulus.register(register, np.ones(PATTERNS, dtype=np.int64))
    values, order = stimulus.run([flop['D']])
    return matches(values, order, ~values[flop['D']])


emit('select_load', load_of('u_demod.proportional_select[3]'))

# APB DECODE
# The reset inside the APB registers is the synchronizer's output, or the
# pin itself in test mode.
stimulus = Stimulus()
address = random_values(12)
address = np.where(generator.integers(0, 4, PATTERNS) == 0, (loop_word << 2) | (address & 3), address)
for bit in range(12):
    stimulus.net('apb_paddr[%d]' % bit, address >> bit)
select, enable, test_mode, reset_pin, synchronized = (random_values(1) for index in range(5))
written = random_values(1)
stimulus.net('apb_psel', select)
stimulus.net('apb_penable', enable)
stimulus.net('test_mode', test_mode)
stimulus.net('presetn', reset_pin)
stimulus.register('u_reset_sync_apb.sync', synchronized)
stimulus.register('u_apb_regs.write_select[%d]' % loop_select, written)
reset = np.where(test_mode == 1, reset_pin, synchronized)
targets = [instance_of('u_apb_regs.apb_prdata[%d]' % bit)['D'] for bit in range(32)]
targets += [instance_of('u_apb_regs.write_select[%d]' % bit)['D'] for bit in range(6)]
targets += [instance_of('u_apb_regs.%s_select[%d]' % (kind, bit))['D'] for kind in ('kp', 'ki') for bit in range(3)]
values, order = stimulus.run(targets)
emit('apb_reset_n', matches(values, order, pack(reset)))
emit('loop_word', matches(values, order, pack((address >> 2) == loop_word)))
emit('setup_phase', matches(values, order, pack(select & (1 - enable))))
emit('loop_write', matches(values, order, pack(select & enable & written)))

# The core reset of the configuration copy, in the same form, on the reset
# pins of the core side's registers.
stimulus = Stimulus()
reset_pin, synchronized = random_values(1), random_values(1)
stimulus.net('test_mode', test_mode)
stimulus.net('rst_n', reset_pin)
stimulus.register('u_reset_sync_core.sync', synchronized)
targets = [connections['RESET_B'] for name, (master, connections) in design.instances.items()
           if name.startswith('u_apb_regs.u_core_side.') and 'RESET_B' in connections]
values, order = stimulus.run(targets)
emit('core_reset_n', matches(values, order, pack(np.where(test_mode == 1, reset_pin, synchronized))))


# CAPTURE ENABLES
# The enable of a register with D = enable ? data : Q (and a synchronous
# clear) is D at Q = 0 and data = 1, and not D at Q = 1 and data = 0.
def enable_of(register, data):
    flop = instance_of(register)
    ones = np.ones(PATTERNS, dtype=np.int64)
    runs = []
    for level in (0, 1):
        stimulus = Stimulus()
        stimulus.register(register, ones * level)
        stimulus.net(data, ones * (1 - level))
        runs.append(stimulus.run([flop['D']]))
    (set_values, order), (hold_values, order) = runs
    enable = set_values[flop['D']] & ~hold_values[flop['D']]
    found = []
    for net, polarity in matches(set_values, order, enable):
        if np.array_equal(hold_values[net], enable if polarity else ~enable):
            found.append((net, polarity))
    return found


emit('cfg_copy', enable_of('u_apb_regs.cfg_holding[0]', instance_of('u_apb_regs.control_enable')['Q']))
emit('cfg_accept', enable_of('u_apb_regs.u_core_side.cfg_snapshot[0]', instance_of('u_apb_regs.cfg_holding[0]')['Q']))

# OUTPUT
for failure in failures:
    print('find_nets: FAIL %s' % failure)
if failures:
    sys.exit(1)
with open(output_path, 'w') as output:
    output.write('\n'.join(lines) + '\n')
print('find_nets: %d nets written to %s' % (len(lines) - 1, output_path))
