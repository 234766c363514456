Release 1.1
===========

Release 1.1 is commit cb18e07. Runs ``release-1-1-base`` and
``release-1-1-eco`` are ``signoff run signoff/mudbanker_sar.toml --release
--out build/signoff_release`` and ``signoff run signoff/mudbanker_sar_eco.toml
--release --out build/signoff_release_eco`` on that commit, one after the
other, on eight processors, in the clone in which ``make signoff`` had built
both layouts from a clean checkout of commit 66d6a1a (run ``closure-1-1d``).
The commits in between change only documents and run records (nothing in
``rtl/``, ``eco/``, ``flow/``, ``constraints/``, ``signoff/`` or
``tools/``), so the layouts are those of the release commit. Both ended in
SIGNOFF PASS, the base revision with 30 checks in 28 minutes and the
metal-only ECO revision with 31 checks in 28 minutes. Their record
checks compared every figure with ``runs/signoff.csv`` as run
``closure-1-1d`` wrote it (18 and 19 figures).

A release of over 10,000 cells leaves the kit's extra DRC rules out, which
the whole runs of ``closure-1-1d`` had passed. Density rules and the inside
of the SRAMs were not checked, as in every run. The logs below are as the
command printed them, with the clone's build folder written as ``build/``.

Base revision
-------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar (block, ihp-sg13g2); logs in build/signoff_release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
           note: the design has 25932 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 50 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  placement    3 of 3 items passed, 59 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  crossings    6 of 6 items passed, 145 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 154 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        16 of 16 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  corners      12 of 12 items passed, 240 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  constrained  19 of 19 items passed, 455 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  sdc          21 of 21 items passed, 464 s
   PASS  routing      6 of 6 items passed, 942 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          12 of 12 items passed, 1128 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1180 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  power        4 of 4 items passed, 1201 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          6 of 6 items passed, 1218 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       15 of 15 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1552 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1686 s
           note: survivor 12 (all): rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 95 (control): rtl/ptr_generator.sv:773: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27916 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.3419e+05 wire_length_um=4.0098e+06 power_mw=70.844 period_ns=8.333 setup_slack_ns=0.62594 hold_slack_ns=0.080423 timed_endpoints=36730 exceptions=14 excepted_endpoints=2888 max_delays_ns=48.333
   SIGNOFF PASS mudbanker_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision
------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar_eco (block, ihp-sg13g2); logs in build/signoff_release_eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
           note: the design has 26032 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 60 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  placement    3 of 3 items passed, 128 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 165 s
   PASS  crossings    6 of 6 items passed, 192 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 228 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  corners      12 of 12 items passed, 317 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  frozen       7 of 7 items passed, 355 s
   PASS  macros       15 of 15 items passed, 477 s
   PASS  constrained  19 of 19 items passed, 504 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  sdc          21 of 21 items passed, 516 s
   PASS  routing      6 of 6 items passed, 793 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 813 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          12 of 12 items passed, 1098 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  power        4 of 4 items passed, 1170 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 1484 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1537 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1582 s
   PASS  mutants      2 of 2 items passed, 1668 s
           note: survivor 12 (all): build/eco/rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 95 (control): build/eco/rtl/ptr_generator.sv:783: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27901 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.3419e+05 wire_length_um=4.0452e+06 power_mw=70.974 period_ns=8.333 setup_slack_ns=0.10134 hold_slack_ns=0.080423 timed_endpoints=36733 exceptions=14 excepted_endpoints=2892 max_delays_ns=48.333 eco_cells_changed=0
   SIGNOFF PASS mudbanker_sar_eco: 31 passed; not applicable: rebuilt, levels, faults
