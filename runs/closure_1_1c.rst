Release 1.1: whole run on the base sized for the ECO
====================================================

Run ``closure-1-1c`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=7-14
THREADS=8`` in a fresh clone of commit f838041 with an empty HOME, beside
the lock. That commit sizes the base for the metal-only ECO (plan, section
Spare cells, and ``runs/metal_eco.rst``, section A base sized for the
change) and takes 0.24 fF/um of wire in the ECO step's estimate. The run
rebuilt both revisions from the sources, ran the own checks of each and
sign-off on each, and took 156 minutes on eight processors, with other runs on the rest of
the machine.

Base revision
-------------

The base signed off, with more setup and hold margin than the base of
release 1.1 before (runs ``closure-1-1`` and ``closure-1-1b``). Detailed
placement sized 32 drivers of the 49 nets that the change reads and held
49, and the routed repair sized 56 more cells and held 74. The cell area
grew by 1,199 um2 and the wire length by 2.4%.

.. code-block:: text

   PASS  slack        39 of 39 items passed    setup +0.62594 ns, hold +0.080423 ns
   PASS  ir           2 of 2 items passed      0.179% on VDD (2.14 mV), 0.128% on VSS (1.53 mV)
   PASS  power        4 of 4 items passed      70.84 mW on the workload at the typical corner
   PASS  drc          3 of 3 items passed, 3516 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-1-1b``
     - ``closure-1-1c``
   * - setup (func, slow)
     - +0.306 ns
     - +0.626 ns
   * - hold (fast)
     - +0.058 ns
     - +0.080 ns
   * - cell area
     - 832,991 um2
     - 834,190 um2
   * - wire length
     - 3,917,530 um
     - 4,009,850 um
   * - power
     - 70.73 mW
     - 70.84 mW

Every own check passed: the layout (utilization 53.9%, the ECO opening at
49.4%, chains of 1051 and 1052 flops), the clock trees (leaves of at most
six sinks, ``fab_clk`` skew 0.236 ns at slow), the spares, the parasitics'
scaling, scan shift through 8,412 flops and reset, each with its bad-input
test failing as it must. ``make global-route`` on this base leaves one
gcell edge two tracks over (vertical, Metal4, at x 2304 um, y 598 um),
where the row in ``signoff/pending`` stands; detailed routing closes with
no violation.

Worst paths of the base
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages, and what would be tried next
   * - setup, func, ``fab_clk``
     - ``u_es0.rd_data[24]`` to ``u_ptr_generator.write_count[2]``
     - +0.626 ns
     - the store's read register (0.64 ns on 121 fF), an ``inv_2`` of the
       repair on 116 fF (0.49 ns) and ``_33274_`` (``xnor2_1``, 0.58 ns).
       Nothing is needed here; a stronger read register would be next.
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[24]``
     - +5.462 ns
     - the SRAM's read; nothing to try
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.912 ns
     - unchanged
   * - setup, shift, ``line_clk``
     - ``u_rbo1.rd_data[31]`` to ``scan_lockup``
     - +19.112 ns
     - unchanged
   * - hold, ``fab_clk``, both modes
     - ``u_egr_transposer...g_lane[2].lane_bytes[44]`` to
       ``g_lane[6].lane_bytes[76]`` (``SCD``)
     - +0.080 ns
     - a scan hop between neighbouring flops behind two lane gates; a
       longer scan link or a hold margin in the routed repair
   * - hold, ``line_clk``
     - port ``tbi_data1[30]`` to ``u_ing_line_writer.data1[30]``
     - +0.082 ns
     - the port budget; nothing to try

ECO revision
------------

The ECO step mapped the new logic onto 115 spare gates (24 of them
``buf_4``), took ``spare_g404_sdfrbp_1_1`` for the new flop, a spare inverter
for a constant one, a spare tie for a constant zero and 7 spare diodes, 124
spares in all, and routed 281 nets clean in four rounds. Setup and hold read
exactly as in run ``eco-reads-3``, which built the same sources in the
working tree. The step's
lists of spares used and of nets routed again are kept as
``runs/eco_spares_1_1.txt`` and ``runs/eco_nets_1_1.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed      base layers, ports, pins, pin order, outline, clock tree
   PASS  equiv        6 of 6 items passed      against its synthesis
   PASS  electrical   19 of 19 items passed
   OPEN  slack        38 of 39 items passed
         setup/func/slow: -0.33222 ns, u_ptr_generator.align_offset[0] to write_j1_found;
         1 of 17558 endpoints miss, by 0.3322 ns in all
   PASS  lvs, drc, routing, antenna, grid, ir, power (70.98 mW), gatesim, rtl, bench, mutants
   SIGNOFF OPEN mudbanker_sar_eco (not signed off): 29 passed; open: slack

Every own check of the ECO revision passed: layout, clocks, scan shift,
reset, the frozen macros and supplies, and the wiring (2,099 clock and
37,425 signal nets as in the base, the 281 edited nets left out), each with
its bad-input test failing as it must.

Setup went from -1.015 ns on 22 endpoints (run ``closure-1-1b-eco2``) to
-0.332 ns on one. The path and its cause are in ``runs/metal_eco.rst``: the
new logic on it reads a late signal north of the store channel and two from
beside the lower store row, and its gates stand in the south, so the late
signal runs there and back through two spare buffers on 180 and 191 fF.

Worst paths of the ECO revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages, and what would be tried next
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.align_offset[0]`` to ``write_j1_found``
     - -0.332 ns
     - ``spare_g310_buf_4_7`` (180 fF) 0.42 ns, ``spare_g110_buf_4_7``
       (191 fF) 0.30 ns, ``_33590_`` (``nand2_2``, sized for the change)
       0.46 ns. A base placement that keeps together the cells that the
       change joins, so that its gates can stand by the late signal.
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[24]``
     - +5.462 ns
     - unchanged
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.964 ns
     - unchanged
   * - setup, shift, ``line_clk``
     - ``u_rbo1.rd_data[31]`` to ``scan_lockup``
     - +19.112 ns
     - unchanged
   * - hold, ``fab_clk``, both modes
     - ``u_egr_transposer...g_lane[2].lane_bytes[44]`` to
       ``g_lane[6].lane_bytes[76]`` (``SCD``)
     - +0.080 ns
     - as in the base
   * - hold, ``line_clk``
     - port ``tbi_data1[30]`` to ``u_ing_line_writer.data1[30]``
     - +0.082 ns
     - as in the base

Mask list
---------

``make handoff`` in the same clone after the run wrote 23 files with their
checksums in the manifest, which marks the commit as modified because the
run's ``--record`` had written ``runs/signoff.csv`` in the clone. The mask
list passed with a warning that Metal5 changed. Every layer below Metal1 is
equal, as are TopVia1 and TopMetal1. Metal1 to Metal4 and Via1 to Via4
differ, and Metal5 by 113.3 um2 in 10 polygons (153.1 um2 in 9 in run
``closure-1-1b-eco2``), with Via4 in 20 polygons. The layer table is in the
integration notes, section Hand-off views.

.. code-block:: text

   MASKS compared 34 layers, 9 differ, flattened 24122.4 um2 in 50 areas, 103.4 s
   MASKS WARNING: Metal5.drawing changed
   MASKS PASS
   build/handoff/MANIFEST.tsv: 23 files, commit f83804191c6a-dirty

Not run
-------

``signoff run --release`` on either revision, since the ECO revision does
not sign off and release 1.1 is not made.
