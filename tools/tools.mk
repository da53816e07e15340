# SIMULATOR
SIM           := poppy sim
SIM_FLAGS     := --threads 4
SIM_TOP       := --top
SIM_PARAMETER := -G
VERILATOR     := verilator

# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR       := laypnr
PNR_FLAGS := -exit

# EQUIVALENCE
EQCHECK     := eqcheck
EQUIVALENCE := tools/equivalence.sh
