# What both revisions share: modes, macros, scan, crossings and the supply
# feed points. The grid is frozen for the ECO, so its feed points hold for both.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where scan chain 0 passes from the line flops to fabric flops"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY (Mudbanker-SAR interface, section AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["fi_tag[31]", "fi_tag[30]", "fi_tag[29]", "fi_tag[28]", "fi_tag[27]", "fi_tag[26]", "fi_tag[25]", "fi_tag[24]", "fi_tag[23]", "fi_tag[15]", "fi_tag[14]", "fi_tag[13]", "fi_tag[12]", "fi_tag[11]", "fi_tag[10]", "fi_tag[1]", "fi_tag[0]"]
reason = "egress reads only tag bits 22:16 and 9:2 and ignores the rest (Mudbanker-SAR interface, section Egress cells)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ and SEQ alike, which bit 1 alone tells from IDLE and BUSY"

# Test mode takes the resets straight from their ports, past the synchronizers.
[[crossing]]
scheme = "other"
from = ["fab_rst_n", "line_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass reset_sync and the tester holds them steady while shifting"

# Each reset clears the two synchronizers on its own clock and the catch on
# the other clock at their clear pins. The catch is a reset_sync clocked by
# the receiving clock, so its way into that domain's hold synchronizer is no
# crossing.
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.*", "u_line_reset_in_fab.*", "u_fab_reset_catch.*"]
modes = ["func"]
reason = "fab_rst_n asserts asynchronously at the clear pins of its reset_sync, of the fab_clk hold synchronizer and of the line_clk catch, which release on their own clocks"

[[crossing]]
scheme = "reset"
from = ["line_rst_n"]
to = ["u_line_reset_sync.*", "u_fab_reset_in_line.*", "u_line_reset_catch.*"]
modes = ["func"]
reason = "line_rst_n asserts asynchronously at the clear pins of its reset_sync, of the line_clk hold synchronizer and of the fab_clk catch, which release on their own clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing_line_writer.wr_gray", "u_egr_transposer.fab_gray", "u_egr_line_reader.rd_gray"]
reason = "Gray counts of completed blocks, modulo 4, stepping one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_ing_line_writer.hdr_block0", "u_ing_line_writer.hdr_block1", "u_egr_line_reader.hdr_need"]
reason = "block headers, held for a block period and read only after the synchronized count has stepped"

# Feed points where the chip's TopMetal2 straps, taken every 200 um (VDD at odd and
# VSS at even hundreds of um from the south edge), cross our TopMetal1 straps.
# Written by make feed-points from the layout.
[power]
sources.VDD = [["TopMetal1", 19.88, 700.0], ["TopMetal1", 29.00, 100.0], ["TopMetal1", 29.00, 300.0], ["TopMetal1", 110.08, 100.0], ["TopMetal1", 110.08, 300.0], ["TopMetal1", 110.08, 500.0], ["TopMetal1", 110.08, 700.0], ["TopMetal1", 110.08, 900.0], ["TopMetal1", 110.08, 1100.0], ["TopMetal1", 110.08, 1300.0], ["TopMetal1", 110.08, 1500.0], ["TopMetal1", 210.08, 100.0], ["TopMetal1", 210.08, 300.0], ["TopMetal1", 210.08, 500.0], ["TopMetal1", 210.08, 700.0], ["TopMetal1", 210.08, 900.0], ["TopMetal1", 210.08, 1100.0], ["TopMetal1", 210.08, 1300.0], ["TopMetal1", 210.08, 1500.0], ["TopMetal1", 310.08, 100.0], ["TopMetal1", 310.08, 300.0], ["TopMetal1", 310.08, 500.0], ["TopMetal1", 310.08, 700.0], ["TopMetal1", 310.08, 900.0], ["TopMetal1", 310.08, 1100.0], ["TopMetal1", 310.08, 1300.0], ["TopMetal1", 310.08, 1500.0], ["TopMetal1", 410.08, 100.0], ["TopMetal1", 410.08, 300.0], ["TopMetal1", 410.08, 500.0], ["TopMetal1", 410.08, 700.0], ["TopMetal1", 410.08, 900.0], ["TopMetal1", 410.08, 1100.0], ["TopMetal1", 410.08, 1300.0], ["TopMetal1", 410.08, 1500.0], ["TopMetal1", 510.08, 100.0], ["TopMetal1", 510.08, 300.0], ["TopMetal1", 510.08, 500.0], ["TopMetal1", 510.08, 700.0], ["TopMetal1", 510.08, 900.0], ["TopMetal1", 510.08, 1100.0], ["TopMetal1", 510.08, 1300.0], ["TopMetal1", 510.08, 1500.0], ["TopMetal1", 610.08, 100.0], ["TopMetal1", 610.08, 300.0], ["TopMetal1", 610.08, 500.0], ["TopMetal1", 610.08, 700.0], ["TopMetal1", 610.08, 900.0], ["TopMetal1", 610.08, 1100.0], ["TopMetal1", 610.08, 1300.0], ["TopMetal1", 610.08, 1500.0], ["TopMetal1", 710.08, 100.0], ["TopMetal1", 710.08, 300.0], ["TopMetal1", 710.08, 500.0], ["TopMetal1", 710.08, 700.0], ["TopMetal1", 710.08, 900.0], ["TopMetal1", 710.08, 1100.0], ["TopMetal1", 710.08, 1300.0], ["TopMetal1", 710.08, 1500.0], ["TopMetal1", 810.08, 100.0], ["TopMetal1", 810.08, 300.0], ["TopMetal1", 810.08, 500.0], ["TopMetal1", 810.08, 700.0], ["TopMetal1", 810.08, 900.0], ["TopMetal1", 810.08, 1100.0], ["TopMetal1", 810.08, 1300.0], ["TopMetal1", 810.08, 1500.0], ["TopMetal1", 910.08, 500.0], ["TopMetal1", 910.08, 700.0], ["TopMetal1", 910.08, 900.0], ["TopMetal1", 910.08, 1100.0], ["TopMetal1", 910.08, 1300.0], ["TopMetal1", 910.08, 1500.0], ["TopMetal1", 1010.08, 500.0], ["TopMetal1", 1010.08, 700.0], ["TopMetal1", 1010.08, 900.0], ["TopMetal1", 1010.08, 1100.0], ["TopMetal1", 1010.08, 1300.0], ["TopMetal1", 1010.08, 1500.0], ["TopMetal1", 1110.08, 500.0], ["TopMetal1", 1110.08, 700.0], ["TopMetal1", 1110.08, 900.0], ["TopMetal1", 1110.08, 1100.0], ["TopMetal1", 1110.08, 1300.0], ["TopMetal1", 1110.08, 1500.0], ["TopMetal1", 1210.08, 500.0], ["TopMetal1", 1210.08, 700.0], ["TopMetal1", 1210.08, 900.0], ["TopMetal1", 1210.08, 1100.0], ["TopMetal1", 1210.08, 1300.0], ["TopMetal1", 1210.08, 1500.0], ["TopMetal1", 1310.08, 500.0], ["TopMetal1", 1310.08, 700.0], ["TopMetal1", 1310.08, 900.0], ["TopMetal1", 1310.08, 1100.0], ["TopMetal1", 1310.08, 1300.0], ["TopMetal1", 1310.08, 1500.0], ["TopMetal1", 1410.08, 500.0], ["TopMetal1", 1410.08, 700.0], ["TopMetal1", 1410.08, 900.0], ["TopMetal1", 1410.08, 1100.0], ["TopMetal1", 1410.08, 1300.0], ["TopMetal1", 1410.08, 1500.0], ["TopMetal1", 1510.08, 500.0], ["TopMetal1", 1510.08, 700.0], ["TopMetal1", 1510.08, 900.0], ["TopMetal1", 1510.08, 1100.0], ["TopMetal1", 1510.08, 1300.0], ["TopMetal1", 1510.08, 1500.0], ["TopMetal1", 1610.08, 100.0], ["TopMetal1", 1610.08, 300.0], ["TopMetal1", 1610.08, 500.0], ["TopMetal1", 1610.08, 700.0], ["TopMetal1", 1610.08, 900.0], ["TopMetal1", 1610.08, 1100.0], ["TopMetal1", 1610.08, 1300.0], ["TopMetal1", 1610.08, 1500.0], ["TopMetal1", 1710.08, 100.0], ["TopMetal1", 1710.08, 300.0], ["TopMetal1", 1710.08, 500.0], ["TopMetal1", 1710.08, 700.0], ["TopMetal1", 1710.08, 900.0], ["TopMetal1", 1710.08, 1100.0], ["TopMetal1", 1710.08, 1300.0], ["TopMetal1", 1710.08, 1500.0], ["TopMetal1", 1810.08, 100.0], ["TopMetal1", 1810.08, 300.0], ["TopMetal1", 1810.08, 500.0], ["TopMetal1", 1810.08, 700.0], ["TopMetal1", 1810.08, 900.0], ["TopMetal1", 1810.08, 1100.0], ["TopMetal1", 1810.08, 1300.0], ["TopMetal1", 1810.08, 1500.0], ["TopMetal1", 1910.08, 100.0], ["TopMetal1", 1910.08, 300.0], ["TopMetal1", 1910.08, 500.0], ["TopMetal1", 1910.08, 700.0], ["TopMetal1", 1910.08, 900.0], ["TopMetal1", 1910.08, 1100.0], ["TopMetal1", 1910.08, 1300.0], ["TopMetal1", 1910.08, 1500.0], ["TopMetal1", 2010.08, 100.0], ["TopMetal1", 2010.08, 300.0], ["TopMetal1", 2010.08, 500.0], ["TopMetal1", 2010.08, 700.0], ["TopMetal1", 2010.08, 900.0], ["TopMetal1", 2010.08, 1100.0], ["TopMetal1", 2010.08, 1300.0], ["TopMetal1", 2010.08, 1500.0], ["TopMetal1", 2110.08, 100.0], ["TopMetal1", 2110.08, 300.0], ["TopMetal1", 2110.08, 500.0], ["TopMetal1", 2110.08, 700.0], ["TopMetal1", 2110.08, 900.0], ["TopMetal1", 2110.08, 1100.0], ["TopMetal1", 2110.08, 1300.0], ["TopMetal1", 2110.08, 1500.0], ["TopMetal1", 2210.08, 100.0], ["TopMetal1", 2210.08, 300.0], ["TopMetal1", 2210.08, 500.0], ["TopMetal1", 2210.08, 700.0], ["TopMetal1", 2210.08, 900.0], ["TopMetal1", 2210.08, 1100.0], ["TopMetal1", 2210.08, 1300.0], ["TopMetal1", 2210.08, 1500.0], ["TopMetal1", 2310.08, 100.0], ["TopMetal1", 2310.08, 300.0], ["TopMetal1", 2310.08, 500.0], ["TopMetal1", 2310.08, 700.0], ["TopMetal1", 2310.08, 900.0], ["TopMetal1", 2310.08, 1100.0], ["TopMetal1", 2310.08, 1300.0], ["TopMetal1", 2310.08, 1500.0], ["TopMetal1", 2410.08, 100.0], ["TopMetal1", 2410.08, 300.0], ["TopMetal1", 2410.08, 500.0], ["TopMetal1", 2410.08, 700.0], ["TopMetal1", 2410.08, 900.0], ["TopMetal1", 2410.08, 1100.0], ["TopMetal1", 2410.08, 1300.0], ["TopMetal1", 2410.08, 1500.0]]
sources.VSS = [["TopMetal1", 19.88, 200.0], ["TopMetal1", 19.88, 400.0], ["TopMetal1", 19.88, 1400.0], ["TopMetal1", 29.00, 800.0], ["TopMetal1", 60.08, 200.0], ["TopMetal1", 60.08, 400.0], ["TopMetal1", 60.08, 600.0], ["TopMetal1", 60.08, 800.0], ["TopMetal1", 60.08, 1000.0], ["TopMetal1", 60.08, 1200.0], ["TopMetal1", 60.08, 1400.0], ["TopMetal1", 60.08, 1600.0], ["TopMetal1", 160.08, 200.0], ["TopMetal1", 160.08, 400.0], ["TopMetal1", 160.08, 600.0], ["TopMetal1", 160.08, 800.0], ["TopMetal1", 160.08, 1000.0], ["TopMetal1", 160.08, 1200.0], ["TopMetal1", 160.08, 1400.0], ["TopMetal1", 160.08, 1600.0], ["TopMetal1", 260.08, 200.0], ["TopMetal1", 260.08, 400.0], ["TopMetal1", 260.08, 600.0], ["TopMetal1", 260.08, 800.0], ["TopMetal1", 260.08, 1000.0], ["TopMetal1", 260.08, 1200.0], ["TopMetal1", 260.08, 1400.0], ["TopMetal1", 260.08, 1600.0], ["TopMetal1", 360.08, 200.0], ["TopMetal1", 360.08, 400.0], ["TopMetal1", 360.08, 600.0], ["TopMetal1", 360.08, 800.0], ["TopMetal1", 360.08, 1000.0], ["TopMetal1", 360.08, 1200.0], ["TopMetal1", 360.08, 1400.0], ["TopMetal1", 360.08, 1600.0], ["TopMetal1", 460.08, 200.0], ["TopMetal1", 460.08, 400.0], ["TopMetal1", 460.08, 600.0], ["TopMetal1", 460.08, 800.0], ["TopMetal1", 460.08, 1000.0], ["TopMetal1", 460.08, 1200.0], ["TopMetal1", 460.08, 1400.0], ["TopMetal1", 460.08, 1600.0], ["TopMetal1", 560.08, 200.0], ["TopMetal1", 560.08, 400.0], ["TopMetal1", 560.08, 600.0], ["TopMetal1", 560.08, 800.0], ["TopMetal1", 560.08, 1000.0], ["TopMetal1", 560.08, 1200.0], ["TopMetal1", 560.08, 1400.0], ["TopMetal1", 560.08, 1600.0], ["TopMetal1", 660.08, 200.0], ["TopMetal1", 660.08, 400.0], ["TopMetal1", 660.08, 600.0], ["TopMetal1", 660.08, 800.0], ["TopMetal1", 660.08, 1000.0], ["TopMetal1", 660.08, 1200.0], ["TopMetal1", 660.08, 1400.0], ["TopMetal1", 660.08, 1600.0], ["TopMetal1", 760.08, 200.0], ["TopMetal1", 760.08, 400.0], ["TopMetal1", 760.08, 600.0], ["TopMetal1", 760.08, 800.0], ["TopMetal1", 760.08, 1000.0], ["TopMetal1", 760.08, 1200.0], ["TopMetal1", 760.08, 1400.0], ["TopMetal1", 760.08, 1600.0], ["TopMetal1", 860.08, 200.0], ["TopMetal1", 860.08, 400.0], ["TopMetal1", 860.08, 600.0], ["TopMetal1", 860.08, 800.0], ["TopMetal1", 860.08, 1000.0], ["TopMetal1", 860.08, 1200.0], ["TopMetal1", 860.08, 1400.0], ["TopMetal1", 860.08, 1600.0], ["TopMetal1", 960.08, 400.0], ["TopMetal1", 960.08, 600.0], ["TopMetal1", 960.08, 800.0], ["TopMetal1", 960.08, 1000.0], ["TopMetal1", 960.08, 1200.0], ["TopMetal1", 960.08, 1400.0], ["TopMetal1", 960.08, 1600.0], ["TopMetal1", 1060.08, 400.0], ["TopMetal1", 1060.08, 600.0], ["TopMetal1", 1060.08, 800.0], ["TopMetal1", 1060.08, 1000.0], ["TopMetal1", 1060.08, 1200.0], ["TopMetal1", 1060.08, 1400.0], ["TopMetal1", 1060.08, 1600.0], ["TopMetal1", 1160.08, 400.0], ["TopMetal1", 1160.08, 600.0], ["TopMetal1", 1160.08, 800.0], ["TopMetal1", 1160.08, 1000.0], ["TopMetal1", 1160.08, 1200.0], ["TopMetal1", 1160.08, 1400.0], ["TopMetal1", 1160.08, 1600.0], ["TopMetal1", 1260.08, 400.0], ["TopMetal1", 1260.08, 600.0], ["TopMetal1", 1260.08, 800.0], ["TopMetal1", 1260.08, 1000.0], ["TopMetal1", 1260.08, 1200.0], ["TopMetal1", 1260.08, 1400.0], ["TopMetal1", 1260.08, 1600.0], ["TopMetal1", 1360.08, 400.0], ["TopMetal1", 1360.08, 600.0], ["TopMetal1", 1360.08, 800.0], ["TopMetal1", 1360.08, 1000.0], ["TopMetal1", 1360.08, 1200.0], ["TopMetal1", 1360.08, 1400.0], ["TopMetal1", 1360.08, 1600.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1460.08, 1400.0], ["TopMetal1", 1460.08, 1600.0], ["TopMetal1", 1560.08, 400.0], ["TopMetal1", 1560.08, 600.0], ["TopMetal1", 1560.08, 800.0], ["TopMetal1", 1560.08, 1000.0], ["TopMetal1", 1560.08, 1200.0], ["TopMetal1", 1560.08, 1400.0], ["TopMetal1", 1560.08, 1600.0], ["TopMetal1", 1660.08, 200.0], ["TopMetal1", 1660.08, 400.0], ["TopMetal1", 1660.08, 600.0], ["TopMetal1", 1660.08, 800.0], ["TopMetal1", 1660.08, 1000.0], ["TopMetal1", 1660.08, 1200.0], ["TopMetal1", 1660.08, 1400.0], ["TopMetal1", 1660.08, 1600.0], ["TopMetal1", 1760.08, 200.0], ["TopMetal1", 1760.08, 400.0], ["TopMetal1", 1760.08, 600.0], ["TopMetal1", 1760.08, 800.0], ["TopMetal1", 1760.08, 1000.0], ["TopMetal1", 1760.08, 1200.0], ["TopMetal1", 1760.08, 1400.0], ["TopMetal1", 1760.08, 1600.0], ["TopMetal1", 1860.08, 200.0], ["TopMetal1", 1860.08, 400.0], ["TopMetal1", 1860.08, 600.0], ["TopMetal1", 1860.08, 800.0], ["TopMetal1", 1860.08, 1000.0], ["TopMetal1", 1860.08, 1200.0], ["TopMetal1", 1860.08, 1400.0], ["TopMetal1", 1860.08, 1600.0], ["TopMetal1", 1960.08, 200.0], ["TopMetal1", 1960.08, 400.0], ["TopMetal1", 1960.08, 600.0], ["TopMetal1", 1960.08, 800.0], ["TopMetal1", 1960.08, 1000.0], ["TopMetal1", 1960.08, 1200.0], ["TopMetal1", 1960.08, 1400.0], ["TopMetal1", 1960.08, 1600.0], ["TopMetal1", 2060.08, 200.0], ["TopMetal1", 2060.08, 400.0], ["TopMetal1", 2060.08, 600.0], ["TopMetal1", 2060.08, 800.0], ["TopMetal1", 2060.08, 1000.0], ["TopMetal1", 2060.08, 1200.0], ["TopMetal1", 2060.08, 1400.0], ["TopMetal1", 2060.08, 1600.0], ["TopMetal1", 2160.08, 200.0], ["TopMetal1", 2160.08, 400.0], ["TopMetal1", 2160.08, 600.0], ["TopMetal1", 2160.08, 800.0], ["TopMetal1", 2160.08, 1000.0], ["TopMetal1", 2160.08, 1200.0], ["TopMetal1", 2160.08, 1400.0], ["TopMetal1", 2160.08, 1600.0], ["TopMetal1", 2260.08, 200.0], ["TopMetal1", 2260.08, 400.0], ["TopMetal1", 2260.08, 600.0], ["TopMetal1", 2260.08, 800.0], ["TopMetal1", 2260.08, 1000.0], ["TopMetal1", 2260.08, 1200.0], ["TopMetal1", 2260.08, 1400.0], ["TopMetal1", 2260.08, 1600.0], ["TopMetal1", 2360.08, 200.0], ["TopMetal1", 2360.08, 400.0], ["TopMetal1", 2360.08, 600.0], ["TopMetal1", 2360.08, 800.0], ["TopMetal1", 2360.08, 1000.0], ["TopMetal1", 2360.08, 1200.0], ["TopMetal1", 2360.08, 1400.0], ["TopMetal1", 2360.08, 1600.0], ["TopMetal1", 2460.08, 200.0], ["TopMetal1", 2460.08, 400.0], ["TopMetal1", 2460.08, 600.0], ["TopMetal1", 2460.08, 800.0], ["TopMetal1", 2460.08, 1000.0], ["TopMetal1", 2460.08, 1200.0], ["TopMetal1", 2460.08, 1400.0], ["TopMetal1", 2460.08, 1600.0]]
