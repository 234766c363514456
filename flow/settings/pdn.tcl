# Power grid settings

# Supply nets and the pins that join them
set power_net VDD
set ground_net VSS
set power_pins {VDD VDD! VDDARRAY!}
set ground_pins {VSS VSS!}

# Metal5 straps run east to west over the macros. Their pitch is set by the
# macros: each upright Metal4 supply pin gets at least two crossings.
set metal5_width 1.8
set metal5_crossings 2

# TopMetal1 straps run north to south and are the block's supply pins. The
# chip's TopMetal2 straps run every 200 um, so each of them meets a pair of
# ours every half of that.
set chip_topmetal2_pitch 200.0
set topmetal1_width 6.0

# First strap from the core's west edge. Each strap joins every rail beneath
# it by stacked vias as wide as the strap, which take the Metal2 and Metal4
# tracks there. At 25 um a strap ran in the gcells beside the store macros'
# west and east edges, where the routes into the store channel turn. At 50 um
# they lie over the macros or 30 um clear of their edges.
set topmetal1_offset 50.0
