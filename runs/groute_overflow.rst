Global route overflow at the stores
===================================

The first global route of the four-lane design (run ``groute-4lanes-d060``)
left 13,160 gcell edges over capacity, 8.69 m of wire, and a store channel
exit at 92% of its Metal3 tracks and 83% of its Metal5 tracks. Most of the
overflow was vertical, over ``u_es0`` and ``u_es1`` and in the mouth between
``u_rbi1`` and ``u_es0``. We found seven causes, fixed each in the flow and
judged each fix at global route. The runs are in the run table.

Scan chains across the die
--------------------------

The stitch sorts flops by band and then along the band, but the two sorts
were made in the wrong order. ``lsort`` is stable, so the last sort wins, and
the chains ran along x through every band. The scan links averaged 320 um,
about 3 m of mostly vertical wire. The long wires on the flops' outputs also
cost the functional paths about 2.6 ns at placement:

::

  fab_clk slow -2.07 u_es1.rd_data[10] -> u_ptr_generator.g_lane[2].u_lane.out_data[114]

With the band sorted last, a link averages 25 to 30 um. The wire fell to
4.7 m and the overflow to 530 edges (run ``groute-scan-order``). The layout
check now fails a layout whose links average more than a band (60 um). It
failed the old layout with 319.5 um.

Tie cells at the macros
-----------------------

Synthesis ties every constant macro input (the BIST pins, the unused write
port of each store, ``*_DLY``) to one net, and the repair then gave each of
the 2,076 pins a tie cell of its own, 224 of them in the row in front of each
store macro. The floorplan now gives each group of up to eight neighbouring
pins within 20 um one tie cell outside the halo, and marks its net
dont_touch, or the repair splits it again. That is 374 tie cells in place of
2,076, and the overflow went from 535 to 409 edges (runs
``groute-ties-split`` and ``groute-ties-kept``).

Egress logic north of the stores
--------------------------------

The placer put two of the four aligner lanes and much of the generator north
of ``u_es0``. Their store data and the 128-bit bus to the egress transposer
then had to pass the macros, which no vertical wire can cross, through the
166 um mouth between ``u_rbi1`` and ``u_es0``. 663 nets crossed there, where
about 550 tracks run north to south, and two gates on a late path took 3.5
and 2.8 ns to drive their wires round the store row:

::

   3.52    5.34 ^ _25249_/Y (sg13g2_a22oi_1)
   2.80    8.15 v _25250_/Y (sg13g2_inv_1)
  -2.01   slack (VIOLATED)

Global placement now fences the ingress units north of the lower ingress
row buffer (west) and the upper store row (east), as the Mudbanker-SAR plan
(section Floorplan) divides the die, and keeps every other cell out of that area. Unnamed cells go with the
half that most of their neighbours are in. Buffers that placement adds would
join no fence, so placement leaves the netlist alone and the repair at
detailed placement does the buffering. The overflow fell to 191 edges, and
setup at global route went from -2.50 to +0.09 ns (run ``groute-halves``).
Fencing the egress south instead spread it evenly over the whole south half
(301 edges).

The area south of the lower store row
-------------------------------------

With egress kept south, the lanes went below ``u_es2`` and ``u_es3``. That
area reaches the store channel only through the 14 um gap between the store
macros, along the passage over the keep-out, or through the strip east of
the stores. The remaining overflow lay in the gaps and the passage. Global
placement now keeps the area empty from the west end of the lower row to the
middle of ``u_es3``, so what lands further east is wired through the east
strip. The overflow fell to 18 edges (run ``groute-south-free``). A 30%
partial blockage there emptied the area instead and ended at 13,243 edges.

ECO opening
-----------

The layout check measured the ECO opening at 59% against the plan's 50%,
up from 53% before. A 45% partial blockage over it emptied it (0.1% of its
rows). Global placement now pads the cells that its first pass puts in the
opening by two sites on each side and goes on from there. Cells there are
about 7 um wide, so at the target density of 0.60 that leaves about 47% cell
area. The check read 49.2%, and the overflow fell to 6 edges (run
``groute-eco-pad``).

TopMetal1 straps beside the macros
----------------------------------

Each TopMetal1 strap joins every rail beneath it by stacked vias as wide as
the strap, which take the Metal2 and Metal4 tracks under it. The last
overflow lay at straps that ran in the gcells beside the store macros' west
and east edges, where routes turn into the store channel:

::

  Vertical capacity:4 congestion:2 bbox = (2282.4000, 633.6000)

Moving the first strap from 25 um to 50 um from the core's west edge puts
those straps over the macros or 30 um clear of their edges, with the same
pitch and count. One edge was left (run ``groute-tm1-offset``).

Metal1 rails
------------

The grid drew its Metal1 rails as wide as the tallest Metal1 shape of any
cell's supply pin, 2.02 um, where the rail itself is 0.44 um and the taller
shapes reach into the cell. Rails that wide cover half of Metal1, and in 74
of the 80 cells they overlap signal pins near the row edges, which would
have come out as shorts. With 0.44 um rails the router
has 63% more Metal1, 6% more Metal3 and 2% more Metal5. The last edge moved to
Metal3 at the same corner (run ``groute-rails``):

::

  comment: capacity:25 usage:26 congestion:1
  bbox = (2268.0000, 640.8000) - (2275.2000, 648.0000) on Layer -

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, on
ideal clocks. Placement figures are after repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``groute-4lanes-d060``
     - ``groute-rails``
   * - gcell edges over capacity
     - 13,160
     - 1
   * - wire at global route
     - 8.69 m
     - 4.78 m
   * - fab_clk setup at placement
     - -2.07 ns
     - +0.40 ns
   * - fab_clk setup at global route
     - -3.20 ns
     - +0.50 ns
   * - hold at placement
     - +0.10 ns
     - +0.10 ns
   * - store channel exit, Metal3 / Metal5
     - 92% / 83%
     - 30% / 29%
   * - ECO opening density
     - 53.3%
     - 49.2%
   * - scan link average
     - 319.5 um
     - 29.0 um
   * - tie cells at macro pins
     - 2,076
     - 374

The picture is the placed design of ``groute-rails``. Ingress fills the
north half evenly, since placement spreads a fenced group over its whole
area.

.. image:: groute_rails.png
   :width: 640

Open
----

One gcell edge at the north-east corner of ``u_es3``, in the row of its
easternmost pins, is one Metal3 track over, so stage 8 still fails and the
clock tree, routing, GDS and the sign-off run have not been started. More
rounds of the router, and routing without timing, left that corner as it
was. Pin-side halos carried past the macro ends moved the overflow into the
east strip (run ``groute-halo-corners``), and TopMetal1 straps of 2.2 um,
with 7% more Metal2 and Metal4, moved it to the foot of the gap between
``u_es2`` and ``u_es3`` (run ``groute-tm1-narrow``). Each variant leaves one
or two edges at the strip east of the stores or at the gaps, where the cells
south of the lower store row reach the channel.

The global route stage now also fails when the store channel exit goes above
60% of its tracks on any layer. It failed the ``groute-ties-kept`` layout on
Metal3 at 61.8%. The equivalence check passed on the scan-stitched netlist
with grouped ties. The new rails and strap offset have not been through the
IR drop check or the rule decks.
