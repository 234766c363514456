# Timing repair on the routed design

# Setup slack to reach on the flow's own extraction. Sign-off times the slow
# corner with 1.12 times the extracted capacitance, and read the worst path of
# the first routed layout of the clock feed fix 0.52 ns worse than the flow
# did (u_egr_cell_port.beat_path[5] to u_es0.u_mem/B_MEN: +0.133 ns here,
# -0.389 ns there), so the repair aims above that gap.
set eco_setup_margin 0.6

# Hold at the fast corner, where sign-off takes 0.88 times the capacitance
set eco_hold_margin 0.05

# Rounds of repair, each followed by routing and extraction
set eco_rounds 4
