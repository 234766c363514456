Release 1.1: whole run with the new logic mapped for speed
==========================================================

Run ``closure-1-1d`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=7-14
THREADS=8`` in a fresh clone of commit 66d6a1a with an empty HOME, beside
the lock. That commit maps the ECO's new logic onto the spare types for
speed (``runs/metal_eco.rst``, section New logic mapped for speed) and takes
the ECO revision's setup row off the pending list; the base flow is that of
run ``closure-1-1c``. The run rebuilt both revisions from the sources, ran
the own checks of each and sign-off on each, and took 140 minutes on eight
processors while run ``citest-1-1d`` used the other seven. Both revisions
signed off, and ``make`` ended with exit status 0.

Base revision
-------------

The base layout came out byte for byte as in run ``closure-1-1c`` (routed
DEF sha256 a4708581...), and so did every figure of its sign-off.

.. code-block:: text

   PASS  slack        39 of 39 items passed    setup +0.625943 ns, hold +0.080423 ns
   PASS  ir           2 of 2 items passed      0.179% on VDD (2.14 mV), 0.128% on VSS (1.53 mV)
   PASS  power        4 of 4 items passed      70.84 mW on the workload at the typical corner
   PASS  drc          3 of 3 items passed, 2803 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed as in ``closure-1-1c``, each with its bad-input test
failing as it must. The worst paths of the base are those listed in
``runs/closure_1_1c.rst``.

ECO revision
------------

The ECO step mapped the new logic for speed onto 124 spare gates (22 of them
``buf_4``), took ``spare_g404_sdfrbp_1_1`` for the new flop, a spare
inverter for a constant one, a spare tie for a constant zero and 6 spare
diodes, 132 spares in all (73 from the measured regions, the rest from the
grid's groups), and routed 277 nets clean in four rounds. The flow's own
extraction read +0.322 ns setup and +0.091 ns hold. The step's lists of
spares used and of nets routed again, cut off or taken out are kept as
``runs/eco_spares_1_1.txt`` and ``runs/eco_nets_1_1.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed      base layers, ports, pins, pin order, outline, clock tree
   PASS  equiv        6 of 6 items passed      against its synthesis
   PASS  rtl          6 of 6 items passed      against the RTL
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed    setup +0.101343 ns, hold +0.080423 ns
   PASS  lvs, drc (3043 s), routing, antenna, grid, ir (as the base), power (70.97 mW), gatesim, bench, mutants
   SIGNOFF PASS mudbanker_sar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of the ECO revision passed: layout, clocks, scan shift,
reset, the frozen macros and supplies, and the wiring (2,099 clock nets and
37,423 signal nets compared, all as in the base, the edited nets left out),
each with its bad-input test failing as it must.

Setup went from -0.332 ns on one endpoint (run ``closure-1-1c``) to +0.101
ns. Run ``eco-speed-map``, which built the ECO revision from the same
sources on the same base in a working tree, read +0.038 ns. The two runs
chose the same spares in their first two rounds and other spares from the
third round on, so their ECO layouts differ (DEF sha256 8157ad5a... here,
bb1e3462... there). Run again on the inputs of the last round with two
different hash seeds, the spare choice wrote the same file each time and
the same as ``eco-speed-map``; what made the third rounds part was not found
(README, Open items).

Worst paths of the ECO revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages, and what would be tried next
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.fetch_first`` to ``underflow_inc``
     - +0.101 ns
     - ``_31263_`` (``nor2_2``, onto which the edit moves loads) 0.61 ns on
       117 fF at a 0.76 ns slew, ``rebuffer91571`` (``buf_2``) 0.57 ns on
       104 fF, ``spare_g307_o21ai_1_4`` 0.43 ns. Next would be to add
       ``_31263_``'s net to the nets whose drivers the base sizes for the
       change.
   * - setup, func, ``fab_clk`` (second)
     - ``u_ptr_generator.align_offset[0]`` to ``write_j1_found``
     - +0.129 ns
     - ``_33597_`` (``nand2_2``) 0.69 ns on 86 fF, ``remap92069``
       (``a221oi_1``) 0.72 ns, ``spare_g308_nor2_2_3`` 0.57 ns on 64 fF;
       the new logic there now runs in four spares of two neighbouring
       groups north of the channel
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[24]``
     - +5.462 ns
     - unchanged
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.942 ns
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
differ, and Metal5 by 113.3 um2 in 10 polygons with Via4 in 20, as in run
``closure-1-1c``: the Metal5 wiring of the nets that the change cuts off and
of branches that led only to pins that left their net. The layer table is
in the integration notes, section Hand-off views.

.. code-block:: text

   MASKS compared 34 layers, 9 differ, flattened 24197.1 um2 in 56 areas, 79.2 s
   MASKS WARNING: Metal5.drawing changed
   MASKS PASS
   build/handoff/MANIFEST.tsv: 23 files, commit 66d6a1aab6c9-dirty

Continuous integration
----------------------

Run ``citest-1-1d``: ``.ci/run`` in a fresh clone of commit 66d6a1a with an
empty HOME passed in 14.9 minutes on seven processors while this run used
the other eight.
