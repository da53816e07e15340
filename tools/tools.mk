# SIMULATOR
SIM           := poppy sim
SIM_FLAGS     := --threads 4
SIM_TOP       := --top
SIM_PARAMETER := -G
SIM_SEED      := --seed
SIM_DEFINE    := +define+
VERILATOR     := verilator

# The kit's cell models without their specify blocks and the SRAM models in
# their functional view, for RTL benches that instantiate kit cells.
SIM_CELL_FLAGS := +define+FUNCTIONAL -nospecify
# Netlists: the kit's cell models without their specify blocks, SRAM models in their functional view
SIM_GATE_FLAGS := +define+FUNCTIONAL -nospecify
SIM_TIMESCALE  := --timescale 1ps/1ps
# Every flop of module $(2) starts from a random state drawn with seed $(1).
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# The log lines that give the cell count, the estimated slack and the proof.
SYNTH_SUMMARY := grep -E 'FLOW-040|PROOF-001'

# PLACE AND ROUTE
PNR       := laypnr
PNR_FLAGS := -exit

# EQUIVALENCE
EQCHECK     := eqcheck
EQUIVALENCE := tools/equivalence.sh
# The verdict of a proof that found a difference, and the line that names
# the cell a change at which would mend it (the cell's name follows).
EQUIVALENCE_DIFFERENCE := grep -h -E 'Verdict: NOT-EQUIVALENT'
EQUIVALENCE_SUSPECT    := grep -h -F 'suspect: '
# The points that a failed or undecided proof found to differ.
EQUIVALENCE_POINTS     := grep -h -E 'diagnosis: points that differ'
