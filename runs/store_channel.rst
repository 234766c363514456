A wider store channel
=====================

Design review finding DR-19 traced the last overflow on the built tree to
the egress logic that does not fit where the plan puts it. The store channel
between ``u_es0``/``u_es1`` and ``u_es2``/``u_es3`` is 170 um, which leaves
about 90 um of rows between the 40 um pin halos. The generator, its four
lanes and the egress transposer take about 290,000 um2 of cells, so about a
third of the egress logic went to the strip east of the stores and south of
``u_es3``. We widened the channel by moving the upper store row north, so
that the lanes can sit along the channel beside the store pins, and judged
the result at global route before and after the clock tree. The lower row
cannot move south, because the monitor keep-out lies under it.

It did not clear the overflow. Every widened floorplan still leaves one to
nine gcell edges over on the built tree, and the best of them only trades
the baseline's two edges for one. The floorplan was left as it was.

What was changed
----------------

The upper row was placed a fixed distance north of the lower row (the
``after`` rule) in place of the plan's centred 170 um channel, from 250 to
380 um. The lower row, the keep-out, the halos, the outline (1.5:1 at 48%)
and the pin plan were not touched. Every run was built from the floorplan
onwards in a separate build folder. The baseline, rebuilt the same way, gave
exactly the figures of run ``clock-tree``. The layout check passed the
outline, macros, keep-out, pin sides and scan chains of every widened
floorplan, and only the ECO opening failed where the table shows it above
50%.

With the existing placement settings alone (run ``groute-channel-300``) the
lanes moved into the channel as intended, but the egress cell port and part
of the generator went south of ``u_es3``, east of the area that global
placement keeps empty, and 274 edges went over in the east strip. That area
was then kept empty to the east end of ``u_es3`` (a 340 um channel without
it still left 45 edges). The ECO opening, which the layout check holds below
50%, rose to 53% with the wider channel, so the cells there were padded by
three sites in place of two.

Placement then does what the finding asked for. In the 340 um run, cell area
by region after detailed placement, in um2:

.. list-table::
   :header-rows: 1

   * - Region
     - 170 um channel
     - 340 um channel
   * - store channel
     - 63,522
     - 185,711
   * - east strip beside the stores
     - 104,807
     - 89,189
   * - south of the lower store row
     - 80,626
     - 0
   * - ECO opening
     - 77,919
     - 78,674

The four lanes run along the channel at x 1500 to 2390 um. The ingress half
still fits: with the upper row at y 983 to 1203 um, the area north of it and
under ``u_pi_state`` is 253 um high in place of 423 um, and global placement
ends at the same overflow (0.098) with the same 8,599 fenced cells.

Results
-------

Overflow is given as gcell edges over capacity before the tree (stage 8) and
on the built tree (stage 10's global route). Setup is the slow corner's WNS
at stage 8 and after the tree. Hold after the tree was +0.10 ns in every run
that got there.

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - South area kept empty to
     - ECO padding (sites)
     - Overflow before / on tree
     - Setup (ns)
     - Wire on tree (m)
     - ECO opening
   * - 170 (baseline)
     - middle of ``u_es3``
     - 2
     - 1 / 2
     - +0.49 / +0.79
     - 4.95
     - 49.7%
   * - 300
     - middle of ``u_es3``
     - 2
     - 274 / none
     - +0.49 / none
     - none
     - 52.9%
   * - 250
     - end of ``u_es3``
     - 2
     - 168 / 218
     - +0.54 / +0.87
     - 5.21
     - 51.0%
   * - 300
     - end of ``u_es3``
     - 2
     - 6 / 9
     - +0.48 / +0.82
     - 4.77
     - 52.9%
   * - 300
     - core's east edge
     - 2
     - 14 / none
     - +0.55 / none
     - none
     - 51.1%
   * - 340
     - end of ``u_es3``
     - 2
     - 6 / 1
     - +0.59 / +0.76
     - 4.61
     - 53.2%
   * - 320
     - end of ``u_es3``
     - 3
     - 3 / 3
     - +0.57 / +0.85
     - 4.80
     - 48.6%
   * - 340
     - end of ``u_es3``
     - 3
     - 6 / 1
     - +0.57 / +0.86
     - 4.64
     - 49.9%
   * - 340
     - middle of ``u_es3``
     - 3
     - 45 / none
     - +0.59 / none
     - none
     - 49.0%
   * - 360
     - end of ``u_es3``
     - 3
     - 1 / 6
     - +0.57 / +0.83
     - 4.59
     - 49.5%
   * - 380
     - end of ``u_es3``
     - 3
     - 3 / none
     - +0.64 / none
     - none
     - 49.3%

Setup holds everywhere, and the wire on the tree falls by up to 7%, but the
overflow does not go away. It only moves. Before the wider channel it sat
at the north-east corner of ``u_es3``. With the lanes in the channel it also
appears at the TopMetal1 strap columns that cross the channel (x 1760, 1810,
1860 and 1910 um), where the strap's via stack leaves two to six vertical
tracks per gcell and the lanes' connections to both store rows have to pass.
The one edge left on the tree at 340 um is of that kind:

::

  comment: capacity:4 usage:5 congestion:1
  bbox = (1857.6000, 849.6000) - (1864.8000, 856.8000) on Layer -

The corner edges at x 2268 um come back before the tree in most runs, fed
by the egress cell port, which still lands in the strip east of ``u_es3``.
A 20 um step in the channel width changes the count on the tree between 1
and 6, so the best run is not a result we can rely on. Before the tree, every
widened floorplan except 360 um is worse than the baseline.

Open
----

The channel width alone does not settle DR-19. The next candidates are the
TopMetal1 strap columns inside the channel, now that logic sits there, and
the place of the egress cell port, which the pin plan ties to the channel's
east end. The tree stage also failed its SRAM lead check in three runs
(``u_es1`` at 0.045 ns, ``u_rbo0`` at 0.700 and 0.705 ns against 0.5 ns
within 0.2 ns), and stopped with a Tcl error in its SRAM feed loop in the
340 um run without the extended empty area. Neither was looked into, and
the runs marked "none" have no global route on the tree. No run went past
global routing, and nothing here went through sign-off.
