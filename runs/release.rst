Release 1.0
===========

Runs ``release-base`` and ``release-eco``: ``signoff run
signoff/mudbanker_sar.toml --release`` and ``signoff run
signoff/mudbanker_sar_eco.toml --release`` on commit 52af586, one after the
other, on eight processors, in the clone in which ``make signoff`` had built
both layouts from a clean checkout of commit 2bd68ce (run ``closure``). The
commits in between change only documents and run records, so the layouts are
those of the release commit. Both ended in SIGNOFF PASS, the base revision
with 30 checks in 29 minutes and the ECO revision with 31 checks in about 28
minutes. Their record checks compared every figure with ``runs/signoff.csv``
(18 and 19 figures, all within 2%).

A release of over 10,000 cells leaves the kit's extra DRC rules out, which
the whole runs of ``closure`` had passed. Density rules and the inside of
the SRAMs were not checked, as in every run.

Base revision
-------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar (block, ihp-sg13g2); logs in build/signoff_release/mudbanker_sar
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
           note: the design has 25932 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 35 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  placement    3 of 3 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 127 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 247 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  electrical   19 of 19 items passed, 313 s
   PASS  slack        39 of 39 items passed, 318 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  corners      12 of 12 items passed, 318 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 559 s
   PASS  constrained  19 of 19 items passed, 559 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  clocks       16 of 16 items passed, 559 s
   PASS  sdc          21 of 21 items passed, 573 s
   PASS  power        4 of 4 items passed, 950 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          12 of 12 items passed, 1017 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1142 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       15 of 15 items passed, 1187 s
   PASS  routing      6 of 6 items passed, 1401 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1522 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1595 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1752 s
           note: survivor 12 (all): rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 95 (control): rtl/ptr_generator.sv:773: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27916 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.1027e+05 wire_length_um=3.9567e+06 power_mw=70.063 period_ns=8.333 setup_slack_ns=0.40126 hold_slack_ns=0.073024 timed_endpoints=36482 exceptions=14 excepted_endpoints=2764 max_delays_ns=48.333
   SIGNOFF PASS mudbanker_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision
------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar_eco (block, ihp-sg13g2); logs in build/signoff_release/mudbanker_sar_eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
           note: the design has 26032 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 67 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  antenna      1 of 1 items passed, 163 s
   PASS  crossings    6 of 6 items passed, 209 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    3 of 3 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 270 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        13 of 13 items passed, 285 s
   PASS  grid         7 of 7 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  electrical   19 of 19 items passed, 340 s
   PASS  corners      12 of 12 items passed, 353 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  frozen       7 of 7 items passed, 399 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  exceptions   3 of 3 items passed, 671 s
   PASS  constrained  19 of 19 items passed, 671 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  clocks       16 of 16 items passed, 672 s
   PASS  sdc          21 of 21 items passed, 673 s
   PASS  power        4 of 4 items passed, 707 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 857 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          12 of 12 items passed, 1058 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1071 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       15 of 15 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1300 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  drc          3 of 3 items passed, 1432 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      18 of 18 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1630 s
           note: survivor 1 (all): ../..build/eco/rtl/ptr_generator.sv:585: bit 0 of a constant inverted in 'if (2'(i) == side_store) begin', in the logic of u_ptr_generator.read_b_cell
           note: survivor 12 (all): ../..build/eco/rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: survivor 13 (all): ../..build/eco/rtl/ing_cell_port.sv:58: bit 18 of the value after 'fo_tag <= skid_tag;' stuck at 0 in 'if (skid_valid) begin', in the logic of u_ing_cell_port.fo_tag (Yosys's $mux, pin B, bit 18 of 32)
           note: survivor 19 (all): ../..build/eco/rtl/aligner_lane.sv:32: bit 1 of a constant inverted in 't + int'(start)', in the logic of u_ptr_generator.g_lane[1].u_lane.void_seen (Yosys's $add, pin A, bit 1 of 4)
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 94 (control): ../..build/eco/rtl/ing_transposer.sv:97: 'drain_bank == b[0]' inverted in '(drain_bank == b[0]) & (drain_index == 4'd15)', in the logic of u_ing_transposer.high_free
           note: survivor 95 (control): ../..build/eco/rtl/ptr_generator.sv:783: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27901 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.1105e+05 wire_length_um=3.9666e+06 power_mw=70.087 period_ns=8.333 setup_slack_ns=0.17631 hold_slack_ns=0.055671 timed_endpoints=36488 exceptions=14 excepted_endpoints=2768 max_delays_ns=48.333 eco_cells_changed=99
   SIGNOFF PASS mudbanker_sar_eco: 31 passed; not applicable: rebuilt, levels, faults
