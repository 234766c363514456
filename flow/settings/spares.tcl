# Spare cell settings

# Names of spare cells and their ties start with this, so that a metal-only
# ECO finds them by name
set spare_prefix spare

# One group on a grid of about this pitch over the rows, in um, in each grid
# cell whose rows cover at least this share of it
set spare_pitch 200.0
set spare_min_rows 0.25

# Cells of one group
set spare_group {
  sg13g2_inv_2     2
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_buf_4     1
  sg13g2_antennanp 1
  sg13g2_sdfrbp_1  1
}

# A group or cluster stands in two rows
set spare_rows 2

# Tie cell for every logic input of a spare, with at most this many loads
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8

# The antenna diode's pin stays open. A diode has no gate to float, and the
# ECO can then join it to a net without first cutting a tie.
set spare_diode sg13g2_antennanp

# Spare flops are scan flops on their clock port and its synchronized reset
set spare_flop sg13g2_sdfrbp_1
set spare_reset_sync {fab_clk u_fab_reset_sync line_clk u_line_reset_sync}

# Groups of the grid in the ECO opening, which is held below 50% density.
# Three of them took it to 50.1%, and the change needs none there.
set spare_opening_groups 1

# Spare cells in one row of a cluster stand this many sites apart, so that
# the pins of neighbouring spares can all be reached once the ECO uses them.
# Abutted, the router could not reach two of them past the wires of the base.
set spare_gap_sites 2

# Regions with more spares, as boxes in um on the die (x0 y0 x1 y1). Each
# cluster holds about spare_cluster_cells spares besides its ties, and the
# clusters are spread over the free rows of the box. The regions where the
# ECO's logic lands are measured (flow/settings/spare_sites.tcl). Two line_clk
# flops stand beside the line writer and two beside the line reader.
set spare_cluster_cells 16
set spare_regions {
  line_writer {
    box {40 1284 725 1362}
    clock line_clk
    cells {sg13g2_sdfrbp_1 2}
  }
  line_reader {
    box {40 301 725 379}
    clock line_clk
    cells {sg13g2_sdfrbp_1 2}
  }
}
source flow/settings/spare_sites.tcl
