Mudbanker-SAR integration notes
===============================

Mudbanker-SAR is hardened flat as ``mudbanker_sar`` and placed on the chip as
one macro, eight times. This note collects what the chip team needs to place,
connect, time and test it. The ports, registers and the outcome where requests
meet are in the interface document, and the reasons behind the numbers are in
the plan.

Outline and pins
----------------

The block is a 1.5:1 rectangle sized for 48% starting utilization. At RTL
freeze the synthesized cells took 592,140 um2 and the ten SRAMs 1,347,870 um2,
which gave a die of 2487.84 x 1663.20 um. This outline is fixed and both
revisions have it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``tbi_*``, ``tbo_*``, ``line_clk``, ``line_rst_n``
   * - east
     - ``fi_*``, ``fo_*``
   * - north
     - ``ahb_*``, ``scan_*``, ``test_mode``, ``fab_clk``, ``fab_rst_n``

Signal pins are on Metal2 and Metal3. The block uses Metal1 to Metal5 for
its signals and TopMetal1 for its supply straps. TopMetal2 above the block
belongs to the chip.

Monitor keep-out
----------------

The chip's process and temperature monitor sits in a keep-out of about 6% of
the outline, in the middle of the south edge (x 887.04 to 1600.80 um, y 0 to
366.66 um). It holds no cells or macros of the block, and only
Metal5 wires of the block cross it. TopMetal1 straps stop at its edge.

ECO opening
-----------

The area between ``u_pg_state``, the lower store row and the output row
buffers (x 456.48 to 891.84 um, y 639.35 to 1024.38 um) holds the egress
transposer and part of the pointer generator, and carries the aligned bus
west. It is kept below 50% cell density, with clock leaves of at most six
sinks, and holds one spare group. The ECO revision changes nothing there,
since its logic lands in the store channel.

Spare cells
-----------

From release 1.1 the base layout carries spare cells and tie cells in its
base layers (985 and 253 in run ``closure-1-4``), so that a change can be made by metal and via masks
alone. The layout picture in the README shows them highlighted. A group is
two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``,
``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_antennanp`` and
``sg13g2_sdfrbp_1``, and three ``sg13g2_tielo``. Every logic input is tied
low, outputs and the diode's pin are open, and spares in a row stand two
sites apart.

.. list-table:: Spares by place and type (without their ties)
   :header-rows: 1

   * - Place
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
   * - grid: 56 groups, one in each 207 x 208 um cell of a 12 x 8 grid
       whose rows cover a quarter of it, and one only in the ECO opening
     - 112
     - 112
     - 112
     - 56
     - 56
     - 56
     - 56
     - 56
     - 56
     - 56
   * - 33 measured regions in the store channel (x 1080 to 1650 um, y 620
       to 800 um), by the east end of the lower store row (x 1700 to 2070 um,
       y 300 to 530 um) and north of the upper store row (x 790 to 1470 um,
       y 950 to 1430 um)
     - 70
     - 54
     - 36
     - 53
     - 34
     - 0
     - 4
     - 6
     - 0
     - 2
   * - beside the line writer and the line reader (``line_clk``)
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

The spare stage lists each spare with its master and place in
``reports/4_spares.txt`` of the base flow. Spare flops are working scan flops
in the chains, on ungated leaves of ``fab_clk`` (four on ``line_clk``) and on
their clock's synchronized reset, so a change that uses one needs only its
data input and its loads. The ECO revision uses the spares listed in its
step's ``reports/eco_spares.txt``. The base's drivers of the 80 nets that the
change reads in one choice of spares or another are sized for it and held
``dont_touch`` in the flow (Mudbanker-SAR plan, section Spare cells), which a
later change that reads other nets does not get.

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix goes in as a patch to the RTL in ``eco/rtl.patch`` (with its
bench in ``eco/bench.patch``), and ``make eco-revision`` carries it out on the
base layout by metal alone (Mudbanker-SAR plan, section ECO flow). The step
synthesizes the changed RTL, finds the edit against the routed netlist, maps
the new logic onto the spare types for speed against the base layout's times, chooses
the spares by a timing estimate (spare ``buf_4`` cells split nets over the
fanout limit and take long late wires), and routes only the nets whose pins
changed, each keeping the base wires that still join its pins. New wires
stay below Metal5, so they go round the SRAMs. The step's
``reports/eco_assign.txt`` gives the choice with the estimate's worst ends.
``make eco-signoff`` then runs the own checks,
which include the frozen macros and supply wiring and the wiring of every
other net, and sign-off with its frozen table of the base layers. ``make
handoff`` writes both revisions' views and the mask list.

Sign-off's frozen figures count a spare tie as removed once the change has
reused every gate on its net, since the tie's output net goes and the cell
keeps no connected signal pin. Such ties stay placed, and the base-layers
item compares the same cells in the same places.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). TopMetal2 belongs to the chip: the plan takes the chip's TopMetal2
straps as running every 200 um, and the block's sign-off feeds the grid at the
crossings of those straps with the block's TopMetal1. The chip must drop its
TopMetal2 to TopMetal1 vias at those crossings. The static IR drop limit is 2%
per rail, and it is shared between the chip's grid and the block's, since the
drops add. The block takes 1% per rail, from the feed points to its cells,
and the chip's grid must keep its own drop down to the feed points within the
other 1%.

The chip's TopMetal2 straps are assumed to run east to west every 200 um for
each rail, ``VDD`` at 100, 300, 500 um and so on from the die's south edge and
``VSS`` at 200, 400, 600 um, each crossing the block's TopMetal1 straps of its
own net. The TopMetal1 straps run north to south, ``VDD`` at x = 110.08 um
plus multiples of 100 um and ``VSS`` at x = 60.08 um plus multiples of
100 um, with short straps near the west edge, and none of them crosses the
monitor keep-out. That gives 181 feed points on ``VDD`` and 197 on ``VSS``
(``make feed-points`` lists them). A chip grid at another pitch or phase
moves the points, and the drop must then be judged again.

.. list-table::
   :header-rows: 1

   * - Figure (run ``closure``)
     - Base revision
     - ECO revision
   * - power on the workload, typical corner
     - 70.06 mW (SRAMs 33.18 mW)
     - 70.09 mW (SRAMs 33.18 mW)
   * - static drop on ``VDD`` from the feed points
     - 0.186% (2.23 mV)
     - 0.186% (2.23 mV)
   * - static drop on ``VSS`` from the feed points
     - 0.102% (1.22 mV)
     - 0.102% (1.22 mV)

These are estimates where the SRAMs come in. The power of the SRAMs comes
from their Liberty tables at the typical corner, and the drop analysis sees
them by their supply pins only, so the drop inside a macro is not part of the
figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``fab_clk``
     - 8.333 ns (120 MHz)
     - asynchronous to ``line_clk``
   * - ``line_clk``
     - 12.86 ns (77.76 MHz)
     - asynchronous to ``fab_clk``

Both clocks are balanced inside the block. The chip's clock tree must
balance each clock port of the block against its own sinks with the
insertion delay below. The figures are the
mean clock arrival at the port registers, as sign-off measures it on the
extracted base layout (run ``closure``), and the spread is the largest
distance of a port register from that mean. The ECO revision's tree is the
base tree with one flop added.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Spread at the port registers
   * - ``fab_clk``
     - slow
     - 2.146 ns
     - 0.100 ns (443 registers)
   * - ``fab_clk``
     - typical
     - 1.360 ns
     - 0.062 ns
   * - ``fab_clk``
     - fast
     - 0.915 ns
     - 0.051 ns
   * - ``line_clk``
     - slow
     - 1.057 ns
     - 0.032 ns (131 registers)
   * - ``line_clk``
     - typical
     - 0.681 ns
     - 0.021 ns
   * - ``line_clk``
     - fast
     - 0.468 ns
     - 0.016 ns

Over all 8,059 ``fab_clk`` register clock pins the arrival spreads from
1.910 to 2.144 ns at the slow corner on the flow's own extraction (the
project's clock check), and the SRAM clock pins are taken earlier on
purpose. In scan shift both clock ports run at 25 MHz. The resets are active low and asserted asynchronously, each
released through a synchronizer on its own clock. Either reset may be applied
alone, and a pulse of any width counts: the other side catches it at once
and holds its counts and ports until both are out of reset. The catch reaches
the held logic through a two-stage synchronizer, so ``fi_ready`` falls at the
third ``fab_clk`` edge after ``line_rst_n`` falls, and the egress ports turn
to all-ones at the fifth ``line_clk`` edge after ``fab_rst_n`` falls. The
ports sample inputs from the third edge of their clock after the reset input
rises, and a registered ready rises at that edge. The other side lets go two
edges later, so after a line reset alone ``fi_ready`` rises at the fifth
``fab_clk`` edge (Mudbanker-SAR interface, section Reset release).

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, with
an ``sg13g2_buf_4`` driving every input and a 20 fF load on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``tbi_*``, ``tbo_*``
     - ``line_clk``
     - 5.1 ns
   * - ``fi_*``, ``fo_*``
     - ``fab_clk``
     - 4.4 ns
   * - ``ahb_*``, ``scan_*``, ``test_mode`` (functional mode)
     - ``fab_clk``
     - 4.2 ns
   * - every port in scan shift
     - the 40 ns scan clock
     - 10 ns

Every output leaves a register. Every input reaches a register through at most
the AHB address decode. The constraints of both modes are in
``constraints/`` (``func.sdc`` and ``func_scan.sdc`` for the functional mode,
``shift.sdc`` for scan shift, and ``crossings.sdc``, read by both, with a
written reason for each bound between the clocks).

Test
----

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, each within 10%
of the others in length. ``scan_en`` and ``test_mode`` are 1 in shift.
``test_mode`` passes the reset ports straight to the flops, so the tester
controls the resets. It also passes each reset straight to the other
domain's hold synchronizer, so there a reset pulse shorter than a clock
period is not caught, and the resets must be held for whole clock periods. Chain 0 holds the line-clock flops and continues into
fabric flops through one lockup latch. The SRAMs are disabled while
``scan_en`` is 1 and their BIST ports are tied off inside the block. In
functional mode ``scan_en`` and ``test_mode`` must be held at 0.

Hand-off views
--------------

``make handoff`` builds both revisions from the committed files and copies
what the chip needs into ``build/handoff/base`` and ``build/handoff/eco``. A
layout is built only where it is missing or its inputs have changed, and the
views are written again only when their stage, scripts or settings change.
Each folder holds the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mudbanker_sar.gds``
     - merged layout, each cell and macro from the kit's own GDS
   * - ``mudbanker_sar.lef``
     - abstract, every layer in use blocked over the die
   * - ``mudbanker_sar.v``
     - final netlist
   * - ``mudbanker_sar.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing model of each corner
   * - ``mudbanker_sar.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of the routed wires at each corner
   * - ``mudbanker_sar.func.sdc``, ``mudbanker_sar.shift.sdc``
     - constraints of the functional mode (with the scan constraints) and of
       scan shift

``build/handoff/MANIFEST.tsv`` lists the revision, the commit, the name, the
size and the SHA-256 of every file, and is written by
``scripts/handoff_manifest.py``. The mask list below is listed with the
revision ``both``. In the clone of run ``closure``, ``make
handoff`` after ``make signoff`` built nothing again and wrote the 22 files
of both revisions. In a fresh clone of the release commit, ``make handoff``
alone rebuilt both layouts and wrote the same files in under six minutes on
eight processors (run ``handoff-clean``): both routed DEFs and every view
equal to those of run ``closure``, the GDS files aside. The commit carries ``-dirty`` when the
working tree had changes. The GDS holds the time it was written, so its hash
changes with every merge even when the layout does not.

Mask list
~~~~~~~~~

The ECO revision is meant to reuse the base revision's masks below Metal1, so
``make handoff`` also compares the two GDS files layer by layer (``make
mask-list``) and writes ``build/handoff/mask_list.tsv``. Each row gives a
layer under the name that the kit's layer table uses (``Activ.drawing``,
``Metal2.pin`` and so on), its GDS number and datatype, its group, whether it
is equal or differs, and the difference as an area in um2 with its polygon
and text counts. The head of the file gives the state of Metal5, TopVia1 and
TopMetal1.

.. list-table::
   :header-rows: 1

   * - Group
     - Layers
     - When they differ
   * - front end
     - every layer that is not a metal or via layer: wells, active, poly,
       implants, contacts, and the marker layers such as ``prBoundary``
     - the target fails
   * - watched
     - Metal5, TopVia1 and TopMetal1
     - a warning is printed, and the target passes
   * - metal
     - Metal1 to Metal4, Via1 to Via4, TopVia2 and TopMetal2
     - listed

A layer that the kit's table does not name is put in the front-end group.
The comparison matches the two files' cells and the top cell's instances and
shapes first, and flattens only the areas where they do not match, so it
gives the result of a full XOR in about 50 s for two equal files and 105 s
for the two current revisions on three processors. ``make
mask-list-selftest`` moves one Activ shape in one instance of a copy of the
base GDS and expects the failure.

For release 1.1 (both layouts of run ``closure-1-1d``, ``make handoff`` in
the same clone) every front-end layer is equal, as are TopVia1 and
TopMetal1. The masks that differ are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - Difference (um2)
     - Polygons
   * - Metal1
     - 97.5
     - 298
   * - Via1
     - 15.3
     - 433
   * - Metal2
     - 1073.8
     - 848
   * - Via2
     - 34.4
     - 962
   * - Metal3
     - 5418.3
     - 918
   * - Via3
     - 33.0
     - 915
   * - Metal4
     - 1561.3
     - 463
   * - Via4
     - 0.72
     - 20
   * - Metal5
     - 113.3
     - 10

The new wires stay below Metal5, and the nets that the change touches keep
the base wiring that still joins their pins. Metal5 still changes where the
two nets that the change cuts off lose their wiring and where a branch led
only to pins that left their net. Release 1.0's ECO revision, which added
and moved cells, differed in Activ, GatPoly, Cont, pSD and NWell as well.

Timing models and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing model is written in a session with its corner alone, because with
several corners loaded the fast model takes the slow clock-to-output delays.
The models are written from the functional constraints without the board's
driving cell, so that its delay is not counted into every input arc. The mode
SDCs keep the driving cell and the output load, as the block was signed off
with them. Their port budgets refer to one register clock pin near the mean
clock arrival of the routed tree at the slow corner, so they read as plain SDC.

The kit's extraction rules hold a single nominal model. Sign-off times the
slow corner with the extracted capacitance raised by 12% and the fast corner
with it lowered by 12%. The views write each corner's SPEF with its
capacitances already scaled and a plain unit (``*C_UNIT 1 PF``), so a reader
gets the corner's values whether or not it looks at the unit line.
Resistance is not scaled. The wires themselves are the same in the three
files, apart from rounding in the extraction, which reads the corner's
library. The views step stops when the extraction's file has no 1 PF unit
or holds a line that it does not know, because such a line could carry a
capacitance that would then go out unscaled.

.. list-table::
   :header-rows: 1

   * - Corner
     - Capacitance factor
     - Total capacitance (base revision)
     - Total resistance
   * - slow
     - 1.12
     - 659.10 pF
     - 2.422 MOhm
   * - typical
     - 1
     - 588.48 pF
     - 2.422 MOhm
   * - fast
     - 0.88
     - 517.86 pF
     - 2.422 MOhm

On the layout before the DR-28 fix, the spread moved the slow model's output
delays by 22 to 200 ps (73 ps on average) and the fast model's by -10 to -83
ps (-29 ps on average), against models written on nominal capacitance.

``make views`` and ``make eco-views`` write the same views into
``build/flow/views`` and ``build/eco/flow/views``, and ``make gds`` and
``make eco-gds`` the GDS into ``build/flow`` and ``build/eco/flow``.

ECO revision
------------

Both revisions are handed over, and the chip takes one of them. The ECO
revision forces path AIS after an elastic store underflow until the store has
refilled with three new cells, and sets ``STATUS`` bit 12 (``EGR_REFILL``).
From release 1.1 its layout is the base layout with the change made by metal
alone: the new logic and the new flop are spare cells of the base, rewired,
and only the nets whose pins changed are routed again, so the base layers,
the abstract and the pins are the same. Its GDS and views are in
``build/handoff/eco``, in the same form as the base revision's.

.. list-table:: What differs
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ``STATUS`` bit 12
     - reserved, reads 0
     - ``EGR_REFILL``, sticky, write 1 to clear
   * - ``PG_STATE`` bit 30
     - spare, reads as written
     - ``refill``, owned by the generator; AHB writes leave it alone
   * - egress store underflow
     - the last cell is repeated, once for each block short
     - path AIS, the read position moves to the write count, and the path
       recentres at three new cells
   * - ``EGR_UNDERFLOW_COUNT``
     - counts repeated path blocks
     - counts refills
   * - cells
     - the base layout's, with 939 spares and 241 ties (release 1.1), 985
       and 253 on the mended base
     - the same cells in the same places; in release 1.1, 132 spares rewired (124 logic cells with 22 ``buf_4``, the new flop, a constant, 6 diodes) and a spare tie; on the mended base 98 (94 logic cells with 8 ``buf_4``, the two new flops, 2 diodes)
   * - setup and hold slack (sign-off, run ``closure-1-1d`` of release 1.1,
       and ``closure-1-4`` for the mended base)
     - +0.626 ns and +0.080 ns (release 1.1); +0.164 ns and +0.059 ns
     - +0.101 ns and +0.080 ns (release 1.1); +0.092 ns and +0.059 ns

.. list-table:: What stays
   :header-rows: 1

   * - Item
     - Held by
   * - outline, pins and their order, ports
     - sign-off's frozen table
   * - base layers (wells, active, poly, implants, contacts), the same cells
       in the same places, fill too
     - sign-off's frozen table, and the mask list of ``make handoff``
   * - clock tree (each new flop is a spare flop already on a leaf of
       ``fab_clk``)
     - sign-off's frozen table, and the ECO step's clock-leaf check
   * - TopMetal1 straps
     - sign-off's frozen table
   * - macros, Metal1 rails and Metal5 straps
     - the project's frozen check (``make check-frozen``)
   * - wiring of every net outside the edit, clock nets first
     - the project's wiring check (``make check-wiring``)
   * - timing budgets, modes and scan chains (the spare flop was in its
       chain from the start)
     - the constraints and the layout check

The wiring check compares the ECO revision's routed DEF with the base
revision's, net by net, for every clock, signal and supply net that the ECO
step's list of edited nets (one name a line) leaves out: use, rule,
connections, and every segment, via and rectangle. Clock nets are those with
``USE CLOCK``, which the clock trees and the clock ports' nets carry, and they
are reported first. A difference, a net found in one file only, a listed
name found in neither and a DEF line that the check cannot read all fail it.
It takes about 22 s on the full layout. ``make check-wiring-selftest`` moves
one routed point of a clock net and of a signal net in copies of the base
DEF, with another net on the list, and expects both failures.

Software that reads ``PG_STATE`` bit 30 must take it as the ``refill`` flag
in the ECO revision, and must not expect to write it.
