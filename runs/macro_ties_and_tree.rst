Macro ties, clock tree and the route after it
=============================================

The placement of run ``groute-rails`` left one Metal3 edge one track over at
the north-east corner of ``u_es3``, in the row of its easternmost pins. This
round cleared that edge, added the clock tree stage and scripted the routing
and GDS stages. Global routing on the built tree still leaves two edges over,
so detailed routing was not started.

Tie cells at the macro corners
------------------------------

The congestion report named 26 nets on the edge. Eight were read data of
``u_es3`` going to capture flops in the strip east of the macro, and one was
the tie net ``u_es3_tie_202``. The floorplan puts each tie cell in front of
its pin group, just outside the halo, but placement was free to move it.
Placement pulled the ties of the end groups round the halo into the strips
beside the macros. ``u_es3_tie_198`` to ``u_es3_tie_202`` moved 65 to 133 um
into the strip at that corner, and their nets then ran back along the pin
edge through the corner gcells. 66 of the 374 ties had moved more than 20 um.

The floorplan now places the ties as FIRM. Ties of neighbouring groups that
land on the same sites are set side by side, since a fixed cell can no
longer be pushed apart by the legalizer (the first try left 16 overlaps). The
corner edge is clear. The global route before the tree now leaves one
different edge, at the TopMetal1 strap column at x 860 um beside the
keep-out. Two of its three nets are ideal gated clocks of the egress
transposer with 136 sinks each, which the tree replaces.

::

  comment: capacity:2 usage:3 congestion:1
  bbox = (856.8000, 230.4000) - (864.0000, 237.6000) on Layer -

Clock tree stage
----------------

Stage 9 (``make clock-tree``) builds both trees from the detailed placement
with leaves of at most 6 sinks and a skew bound of 0.15 ns. The tree builder
treats an SRAM clock pin as one more leaf, so the SRAMs came out 0.02 ns
ahead of the registers on average. Each SRAM's pins on a clock are now taken
off their leaf and given a buffer of their own. It is fed from the tree net
whose arrival at the slow corner comes nearest to the register mean less
0.5 ns, and two rounds move that feed one level up or down. The stage then
reads the constraints again with the tree built, so the port budgets count
from the mean arrival, repairs setup and then hold with a 0.1 ns margin, and
legalizes. It fails when an SRAM lead is more than 0.2 ns off.

Arrivals are at the register clock pins (clock gates and SRAMs left out),
midway between early and late.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay (mean)
     - Register skew
     - SRAM lead (min to max)
   * - fab_clk
     - slow
     - 2.39 ns
     - 0.17 ns
     - 0.48 to 0.57 ns
   * - fab_clk
     - fast
     - 1.18 ns
     - 0.16 ns
     - 0.19 to 0.26 ns
   * - line_clk
     - slow
     - 1.29 ns
     - 0.03 ns
     - 0.65 ns
   * - line_clk
     - fast
     - 0.61 ns
     - 0.06 ns
     - 0.33 ns

The tree has 1,823 buffers on fab_clk (7,989 sinks, 11 to 14 levels) and 81
on line_clk (296 sinks, 6 levels), plus 14 SRAM feed buffers. The line clock
tree is shallow, so one level is a large step and its SRAMs lead by 0.65 ns.
After repair, setup is +0.79 ns at the slow corner and hold +0.10 ns at the
fast corner, on placement estimates. The design area grew from 2,105,992 to
2,144,149 um2.

Global route on the tree
------------------------

The routing stage (``make route``) reads the tree's checkpoint, routes
globally and stops if any edge is over. It leaves two:

::

  comment: capacity:32 usage:32 congestion:1
  bbox = (2268.0000, 655.2000) - (2275.2000, 662.4000) on Layer -
  comment: capacity:4 usage:5 congestion:1
  bbox = (756.0000, 619.2000) - (763.2000, 626.4000) on Layer -

The first is the same corner of ``u_es3``, one row up, inside the pin halo.
176 nets pass east across x 2275 um between the macro's top and the top of
its halo, and Metal5 carries 15 of them in every gcell row there, all it
has. 109 of them end in the strip east of the macro, below its top edge, and
48 in the generator logic south of the east half of ``u_es3``. Most are store
read data and the repair's buffers on them. The second edge lies in the TopMetal1 strap
column at x 760 um in the corridor east of ``u_rbo0``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Before the tree
     - On the tree
     - Kept
   * - ties fixed where the floorplan puts them
     - 1 edge (strap column, x 860)
     - 2 edges
     - yes
   * - area south of the lower store row kept empty to the east end of
       ``u_es3``
     - not read
     - 3,877 edges
     - no
   * - at most 4 cuts across each rail's via stack under a TopMetal1 strap
     - 2 edges (``u_es3`` corner)
     - 2 edges (``u_es3`` corner); the strap column edge cleared
     - no, the ECO opening rose to 50.0%
   * - tree stage without setup repair, on the placement of the via change
     - (as above)
     - 1 edge (``u_es3`` corner)
     - no, the repair takes setup from +0.19 ns (as it counts) to +0.79 ns, margin that routing needs

More congestion rounds and routing without timing left both edges in
place. Changing the layer adjustments moved the overflow between the rows at
the corner. The via change shows that the strap columns can be relieved
without a wider pitch, but it moved the placement and has not been through
the drop analysis.

What is open
------------

The corner of ``u_es3`` needs less traffic from the store channel into the
east strip and the area south of the macro's east half. After the tree those
two areas hold 9,514 cells, about a third of the design: 1,107 named
generator registers and 8,336 unnamed cells, most of them generator logic.
The plan puts the generator in the opening west of the stores. Moving it
there is a placement change that must also keep the opening below 50%.
Detailed routing, antenna repair, fill, the GDS merge and the sign-off run
have not been run. The stage scripts exist and stop at the global route. The
ECO opening measures 49.7% at placement and 53.5% after the tree, whose
buffers and hold cells land there too. The layout with fixed ties has not
been through the equivalence check, which the tie change does not touch, nor
has the tree's netlist.

.. image:: clock_tree.png
   :width: 640
