# Timing repair on the routed design

# Setup slack to reach on the flow's own extraction. Sign-off times the slow
# corner with 1.12 times the extracted capacitance, and read the worst path of
# run route-feeds 0.52 ns worse than the flow did (u_egr_cell_port.beat_path[5]
# to u_es0.u_mem/B_MEN: +0.133 ns here, -0.389 ns there), so the repair aims
# above that gap.
set eco_setup_margin 0.6

# Hold at the fast corner, where sign-off takes 0.88 times the capacitance.
# Sign-off also times the ports from the registers' mean clock arrival, which
# read the fi_data inputs 0.04 ns tighter than the flow (run base-quick:
# +0.018 ns there, +0.058 ns here), so the margin covers that too.
set eco_hold_margin 0.09

# The generator's registers and the stores' read ports, which its read
# addresses reach, get this much setup margin more than the rest. The
# metal-only ECO revision lengthens these paths through spare cells of fixed
# size, and a metal change cannot win that back by sizing. With 0.3 ns here
# it left 125 of them short, by up to 2.55 ns, on the flow's extraction. A
# margin of 1.2 ns ended 0.315 ns short of itself in the repair, the ECO
# still missed by 3.0 ns, and the ECO opening rose to 50.1% density (runs
# eco-metal-margin and closure-1-1-first), so it stays at 0.3 ns.
set generator_registers u_ptr_generator.*
set generator_read_clocks {u_es*.u_mem/B_CLK}
set generator_setup_margin 0.3

# The read stage's fire is its latest signal. It enables the store reads and
# sets the pipeline's valid and event flags, and the ECO revision of run
# closure-1-3-eco added about 2 ns to it through spare cells (u_es2 B_MEN
# +0.93 ns in the base, -1.03 ns there). These endpoints take more margin.
set fire_registers {u_ptr_generator.carry_valid* u_ptr_generator.take_valid* u_ptr_generator.underflow_inc* u_ptr_generator.overflow_inc* u_ptr_generator.side_wait_inc* u_ptr_generator.rest_wait* u_ptr_generator.fetch_valid*}
set fire_read_clocks {u_es*.u_mem/B_CLK}
set fire_setup_margin 1.2

# Rounds of repair, each followed by routing and extraction
set eco_rounds 4

# Capacitance and slew limits are kept with a margin, for the same 1.12 times
# the capacitance. In run eco-setup sign-off found eight generator flops at 310
# to 321 fF against their 300 fF limit, which the flow's extraction read under
# it. A buffer that the repair adds is judged on its estimated wire, so a
# second round takes it on its routed one (two of them read 320 and 324 fF in
# run eco-design).
set eco_cap_margin 12
set eco_slew_margin 12
set eco_design_rounds 2

# Width kept free at the east end of the rows on the routed design, in
# database units (four sites)
set east_edge_strip 1920
