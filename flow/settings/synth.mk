# Synthesis settings

# Aligner lanes, 1 to 4, chosen from the cell count
ALIGN_LANES ?= 4

export SYNTH_TOP := mudbanker_sar
export SYNTH_PARAMETERS = ALIGN_LANES=$(ALIGN_LANES)
export SYNTH_SDC := constraints/func.sdc
export SYNTH_SDC_DIR := constraints
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_EFFORT := medium

# The clock gate cell is barred by the kit, but the design instantiates it
# inside clock_gate, so it is the one cell whose mark is lifted
export SYNTH_LIFT_DONT_USE := sg13g2_slgcp_1
