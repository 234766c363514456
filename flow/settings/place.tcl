# Placement settings

# Target density of global placement. At 0.50 the placer spread each unit
# far from its SRAMs, and global routing overflowed on the two vertical
# layers; 0.60 with routability-driven placement keeps units together. The
# ECO opening is held by the layout check, not by this figure.
set place_density 0.60

# Repair. Hold into the SRAMs needs a margin, since their data hold time is
# about 1 ns at the slow corner and the tree is not built yet.
set setup_margin 0.0
set hold_margin 0.1

# The placer may move a cell this far when legalizing
set max_displacement 200

# Ports under case analysis in the functional constraints. The port buffers
# and the repair leave them alone unless told, and scan_en drives every scan
# flop, so each gets a port buffer and a tree.
set case_ports {scan_en test_mode}
set case_port_buffer sg13g2_buf_4
