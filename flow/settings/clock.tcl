# Clock tree settings

# Sinks under one leaf. The Liberty fanout limit of 8 binds the tree, and two
# places are kept on each leaf for flops that an ECO adds.
set leaf_sinks 6

# Skew between register leaves, tree and routing reserve included. Without a
# bound the tree builder spends skew on the data paths.
set max_skew 0.15

# Lead of the SRAM clock pins on the register leaves at the slow corner
set sram_clock_lead 0.5

# Hold into the SRAMs needs a margin, since their data, mask and address hold
# time is about 1 ns at the slow corner
set setup_margin 0.0
set hold_margin 0.1

# Each SRAM's pins on a clock hang on a buffer of their own. The lead is
# reached within this tolerance, about one level of the tree.
set sram_clock_buffer sg13g2_buf_4
set sram_buffer_delay 0.12
set sram_lead_tolerance 0.1

# A feed taps only tree nets driven by a buffer of this drive or more, and
# with a load to spare under the fanout limit
set sram_tap_drive 4
set sram_tap_fanout 8

# Rounds in which a late feed moves one tap up. A feed left early by the
# tree's coarse levels gets up to this many small buffers in series, one a
# round.
set sram_tap_rounds 3
set sram_delay_buffer sg13g2_buf_2
set sram_delay_rounds 4
