Whole sign-off run of the frozen RTL
====================================

Run ``signoff-full``: ``signoff run signoff/mudbanker_sar.toml --record`` on
commit b173129, the layout of run ``eco-final`` (routed, with the routed
timing stage), about 55 minutes on eleven processors, most of it in the DRC
deck. Every check passed. The figures went to ``runs/signoff.csv``.

The report's summary lines and notes, with the mutant survivors left out
(they are listed in the README):

.. code-block:: text

   signoff 1.6d: mudbanker_sar (block, ihp-sg13g2); logs in build/signoff/mudbanker_sar
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
           note: the design has 25843 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 51 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  grid         7 of 7 items passed, 98 s
   PASS  placement    3 of 3 items passed, 137 s
   PASS  bench        16 of 16 items passed, 141 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  crossings    6 of 6 items passed, 188 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 196 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  macros       15 of 15 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        39 of 39 items passed, 302 s
   PASS  corners      12 of 12 items passed, 302 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  routing      6 of 6 items passed, 678 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 861 s
   PASS  exceptions   3 of 3 items passed, 861 s
   PASS  constrained  19 of 19 items passed, 862 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  sdc          21 of 21 items passed, 864 s
   PASS  power        4 of 4 items passed, 925 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          6 of 6 items passed, 1148 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  lvs          12 of 12 items passed, 1184 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 1246 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 2971 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27749 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.0139e+05 wire_length_um=4.0012e+06 power_mw=69.709 period_ns=8.333 setup_slack_ns=0.38762 hold_slack_ns=0.06369 timed_endpoints=36219 exceptions=14 excepted_endpoints=2764 max_delays_ns=48.333
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   rc=0

Not judged by this run: ``frozen`` (nothing is frozen yet), ``rebuilt`` (no
committed view), ``levels`` (no hardened block inside), ``faults`` (none
planted) and ``record`` (this run wrote the record). The DRC deck ran without
its density rules, which the chip's fill decides, and the SRAMs are black
boxes to LVS and the crossings check.
