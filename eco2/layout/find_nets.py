#!/usr/bin/env python3
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'eco', 'layout'))
from netlist import Netlist, pack, read_liberty  # noqa: E402

PATTERNS = 1 << 15
WORDS = PATTERNS // 64
FUNCTIONAL = {'scan_en': 0}

if len(sys.argv) != 5:
    sys.exit('usage: find_nets.py NETLIST LIBERTY APB_RTL OUTPUT_TCL')
netlist_path, liberty_path, apb_path, output_path = sys.argv[1:5]
design = Netlist(netlist_path, read_liberty(liberty_path))
generator = np.random.default_rng(2028)
failures = []
lines = ['# Written by eco2/layout/find_nets.py from %s' % netlist_path]

# RTL CONSTANTS
apb_text = open(apb_path).read()
id_word = int(re.search(r"ADDRESS_ID\s*=\s*10'h([0-9A-Fa-f]+)", apb_text).group(1), 16)

# SIMULATION
# A leaf that the query does not set keeps one random value.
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


leaves_set = {}


def set_net(net, values):
    leaves_set[net] = pack(values & 1)


def set_register(name, values):
    instance = design.register(name)
    level = values & 1
    if design.inverted(instance):
        level = 1 - level
    set_net(design.instances[instance][1]['Q'], level)


def run(targets):
    order, leaves = design.cone(targets)
    values = {}
    for net in sorted(leaves):
        if net in leaves_set:
            values[net] = leaves_set[net]
        elif net in FUNCTIONAL:
            values[net] = np.zeros(WORDS, dtype=np.uint64)
        else:
            values[net] = random_words(net)
    return design.simulate(order, values, WORDS), order


# A net that also depends on a leaf the query leaves random can match on
# every pattern and still differ: an ID read gated by a compare of a random
# register with a constant matched in one run of five. Such nets are
# dropped.
def queried_only(net):
    order, leaves = design.cone([net])
    return all(leaf in leaves_set or leaf in FUNCTIONAL for leaf in leaves)


def matches(values, order, target):
    """Nets of the cone equal to the target (polarity 1) or to its complement (0)."""
    found = []
    for instance in order:
        master, connections = design.instances[instance]
        for pin in sorted(design.output_pins(master)):
            net = connections.get(pin)
            if net is None or not queried_only(net):
                continue
            if np.array_equal(values[net], target):
                found.append((net, 1))
            elif np.array_equal(values[net], ~target):
                found.append((net, 0))
    return found


def emit(name, candidates):
    if not candidates:
        failures.append('%s: no net has this function' % name)
        return
    ranked = sorted(candidates, key=lambda item: (-item[1], len(design.loads.get(item[0], []))))
    lines.append('set eco2_net(%s) {%s}' % (name, ' '.join('{%s %d}' % item for item in ranked)))


# APB DECODE
# A quarter of the addresses are the ID word, so that its decode is not
# constant over the patterns.
address = random_values(12)
address = np.where(generator.integers(0, 4, PATTERNS) == 0, (id_word << 2) | (address & 3), address)
for bit in range(12):
    set_net('apb_paddr[%d]' % bit, address >> bit)
select, enable, test_mode, reset_pin, synchronized = (random_values(1) for index in range(5))
set_net('apb_psel', select)
set_net('apb_penable', enable)
set_net('test_mode', test_mode)
set_net('presetn', reset_pin)
set_register('u_reset_sync_apb.sync', synchronized)
reset = np.where(test_mode == 1, reset_pin, synchronized)
setup = select & (1 - enable)
word = (address >> 2) == id_word
aligned = (address & 3) == 0
targets = [instance_of('u_apb_regs.apb_prdata[%d]' % bit)['D'] for bit in range(32)]
values, order = run(targets)
emit('apb_reset_n', matches(values, order, pack(reset)))
emit('setup_phase', matches(values, order, pack(setup)))
emit('id_word', matches(values, order, pack(word)))

# Decodes that the patch could take in place of its own gates, listed for
# the spare count; the patch does not read them.
for name, function in (('id_address', word & aligned), ('id_read', word & aligned & setup & reset)):
    found = matches(values, order, pack(function))
    if found:
        emit(name, found)
    else:
        lines.append('set eco2_net(%s) {}' % name)

# OUTPUT
for failure in failures:
    print('find_nets: FAIL %s' % failure)
if failures:
    sys.exit(1)
with open(output_path, 'w') as output:
    output.write('\n'.join(lines) + '\n')
print('find_nets: %d nets written to %s' % (len(lines) - 1, output_path))
