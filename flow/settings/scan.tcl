# Scan settings

# Every flip-flop of the netlist and its scan version
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set plain_flops sg13g2_df*
set scan_enable_port scan_en

# Eight chains between scan_in[k] and scan_out[k]. Chain 0 takes every
# line-domain flop and continues into fabric flops through one lockup latch,
# so the constraints time scan_in[0] on the line clock.
set scan_chains 8
set line_chain 0
set line_clock line_clk
set lockup_cell sg13g2_dllrq_1
set tie_high {sg13g2_tiehi L_HI}

# Chains stay within this share of each other's length
set length_tolerance 0.10

# First stages of the synchronizers. Each is stitched just ahead of its second
# stage, whose data input it already drives, so no chain ends on one and no
# first stage drives anything new. The name differs from the constraints'
# own variable for these pins, which reading the constraints would otherwise
# put in its place: the pairing then found no first stage, and a chain could
# end on one.
set scan_sync_first_stage {*.meta$*}

# Flops are taken in a snake through bands of this height across the die
set band_height 60.0
