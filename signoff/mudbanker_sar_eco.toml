# The ECO revision: the frozen layout with the functional change of eco/
# carried out on its spare cells by metal alone (Mudbanker-SAR plan, section
# ECO provisions). Same limits, modes and feed points as the base revision.
include = ["signoff/mudbanker_sar.limits.toml", "signoff/mudbanker_sar.common.toml"]
name = "mudbanker_sar_eco"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/12_eco_revision.def"
gds = "build/eco/flow/mudbanker_sar.gds"

[frozen]
start = "build/flow/11_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
reason = "the ECO revision is a metal-only change of the base: the same cells in the same places, with the macros, pins, clock tree and grid as signed off; the new logic and the new flop are spare cells of the base"

# At most 300 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
