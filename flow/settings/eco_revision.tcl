# Functional ECO settings

# Cells that the layout flow adds between a driver and its loads, and may take
# from the synthesized netlist into its own buffer chains. A driver is judged
# by the first other cell behind them.
set buffer_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# Where the edit wants an inverted signal that the routed design does not
# have, this cell makes it
set eco_inverter sg13g2_inv_1

# A new cell starts at the middle of its neighbours on nets of this fanout or
# less, so that a wide net does not pull it away
set eco_neighbour_fanout 12

# Sinks on a clock leaf once new flops have joined it, one below the Liberty
# fanout limit of 8. The tree left two places on each leaf for them.
set eco_leaf_sinks 7

# How far the placer may move a new cell from its start, in um
set eco_max_displacement 60

# The edit is repaired on the extracted wires where it leaves less slack than
# these, on the flow's own extraction. The base layout read +0.62 ns and
# +0.07 ns there (run eco-final). Sign-off read the base 0.23 ns below the
# flow, and a first ECO layout 0.36 ns below it (+0.335 against -0.026 ns on
# u_es0.rd_data[16] to u_ptr_generator.write_offset[2], through the new
# path AIS term), so setup aims at the base stage's own margin.
set eco_revision_setup_floor 0.6
set eco_revision_hold_floor 0.05
set eco_revision_rounds 3

# Setup repair of the edit sizes cells and swaps pins only. With buffering
# too it reached the same slack with 542 cells added (run eco-try-buffers).
set eco_revision_setup_moves {size swap}

# Ports that the layout flow drives from the scan chains, which the new
# netlist ties low
set eco_inserted_ports {scan_out*}

# Spare cells of the base layout. A spare is free while its logic inputs are
# tied low and its outputs feed nothing but the scan chain. A spare flop's
# clock, reset and scan pins are live from the start.
set spare_pattern {spare_*}
set tie_low_master sg13g2_tielo
set spare_flop_master sg13g2_sdfrbp_1
set spare_live_inputs {CLK RESET_B SCE SCD}

# Pins that a spare may leave open, by master
set spare_open_inputs {sg13g2_antennanp A}

# Constants that the new logic needs: a one from a spare inverter whose input
# stays tied low, a zero from a spare tie, which may drive this many inputs
# (the Liberty fanout limit)
set constant_one_master sg13g2_inv_2
set tie_loads_max 8

# Spare antenna diode and its pin
set antenna_diode sg13g2_antennanp
set antenna_diode_pin A

# Rounds of the router on the new wires. A violation that the router has not
# closed by then involves a held wire, which no more rounds can move, so the
# step takes other spares there instead (ECO_ROUTE_ROUNDS in the Makefile).
set eco_route_iterations 4

# The new logic is synthesized against the times of the base layout at its
# ends, on a virtual clock long enough that every time is positive. An end
# that the base lacks (the new flop) gets a clock-to-output arrival or a
# setup requirement of a flop on a typical leaf.
set eco_logic_period 20.0

# Those times come from the base's extraction at sign-off's capacitance for
# the slow corner. At the flow's own (1.0) the new logic's ends read about
# 0.5 ns of slack that sign-off did not see (run eco-assign-9: -0.49 ns in
# the flow, -1.02 ns at sign-off, on the same path).
set eco_slow_cap_scale 1.12

# Spares stand tens of microns apart, where synthesis's estimate puts its
# cells side by side, so each end is asked for this much more. The mapping
# then keeps late inputs few stages from the ends.
set eco_logic_wire_margin 1.0
set eco_logic_default_arrival 2.7
set eco_logic_default_required 9.7

# The new logic keeps the Liberty fanout limit of 8: without it the mapping
# gave a spare inverter ten loads (sign-off's electrical check)
set eco_logic_max_fanout 8

# The new wires stay below Metal5, so that its mask can stay as it is; on
# Metal1 to Metal5 the router took Metal5 for some of the longer ones (2129
# um2 of Metal5 changed in run closure-1-1). The route still has Metal5 among
# its layers, because it routes anew a net with wire above its top layer and
# the touched nets keep their Metal5 wires of the base. Via4 is blocked
# instead, but at the cuts of the design, each with 320 nm around it: the cut
# spacing of 0.22 um, and 0.311 um for the rule on cuts with three
# neighbours, so that no blockage breaks a rule against a cut.
set eco_upper_layer Metal5
set eco_upper_cut Via4
set eco_cut_clearance 320
