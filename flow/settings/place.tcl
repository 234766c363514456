# Placement settings

# Target density of global placement. At 0.50 the placer spread each unit
# far from its SRAMs, and global routing overflowed on the two vertical
# layers. At 0.60 with routability-driven placement the units stay
# together. The ECO opening is held lower by padding (below).
set place_density 0.60

# Repair. Hold into the SRAMs needs a margin, since their data hold time is
# about 1 ns at the slow corner and the tree is not built yet.
set setup_margin 0.0
set hold_margin 0.1

# Slew limit of the repairs in ns, below the library's 2.5 ns. In release
# 1.0 the worst setup path at sign-off (u_ptr_generator.align_side_store[0]
# to write_j1_byte[1]) ran through an sg13g2_nor2_1 that drove five loads at
# 0.91 ns and took 0.77 ns alone. The ECO revision lands on that path and a
# metal-only change cannot resize it, so the base repairs such stages. The
# routed repair keeps its slew margin below this limit as well.
set repair_max_transition 0.8

# The placer may move a cell this far when legalizing
set max_displacement 200

# Ports under case analysis in the functional constraints. The port buffers
# and the repair leave them alone unless told, and scan_en drives every scan
# flop, so each gets a port buffer and a tree.
set case_ports {scan_en test_mode}
set case_port_buffer sg13g2_buf_4

# Ingress runs in the north half and egress in the south half. Global
# placement fences the north units above the lower ingress row buffer (west)
# and the upper store row (east). Unnamed cells take the half of most of
# their neighbours on nets of at most this many pins.
set north_units {u_ing_line_writer u_rbi0 u_rbi1 u_ing_transposer u_ptr_interpreter u_pi_state u_ing_cell_port u_ahb_regs}
set south_units {u_egr_cell_port u_es0 u_es1 u_es2 u_es3 u_ptr_generator u_pg_state u_egr_transposer u_rbo0 u_rbo1 u_egr_line_reader}
set north_floor_west u_rbi1
set north_floor_east u_es0
set side_vote_fanout 30

# Lower store row, whose south side is kept free of cells from its west end
# to the middle of its eastern macro
set south_row_west u_es2
set south_row_east u_es3

# Empty sites on each side of a cell in the ECO opening. Global placement
# leaves the opening at the cell area that the padding allows, and the
# repairs, the tree and its hold buffers add about 6.5 points after it. With
# three sites the opening stood at 45.6% after global placement and 52.2% when
# routed (run closure-1-2b), with four 50.9% (run pad4-1-2), and five sites
# give 44.8% at detailed placement and 47.2% routed (run pad5-1-3).
set eco_padding {5 5}

# Drive of the base cells that the ECO revision reads from (flow/settings/
# eco_reads.tcl): the family's size nearest this, inverters and buffers
# larger. An sg13g2_inv_1 of the base took 0.74 ns on 149 fF with the ECO's
# wires and an sg13g2_nand2_1 0.97 ns on 88 fF (run closure-1-1b-eco2).
set eco_read_drive 2
set eco_read_buffer_drive 4
