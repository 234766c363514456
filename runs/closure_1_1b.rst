Release 1.1: second whole run, and the ECO revision rebuilt
===========================================================

Run ``closure-1-1b`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=8-14
THREADS=8`` in a fresh clone of commit b9c3f36 with an empty HOME, beside the
lock. It took 167 minutes for both revisions, with other runs on the other
processors. The base revision signed off again. The ECO revision, built with
the timing-driven spare choice, failed on one fanout. The ECO step was then
fixed in the working tree (runs ``eco-assign-10`` to ``-12`` in
``runs/metal_eco.rst``), and run ``closure-1-1b-eco2`` is ``make eco-signoff
SIGNOFF_FLAGS=--record`` in the same clone pulled to commit 9c9edc2, which
changes only the ECO step's scripts. It rebuilt the ECO revision from the
same base and ran its own checks and its whole sign-off.

Base revision
-------------

The routed DEF is byte for byte that of run ``closure-1-1`` (sha256
4d433ef8...), and so are its figures. Sign-off ended in SIGNOFF PASS with 29
checks passed and five not applicable, and every own check passed (layout
with the ECO opening at 49.6%, clock trees with leaves of at most six sinks,
spares, the parasitics' scaling and its bad-input test, scan shift through
8,412 flops and reset).

.. code-block:: text

   PASS  slack        39 of 39 items passed    setup +0.30615 ns, hold +0.05761 ns
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3914 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths of the base, with what would be tried next on each, are in
``runs/closure_1_1.rst``; they have not changed.

ECO revision of commit b9c3f36
------------------------------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fanout: 1 pins over; worst u_ptr_generator.carry_cells[1]$_DFFE_PP_/Q 9 (at most 8)
   OPEN  slack        38 of 39 items passed
         setup/func/slow: -1.0162 ns, u_ptr_generator.align_offset[3] to write_j1_found; 14 of 17558 endpoints miss
   SIGNOFF FAIL mudbanker_sar_eco (not signed off): 28 passed; failed: electrical; open: slack

The fanout came from names: the step gave its estimate the base pins of bus
nets under a spelling without escapes, so the estimate never saw the base
loads of ``carry_cells[1]`` and added four new ones to its five (design
review DR-58). Setup went from -5.268 ns in ``closure-1-1`` to -1.016 ns.

ECO revision of commit 9c9edc2
------------------------------

The step mapped the new logic onto 98 spare gates and split nets with 21
spare ``buf_4`` cells, took ``spare_g404_sdfrbp_1_1`` for the new flop, a
spare inverter for a constant one, a spare tie for a constant zero and 12
spare diodes, and routed 280 nets clean in four rounds with 39,524 held.
The step's ``reports/eco_spares.txt`` lists each spare used with its type,
place and nets, and ``reports/eco_nets.txt`` each net routed again, cut off
or taken out. Both are kept from this run as ``runs/eco_spares_1_1.txt``
and ``runs/eco_nets_1_1.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed      base layers, ports, pins, pin order, outline, clock tree
   PASS  equiv        6 of 6 items passed      against its synthesis
   PASS  rtl          6 of 6 items passed      against the RTL
   PASS  electrical   19 of 19 items passed
   PASS  lvs, drc, routing, antenna, grid, ir, power (70.87 mW), gatesim, bench, mutants
   OPEN  slack        38 of 39 items passed
         setup/func/slow: -1.0146 ns, u_ptr_generator.fetch_first to u_ptr_generator.carry_spare;
         22 of 17558 endpoints miss, by 8.667 ns in all
   SIGNOFF OPEN mudbanker_sar_eco (not signed off): 29 passed; open: slack

What would be tried next on the setup miss is in ``runs/metal_eco.rst``:
what is left is fixed drive against long wires, so a later base would carry
stronger spares near the generator's read path, or larger drivers on the
base nets that the change reads.

Worst paths of the ECO revision
-------------------------------

Sign-off's reports at the slow corner for setup and at the fast corner for
hold, clock buffers left out of the stage lists.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.fetch_first`` to ``carry_spare``
     - -1.015 ns
     - ``_31764_`` (base ``a22oi_1``, 115 fF with the new wires) 1.26 ns,
       ``spare_eco160_a21oi_1_7`` (88 fF) 0.98 ns,
       ``spare_g307_a21oi_1_10`` 0.48 ns
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[18]``
     - +5.457 ns
     - the SRAM's read 7.00 ns (unchanged)
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.930 ns
     - unchanged
   * - setup, shift, ``line_clk``
     - ``u_rbo1.rd_data[31]`` to ``scan_lockup``
     - +19.113 ns
     - unchanged
   * - hold, ``fab_clk``
     - ``u_ptr_generator.pb_data[113]`` to ``write_lane[1]`` (``SCD``),
       both modes
     - +0.052 ns
     - a scan hop behind the generator's bus gate
   * - hold, ``line_clk``
     - port ``tbi_data1[28]`` to ``u_ing_line_writer.data1[28]``
     - +0.076 ns
     - unchanged

The next four setup ends are ``write_j1_found`` (-0.866 ns),
``underflow_inc`` (-0.674 ns), ``write_j1_byte[0]`` (-0.591 ns) and
``carry_repeat`` (-0.571 ns), all in the generator. Hold at +0.052 ns is a
scan hop that a metal change cannot delay except by a longer wire, so it
would want hold margin in the base's routed repair.

Mask list
---------

``make handoff`` in the same clone after the run wrote 23 files with their
checksums in the manifest, and the mask list passed with a warning that
Metal5 changed. The manifest marks the commit as modified, because the run's
``--record`` had written ``runs/signoff.csv`` in the clone. Every layer
below Metal1 is equal, as are TopVia1 and TopMetal1. Metal1 to Metal4 and
Via1 to Via4 differ, and Metal5 by 153.1 um2 in 9 polygons (Via4 by 18
polygons), as in run ``eco-metal-keep``. The layer table is in the
integration notes, section Hand-off views.

Not run
-------

``signoff run --release`` on either revision, since the ECO revision does
not sign off and release 1.1 is not made. The base revision's sign-off was
not repeated at commit 9c9edc2, whose changes are to the ECO step alone.
