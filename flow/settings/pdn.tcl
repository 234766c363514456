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
