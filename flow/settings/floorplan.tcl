# Floorplan settings

# Outline: a 1.5:1 die whose core holds cells and macros at 48%
set die_aspect 1.5
set start_utilization 0.48

# The outline was fixed at RTL freeze from that rule, and later RTL changes
# keep it
set frozen_die {2487.84 1663.20}

# Die edge to core edge, room for the pins and the ends of the grid
set core_margin 10.0

# The architecture specification, section Floorplan, draws the plan on a die
# of this size. Free coordinates scale with the measured die, while sizes,
# channels and edge distances stay as drawn.
set plan_die {2510.0 1675.0}

# Macros, by wrapper instance and kit macro. Orientation as drawn: R0 has the
# pins on the south edge, MX on the north edge. Rules for x and y:
#   edge E D        D um from edge E of the die
#   scaled C        the plan coordinate C, scaled to the die
#   after M G       G um east (x) or north (y) of macro M
#   below M G       top edge G um south of macro M
#   channel C W +|- north (+) or south (-) side of a channel W um wide,
#                   centred on the scaled plan coordinate C
set macro_plan {
  u_rbi0      RM_IHPSG13_2P_512x32_c2_bm_bist  R0  {edge west 40}    {edge north 40}
  u_rbi1      RM_IHPSG13_2P_512x32_c2_bm_bist  MX  {edge west 40}    {below u_rbi0 160}
  u_pi_state  RM_IHPSG13_1P_256x64_c2_bm_bist  R0  {scaled 900}      {edge north 40}
  u_es0       RM_IHPSG13_2P_512x32_c2_bm_bist  R0  {scaled 900}      {channel 735 170 +}
  u_es1       RM_IHPSG13_2P_512x32_c2_bm_bist  R0  {after u_es0 14}  {channel 735 170 +}
  u_es2       RM_IHPSG13_2P_512x32_c2_bm_bist  MX  {scaled 900}      {channel 735 170 -}
  u_es3       RM_IHPSG13_2P_512x32_c2_bm_bist  MX  {after u_es2 14}  {channel 735 170 -}
  u_rbo1      RM_IHPSG13_2P_512x32_c2_bm_bist  MX  {edge west 40}    {edge south 40}
  u_rbo0      RM_IHPSG13_2P_512x32_c2_bm_bist  R0  {edge west 40}    {after u_rbo1 160}
  u_pg_state  RM_IHPSG13_1P_256x32_c2_bm_bist  MX  {edge west 40}    {after u_rbo0 20}
}

# Halo on the side where a macro's pins face logic, and on its other sides.
# A gap narrower than the pin halo is blocked whole.
set halo_pins 40.0
set halo_sides 5.0

# Rows end this far from any macro. Their Metal1 rails must stay clear of
# the macro's own Metal1, and the cells' NWell must keep 1.8 um of PWell from
# the macro's NWell (rule NW.b1). At 1.0 um the DRC deck found nine corners
# of row ends 1.15 to 1.2 um from a macro.
set rail_clearance 2.5

# Constant macro inputs: one tie cell for each group of neighbouring pins, of
# at most the Liberty fanout limit and spread over at most this many um
set macro_tie_cells {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set macro_tie_fanout 8
set macro_tie_span 20.0

# The opening between the generator state SRAM, the stores and the row
# buffers, where the egress transposer sits and the ECO lands. Its placement
# density stays below this share, in percent.
set eco_opening {west u_pg_state east u_es2 south u_rbo0 north u_rbi1}
set eco_density 50

# Monitor keep-out of the chip: about 6% of the die, off centre toward the
# south edge, in plan coordinates from the die's south edge. Only Metal5 may
# cross it.
set keepout_plan {895 0 1615 370}
set keepout_blocked_layers {Metal1 Metal2 Metal3 Metal4 TopMetal1}

# Pins. Each group goes on an edge beside the macros its data flows to or
# from, found by query: "between A B" is the stretch of the edge between
# macros A and B (a channel, a corridor or a gap), "beyond A" runs from macro
# A to the end of the edge.
set pin_plan {
  west  {tbi_*}                      {between u_rbi1 u_rbi0}
  west  {tbo_*}                      {between u_rbo1 u_rbo0}
  west  {line_clk line_rst_n}        {between u_pg_state u_rbi1}
  east  {fi_*}                       {between u_es3 u_es1}
  east  {fo_*}                       {beyond u_es1}
  north {ahb_*}                      {beyond u_pi_state}
  north {fab_clk fab_rst_n scan_* test_mode} {between u_rbi0 u_pi_state}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Signal routing stays on Metal1 to Metal5
set signal_layers Metal1-Metal5
