Whole sign-off of both revisions from a clean checkout
======================================================

Run ``closure``: ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7 THREADS=8``
in a fresh clone of commit 2bd68ce, with an empty HOME, beside the locked
limits so that the lock check compared them. It rebuilt the base layout from
the RTL, wrote its GDS and views, ran the own checks and the whole sign-off
run, then did the same for the ECO revision, in 119 minutes. Both sign-off
runs ended in SIGNOFF PASS, and ``make`` exited 0. The figures went to
``runs/signoff.csv``. The base layout's routed DEF equalled the one built in
the working tree (sha256 f60f25bb...).

What changed since ``signoff-full`` and ``eco-signoff``
-------------------------------------------------------

* The locked limits now hold the outline as a goal on die area and give the
  block 1% of static drop per rail.
* The RTL changed once after the freeze (design review DR-28): the egress
  cell port holds a first beat and writes a cell only when it is whole. The
  last phase of ``store`` failed before the fix (egress path 9 sent the lone
  first beat with bytes 8 to 15 of its oldest cell). Synthesis went from
  27,749 to 27,916 cells.
* The first layout of the fixed RTL sized the die from the larger netlist
  (4.141e6 um2, over the goal, run ``base-quick``). The floorplan now keeps
  the outline fixed at the freeze, 2487.84 x 1663.20 um. The same run read
  +0.018 ns of hold on ``fi_data`` inputs, which the flow had read at
  +0.058 ns, so the routed stage now repairs hold to 0.09 ns.
* The bench checks of ports in reset start at a real reset assertion,
  ``store`` ends with the DR-28 case, ``stall_over`` ends with an 89-cycle
  stall that catches the ``high_free`` mutant, and a unit bench of the AHB
  registers lines a clearing write up with an event (DR-32).
* The ECO revision takes the review cases DR-31 (read position moved to
  the write count at an underflow) and DR-33 (AHB writes leave ``refill``
  alone), and four new sign-off runs. Its edit is now found against the base
  revision's routed netlist: on the rebuilt base, the edit on synthesized
  netlists restored a slow synthesized cone (-1.13 ns, run ``eco-remade``)
  or needed 445 cells (run ``eco-remade-deep``). A changed cell's new copy
  takes over the old one's routed net, and new loads of a port go behind its
  input buffer; without that, equivalence failed on two registers (run
  ``eco-routed-edit``).
* ``make eco-signoff`` also runs the frozen check of macros and supply
  wiring (DR-34), and the ECO step checks the new flop's clock source
  (DR-35): ``sticky[4]`` of ``ahb_regs`` sits on a leaf of port ``fab_clk``,
  as synthesized.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-full``
     - ``closure``, base
     - ``eco-signoff``
     - ``closure``, ECO
   * - setup slack (func, slow)
     - +0.388 ns
     - +0.401 ns
     - +0.088 ns
     - +0.176 ns
   * - hold slack (fast)
     - +0.064 ns
     - +0.073 ns
     - +0.063 ns
     - +0.056 ns
   * - synthesized cells
     - 27,749
     - 27,916
     - 27,781
     - 27,901
   * - cells added or moved by the ECO (limit 300)
     -
     -
     - 125
     - 99 (87 added)
   * - power on the workload
     - 69.7 mW
     - 70.06 mW
     - 69.7 mW
     - 70.09 mW
   * - static drop VDD / VSS (limit 1% each, 2% before)
     - 0.21% / 0.11%
     - 0.186% / 0.102%
     - 0.21% / 0.11%
     - 0.186% / 0.102%
   * - coverage, lines / branches
     - 98.2% / 96.6%
     - 98.2% / 96.7%
     - 98.2% / 96.6%
     - 94.2% / 93.1%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - bench time under sign-off
     - 43 s
     - 41 s
     - 40 to 43 s
     - 35 s

The ECO revision's coverage and mutant figures come from its own bench,
which keeps nine runs within the time budget (Mudbanker-SAR plan, section
Verification). Its survivors 1, 13 and 19 were not analysed. Survivor 94
(``high_free`` of the ingress transposer) is caught by ``stall_over``, which
runs on the ECO sources only in ``make ci``.

Base revision
-------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar (block, ihp-sg13g2); logs in build/signoff/mudbanker_sar
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
           note: the design has 25932 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 55 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  placement    3 of 3 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 192 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  electrical   19 of 19 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  slack        39 of 39 items passed, 226 s
   PASS  grid         7 of 7 items passed, 228 s
   PASS  corners      12 of 12 items passed, 228 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  crossings    6 of 6 items passed, 282 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 299 s
   PASS  bench        16 of 16 items passed, 354 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 511 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  sdc          21 of 21 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  macros       15 of 15 items passed, 690 s
   PASS  power        4 of 4 items passed, 768 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 826 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          12 of 12 items passed, 1199 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1226 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 1696 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2155 s
   PASS  mutants      2 of 2 items passed, 2434 s
           note: survivor 12 (all): rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 95 (control): rtl/ptr_generator.sv:773: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   PASS  drc          3 of 3 items passed, 3317 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27916 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.1027e+05 wire_length_um=3.9567e+06 power_mw=70.063 period_ns=8.333 setup_slack_ns=0.40126 hold_slack_ns=0.073024 timed_endpoints=36482 exceptions=14 excepted_endpoints=2764 max_delays_ns=48.333
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision
------------

.. code-block:: text

   signoff 1.6d: mudbanker_sar_eco (block, ihp-sg13g2); logs in build/signoff/mudbanker_sar_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
           note: the design has 26032 of the 62000 cells planned
   PASS  structure    7 of 7 items passed, 78 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 18
   PASS  placement    3 of 3 items passed, 142 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  crossings    6 of 6 items passed, 215 s
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/fab_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  bench        13 of 13 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 341 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  electrical   19 of 19 items passed, 342 s
   PASS  corners      12 of 12 items passed, 356 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 356 s
   PASS  frozen       7 of 7 items passed, 417 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  exceptions   3 of 3 items passed, 764 s
   PASS  constrained  19 of 19 items passed, 765 s
           note: timed by set_max_delay alone, with no port budget: fab_rst_n, line_rst_n
   PASS  clocks       16 of 16 items passed, 765 s
   PASS  sdc          21 of 21 items passed, 766 s
   PASS  routing      6 of 6 items passed, 1003 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 1211 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       15 of 15 items passed, 1308 s
   PASS  rtl          6 of 6 items passed, 1735 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      18 of 18 items passed, 1803 s
   PASS  ir           2 of 2 items passed, 1835 s
           note: static, with ideal supplies: VDD at the 181 points of power.sources; VSS at the 197 points of power.sources
   PASS  lvs          12 of 12 items passed, 1892 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 2310 s
           note: survivor 1 (all): build/eco/rtl/ptr_generator.sv:585: bit 0 of a constant inverted in 'if (2'(i) == side_store) begin', in the logic of u_ptr_generator.read_b_cell
           note: survivor 12 (all): build/eco/rtl/clock_gate.sv:9: u_egr_transposer.g_buffer[0].g_lane[0].u_lane_gate.clk inverted at pin CLK of u_ing_transposer.g_bank[1].g_column[3].u_gate.u_cell
           note: survivor 13 (all): build/eco/rtl/ing_cell_port.sv:58: bit 18 of the value after 'fo_tag <= skid_tag;' stuck at 0 in 'if (skid_valid) begin', in the logic of u_ing_cell_port.fo_tag (Yosys's $mux, pin B, bit 18 of 32)
           note: survivor 19 (all): build/eco/rtl/aligner_lane.sv:32: bit 1 of a constant inverted in 't + int'(start)', in the logic of u_ptr_generator.g_lane[1].u_lane.void_seen (Yosys's $add, pin A, bit 1 of 4)
           note: control: set aside by rule, without proof, and redrawn: 104. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 94 (control): build/eco/rtl/ing_transposer.sv:97: 'drain_bank == b[0]' inverted in '(drain_bank == b[0]) & (drain_index == 4'd15)', in the logic of u_ing_transposer.high_free
           note: survivor 95 (control): build/eco/rtl/ptr_generator.sv:783: u_ptr_generator.carry_valid stuck at 0 as the condition of 'if (carry_valid) begin', in the logic of u_ptr_generator.align_repeat
   PASS  drc          3 of 3 items passed, 3363 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_paths_at_rate=96 bench_ingress_fabric_pct=62.73 bench_egress_fabric_pct=62.73 synth_cells=27901 die_area_um2=4.1378e+06 core_area_um2=4.0483e+06 cell_area_um2=8.1105e+05 wire_length_um=3.9666e+06 power_mw=70.087 period_ns=8.333 setup_slack_ns=0.17631 hold_slack_ns=0.055671 timed_endpoints=36488 exceptions=14 excepted_endpoints=2768 max_delays_ns=48.333 eco_cells_changed=99
   SIGNOFF PASS mudbanker_sar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Not checked
-----------

Density rules of the DRC deck, the inside of the SRAMs (black boxes in DRC
and LVS), and glitch power. The own checks all passed on both revisions,
each bad-input test failing as it should.
