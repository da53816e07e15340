#!/usr/bin/env python3
import re
import sys

import numpy as np

from netlist import Netlist, pack, read_liberty

PATTERNS = 1 << 15
WORDS = PATTERNS // 64
FUNCTIONAL = {'scan_en': 0}

if len(sys.argv) != 7:
    sys.exit('usage: find_nets.py NETLIST LIBERTY APB_RTL DEMOD_RTL LOOP_RTL OUTPUT_TCL')
netlist_path, liberty_path, apb_path, demod_path, loop_path, output_path = sys.argv[1:7]
design = Netlist(netlist_path, read_liberty(liberty_path))
generator = np.random.default_rng(2027)
failures = []
lines = ['# Written by eco/layout/find_nets.py from %s' % netlist_path]

# RTL CONSTANTS
apb_text = open(apb_path).read()
loop_word = int(re.search(r"ADDRESS_LOOP\s*=\s*10'h([0-9A-Fa-f]+)", apb_text).group(1), 16)
loop_select = int(re.search(r'SELECT_LOOP\s*=\s*(\d+)', apb_text).group(1))
demod_text = open(demod_path).read()
training = int(re.search(r"TRAINING\s*=\s*64'h([0-9A-Fa-f]+)", demod_text).group(1), 16)
training_bits = np.array([(training >> bit) & 1 for bit in range(64)])
states = re.search(r'typedef enum logic \[\d+:0\] \{([^}]*)\}', demod_text).group(1)
amplitude_state = [name.strip() for name in states.split(',')].index('AMPLITUDE')
loop_text = open(loop_path).read()
scaling = {name: int(re.search(name + r"_scaled\s*=\s*\{.*error,\s*(\d+)'d0\}", loop_text).group(1))
           for name in ('proportional', 'integral')}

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
        for net in leaves:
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


def roots(found):
    """Matched nets that no other matched net drives."""
    nets = {net for net, polarity in found}
    result = []
    for net, polarity in found:
        instance, output = design.driver[net]
        inputs = [other for pin, other in design.instances[instance][1].items() if pin != output]
        if not any(other in nets for other in inputs):
            result.append((net, polarity))
    return result


def emit(name, candidates):
    """Candidates in order of preference: true polarity first, then fewest loads."""
    if not candidates:
        failures.append('%s: no net has this function' % name)
        return
    ranked = sorted(candidates, key=lambda item: (-item[1], len(design.loads.get(item[0], []))))
    lines.append('set eco_net(%s) {%s}' % (name, ' '.join('{%s %d}' % item for item in ranked)))


# CARRIER LOOP TERMS
# proportional and integral as the RTL computes them from y, the symbol
# count (which decides the training symbols), the exponent and the selects.
# Small magnitudes are drawn as often as large ones, so that both sides of
# the clamp are seen at every exponent.
stimulus = Stimulus()
scale = generator.integers(0, 12, PATTERNS)
y_i = (random_values(18) - (1 << 17)) >> scale
y_q = (random_values(18) - (1 << 17)) >> scale
symbol = random_values(8)
symbol = np.where(generator.integers(0, 2, PATTERNS) == 1, symbol & 31, symbol)
exponent = random_values(3)
kp_select = random_values(3)
ki_select = random_values(3)
stimulus.vector('u_demod.u_carrier_loop.y_i', 18, y_i & 0x3FFFF)
stimulus.vector('u_demod.u_carrier_loop.y_q', 18, y_q & 0x3FFFF)
stimulus.vector('u_demod.symbol', 8, symbol)
stimulus.vector('u_demod.amplitude_exponent', 3, exponent)
snapshot = (kp_select << 25) | (ki_select << 28)
for bit in range(25, 31):
    stimulus.register('u_apb_regs.u_core_side.cfg_snapshot[%d]' % bit, snapshot >> bit)

known = symbol < 32
dibit_high = np.where(known, training_bits[63 - 2 * (symbol & 31)], (y_i >> 17) & 1)
dibit_low = np.where(known, training_bits[62 - 2 * (symbol & 31)], (y_q >> 17) & 1)
mask = (1 << 19) - 1
operand_q = np.where(dibit_high == 1, mask, 0) ^ (y_q & mask)
operand_i = np.where(dibit_low == 0, mask, 0) ^ (y_i & mask)
error = (operand_q + operand_i + 1 - dibit_low) & mask
error = np.where(error >= (1 << 18), error - (1 << 19), error)
keep_mask = ~((1 << exponent) - 1) & 0xFF
overflow = (((error >> 10) & 0xFF) ^ np.where(error < 0, 0xFF, 0)) & keep_mask != 0
high_limit = (1024 << exponent) - 1
low_limit = -(1024 << exponent)


def loop_term(fraction, select):
    shift = exponent + select
    full = (error << fraction) >> shift
    high = (high_limit << fraction) >> shift
    low = (low_limit << fraction) >> shift
    return np.where(~overflow, full, np.where(error < 0, low, high)) & 0xFFFF


terms = {'proportional': loop_term(scaling['proportional'], kp_select),
         'integral': loop_term(scaling['integral'], ki_select)}

loop_registers = ['u_demod.u_carrier_loop.phi[%d]' % bit for bit in range(16)]
loop_registers += ['u_demod.u_carrier_loop.integrator[%d]' % bit for bit in range(16)]
loop_registers += ['u_demod.u_carrier_loop.correction[%d]' % bit for bit in range(17)]
values, order = stimulus.run([instance_of(name)['D'] for name in loop_registers])

# A bit whose shifted value is the same function needs no multiplexer. Each
# other bit is cut at the one net that carries it, which must reach only
# the loop's three registers.
cuts = {}
for name, value in terms.items():
    for bit in range(16):
        target = pack((value >> bit) & 1)
        if np.array_equal(target, pack((value >> min(bit + 2, 15)) & 1)):
            continue
        cut = roots(matches(values, order, target))
        if len(cut) != 1:
            failures.append('%s[%d]: %d nets to cut, %s' % (name, bit, len(cut), cut))
            continue
        reached, ends = design.fanout(cut[0][0])
        outside = sorted({instance for instance, pin in ends} - {design.register(register) for register in loop_registers})
        if outside:
            failures.append('%s[%d]: %s also reaches %s' % (name, bit, cut[0][0], outside[:3]))
        cuts[(name, bit)] = cut[0]
        lines.append('set eco_cut(%s,%d) {%s %d}' % ((name, bit) + cut[0]))

# The shifted bits are read upstream of every cut, so that none of them
# already carries the dropped value.
downstream = set()
for net, polarity in cuts.values():
    reached, ends = design.fanout(net)
    for instance in reached:
        downstream.update(design.instances[instance][1].values())
for name, value in terms.items():
    for bit in range(2, 16):
        target = pack((value >> bit) & 1)
        if (name, bit) in cuts:
            emit('%s,%d' % (name, bit), [cuts[(name, bit)]])
        else:
            emit('%s,%d' % (name, bit), [item for item in matches(values, order, target) if item[0] not in downstream])

# DEMODULATOR STATE
stimulus = Stimulus()
state = random_values(4)
stimulus.vector('u_demod.state', 4, state)
targets = [instance_of('u_demod.amplitude_exponent[%d]' % bit)['D'] for bit in range(3)]
targets += [instance_of('u_demod.u_carrier_loop.phi[%d]' % bit)['D'] for bit in range(16)]
values, order = stimulus.run(targets)
emit('amplitude_state', matches(values, order, pack(state == amplitude_state)))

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
for bit in range(2):
    lines.append('set eco_net(address,%d) {{apb_paddr[%d] 1}}' % (bit, bit))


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
print('find_nets: %d cuts in the carrier loop, %d nets written to %s' % (len(cuts), len(lines) - 1, output_path))
