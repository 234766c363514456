# Crossings and asynchronous resets, in both modes

# The clocks meet only in the two-port row buffers, the Gray counts of
# completed blocks, the held header registers and the reset catches.
# The row buffers need nothing here, because the macro times each port
# against its own clock.

# First stages of the synchronizers (sync_bit)
set sync_first_stage [get_pins {*.meta$*/D}]

# Line-domain header registers, read by the fabric side
set line_headers [get_cells {u_ing_line_writer.hdr_* u_egr_line_reader.hdr_*}]

# Each bound below is one fabric period of the mode ($fabric_period, set by
# the mode's constraints before this file).

# The Gray counts step one bit at a time, so their skew must stay below one
# fabric period or two steps could be captured in one fabric cycle.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks line_clk] -to $sync_first_stage
# The synchronizer takes a changing input by design, so no hold check holds here.
set_false_path -hold -from [get_clocks line_clk] -to $sync_first_stage

# The same bound on the fabric counts that the line side synchronizes.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_first_stage
# The synchronizer takes a changing input by design, so no hold check holds here.
set_false_path -hold -from [get_clocks fab_clk] -to $sync_first_stage

# A header is sampled only once the synchronized count has stepped, and is
# then held for a block period. The ingress headers are written a block period
# before their count steps. hdr_need is written in the same line cycle as
# rd_gray steps. The generator sees the step only once both synchronizer
# stages and the register behind them have taken it, more than two fabric
# periods after the write, so within the one-period bound it has settled a
# period before.
set_max_delay $fabric_period -ignore_clock_latency -from $line_headers -to [get_clocks fab_clk]
# The reader samples a header only while it is held, so hold is not at risk.
set_false_path -hold -from $line_headers -to [get_clocks fab_clk]

# Each reset reaches registers only at clear pins: its own domain's
# reset_sync and hold synchronizer, and the other domain's catch, a reset_sync
# on that clock (in test mode straight from the port). The catch enters the
# hold synchronizer as data on its own clock. One fabric period bounds the
# paths from the ports.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports {fab_rst_n line_rst_n}]
# Release is synchronized (or held by the tester in test mode), and a first
# stage takes a changing input by design, so neither removal nor hold against
# either clock carries meaning.
set_false_path -hold -from [get_ports {fab_rst_n line_rst_n}]
