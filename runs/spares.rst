Spare cells in the base layout
==============================

Release 1.1 keeps the function and gives the base layout spare cells, so that
the ECO revision can become a metal-only change. The new stage ``4_spares``
fixes them on legal sites after the power grid, and every later stage works
around them (Mudbanker-SAR plan, section Spare cells). Run ``spares`` built
the layout with ``make eco CPUS=0-4 THREADS=8`` from commit b8b7c8e, in about
7 minutes from the spare stage on. The spare stage itself takes 3 seconds.

.. image:: spares.png
   :width: 640

The picture is the routed layout of run ``spares`` (``make picture
PICTURE_STAGE=11_eco``), with the spares highlighted in cyan.

Where the spares are
--------------------

The ECO revision of release 1.0 put most of its cells in the store channel
beside the generator, at x 1270 to 1620 um and y 684 to 745 um, and not in
the ECO opening of the floorplan. A comparison of its routed DEF with the
base's showed that, with further cells at x 1722 to 2136 um along the same
channel, one below ``u_es3`` at (1976, 408), a few by the AHB registers at
x 1010 to 1118 um, y 1194 to 1323 um, and the new flop at (722, 1308). The
dense regions follow those places. The ECO opening gets three groups of the
grid.

.. list-table:: Spares by region and cell (run ``spares``)
   :header-rows: 1

   * - Region
     - inv_2
     - nand2_2
     - nor2_2
     - a21oi_1
     - o21ai_1
     - mux2_2
     - xor2_1
     - buf_4
     - antennanp
     - sdfrbp_1
     - tielo
     - all
   * - grid, 59 groups
     - 118
     - 118
     - 118
     - 59
     - 59
     - 59
     - 59
     - 59
     - 59
     - 59
     - 177
     - 944
   * - store channel, 11 clusters
     - 40
     - 30
     - 30
     - 20
     - 20
     - 6
     - 12
     - 6
     - 0
     - 0
     - 44
     - 208
   * - generator and egress cell port, 5 clusters
     - 20
     - 12
     - 12
     - 8
     - 8
     - 4
     - 6
     - 4
     - 0
     - 0
     - 20
     - 94
   * - AHB registers, 3 clusters
     - 8
     - 6
     - 6
     - 6
     - 6
     - 2
     - 2
     - 2
     - 0
     - 4
     - 12
     - 54
   * - line writer and line reader
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 2
     - 6
   * - all
     - 186
     - 166
     - 166
     - 93
     - 93
     - 71
     - 79
     - 71
     - 59
     - 67
     - 255
     - 1306

The 1,051 spares and 255 ties take 17,037 um2, 0.42% of the core. Two of the
generator region's clusters stand south of ``u_es3`` east of the emptied
strip (x 1934 and 2114 um, y 400 to 408 um), the other three in the channel.
The 67 spare flops lengthen the scan chains from 1043 or 1044 flops to 1052
or 1053, and the line chain holds 295 line flops with the four line spares.

The generator's read path
-------------------------

In release 1.0 the worst setup path at sign-off ran from
``u_ptr_generator.align_side_store[0]`` to ``write_j1_byte[1]``, and one
``sg13g2_nor2_1`` on it (``_30865_``) drove five loads at a 0.91 ns slew and
took 0.77 ns. The ECO revision lands on the generator's paths and a
metal-only change cannot resize, so the base must not leave such a stage
there and should carry more setup margin on those paths.

With the spares alone (run ``spares-only``) the path came out without that
stage, but 1,318 pins still read a slew above 0.8 ns on the flow's
extraction, 213 of them above 1.0 ns, since the library's limit is 2.5 ns.
The repairs now keep a slew limit of 0.8 ns at detailed placement and in the
routed stage, where the 12% slew margin makes it 0.7 ns. That left no pin
above 0.8 ns (run ``spares-slew``), but the generator's worst path stayed at
the routed repair's 0.6 ns aim. The routed repair therefore gives the
generator's 1,472 registers 0.3 ns more setup uncertainty (0.55 ns against
the clock's 0.25 ns), and the reports are written without it.

.. list-table:: Flow's report of ``11_eco`` (slow corner, extracted wires)
   :header-rows: 1

   * - Run
     - ``align_side_store[0]`` to ``write_j1_byte[1]``
     - its slowest gate
     - generator's worst path
     - worst setup
     - pins over 0.8 ns
     - sign-off setup / hold
   * - ``closure`` (release 1.0)
     - +0.67 ns
     - ``_30865_`` nor2_1, 0.71 ns
     - +0.67 ns
     - +0.67 ns
     - 1,193
     - +0.401 / +0.073 ns
   * - ``spares-only``
     - +0.734 ns
     - ``remap82741`` nor2_1, 0.386 ns at a 0.405 ns slew
     - +0.708 ns
     - +0.708 ns
     - 1,318
     - not run
   * - ``spares-slew``
     - +0.810 ns
     - ``remap87983`` a21oi_2, 0.357 ns at a 0.403 ns slew
     - +0.690 ns
     - +0.690 ns
     - 0
     - not run
   * - ``spares``
     - +0.998 ns
     - ``remap87983`` a21oi_2, 0.385 ns at a 0.391 ns slew
     - +0.971 ns
     - +0.880 ns
     - 0
     - +0.676 / +0.073 ns

The pins of ``closure`` were counted on its routed database and parasitics
in the same way. The worst setup path of ``spares`` in the flow is an SRAM read into its capture
register (``u_es1.rd_data[0]``). Cell area rose from 810,271 um2 in
``closure`` to 835,160 um2, of which 17,037 um2 are spares.

Sign-off
--------

``signoff run signoff/mudbanker_sar.toml --only
structure,electrical,slack,placement`` on the routed layout and its GDS
took 201 s and passed all four checks:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 199 s
   PASS  slack        39 of 39 items passed, 201 s
   figures: ... cell_area_um2=8.3516e+05 period_ns=8.333 setup_slack_ns=0.67567 hold_slack_ns=0.072852

So the open outputs, the open diode pins, the tied inputs and ties of eight
loads pass its structure and electrical checks without an entry.

.. list-table:: Sign-off's worst paths (run ``spares``)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.676 ns
     - ``u_es0.rd_data[14]`` to ``u_ptr_generator.write_count[3]``
   * - setup, shift, slow
     - +18.963 ns
     - ``u_rbo1.rd_data[30]`` to ``scan_lockup``
   * - hold, func, fast
     - +0.073 ns
     - ``u_egr_cell_port.write_count[64][3]`` to ``low_data[31]`` (scan data)
   * - hold, shift, fast
     - +0.073 ns
     - the same
   * - recovery, func, slow
     - +1.317 ns
     - ``u_fab_reset_sync.sync`` to ``spare_g009_sdfrbp_1_1``

Own checks
----------

.. list-table:: Run ``spares``, routed stage ``11_eco``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout``
     - pass: utilization 53.9%, keep-out 6.3%, ECO opening 49.3% (49.1% with
       the spares alone), chains of 1052 and 1053 flops, links of 29.2 um
   * - ``check-clocks``
     - pass: 1597 leaves of at most 6 sinks, ``fab_clk`` 1.981 ns and
       ``line_clk`` 1.023 ns at the slow corner
   * - ``check-spares``
     - pass: 1306 spares and ties in place with their masters
   * - ``netlist-scan``, ``netlist-reset``
     - pass: 8 chains, 8417 flops shifted; every control output known
   * - ``equiv``
     - pass on the scan-stitched netlist (12 s) and on the routed one (21 s)
   * - the three self-tests
     - each rejects its bad input
   * - routing
     - 0 violations, 0 antenna faults, 3 gcell edges over adjusted capacity
       on the tree (5 in ``closure``)

ECO revision
------------

The ECO revision of release 1.0 still adds cells. On the spare base its
sweep of unread cells first stopped at the first spare (``ODB-0362``, a
``dont_touch`` instance), so spares and ties are now left out of that sweep.
``make eco-revision`` then built the revision in 101 s with 89 cells added,
4 changed and 19 removed, and a clean router check, and ``check-spares``
found all 1306 spares and ties of the base in place there. Its GDS, own
checks and sign-off were not run.

Open
----

* Global route before the tree (``make global-route``) fails its gate with
  two gcell edges one track over capacity, at the south-east corner of
  ``u_es3`` and in the gap between ``u_es2`` and ``u_es3``. Release 1.0 left
  five there (run ``groute-final``), so the gate failed before as well.
* Only four checks of sign-off ran. Its equivalence, LVS, DRC, netlist
  simulations and the others did not run on this layout, so the open
  outputs and diode pins are not yet seen by LVS.
* The region counts are first estimates. They stay as they are until the
  metal-only ECO flow measures what it uses.
* The ECO opening stays at 49.3%, 0.7 points under its limit.
* ``make signoff`` was not run as a whole, so neither revision is signed off
  on this layout.
