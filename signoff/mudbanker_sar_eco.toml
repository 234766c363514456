# The ECO revision: the frozen layout with the functional change of eco/
# carried out on it (Mudbanker-SAR plan, section ECO provisions). Same limits,
# modes and feed points as the base revision.
include = ["signoff/mudbanker_sar.limits.toml", "signoff/mudbanker_sar.common.toml"]
name = "mudbanker_sar_eco"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/12_eco_revision.def"
gds = "build/eco/flow/mudbanker_sar.gds"

[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = ["u_ahb_regs.sticky[4]$_DFF_PP0_"]
reason = "macros, pins, clock tree and grid stay as signed off in the base revision; the one new flop (STATUS bit 12, EGR_REFILL) joins an existing clock leaf"

# At most 300 cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
