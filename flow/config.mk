DESIGN_NAME := asmrx
PLATFORM    := ihp-sg13g2
FLOW_SDC_FILES := constraints/asmrx_func.sdc constraints/asmrx_func_144.sdc constraints/asmrx_shift.sdc constraints/asmrx_common.sdc

# Die width in um; the height is two thirds of it.
DIE_WIDTH ?= 2418
export DIE_WIDTH
