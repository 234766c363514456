# mudbanker_sar, functional mode, scan chains as stitched

# Read after func.sdc once the chains exist.

# The lockup latch of chain 0 hands line-domain scan data to a fabric flop's
# scan input, a path that only shifting uses. In this mode it crosses between
# the asynchronous clocks, so it is bounded like the other crossings.
set_max_delay 8.333 -ignore_clock_latency -from [get_cells scan_lockup] -to [get_clocks fab_clk]
# Nothing takes the scan input in this mode, so it has no hold to keep.
set_false_path -hold -from [get_cells scan_lockup] -to [get_clocks fab_clk]
