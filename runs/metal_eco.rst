The ECO revision as a metal-only change
=======================================

From release 1.1 the ECO revision may change only metal and vias, so that the
base layers can be ordered before the change is approved (Mudbanker-SAR
plan, sections Spare cells and ECO flow). The runs below built the
metal-only flow on bases with spares and decided its form. All ran on eight
threads, with the flow's own extraction; sign-off figures are in the release
record.

First metal-only layout
-----------------------

Run ``eco-metal-first`` (scripts of commit a1bb7da, on the base of run
``spares``) mapped the 113 cells of new logic onto 109 spares and the new
flop onto a spare flop, and routed the 279 touched nets with the 37,982
others held. The router needed 611 s and still left four violations, all at
the pins of spares that stood abutted, or where a held wire crossed a spare's
output pin:

.. code-block:: text

   Metal Spacing  eco_spare_net_041_ / eco_spare_net_043_   Metal1 (1285.6, 690.0)
   Metal Spacing  eco_spare_net_015_ / eco_spare_net_068_   Metal1 (1764.7, 731.1)
   Short          _17220_ / net78077                        Metal2 (1110.1, 1196.4)
   Short          eco_spare_net_043_ / u_ptr_generator.align_late_byte\[10\]  Metal2 (1283.9, 685.7)

and five nets broke the antenna rule, among them the new flop's data input.
The step now works in rounds with the router held to a few iterations: a
violation at a spare's pins puts the spares near it on an avoid list, and a
gate that breaks the antenna rule gets the nearest free spare diode. Four
rounds routed it clean in 5.7 minutes (design review DR-47, DR-48). Setup then
read -3.69 ns. The spares stood a median 49 um and up to 340 um from where
their cells wanted to be, because the regions had been estimated from the
places of release 1.0's cells.

Spare choice and place
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Spares from their place (median, 90%, worst)
     - Setup (flow)
   * - ``eco-metal-first``
     - nearest spare cell by cell, estimated regions
     - 49, 188, 340 um
     - -3.69 ns
   * - ``eco-metal-sites``
     - measured regions (logic mapped for area), spares two sites apart,
       closest pair first
     - 34, 108, 238 um
     - -2.50 ns
   * - ``eco-metal-timed``
     - new logic synthesized against the base's times at its ends, on the
       same base
     - not recorded
     - -4.22 ns
   * - ``eco-metal-regions``
     - regions measured again from that mapping, base rebuilt
     - 32, 107, 169 um
     - -2.55 ns
   * - ``eco-metal-margin``
     - 1.2 ns more setup margin on the generator's registers and the
       stores' read ports in the base's routed repair
     - not recorded
     - -3.00 ns

Every such layout kept its wiring outside the edit and its base layers. The
worst path is the same in each: from ``u_ptr_generator.fetch_first`` through
the edit's terms on the fetch stage to ``carry_spare``, with six to seven
spare gates in it. In run ``eco-metal-regions``:

.. code-block:: text

   0.53   4.85 ^ _20222_/Y (sg13g2_a21oi_1)
   0.45   5.30 v spare_eco120_a21oi_1_3/Y (sg13g2_a21oi_1)
   0.96   6.26 ^ spare_eco182_a21oi_1_3/Y (sg13g2_a21oi_1)
   0.48   6.75 v spare_eco160_inv_2_9/Y (sg13g2_inv_2)
   ...
   0.41   8.15 v spare_eco160_a21oi_1_7/Y (sg13g2_a21oi_1)
   0.55   8.70 ^ spare_g307_inv_2_12/Y (sg13g2_inv_2)
   ...
   1.19  11.57 ^ _31263_/Y (sg13g2_nor2_2)
   0.94  12.52 v spare_eco140_a21oi_1_6/Y (sg13g2_a21oi_1)
  12.75   data arrival time, 9.75 required: -3.00 ns

The base had 1.3 ns on that path. Release 1.0 met the same change only by
resizing 60 cells after its edit had read -0.14 ns with its cells placed
beside their neighbours. Here the gates are the spare types (the weakest an
``a21oi_1``), on wires of 20 to 100 um between clusters, and 125 endpoints of
the generator and the stores' read addresses miss by up to 2.5 to 3.0 ns.
The repair with 1.2 ns more margin on those endpoints stopped 0.315 ns short
of its own target, and the ECO's mapping on the rebuilt base came out
different, so the margin bought nothing that the ECO kept.

What would be tried next: resynthesize the whole fetch-to-carry cone of the
generator onto the spare types with the edit, instead of only the new
logic between existing cells, so that the path carries fewer levels; place
spare ``buf_4`` cells on the longest new wires; and give the measured
regions the cells of the critical chain side by side.

Spares chosen by a timing estimate
----------------------------------
The closest-pair choice knows nothing of timing, so the weak spare gates
ended strung over hundreds of microns (in ``closure-1-1`` one chain of the
write path ran 600 um south and back). The choice is now made by an estimate
of the new logic's timing (``flow/eco_assign.py``, plan section ECO flow),
which each round of the ECO step runs on the free spares of that round. All
runs below are on the base of ``closure-1-1`` (the same 11_eco.def), with
the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Estimate (worst)
     - Setup (flow)
   * - ``eco-assign-4``
     - slow Liberty tables, 0.29 fF/um on a spanning tree, the base
       driver's extra delay, annealing, ``buf_4`` splits; mapping asked for
       1 ns more at its outputs
     - -1.65 ns
     - -0.590 ns
   * - ``eco-assign-5``
     - rise and fall apart, 0.2 fF/um (the flow read a median of
       0.16 fF/um on the new nets), each input's own required time in the
       base
     - +0.06 ns
     - -0.562 ns
   * - ``eco-assign-6``
     - base logic from outputs back to inputs (62 links), input pin swaps,
       ``buf_4`` on late long nets, cell-by-cell polish
     - -0.50 ns
     - -0.428 ns
   * - ``eco-margin-1``, ``eco-margin-2``
     - 1.0 and 2.0 ns more setup margin in the base's routed repair on the
       44 registers that ``eco-assign-6`` left below 0.6 ns
     - -0.63, -0.51 ns
     - not routed
   * - ``eco-assign-7``
     - four seeds, the best estimate kept
     - -0.71 ns
     - -2.438 ns
   * - ``eco-assign-8``
     - the estimate goes round SRAMs
     - -0.63 ns (second round)
     - -0.409 ns, one violation left

In ``eco-assign-4`` the worst paths did not enter the new logic at all: a
``sg13g2_nor2b_1`` of the base (``_33596_``) took 0.93 ns to drive new
wires to spares, and the base paths through it missed by 0.46 ns. The
estimate now takes the base's own required time at each input. In
``eco-assign-5`` the path from ``fetch_first`` to ``carry_spare`` passed the
new logic twice with 3.3 ns of base logic between, which the estimate only
saw once the base's times from outputs back to inputs joined it.

The base margin bought nothing. Those registers had 1.3 ns in the base, so
at 1.0 ns the repair had met its target already and left the paths as they
were, and at 2.0 ns it undid its rounds ("the wires are crowded") and left
the base slower at the new logic's inputs (``_11781_`` from 8.19 to
8.50 ns). The margin was taken out again and the base stays that of
``closure-1-1``.

In ``eco-assign-7`` the best seed placed three cells below ``u_es3`` for a
net above it. Below Metal5 the route had to go round the SRAM, 225 fF
against 82 fF estimated, and the base driver took 2.39 ns. The estimate now
adds the detour where an SRAM parts two pins.

Run ``eco-assign-8`` read -0.409 ns but ended with one violation after its
ten rounds: the router could not reach the base pin ``_39543_/A2`` of the
touched net ``u_ptr_generator.align_spare`` past the held wires ("Same
Net", Metal2), and each round only avoided one more spare nearby. Since
the route that keeps a touched net's base wires (below) no longer rebuilds
that branch, the two were joined for the next run.

Metal5 kept by the touched nets (attempt 3)
-------------------------------------------
With the new wires on Metal1 to Metal4 (attempt 2, run ``eco-metal4``)
Metal5 still differed by 614 um2 in 26 polygons, and Via4 in 59, because
every touched net was ripped up whole. Nine nets only gained loads, three
lost some, one changed driver and two were cut off.

In run ``eco-metal-keep`` (commit f9c5362, on the base of ``closure-1-1``,
four threads) each touched net keeps the base wires that still join its pins
(``flow/eco_keep.py``). Wire on or within 0.21 um of a pin that left the net
goes, with the branches that then lead nowhere, and the router only adds the
new connections. Metal5 stays among the route's layers so that the kept
wires stay, and Via4 is blocked everywhere but 320 nm round the design's own
cuts (``flow/free_area.py``), so the new wires stay below Metal5. The step
closed in three rounds, and sign-off's lvs, drc, routing, antenna and frozen
checks passed on it (the other groups were not run there).

.. list-table::
   :header-rows: 1

   * - Layer
     - Attempt 2 (um2, polygons)
     - Attempt 3 (um2, polygons)
   * - Metal4
     - 1783.8, 507
     - 1331.5, 453
   * - Via4
     - 2.13, 59
     - 0.65, 18
   * - Metal5
     - 614.0, 26
     - 153.1, 9
   * - TopVia1, TopMetal1
     - equal
     - equal

What still changes Metal5 is the wiring of the two nets that the change cuts
off (``net82283`` and ``net91807``, 665 um of Metal5 and 12 Via4 cuts,
about 133 of the 153 um2) and branches that led only to pins that left their
net (``_11710_``, ``_00782_``, ``_00722_``, ``_00783_``). Keeping those
pieces as unconnected metal was tried by hand: left whole they blocked other
nets from the old pins (18 violations), and cut at Metal4 the piece left
under a via broke the minimum-area rule. Other set-ups tried by hand also
failed: the old wires kept with only Metal1 to Metal4 (the router routed
those nets anew), per-net layer limits (new Via4 cuts onto Metal5), the old
wiring held as fixed wiring of the same net (a second full route beside it,
27 violations), only the Metal5 part held (46 violations, mostly minimum
area) and one blockage over the whole die (85,000 false violations). After
three attempts Metal5 stays on the mask list as an open item, with Metal1 to
Metal4 and Via1 to Via4; every layer below Metal1, TopVia1 and TopMetal1 are
equal.

Estimate against sign-off
-------------------------

Run ``eco-assign-9`` joined the timing-driven choice to the route that keeps
the touched nets' wiring. It routed clean and read -0.487 ns in the flow,
but sign-off's slack and electrical checks alone on it read -1.016 ns and a
fanout of 9 at ``u_ptr_generator.carry_cells[1]/Q`` (limit 8). Two faults in
the step explained most of the gap.

The estimate got the base pins of a net under its name without escapes
(``carry_cells[1]``), while the mapped cells and the base's times name it
with them (``carry_cells\[1\]``). Every bus net thus reached the estimate
without its base loads and driver: four loads where sign-off counted nine,
and no slower base driver. The base's times at the new logic's ends were
also read at the flow's own capacitance, which sign-off takes 1.12 times at
the slow corner, so the worst path read 0.5 ns better in the flow than at
sign-off. Both were fixed for ``eco-assign-10``. Its electrical check passed
and the estimate came to within 0.04 ns of sign-off on the worst path.

Then two weaknesses of the choice itself showed. In a later round the spares
that the router made the step avoid had left the earlier choice far from
its best (-1.35 ns on the estimate, against -0.51 ns when solved afresh on
the same files), so a later round now solves afresh beside four starts from
the earlier choice (``eco-assign-11``). And a new load on one input's base
driver slows the inputs behind it in the base, which the estimate did not
see: the path from ``align_offset[2]`` to ``write_j1_found`` read -0.55 ns
estimated and -1.31 ns at sign-off, with ``_30388_`` (``inv_1``) slowed to
0.69 ns by a new load upstream of input ``_14108_``. The step's times now
carry links from input to input through the base as well (219 links, from
62), in ``eco-assign-12``.

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate (worst)
     - Setup (flow)
     - Setup (sign-off)
     - Electrical
   * - ``eco-assign-9``
     - -0.32 ns
     - -0.487 ns
     - -1.016 ns, 14 endpoints
     - fanout 9 on a bus net
   * - ``eco-assign-10``
     - -1.35 ns
     - -0.924 ns
     - -1.308 ns, 19 endpoints
     - pass
   * - ``eco-assign-11``
     - -0.68 ns
     - -0.769 ns
     - -1.309 ns, 16 endpoints
     - pass
   * - ``eco-assign-12``
     - -0.60 ns
     - -0.556 ns
     - -1.015 ns, 22 endpoints
     - pass

The sign-off figures come from ``signoff run`` with only the slack and
electrical groups on each layout; the flow's are at its own capacitance. The
worst path of ``eco-assign-12`` runs from ``fetch_first`` to ``carry_spare``:
the base's ``_31764_`` (``a22oi_1``) drives 115 fF with the new wires and
takes 1.26 ns, and later a spare ``a21oi_1`` takes 0.98 ns on 88 fF to the
base gate before ``carry_spare``. The estimate took 64 fF for that wire. What
is left is fixed drive against long wires. The spares near the generator's
read path are the weak types of a group, and the base's own drivers there
are of size 1, so a later base would need stronger spares or larger drivers
on the nets that the change reads. The base layers are not released until a
metal-only ECO on that base signs off, so the next runs change the base.

A base sized for the change
---------------------------

First the estimate's wire was brought to sign-off's. On the ECO layout of
``closure-1-1b-eco2`` the 280 nets routed again read 0.23 to 0.26 fF/um of
spanning tree in each band of length up to 400 um (0.21 above) at sign-off's
slow corner, against the 0.2 that the estimate took, so it now takes 0.24.
On the same base (run ``eco-assign-13``) the estimate then read -1.23 ns and
sign-off -1.382 ns, so the estimate now saw what was left, and the choice of
spares alone could not win it.

The base was then sized for the change (plan, section Spare cells). The
drivers of the nets that the new logic reads take their family's cell
nearest drive 2 (4 for inverters and buffers) after the repairs at detailed
placement. In run ``eco-reads-1`` the sizing came before the repairs, and
the repairs sized 28 of the 31 back down to their own loads. In
``eco-reads-2`` it came after them, with each driver ``dont_touch``. That
left three endpoints, the worst a base path onto which the edit moves a
load: the pin ``remap92025/B`` goes from ``rebuffer88248`` to ``_10815_``,
which a size-1 ``nand2`` made by the repairs drives, behind an ``inv_1``
that the clock tree stage's repair made (0.44 ns on 84 fF).

.. code-block:: text

   2   76.4  0.399  0.653   2.882 v u_es2.rd_data[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   2   83.9  0.526  0.441   5.203 ^ rebuffer91392/Y (sg13g2_inv_1)
   2   13.5  0.232  0.326   5.530 v remap90302/Y (sg13g2_nand2_1)
   ...
   1   44.0  0.591  0.579   9.784 ^ _33274_/Y (sg13g2_xnor2_1)
                           10.113   data arrival time, 9.788 required: -0.324 ns

The list therefore names nets, not cells: the nets that the new logic reads
and those that the edit moves a load onto, by their synthesized names
(``flow/settings/eco_reads.tcl``, 49 nets). Their drivers are sized at
detailed placement, and again on the routed design before the routed
repair's first round, together with the cells that feed them (run
``eco-reads-3``).

.. list-table::
   :header-rows: 1

   * - Run
     - Base, sign-off (setup, hold)
     - Estimate (last round)
     - ECO setup, flow
     - ECO, sign-off (setup, hold)
   * - ``closure-1-1b-eco2``
     - +0.306, +0.058 ns
     - -0.60 ns
     - -0.556 ns
     - -1.015 ns (22 endpoints), +0.052 ns
   * - ``eco-assign-13``
     - the same base
     - -1.23 ns
     - -0.809 ns
     - -1.382 ns (16), +0.053 ns
   * - ``eco-reads-1``
     - not run
     - -0.67 ns
     - -0.092 ns
     - -0.403 ns (10), +0.037 ns
   * - ``eco-reads-2``
     - +0.541, +0.056 ns
     - -0.14 ns
     - +0.207 ns
     - -0.324 ns (3), +0.051 ns
   * - ``eco-reads-3``
     - +0.626, +0.080 ns
     - -0.41 ns
     - +0.101 ns
     - -0.332 ns (1), +0.080 ns
   * - ``eco-reads-4``
     - not run
     - -0.20 ns
     - -0.128 ns
     - -0.651 ns (15), +0.085 ns

The sign-off figures come from ``signoff run`` with only the slack and
electrical groups, on each revision's layout. The electrical group passed
on every one of them. The base's flow read +0.72, +0.65, +0.63 and
+0.63 ns of setup in the four runs, against +0.78 ns before.

In ``eco-reads-3`` the routed repair sized 56 cells and held 74, and the one
endpoint left is ``write_j1_found``, which the estimate also named as its
worst (-0.41 ns). The new logic there reads ``_14108_`` late from the north
side of the channel (y 690 um) and two early signals from the south, beside
the lower store row (y 310 to 410 um), and drives the generator's registers
on the north side again. The choice put two of its gates in the south, 418
and 188 um from where the mapping wanted them, and the late signal goes
there and back through two spare buffers on 180 and 191 fF:

.. code-block:: text

   3   70.7  0.375  0.464   7.854 v _33590_/Y (sg13g2_nand2_2)
   1  180.2  0.249  0.416   8.270 v spare_g310_buf_4_7/X (sg13g2_buf_4)
   1    4.0  0.099  0.210   8.479 ^ spare_g110_nor2_2_3/Y (sg13g2_nor2_2)
   1    8.0  0.123  0.133   8.613 v spare_g110_o21ai_1_4/Y (sg13g2_o21ai_1)
   1  191.1  0.258  0.297   8.909 v spare_g110_buf_4_7/X (sg13g2_buf_4)
   ...
   1    4.8  0.103  0.191  10.422 v _39537_/Y (sg13g2_o21ai_1)
                          10.422   data arrival time, 10.090 required: -0.332 ns

The spare regions were measured on the base of run ``eco-metal-timed``,
before the base was sized, and the mapping has changed since. Run
``eco-reads-4`` measured them again from the places that the cells of
``eco-reads-3`` wanted (27 regions, 199 spares, 18 of them ``buf_4``) and
rebuilt the base from the spare stage, with the same list of nets. The new
wire of the estimate fell from 44,783 to 29,218 um and its worst slack to
-0.20 ns, but sign-off read -0.651 ns on 15 endpoints. The rebuilt base
placed ``_30301_`` and its load ``_30302_`` beside the lower store row (y
390 um), and the new gate between them also reads ``align_spare``, 650 um
north, so the signal runs there and back through two spare buffers on 378
and 226 fF:

.. code-block:: text

   1   26.2  0.336  0.384   4.979 v _30301_/Y (sg13g2_nand2_1)
   1  378.0  0.491  0.469   5.448 v spare_g109_buf_4_7/X (sg13g2_buf_4)
   1    6.2  0.165  0.453   5.901 ^ spare_g306_nor2_2_3/Y (sg13g2_nor2_2)
   2  225.7  0.304  0.289   6.273 v spare_g306_buf_4_7/X (sg13g2_buf_4)
   3   10.2  0.144  0.298   6.571 ^ _30302_/Y (sg13g2_nor2_2)
   ...
                              slack at write_count[3]: -0.651 ns

The estimate took those wires at a fraction of what the router laid round
the store macros, which block Metal1 to Metal4, with Metal5 closed to new
wires. Measured regions follow the mapping, but the base's placement does
not know which of its cells the change will join, so each base can part them
anew. The regions of ``eco-reads-3`` therefore stay. What would be tried
next is a base placement that keeps together the cells that the change
joins, and an estimate that routes round the macros on Metal1 to Metal4.


Paths through what the change reads held inside the period
-----------------------------------------------------------

Ahead of ``_33590_`` the worst path of ``eco-reads-3`` ran through cells
that the repairs had left small, since the path met the base's own period:
``rebuffer91052`` (``sg13g2_buf_1``) took 0.54 ns on 80 fF and
``remap91635`` (``sg13g2_nand2_1``) 0.54 ns on 48 fF. Runs
``eco-margin-1`` and ``eco-margin-2`` held every path through the 49 nets
of ``flow/settings/eco_reads.tcl`` 0.5 and 1.0 ns inside the period while
the base's setup repairs ran (``set_max_delay -through`` on each net at
detailed placement, after the clock tree and in the routed repair, taken
off after each), and rebuilt the base from detailed placement on. Neither
was kept (working tree on commit 6a9527b; sign-off slack and electrical
groups alone; electrical passed on all four layouts):

.. list-table::
   :header-rows: 1

   * - Run
     - Base, sign-off (setup, hold)
     - Estimate (last round)
     - ECO, sign-off (setup, hold)
   * - ``eco-margin-1`` (0.5 ns)
     - +0.650, +0.023 ns
     - -0.42 ns
     - -0.621 ns (34 endpoints), +0.016 ns
   * - ``eco-margin-2`` (1.0 ns)
     - +0.196, +0.066 ns
     - -0.21 ns
     - -0.488 ns (1 endpoint), +0.066 ns

Each new base placed the cells that the change joins anew, and the worst
path moved with it. In ``eco-margin-1`` it ran from ``fetch_first`` to
``carry_spare`` through new logic in three places. In ``eco-margin-2`` it
ended at ``write_j1_found`` again, where ``spare_g309_a21oi_1_10`` drove
70 fF at a 0.92 ns slew (0.95 ns), which the estimate read 0.27 ns better.
In the second the routed repair ended short of its own target, which took
the base's setup from +0.626 to +0.196 ns, and the first thinned the base's
hold to +0.023 ns.

New logic mapped for speed
--------------------------

The new logic of the worst path of ``eco-reads-3`` is one product of five
inputs feeding a ``nand2``: with ``c`` = ``net89009``, ``e`` =
``_14114_``, ``a`` = ``net91417``, ``b`` = ``_14108_`` and ``d`` =
``_14115_`` its gates compute ``c & e & !a & !b & !d``. Synthesis had
mapped it as a chain (``nor2``, ``o21ai``, ``a21oi``, ``nand2``, ``inv``,
``nand2``) with ``_14108_`` at its far end, six gates from the output,
because its estimate of the logic met every end with its 1 ns wire margin
and balanced mapping stops there. The placement then parted that chain
across the store channel.

Run ``eco-speed-map`` mapped the same logic for speed, which goes on
shortening paths past the ends' times, on the unchanged base of
``closure-1-1c`` (only the ECO steps ran again). Timed alone against the
constraints of the new logic with 20 fF on each output, the path from
``_14108_`` went from six gates and +0.256 ns to four gates and +0.417 ns;
the logic grew from 105 to 116 cells. The spare choice's estimate came to
+0.12 ns in its first round, where it had read -0.41 ns. 124 logic spares
took the new logic (22 ``buf_4``, 29 ``inv_2``, 22 ``nand2_2``, 19
``a21oi_1``, 16 ``nor2_2``, 13 ``o21ai_1``, 3 ``xor2_1``).

.. code-block:: text

   run eco-speed-map, sign-off slack and electrical groups, ECO revision
   PASS  electrical   19 of 19 items passed
         setup/func/slow: +0.0384 ns, u_ptr_generator.fetch_first to
                          u_ptr_generator.underflow_inc
         hold: +0.080 ns
   (the slack group failed only on its pending row, under which nothing
   failed any more)

The worst path now runs through one spare (``spare_g307_o21ai_1_4``, 0.46
ns on 34 fF) into base logic, and ends through ``_31263_`` (``nor2_2``,
0.61 ns on 116 fF at a 0.75 ns slew) onto which the edit moves loads. The
next endpoints are ``u_es0.u_mem`` (+0.111 ns), ``carry_spare`` (+0.123
ns), ``u_es1.u_mem`` (+0.187 ns) and ``write_j1_byte[0]`` (+0.204 ns), all
from ``fetch_first`` or ``align_side_store[0]``. This mapping is in the
flow from commit 68b468a.
