Release 1.1: whole run of both revisions
========================================

Run ``closure-1-1`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7
THREADS=8`` in a fresh clone of commit c0ed675 with an empty HOME, beside the
lock. It rebuilt the base layout with its spares and the metal-only ECO
revision from the sources, ran the own checks on both and the whole sign-off
of each. Two earlier whole runs stopped in the base: ``closure-1-1-first`` on
the ECO opening's density (50.1% with three spare groups there) and
``closure-1-1-second`` on sign-off's crossings check, which found chain 7
ending on a synchronizer's first stage (design review DR-52).

Base revision
-------------

The base revision ended in SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, rebuilt, levels, faults, and record, which wrote its 16
figures to ``runs/signoff.csv``). Every own check passed: layout (ECO
opening 49.6%, chains 1051 to 1052 flops), clock trees (leaves of at most six
sinks), spares in place, the parasitics' scaling with its bad-input test,
and the scan shift and reset simulations of the routed netlist with 8,415
flops. The base part took 73 minutes, 50 of them in the DRC decks.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed      8350 of 8350 registers
   PASS  slack        39 of 39 items passed    setup +0.30615 ns, hold +0.05761 ns
   PASS  ir           2 of 2 items passed      0.17375 % VDD, 0.11408 % VSS (at most 1)
   PASS  power        4 of 4 items passed      70.73 mW, workload, typical
   PASS  drc          3 of 3 items passed      862 KLayout rules
   PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of the base revision
--------------------------------

Sign-off's reports at the slow corner for setup and at the fast corner for
hold (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), clock buffers left
out of the stage lists.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.write_j1_byte[1]`` to ``u_pg_state.u_mem``
       (``A_DIN``), 28 logic stages
     - +0.306 ns
     - ``rebuffer87318`` (``inv_2``, 179 fF) 0.47 ns, the flop's clock to
       output 0.46 ns, ``load_slew85898`` (``buf_2``) 0.45 ns, ``_21377_``
       (``xor2_1``) 0.45 ns
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[18]``
     - +5.457 ns
     - the SRAM's read (``B_DOUT``) 7.00 ns
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.929 ns
     - the lockup latch 0.50 ns
   * - setup, shift, ``line_clk``
     - ``u_rbo1.rd_data[31]`` to ``scan_lockup``
     - +19.113 ns
     - the flop 0.35 ns
   * - hold, ``fab_clk``
     - ``u_egr_cell_port.write_count[64][2]`` to
       ``u_egr_cell_port.low_data[21]`` (``SCD``), both modes
     - +0.058 ns
     - the flop 0.16 ns; a scan hop between neighbours
   * - hold, ``line_clk``
     - port ``tbi_data1[28]`` to ``u_ing_line_writer.data1[28]``, both modes
     - +0.076 ns
     - the input buffer 0.07 ns

The worst setup path is no longer the generator's read path of release 1.0
(``align_side_store[0]`` to ``write_j1_byte[1]``, +0.401 ns there, with a
``nor2_1`` at a 0.91 ns slew taking 0.77 ns). The repairs' slew limit of
0.8 ns and the generator's extra margin took that stage out, and the worst
path now starts at ``write_j1_byte[1]`` and ends at the generator state
SRAM's data input. What would be tried next: the 179 fF net of
``rebuffer87318`` is a long wire from the generator to its state SRAM at
the west edge, so a buffer at the SRAM's side, or the generator's write
register placed nearer the SRAM. Hold at +0.058 ns is a scan hop between
two neighbouring flops, and would take a hold margin of 0.12 ns in the
routed repair. ``line_clk`` has 5.5 ns in hand.

ECO revision
------------

The ECO step mapped the new logic onto 97 spares and the new flop onto
``spare_g404_sdfrbp_1_1`` (a leaf of port ``fab_clk``, as synthesized), took
two spares for constants and four spare diodes, and routed 243 nets clean in
four rounds with every other net held. The ECO revision ended in SIGNOFF
FAIL with 28 checks passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed      base layers, ports, pins, pin order, outline, clock tree: 0 changes
   PASS  equiv        6 of 6 items passed      8351 of 8351 registers
   PASS  rtl          6 of 6 items passed      8350 of 8350 registers
   PASS  lvs, drc, routing, antenna, grid, ir, power (70.85 mW), gatesim, mutants (29 of 30, 19 of 20)
   FAIL  electrical   7 of 19 items passed
         fanout: 5 pins over; worst spare_eco180_inv_2_5/Y 10 (at most 8)
         slew: u_pg_state.u_mem/A_BM[30] 1.554 ns (at most 0.5952)
   OPEN  slack        38 of 39 items passed
         setup/func/slow: -5.268 ns, u_ptr_generator.align_offset[3] to u_ptr_generator.write_j1_found;
         120 of 17558 endpoints miss, by 113.2 ns in all
   SIGNOFF FAIL mudbanker_sar_eco (not signed off): 28 passed; failed: electrical; open: slack

Sign-off's frozen figures read 0 cells added, resized or moved and 260 nets
rerouted. They also read 10 cells removed although its base-layers item
found the same cells in the same places, and the DEFs hold the same 28,002
components at the same places. The difference is not explained yet; the
ties whose every load the change took, which keep their place with no
connection left, are the likely ones. The own checks passed but one: layout, clock
trees (leaves unchanged), frozen macros and supply wiring, scan shift through
8,412 flops and reset. The wiring check found every clock net and every
signal net outside the edit as in the base, but 17 nets that the change cut
off were missing from the step's list of edited nets. The step now lists
them (run ``eco-wiring``, where the check passes).

Worst paths of the ECO revision
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.align_offset[3]`` to ``write_j1_found``
     - -5.268 ns
     - ``spare_g310_a21oi_1_10`` 2.07 ns, ``spare_eco220_o21ai_1_4``
       1.42 ns, ``spare_g110_nand2_2_8`` 1.21 ns: spares of the grid and of
       the measured regions, hundreds of um apart
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[18]``
     - +5.457 ns
     - the SRAM's read 7.00 ns (unchanged)
   * - hold, ``fab_clk``
     - ``u_ptr_generator.pb_data[113]`` to ``write_lane[1]`` (``SCD``)
     - +0.054 ns
     - a scan hop behind the generator's bus gate
   * - hold, ``line_clk``
     - port ``tbi_data1[28]`` to ``u_ing_line_writer.data1[28]``
     - +0.076 ns
     - unchanged

The shift mode's setup paths are those of the base. What would be tried
next on the setup miss is in ``runs/metal_eco.rst``: resynthesize the
generator's whole fetch-to-carry cone onto the spares, so that the change
adds fewer levels; spare ``buf_4`` cells on the long new wires; and
regions that keep the cells of one chain side by side. The fanout misses
come from outputs of the new logic that drive routed nets of many loads,
which its synthesis sees as one load, and the slew miss from a spare that
drives the generator state SRAM's mask pin over a long wire. Both want the
loads at the logic's ends given to its synthesis, and a spare buffer where
a new wire is long.

Mask list
---------

``make mask-list`` in the same clone after the run: every layer below Metal1
equal, TopVia1 and TopMetal1 equal, Metal1 to Metal4 and Via1 to Via4
differ, and Metal5 differs by 2129 um2 in 135 polygons. With the new wires
held to Metal1 to Metal4 (run ``eco-metal4``) Metal5 still differs by 614
um2 in 26 polygons.

Not run
-------

``signoff run --release`` on either revision, since the ECO revision does
not sign off and release 1.1 is not made. ``make handoff`` was not run to
its manifest in the clean clone; its mask list was.
