Mudbanker-SAR design review
===========================

The plan was reviewed before design work from the requirements and the plan
alone. The review worked concrete cases through it (area and pin counts
against the floorplan, timing budgets across the clock boundary and the
corners, clock and power plans, and the design's own hazards) and kept only
faults that could be shown with a failing case. The plan was then fixed. One
more fault (DR-18) was found while the plan was turned into this
specification, and it is reviewed the same way, as are the faults found
while building the design and those of a second review of the plan.

Testbench runs are named by their plusarg (``+test=workload`` is
``workload``). Layout runs are recorded under ``runs/``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - A cell for path 37 writes its side byte at store address 421 on port A
       in the cycle in which the generator reads address 421 on port B. The
       macro has no conflict handling, so the justification, J1 and AIS bits
       read back undefined, and the kit's model hides this by returning the
       old word.
     - A side-word read that meets a write to the same word waits one cycle.
       The cell port announces its side writes a cycle ahead, and each store
       wrapper asserts that a read and a write never meet.
     - ``collision``, with the wrapper assertion live in every run
   * - DR-02
     - The generator wrote its state back at cycle 3, before the side bytes
       were captured. In cell 16 the read offset must advance 17 or 18
       positions, so every path slipped one byte a frame.
     - The generator pipeline has six stages and writes back at cycle 5.
     - ``justify`` and ``workload``, checked byte for byte at the egress
       receiver
   * - DR-03
     - At read offset 15 with an ingress positive justification in cell 16,
       one output block needs byte 15 of cell 15, the 14 data bytes of cell 16
       and byte 0 of cell 17. Two cells lose the last byte.
     - Each lane takes a 24-byte window, underflow is judged against 18
       stored positions, and each store SRAM is still read at most twice.
     - ``offset15``
   * - DR-04
     - A 49-state block pointer has no Gray code. The wrap from 48 to 0 flips
       two bits, so a sample could decode 63 or 15, and a reset or a moved
       frame marker cleared several bits at once.
     - Gray counts of completed blocks modulo 4 that only step by one, with
       the block number in header registers. Each reset is synchronized into
       the other domain and holds its counts.
     - frame wrap in every run, ``resets``, ``j0move``
   * - DR-05
     - With ``fo_ready`` low for more than about 100 cycles in a block
       period, the writer enters the slot still being read, and cells leave
       with mixed data and valid tags.
     - The reader drops the rest of a block when the writer is two blocks
       ahead and counts it. The interface document states the longest stall
       that loses nothing (80 cycles per block period).
     - ``stall_under`` (80 cycles), ``stall_over`` (130 cycles)
   * - DR-06
     - After ``fab_rst_n`` alone, path 7's write count is 0 while its read
       slot in ``u_pg_state`` is still 3, so the next cell overwrites an unread
       slot. Power-up and scan shift leave random pointers (241 of 1024 codes
       lie above 782).
     - After each fabric reset, defaults are written into both state SRAMs
       and the side words, with ``fi_ready``, ``fo_valid`` and AHB window
       accesses held off until done. SRAM enables are off while ``scan_en``
       is 1.
     - ``resets``, and the four-state simulation from reset
   * - DR-07
     - An AHB write to path 5 between the generator's read at cycle t and its
       write-back was overwritten from the old word.
     - Every writer masks its write to the fields it owns, and an AHB write to
       a path inside a pipeline waits until that path is written back.
     - ``ahb_inflight``
   * - DR-08
     - ``fi_tag[22:16]`` is 7 bits, and a cell for path 96, slot 0 landed at
       address 384, the side word of path 0.
     - Cells for paths 96 and above are accepted, discarded and counted.
     - ``paths96`` (paths 96 and 127)
   * - DR-09
     - With ``u_pg_state`` at the west end of the store channel, only about
       540 Metal5 tracks were left for 128 bits a lane plus control, 111% at
       four lanes.
     - ``u_pg_state`` moved against the west edge, the lanes merged into one
       128-bit bus inside the channel, and the opening sized for four lanes at
       60% of its tracks.
     - global route of the first placed design, with the congestion of the
       channel exit in its run record
   * - DR-10
     - Forcing all-ones on the aligner-to-transposer bus took one OR a bit,
       256 gates and 38 fanout buffers at two lanes, against 300 cells.
     - The base design already forces bytes through a 16-bit byte mask and
       forces H1 and H2 for path AIS. The ECO ORs its flag into that one
       condition, about 90 gates and five flops.
     - the ECO's own sign-off run, with the cells added and moved counted
   * - DR-18
     - Header words in the row buffers need a port cycle on the line side. A
       row has 87 payload columns with a write (or read) in every cycle, and
       row 3 has H1 and H2 in two of its three overhead columns and H3 in the
       third, so a header written at the end of a block has no cycle.
     - The block numbers travel in 6-bit header registers in the line domain,
       held for two block periods and read only after a synchronized Gray
       step (a qualified crossing).
     - frame wrap in every run, ``resets``, ``j0move``, and the crossings
       check of sign-off

Findings made while building the design
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - At four lanes the generator with its lanes and the egress transposer
       take about 290,000 um2 of cells, while the opening west of the stores
       that the plan gives them holds about 83,000 um2 at the 50% density
       that the ECO needs. Placement spreads them into the strip east of the
       stores and south of ``u_es3``, and global route on the built tree
       leaves two edges over at the store corners.
     - Partly closed. The floorplan stays as it is: wider store channels moved
       the overflow to other edges (runs/store_channel.rst). Global route on
       the tree still leaves two edges one track over their adjusted
       capacity, with free tracks beneath, and the detailed route closes them
       with no violation. The ECO opening is held at 49.1% by padding its
       cells by three sites. Moving the lanes into the channel is not done.
     - runs ``route-pad3`` and ``route-first`` (runs/first_route.rst)
   * - DR-20
     - A path whose cells land within a cycle or two of its generator visit
       reads a fill that jumps by a cell. At read offsets 13 to 15 no fill
       seemed to keep its low reading at 18 positions or more and its high
       reading within four cells.
     - Withdrawn. The low reading that failed was the two-cell one (17 at
       offset 15), which justification on block 16's reading allowed. With
       three cells past the read position the readings at offsets 13 to 15
       are 35/51, 34/50 and 33/49, all safe, and justification on the
       frame's lowest fill (DR-21) keeps the path there.
     - ``offset15``, and ``justify`` after DR-21

Second review
-------------

A second review read the plan and the requirements again and worked six
cases through them. Each held for the plan as it was written. Each was then
run on the design: where the design already handled it, the new check is
listed with the run that shows it, and where it failed, the fix follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - Justification judged the fill in block 16 alone. Where the ingress and
       egress frames are out of phase, a path's cell lands just before its
       visit in some blocks and just after it in others, so one frame's
       readings differ by a cell. A path reading 36 in block 16 reads 20 in
       block 6, and with thresholds of 20 and 52 on block 16 it could drift
       until block 6 underflowed. Run on the design: with an ingress
       increment every four frames, twenty paths underflowed at fill 17 in
       frame 27.
     - The generator keeps each path's lowest reading of the frame in
       ``PG_STATE`` bits 5:0 and justifies on it, below 24 and above 40
       (36 and 44 since DR-67).
       The same drift for 34 frames then kept the lowest reading at 23 or
       more, with no underflow.
     - ``justify`` (three paths justified on a reading taken before block
       16, checked against the model)
   * - DR-22
     - The line-side SRAM ports have no free cycle for block header words, so
       writing a header loses a payload word of eight paths.
     - Already fixed as DR-18: block numbers cross in held header registers,
       and no header is written into the row buffers.
     - ``workload`` and ``stall_under``: every 16-column block of every row
       reaches egress whole on all 96 paths
   * - DR-23
     - A cell for a full elastic store had no defined outcome, and the
       default connection tag of 0 sent all 96 unconfigured paths to egress
       path 0 after a reset.
     - The store's outcome was already specified and built (the cell is
       stored, ``fi_ready`` stays high, a fifth unread cell counts as an
       overflow and the path recentres). The default connection tag is now
       0x007F, egress path 127, so unconfigured cells are discarded.
     - ``store`` (two ingress paths on one egress path for ten blocks) and
       ``resets`` (cells with the default tag discarded and counted)
   * - DR-24
     - The ECO sets its flag on an underflow, but reading goes on below the
       centre, so a path that lost one cell at 24 positions alternates 8 and
       24 and stays in AIS for 32 frames or more.
     - Built in the ECO revision. The read position holds while the flag
       (``refill``) is set, and the path recentres at three cells as after
       an overflow.
     - ``eco_recentre`` in the ECO revision's bench, which also fails on the
       base RTL (a repeated cell, no refill and no ``EGR_REFILL``)
   * - DR-25
     - A line reset alone held the fabric ports, so a cell with its first
       beat taken could lose its second beat, and the far end would join
       halves of two cells.
     - Already handled by the design: a line reset stops new blocks, but the
       ingress transposer's filled banks drain through it. The interface now
       says so, and says that a beat with ``fi_last`` low starts a new cell.
     - ``resets`` (a line reset while a second beat waits), and the
       assertions on ``fo_`` in every run
   * - DR-26
     - An AHB-Lite slave cannot refuse an address phase. One taken in the two
       cycles in which the synchronized reset still held the slave was lost.
     - The address-phase registers and ``ahb_hreadyout`` have no reset. A
       transfer taken during the reset release waits in its data phase and
       is carried out once the slave leaves reset.
     - ``resets`` (a read and a write started at the first edge after
       ``fab_rst_n`` rises)

Found by the testbench
----------------------

These faults of the plan were found by runs of the testbench, not by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - A block 16 visit that justifies and also finds J1 ahead of H3 took
       the found offset as the pointer. The justification moves J1 of the
       new window by one position, so the path sent a new-data pointer one
       position off and needed a second one a frame later. In ``j0move``
       path 37 had no good SPE for four frames after the ingress J0 move.
     - The found offset takes the same step as the justification (782 up
       gives 0).
     - ``justify``, where five paths justify with a new J1 at byte 0, 2 or
       4 of block 16 (positive, negative, and 782 up to 0) and must send one
       NDF with the model's pointer. The model's self-check of the rule.
   * - DR-28
     - A sender that is reset between the two beats of a cell leaves a lone
       first beat. The egress port takes the next first beat as a new cell,
       as the interface says, but while the path's store is exactly full the
       lone beat is written into the slot being read and is not counted as
       an overflow.
     - Fixed. The port holds a first beat and writes a cell only once its
       second beat has come, so a lone first beat reaches no store. The
       interface says that it is dropped with no count. Before the fix the
       phase below failed: egress path 9 sent the lone beat with bytes 8 to
       15 of the oldest cell in block 17, where the model keeps that cell.
     - ``store``, last phase: a lone first beat into two exactly full
       stores, one read before its next cell (no count, the oldest cell
       sent whole) and one given a fifth cell (one overflow), checked
       against the model

   * - DR-36
     - From a random start (seed 3 of the simulator's random values),
       ``workload``, ``j0move`` and ``stall_under`` saw ``fo_valid`` high in
       the fabric reset at the first ``fab_clk`` edge. The bench set the
       reset low at time 0, which the simulation does not see as an edge, so
       flops whose synchronized reset started low kept their random value
       until the first clock edge. In silicon the clear is a level.
     - Not a design fault. The bench now releases both resets for a few
       edges with every port check off, then asserts them, and checks the
       ports from that assertion on (plan, section Verification).
     - all twelve runs from seeds 1 to 5 (run ``seeds``, 60 of 60), and
       the runs from sign-off's own starts in run ``closure``

Found while building the ECO revision
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-29
     - The ECO edit is found on the two synthesized netlists, but the layout
       repairs had rebuilt some synthesized cells into logic of their own
       (``remap`` cells), which reads the signals of the path AIS term
       directly. Carried out as it stood, the edit left that logic on the
       old term, and 37 generator registers' next states differed from the
       ECO synthesis (run ``eco-first``).
     - The ECO edit is found against the base revision's routed netlist, so
       it names the repairs' own cells and no rebuilt logic is unknown to
       it. The first fix gave the loads of such logic back to remade
       synthesized drivers; on the base rebuilt for DR-28 it remade 52
       synthesized cells, a cone that missed setup by 1.1 ns, and 445 cells
       once the depth limit was raised, so it was replaced.
     - sign-off's equivalence and RTL checks of the ECO revision
   * - DR-30
     - The edit grafts the refill terms onto the generator's fetch stage and
       path AIS term, 4 to 5 levels deeper than before, so the read plan to
       ``u_es3`` missed setup by 5.1 ns on the flow's extraction. A repair
       with buffering met it with 542 cells added, over the 300 that the ECO
       may add or move.
     - Setup is repaired on the extracted wires by sizing cells and swapping
       pins only. The only cells that the repair adds are the buffers that
       slew and fanout need (10 in run ``eco-revision``).
     - sign-off's slack and frozen checks and the cell goal of the ECO
       revision

Second review of the ECO revision
---------------------------------

A review by reading of the ECO rule (plan, section ECO revision) worked the
cases below through the plan and the interface. Each got a directed run or
an own check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-31
     - A path at read offset 15 loses cell c+2 and sets ``refill`` with byte
       15 of c and all of c+1 unread. The recentre at three cells started at
       c, and the first visit after it, with J1 tracking back on, could take
       a J1 from c+1 and send NDF for an SPE that lacks c+2.
     - Fixed in the ECO revision. The underflowed visit moves the read
       position to the write count with offset 0, so the refill counts and
       reads only cells written after the gap.
     - ``eco_offset15`` (a path at offset 15 loses one cell, one NDF with
       the model's pointer, no J1 from before the gap); ``eco_recentre``
       and ``eco_phase`` check the read position against the model
   * - DR-32
     - A clearing write to ``STATUS`` in the cycle in which an underflow
       sets bit 12 had no stated outcome, nor had bit 10 or
       ``EGR_UNDERFLOW_COUNT`` cleared as they step.
     - Already handled by the design: an event wins over a clear in the
       same cycle, and a count cleared as it steps reads the step. The
       interface now says so, for both revisions.
     - unit bench of ``ahb_regs`` (``make unit-benches``): each sticky bit
       and the count with the clear one cycle before, in and after the
       event, base and ECO sources; it fails on a copy where the clear wins
   * - DR-33
     - ``force_ais`` and ``refill`` share byte 3 of ``PG_STATE``, so a
       read-modify-write of ``force_ais`` across a visit that sets
       ``refill`` put it back to 0.
     - Fixed in the ECO revision: AHB writes leave bit 30 as it is, and the
       interface says so.
     - ``eco_wait16`` (bit 30 written 1 on a running path and 0 on a path
       in refill, and a stale read-modify-write of ``force_ais``, each with
       no effect)
   * - DR-34
     - The ECO's frozen table holds ports, pins, outline, clock tree and
       TopMetal1, but no check compared the macros or the Metal1 and Metal5
       grid with the base layout.
     - The project's frozen check compares every macro's master, place and
       orientation, and every supply shape on Metal1, Metal5 and TopMetal1
       with their vias, against the base layout.
     - ``make check-frozen`` in ``make eco-signoff``, and its bad-input test
       (a macro moved by 10 um, a Metal5 strap taken out)
   * - DR-35
     - A new flop put on the nearest leaf behind another clock gate would be
       clocked only while that gate is open.
     - Already handled: the ECO step takes only leaves of the flop's own
       clock source. It now traces the chosen leaf and the synthesized clock
       back to their gate or port, writes both, and stops where they differ.
     - ECO step's report ``eco_clock_leaves.txt`` (``sticky[4]`` of
       ``ahb_regs`` on a leaf of port ``fab_clk``, as synthesized); it
       stopped on a netlist copy with the flop behind a lane's gate

Review of release 1.1
---------------------

Release 1.1 gives the base layout spare cells and makes the ECO revision a
metal-only change (plan, sections Spare cells and ECO flow). A review by
reading of that plan and of release 1.0's files found the cases below.
Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-37
     - A spare ``sg13g2_sdfrbp_1`` with ``RESET_B`` tied low stays in
       reset, and with ``SCE`` tied like its other inputs it loads ``D`` in
       shift, so every chain shifts out zeros from its first spare on. The
       ECO's flop also needs the fabric reset.
     - ``SCE`` is on the ``scan_en`` net, ``RESET_B`` on the net through
       which the clock's reset synchronizer resets the ordinary flops, and
       only ``D`` is tied. The scan stitch takes spare flops into the chains
       by location, and the tree is built with them on it.
     - scan shift and four-state reset simulations of the routed netlist
       with the spares in the chains (``make netlist-scan netlist-reset``);
       sign-off's electrical check counts their loads against the fanout
       limit
   * - DR-38
     - Spares in the ECO opening on top of the logic would take it over 50%
       density.
     - Spares are fixed before global placement, so placement works around
       them. The change turned out to land in the store channel, not in the
       opening, which holds three groups of the grid.
     - the layout check's density of the opening (``make check-layout``)
   * - DR-39
     - One tie cell for a whole group drove 23 inputs against Liberty's
       fanout limit of 8.
     - A ``sg13g2_tielo`` for every eight inputs, beside its group.
     - ``make check-spares`` (ties within eight loads) and sign-off's
       electrical check
   * - DR-40
     - Fixed-size spares tens of um away cost a stage about 0.2 ns and more
       at the slow corner, and release 1.0 closed its ECO only by resizing
       60 cells.
     - The spares for the ECO's own gates stand in measured regions where
       its cells want to be, the new logic is synthesized against the base
       layout's times at its ends, and the routed repair gives the
       generator's registers and the stores' read ports 1.2 ns more setup
       margin. Not enough: see DR-51.
     - sign-off's slack check of the ECO revision
   * - DR-41
     - Detailed routing of an ECO also rips up neighbouring nets and clock
       trunks, and neither sign-off's clock-tree item nor the frozen check
       of macros and supplies would see it.
     - Only the nets whose pins changed are routed, with every other net
       held as special wiring, and the new wires are spliced into the edited
       design. An own check compares every net outside the edit with the
       base, clock nets first. The mask list compares the two GDS files
       layer by layer.
     - ``make check-wiring`` and its bad-input test (a moved point on one
       clock net and on one unlisted signal net); ``make mask-list`` and its
       bad-input test (one Activ shape moved)
   * - DR-42
     - ``signoff/pending`` quoted the global-route figures of the layout
       before the DR-28 fix.
     - The row now gives the base of release 1.1's own figure: 1 gcell edge
       one track over, at x 2304 um, y 598 um, where the store channel opens
       east, and two tracks over at the same edge on the base sized for the
       ECO (run ``closure-1-1c``).
     - ``make global-route`` on the base of release 1.1
   * - DR-43
     - ECO mutants 1, 13 and 19 survived without analysis.
     - Each shows at a port: 1 and 19 only at read offsets of 11 and above,
       13 only while ``fo_ready`` is low. The ECO sign-off bench now runs
       ``offset15`` and ``stall_under``, and ``stall_over`` for mutant 94
       (plan, section Verification).
     - the ECO revision's mutant check (29 of 30 in run ``verif_eco_mut``,
       survivors 12, 94 and 95 before ``stall_over`` joined)
   * - DR-44
     - No run record showed the worst paths.
     - The release record gives the worst setup path of each clock in each
       mode and the worst hold path of both revisions, with what would be
       tried next.
     - ``runs/release_1_1.rst``
   * - DR-45
     - Each corner's SPEF carried its capacitance factor in ``*C_UNIT``, so
       a reader that ignores the unit took nominal values.
     - The values are scaled and the unit is 1 PF at every corner.
     - ``make views-selftest`` (an edited unit, an unknown line and a cut
       file each fail)
   * - DR-46
     - The base bench took 41 s against sign-off's 40 s.
     - The inputs that the bench drives on a clock edge reach the design at
       that clock's falling edge instead of 1 ns later, which saved the
       simulator a time step after every edge. Every output at every clock
       edge is the same in all twelve runs.
     - sign-off's bench check: 20 to 32 s (run ``verif_bench``)

Found while building release 1.1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-47
     - With the spares of a cluster abutted, the router could not reach the
       pins of two neighbouring spares past the held wires of the base
       (run ``eco-metal-first``: 4 violations after 64 iterations).
     - Spares stand two sites apart, and a round of the ECO step takes other
       spares where a violation stays at a spare's pins.
     - the router check of the ECO step and sign-off's routing and DRC
   * - DR-48
     - Long new wires, such as the new flop's data input, broke the antenna
       rule (5 nets in run ``eco-metal-first``), and the antenna repair adds
       cells.
     - A round of the ECO step puts the nearest free spare diode beside
       each such gate.
     - sign-off's antenna check of the ECO revision
   * - DR-49
     - On the base with spares the edit ties some inputs to constants, and
       a tie cell is a new cell.
     - A one comes from a spare inverter whose input stays tied low, a zero
       from a spare tie with room for more loads.
     - sign-off's equivalence check of the ECO revision
   * - DR-50
     - A new cell that took over a routed net for one old signal took over
       the next one too, and left the first net's loads with no driver.
     - A new driver takes over one routed net; the loads of any further
       signal move to it one by one.
     - the ECO step's check that no net has loads without a driver
   * - DR-51
     - The change puts six to seven spare gates of fixed size into the
       generator's path from ``fetch_first`` to ``carry_spare`` and on to
       the stores' read addresses. Each ``sg13g2_a21oi_1`` on wires of 20 to
       100 um takes 0.4 to 1 ns at the slow corner, and 125 endpoints missed
       setup by up to 2.5 ns on the flow's extraction, by 5.27 ns at
       sign-off (run ``closure-1-1``).
     - Fixed in steps. Measured regions, synthesis against the base's
       times and 1.2 ns of generator margin in the base did not help. The
       spares are chosen by a timing estimate with spare buffers and pin
       swaps, on the base's times at sign-off's capacitance (DR-53, DR-54,
       DR-58 to DR-61), which left -1.015 ns on 22 endpoints (run
       ``closure-1-1b-eco2``); the base's drivers of what the change reads
       are sized for it (DR-63), which left -0.332 ns on one (run
       ``closure-1-1c``); and the new logic is mapped for speed (DR-64):
       +0.101 ns, and the pending row is gone (run ``closure-1-1d``,
       ``runs/metal_eco.rst``).
     - sign-off's slack check of the ECO revision
   * - DR-52
     - On the base with spares, sign-off's crossings check found chain 7
       ending on ``u_ing_transposer.u_sync_gray0.meta``, the first stage of
       a synchronizer, which then drove ``scan_out[7]`` (run
       ``closure-1-1-second``). The scan stitch pairs each first stage with
       its second, but the constraints that it reads set a variable of the
       same name to their own pin list, so no pair was ever formed. Release
       1.0's chains had ended elsewhere by chance.
     - The stitch's pattern has a name of its own.
     - sign-off's crossings check of both revisions
   * - DR-53
     - The mapped cells took the closest free spare of their type, pair by
       pair, with no regard to timing. On the generator's paths that strung
       weak gates over hundreds of microns: one chain ran 600 um south and
       back (setup -4.375 ns on the flow's extraction).
     - Spares are chosen by a timing estimate of the new logic, annealed
       over the free spares and same-function input pins, with spare
       ``buf_4`` cells on nets over the fanout limit, with slow far loads or
       with long late wires (plan, section ECO flow).
     - sign-off's slack and electrical checks of the ECO revision
   * - DR-54
     - New loads on a base driver slow the base's own paths through it, and
       base logic between an output of the new logic and one of its inputs
       carries the new delay on. The first estimate saw neither: in run
       ``eco-assign-4`` a ``sg13g2_nor2b_1`` of the base took 0.93 ns on
       paths that never enter the new logic.
     - The estimate takes each input's own required time in the base and
       the base's time from each output back to each input it reaches.
     - sign-off's slack check of the ECO revision
   * - DR-55
     - A round of the ECO step put a spare diode beside every gate of a net
       that broke the antenna rule, not only the gates that broke it; the
       56 spare diodes ran out after eight rounds.
     - A diode goes only beside a gate that the antenna check marks.
     - the ECO step's antenna check and sign-off's antenna check
   * - DR-56
     - Wires of the ECO stay below Metal5 and cannot cross an SRAM, where
       the estimate took a straight route: three cells placed below
       ``u_es3`` for a net above it read 225 fF against 82 fF estimated
       (run ``eco-assign-7``, -2.44 ns).
     - The estimate goes round any SRAM that parts two pins.
     - sign-off's slack check of the ECO revision
   * - DR-57
     - Sign-off's frozen figures of the ECO revision read ten cells removed
       while its base-layers item passes. The ten are spare ties whose every
       load the change reused: their output net goes, and sign-off's
       netlist counts a cell with no connected signal pin as removed. They
       stay placed, with the same cells in the same places in both layouts.
     - None needed. The figure is not a limit, and the ECO step's check
       that no spare input floats covers the reused gates.
     - sign-off's frozen check (base layers, no exception)
   * - DR-58
     - The estimate got the base pins of a bus net (``carry_cells[1]``)
       under another spelling than the mapped cells and the base's times
       (``carry_cells\[1\]``), so it saw such a net without its base loads
       and driver. Sign-off counted nine loads on
       ``u_ptr_generator.carry_cells[1]/Q`` against the limit of 8 (run
       ``closure-1-1b-eco``).
     - Every name goes to the estimate as the database holds it.
     - sign-off's electrical check of the ECO revision (passes in
       ``closure-1-1b-eco2``)
   * - DR-59
     - The base's times at the new logic's ends came from the flow's own
       extraction, and sign-off takes 1.12 times that capacitance at the
       slow corner: the worst path read -0.49 ns in the flow and -1.02 ns
       at sign-off (run ``eco-assign-9``).
     - The step reads those times on the base's parasitics scaled by 1.12.
     - sign-off's slack check of the ECO revision
   * - DR-60
     - A later round kept the earlier round's choice and moved only the
       cells whose spares it had to avoid, which could leave it far from
       its best (-1.35 ns estimated, against -0.51 ns when solved afresh).
     - A later round also solves afresh, and each cell that leaves its
       earlier spare costs a little.
     - the step's report of the estimate (``reports/eco_assign.txt``)
   * - DR-61
     - A new load on the driver of one input of the new logic slows the
       other inputs behind it in the base, which the estimate did not
       carry on (-0.55 ns estimated, -1.31 ns at sign-off, run
       ``eco-assign-11``).
     - The times carry links from input to input through the base too.
     - sign-off's slack check of the ECO revision
   * - DR-62
     - The estimate took 0.2 fF/um of wire from the flow's own extraction,
       and sign-off's slow corner read 0.23 to 0.26 fF/um on the nets that
       the ECO routed (64 fF estimated, 88 fF at sign-off on the worst
       path's longest wire, run ``closure-1-1b-eco2``).
     - The estimate takes 0.24 fF/um.
     - sign-off's slack check of the ECO revision
   * - DR-63
     - The base cells that drive what the new logic reads were sized for
       their own loads, at size 1 for the most part, and a metal-only
       change can't resize them: an ``sg13g2_inv_1`` took 0.74 ns on
       149 fF and an ``sg13g2_a22oi_1`` 1.26 ns on 115 fF with the new
       wires (run ``closure-1-1b-eco2``).
     - At detailed placement each of them takes its family's cell nearest
       drive 2 (4 for inverters and buffers) and is ``dont_touch`` against
       the later repairs, which otherwise size it down again (3 of 31 kept
       their size in run ``eco-reads-1``). The routed repair does the same
       for the drivers on the routed design and the cells feeding them,
       since the clock tree stage's repair makes new ones.
     - the logs of detailed placement and of the routed repair (``ECO
       reads``), and sign-off's slack check of the ECO revision
   * - DR-64
     - Synthesis of the new logic onto the spare types stopped where its own
       estimate met the ends, which leaves out the wires between spares, and
       left the late ``_14108_`` six gates from its end: the ECO revision
       missed setup by 0.332 ns there (run ``closure-1-1c``). Holding the
       paths through what the change reads 0.5 or 1.0 ns inside the period
       in the base's repairs rebuilt the base and moved the miss elsewhere
       (-0.621 and -0.488 ns, runs ``eco-margin-1`` and ``-2``).
     - The new logic is mapped for speed, which keeps shortening paths past
       that estimate: four gates on that path, +0.038 ns setup on the same
       base (run ``eco-speed-map``).
     - sign-off's slack check of the ECO revision

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - At slow, SRAM data and mask hold is 1.03 ns, so even with a 0.5 ns
       early clock about 600 pins need a delay cell.
     - About 600 delay cells are budgeted outside the halos, and the plan
       states the clock tap at the fast corner.
     - hold at the fast corner in the sign-off run
   * - DR-12
     - ``sg13g2_slgcp_1`` is marked don't-use in the kit's Liberty and in the
       platform.
     - It appears only inside ``clock_gate``, and the flow lifts the mark for
       it alone.
     - synthesis log and the netlist's cell list
   * - DR-13
     - 1024 scan flops of the ingress transposer need about 0.07 mm2 against
       0.055 mm2 between the halos at the channel's end.
     - The transposer fills the corridor at x 726 to 900 and the area under
       ``u_pi_state``.
     - placement of the first placed design
   * - DR-14
     - ``ahb_hreadyout`` in the first data-phase cycle depends on the address
       phase, so AHB-Lite cannot have every input registered.
     - Inputs reach a register through at most the AHB address decode.
     - ``ahb_inflight``, and the port budgets in the timing check
   * - DR-15
     - Scan stitched by location crosses domains many times, since line and
       fabric flops mix along the row buffer channels.
     - Chains are stitched by location within one domain, with one lockup
       latch where the line chain continues into fabric flops.
     - the layout check of chains and the scan shift simulation
   * - DR-16
     - H1 and H2 written path by path overran the output buffer's write port
       (192 block words plus 192 masked writes in 296 cycles), and H3 was
       given to the wrong unit.
     - The generator collects each group's H1 and H2 into 24 whole words a
       frame, and H3 reaches the buffer with path block 16.
     - ``workload`` and ``justify``, at the egress receiver
   * - DR-17
     - The row buffer macros end at x 725.5, narrow gaps between macros needed
       placement blockages, the capture register could not sit inside a halo,
       and the plan opened with an outline of itself.
     - Fixed in the plan.
     - the layout check of the floorplan

Found after release 1.1
-----------------------

These faults of release 1.1 were found by directed cases and by reading the
RTL and constraints against the interface. Each was in both revisions. The
RTL was mended, the base laid out again, and the ECO revision made again on
it by metal alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-65
     - A lone second beat in the cycle right after a cell's second beat
       loaded the second-beat register, which that cell still needed for its
       second half. Its bytes 8 to 15, and for another path its count step,
       went to the lone beat's path.
     - The register's clock gate is enabled only by a second beat that
       completes a cell.
     - ``store`` (the three cases of the path, another path and a path of 96
       or above, and the case with an idle cycle)
   * - DR-66
     - Write count and ``rd_count`` are 4 bits, so 16k + n new cells between
       two visits read as n. Sixteen ingress paths tagged to one egress path
       counted one overflow in 98 blocks, and a burst of 16 cells was not
       seen at all.
     - The cell port also counts, for each path, the cells written since a
       visit took its write count, up to five, and five are an overflow
       (plan, section Pointer generation).
     - ``store`` (bursts of 5, 16, 17 and 32 cells, and sixteen paths to one)
   * - DR-67
     - With the band of 24 to 40, a path whose visits all came just after
       its cells landed could sit at a lowest reading of 24 to 33, and one
       late cell then underflowed. A fabric delay varying from 30 to 50
       cycles gave underflows on most seeds.
     - The band is derived again with late cells: 36 to 44, which keeps the
       lowest reading within 34 to 46 (plan, section Pointer generation).
     - the late-cell case in the bench and the varying-delay measurement
       (``runs/``)
   * - DR-68
     - In LOP, a word that is neither all-ones nor a valid pointer cleared
       ``cand_cnt`` but not ``ais_cnt``, so all-ones in frames n, n+2 and
       n+3 declared AIS.
     - That word clears ``ais_cnt`` too, as GR-253 asks for three
       consecutive frames.
     - ``alarms``
   * - DR-69
     - Each hold came from a ``reset_sync`` of the other domain's reset, so
       it asserted at any time against its clock and fed issue logic, SRAM
       enables and addresses along paths of different delay. A line reset
       close to a fabric edge could capture a state read in the pipeline
       while the SRAM did not do it, and write another path's word back.
     - Each hold is a two-stage ``sync_bit`` of the other reset on its own
       clock. The reset crossing entries of the sign-off configuration name
       only the clear pins of the synchronizers, and the hold synchronizers
       have an entry of their own.
     - ``resets`` (edge counts at the ports) and sign-off's crossing check.
       The reset domain's own counts still clear at once, which the README
       lists under Open items
   * - DR-70
     - On the layout of the mended RTL, sign-off's routing check found a
       Metal1 spacing fault at the port flop ``u_ing_cell_port.fo_tag[3]``,
       whose right side was the east end of the rows: the router reached its
       Q pin through a via at the row end and patched the notch beside it.
       The router's own check reported nothing, and routing the net again
       gave the same patches.
     - The routed repair keeps a strip of four sites at the east row end free
       during its first detailed placement, which moves such cells west.
     - sign-off's routing check (runs ``edge-strip`` and ``closure-1-2b``)
   * - DR-71
     - On the mended base the ECO step moved every load of the base buffer
       ``rebuffer102068`` to a new signal and left the buffer's output pin
       floating. An abutting load's input pin, now on another net, had no
       access that kept Metal1 spacing to it, and the fault stayed through
       ten routing rounds because avoiding spares does not move a base pin.
     - A base buffer whose every load moves to one new signal is driven by
       that signal instead, and its loads keep their routed net.
     - runs ``closure-1-2b`` (the fault) and ``eco-buffer-1-2b`` (routed
       clean in three rounds on the same base)
   * - DR-72
     - With the ECO opening padded by five sites, line_clk's 295 registers
       came out of the tree at 0.76 ns mean arrival, and ``u_rbi0`` led them
       by only 0.21 ns even with its feed on the clock port, which stopped
       the flow.
     - A tree too shallow for the lead from the port gets a small buffer at
       its root, below the port, a round at a time.
     - run ``spares-1-3`` and the project's clock check
   * - DR-73
     - The mapping of the ECO's logic put a buffer on the generator's
       ``carry_valid`` to drive eight new loads, and the ECO step took such a
       buffer of an input as a straight net. Its loads joined the flop's net
       only after the spare choice, which had not seen them, so no spare
       buffer split them and sign-off found fanout 14 against 8.
     - The step reads such a net as the input itself before the spare choice,
       which then splits it like any other net over the limit.
     - sign-off's electrical check (runs ``closure-1-3`` and
       ``closure-1-3-eco``)
   * - DR-74
     - A reset of one domain shorter than a period of the other clock, placed
       between two of its edges, was never sampled by the hold synchronizer,
       while it cleared its own Gray count and headers at once. The other side
       then took the step back as blocks written: the ingress reader dropped a
       block, skipped one and sent a block of stale row-buffer bytes tagged
       block 0, and the line reader sent a stale slot as block 17 during the
       fabric side's initialization.
     - The other reset clears a ``reset_sync`` on the receiving clock (the
       catch), which a pulse of any width holds low for a cycle, and the catch
       enters the hold through the ``sync_bit``. Each side takes the other's
       count through a third stage that reads zero in hold, so the hold always
       comes first. Headers have no reset, and the first block after a hold
       is block 0 on both sides, as a cleared header said. The reset
       entries of the sign-off configuration name the catches' clear pins,
       and the hold synchronizers need no entry, since each catch runs on
       its synchronizer's clock.
     - ``resets`` (a line reset of 5.8 ns and a fabric reset of 7.9 ns, each
       between two edges of the other clock, in mid-traffic)
   * - DR-75
     - The ECO revision of run ``closure-1-3-eco`` missed setup by 1.320 ns
       on 87 endpoints, 75 of them registers of the generator's carry stage.
       Every one of them loaded on the read stage's fire, the stage's latest
       signal, and the spare cells of the change added about 2 ns to it
       (``carry_pointer[0]`` +1.70 ns in the base, -0.87 ns in the ECO
       revision, although its data is a register bit).
     - The carry stage loads in every read cycle and only ``carry_valid``
       follows the fire, since nothing reads the stage outside the cycle
       after a fire. The endpoints that still depend on the fire (the store
       read ports and the generator's valid and event flags) take 1.2 ns of
       setup margin in the routed repair, against 0.3 ns for the rest of the
       generator.
     - the ECO revision's sign-off run
   * - DR-76
     - On the base of run ``catch-1-4`` the ECO revision still missed setup by
       1.869 ns at the stores' read enables (flow extraction). Its patch had
       dropped the base revision's repeat of the last cell from the read
       plan, so the mapping rebuilt the read enables, slots and wait logic of
       all four store SRAMs from spares, seven in series on the fire, and it
       gated the underflow, the read decision and the AIS decision behind
       late base signals.
     - The ECO patch keeps the base revision's read plan: the repeated cell
       is read but goes out under path AIS, and such a read never meets a
       write (its slot is three past the read count, with at most two cells
       stored), so no visit waits where it did not. A path in refill takes
       ``run`` as cleared in the read stage, which gives the same underflow
       and read decision from early state bits, and the align stage's AIS
       decision reads a new flop, ``align_live``, in place of ``align_run``.
       85 new cells and two spare flops, against 125 cells and one flop.
     - ``eco_recentre``, ``eco_offset15``, ``eco_block16`` and the ECO
       revision's sign-off run (runs ``catch-1-4b`` to ``catch-1-4e``)
