Mudbanker-SAR interface
=======================

Mudbanker-SAR has two Telecom Bus ports in each direction on the line clock,
one cell port in each direction on the fabric clock, an AHB-Lite slave for
configuration and the scan ports. This document gives what is seen at each of
them, fully enough to verify the block from. The frame arithmetic behind the
cell numbers and positions is in the plan, section Frames, columns and blocks.

Ports
-----

Every output is driven from a register. Every input reaches a register
through at most the AHB address decode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``line_clk``
     - in
     - 1
     -
     - west
     - line clock, 77.76 MHz
   * - ``line_rst_n``
     - in
     - 1
     - async
     - west
     - line-domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 120 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric-domain reset, active low
   * - ``tbi_data0``, ``tbi_data1``
     - in
     - 32
     - line
     - west
     - ingress STS-48 words of port 0 and port 1
   * - ``tbi_j0``
     - in
     - 1
     - line
     - west
     - high with the first word of an ingress frame, both ports
   * - ``tbo_data0``, ``tbo_data1``
     - out
     - 32
     - line
     - west
     - egress STS-48 words of port 0 and port 1
   * - ``tbo_j0``
     - out
     - 1
     - line
     - west
     - high with the first word of an egress frame
   * - ``tbo_fp``
     - in
     - 1
     - line
     - west
     - system frame pulse that times the egress frame
   * - ``fo_valid``, ``fo_ready``
     - out, in
     - 1
     - fabric
     - east
     - ingress cell handshake
   * - ``fo_data``
     - out
     - 64
     - fabric
     - east
     - ingress cell beat
   * - ``fo_tag``
     - out
     - 32
     - fabric
     - east
     - ingress cell tag, valid with the first beat
   * - ``fo_last``
     - out
     - 1
     - fabric
     - east
     - second beat of a cell
   * - ``fi_valid``, ``fi_ready``
     - in, out
     - 1
     - fabric
     - east
     - egress cell handshake
   * - ``fi_data``, ``fi_tag``, ``fi_last``
     - in
     - 64, 32, 1
     - fabric
     - east
     - egress cell beat, tag and last flag
   * - ``ahb_*``
     - 
     -
     - fabric
     - north
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready`` in; ``hrdata``, ``hreadyout``,
       ``hresp`` out)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan
     - north
     - scan chains

Telecom Bus
-----------

Each port carries one STS-48 frame every 9720 line clock cycles, one 32-bit
word a cycle. A frame has 9 rows of 90 columns, and a column is 12 words, so a
row is 1080 words. Word ``w`` of a column holds STS-1 slots ``4w`` to ``4w+3``,
slot ``4w`` in bits 31:24. Columns 0 to 2 of each row are transport overhead.
Path ``p`` is slot ``p`` of port 0 for ``p < 48`` and slot ``p - 48`` of port 1
otherwise.

Ingress
~~~~~~~

``tbi_j0`` is high with word 0 of column 0 of row 0 on both ports at once.
After a reset the block ignores the ports until the first ``tbi_j0``. From then
on it counts the frame itself, and a ``tbi_j0`` at any other place restarts the
count there (the block that was being written is dropped). A frame is read for
its payload positions, the H1 and H2 bytes of row 3 and the H3 byte. The other
overhead bytes are not used.

Egress
~~~~~~

``tbo_fp`` is sampled on ``line_clk``. The egress frame starts 4 cycles after
the cycle in which ``tbo_fp`` is high: ``tbo_j0`` is high with word 0 of that
frame. The block then counts frames itself, so ``tbo_fp`` may come once or
every frame. A ``tbo_fp`` at any other place restarts the count.

.. list-table:: Egress frame contents
   :header-rows: 1

   * - Bytes
     - Value
   * - payload positions and H3 of a block that the fabric side completed
     - the block's bytes (see Egress paths below)
   * - H1 and H2 of row 3, when block 16 was completed
     - the path's egress pointer word
   * - every byte of a block that the fabric side did not complete, and H1 and
       H2 when block 16 was not completed
     - ``0xFF``
   * - every other overhead byte
     - ``0x00``

Both egress ports send all-ones payload while the fabric domain is in reset
or initializing, and zero on every byte while ``line_rst_n`` is low and until
the frame count restarts. A fabric reset of any width is caught on the line
side at once and reaches the line logic through a two-stage synchronizer, so
after ``fab_rst_n`` falls the ports still send data up to the fifth
``line_clk`` edge, and all-ones from there on (one edge later in silicon if
the synchronizer resolves late). ``tbo_j0`` keeps its timing from ``tbo_fp`` while the
line domain is out of reset.

Reset release
-------------

Each reset input is synchronized to its clock, so the logic behind it leaves
reset on the second rising edge of the clock after the input rises. The third
rising edge is the first at which the ports of that domain sample an input
(for example, ``tbi_j0`` must be high at the third ``line_clk`` edge after
``line_rst_n`` rises to be taken). A ready output is registered, so it rises
at that third edge and the first transfer is taken at the fourth. The other
domain lets go of its hold two edges later, because the reset passes a
two-flop catch and a two-stage synchronizer there: after a line reset alone,
``fi_ready`` rises at the fifth ``fab_clk`` edge after ``line_rst_n`` rises,
and the first cell beat on ``fi_`` is taken at the sixth. After a fabric reset,
``fi_ready`` and ``fo_valid`` wait for the initialization as well (about 258
``fab_clk`` cycles). Register accesses are served at once. Window accesses
wait until the state SRAMs are initialized.

The AHB slave is the exception, because an AHB-Lite slave cannot refuse an
address phase. While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and no
transfer is taken. From the first ``fab_clk`` edge at which ``fab_rst_n`` is
high, every address phase is taken. If the logic behind the slave is still
leaving reset, the transfer's data phase waits with ``ahb_hreadyout`` low and
is then carried out as usual, a write included. A master that starts a
transfer in the first cycle after its reset therefore sees at most two wait
states, and nothing is lost.

Cell ports
----------

A cell is 16 bytes of one path, in two beats of 64 bits. Bytes 0 to 7 come in
the first beat and bytes 8 to 15 in the second, which has ``_last`` high. Byte
``k`` of a beat is in bits ``63-8k`` down to ``56-8k``. A beat moves in every
cycle in which ``_valid`` and ``_ready`` are both high. The tag is valid with
the first beat and is held on the second.

.. list-table:: Cell tag
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - connection tag. At egress, bits 22:16 are the egress path
   * - 15:10
     - cell number in the frame, 0 to 48
   * - 9:8
     - justification: 0 none (every cell but 16), 1 H3 void and stuff byte
       data, 2 positive (H3 and stuff byte void), 3 negative (both data)
   * - 7
     - this cell holds J1
   * - 6:3
     - byte of J1 in the cell, 0 to 15 (zero when bit 7 is low)
   * - 2
     - the ingress path is in AIS or LOP
   * - 1:0
     - reserved, zero

Cell ``k`` of a path holds the path's frame positions ``16k`` to ``16k+15`` in
order. Position 261 is H3 and position 262 the positive stuff byte. The cell
carries the bytes as they were received, voids included.

Ingress cells (``fo_``)
~~~~~~~~~~~~~~~~~~~~~~~

``fo_valid`` is low from a fabric reset until the fabric side has initialized
and the first frame-start block has been read. After a line reset alone it
falls once the cells already started have left, and cells resume with the
next frame-start block. Cells leave block by block. Within a
block they leave in group order 0 to 11, and within group ``g`` in the path
order ``4g``, ``4g+1``, ``4g+2``, ``4g+3``, ``48+4g``, ``48+4g+1``,
``48+4g+2``, ``48+4g+3``. ``fo_valid`` may fall between cells but never between
the two beats of a cell, and a beat that is offered stays on the port until it
is taken. This holds through a line reset: the fabric side stops reading new
blocks, but every cell that has started to fill leaves whole. Only a fabric
reset can end a cell after its first beat.

The fabric may hold ``fo_ready`` low for up to 80 cycles in every block period
of 296 fabric cycles without loss. When it holds it longer, the block drops
the cells of the remaining groups of the block being read, whole cells only,
and adds them to ``ING_DROP_COUNT``. A cell is never sent with mixed data.
When block 16 is dropped, the paths of the later groups miss that frame's
pointer decision and keep their state, and each path of the group whose reads
were under way either keeps its state or has taken the decision. Which of
the two is free, because it depends on the stall's timing.

Egress cells (``fi_``)
~~~~~~~~~~~~~~~~~~~~~~

``fi_ready`` is low while the fabric domain is in reset or initializing, and
while the line domain is in reset, and high otherwise, so the fabric never
waits at full load. A line reset of any width is caught on the fabric side
at once and reaches the cell port through a two-stage synchronizer, so
``fi_ready`` falls at the third ``fab_clk`` edge after ``line_rst_n`` falls (one edge later in silicon if the synchronizer resolves
late). A beat taken up to that edge is stored as usual, because the cell port
is not in reset. A cell whose tag bits 22:16 name a path of 96 or above is
accepted, discarded and counted in ``EGR_DISCARD_COUNT``. A first beat must be
followed by a beat with ``fi_last`` high. A beat with ``fi_last`` low always
starts a new cell, so a first beat that is not followed by its second (after
a reset of the sender) is dropped. It changes no stored cell and no count,
even when the path's store is full, and the next cell is taken as any other
(a fifth unread cell is an overflow). A beat with ``fi_last`` high that
follows no first beat, as after a fabric reset between the two beats, is
dropped in the same way. The tag bits other than 22:16 and
9:2 are ignored at egress.

Egress paths
~~~~~~~~~~~~

Each egress path ``p`` keeps a store of four cells. The bytes of its cells,
less the voids that each cell's justification code marks, form the path's byte
stream. The block places that stream into the path's egress frames behind its
own pointer: it finds J1 from the tags, sends the pointer with a new data flag
(NDF, ``1001``) whenever it has to set the pointer afresh, and justifies
(increments or decrements the pointer, at most once in four frames) to keep
the lowest fill seen over each frame between 36 and 44 stored positions. Egress voids (H3 when not negatively justified, the
stuff byte when positively justified) are sent as ``0xFF``.

A path sends path AIS (all-ones H1, H2 and payload) while its cells carry the
AIS tag bit, until its store has filled for the first time, until J1 has been
found, and while ``PG_FORCE_AIS`` is set. An underflow (fewer than 18 stored
positions left when a block is due) repeats the last stored cell and counts in
``EGR_UNDERFLOW_COUNT``. An overflow (a fifth cell before the first has been
read) counts in ``EGR_OVERFLOW_COUNT``, recentres the store and makes the path
find J1 again.

The ECO revision repeats no cell. An underflow counts as before, sets
``EGR_REFILL`` and sends path AIS, and the cells still stored are dropped.
The path is not read again until three new cells are stored, when it
recentres and finds J1 again as after an overflow (Mudbanker-SAR plan,
section ECO revision). ``EGR_UNDERFLOW_COUNT`` then counts refills, one for
each underflowed visit, where the base revision counts repeated path
blocks.

AHB-Lite slave
--------------

The slave is on ``fab_clk``. Only word accesses to registers are defined.
The state windows also take byte and halfword writes, which write only the
addressed bytes. ``ahb_hresp`` is always OKAY. Unmapped addresses read zero
and ignore writes.

Register accesses complete with no wait state. Accesses to a state window wait
(``ahb_hreadyout`` low) for a free cycle of the state SRAM, for the read data,
and, for a write, until the addressed path is not inside its pipeline. While
the fabric side is initializing, window accesses wait until it is done.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534152
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - see below
   * - 0x008
     - ``ING_DROP_COUNT``
     - RO, write clears
     - ingress cells dropped on a stall, 16 bits, saturating
   * - 0x00C
     - ``EGR_DISCARD_COUNT``
     - RO, write clears
     - egress cells for paths 96 and above, 16 bits, saturating
   * - 0x010
     - ``EGR_UNDERFLOW_COUNT``
     - RO, write clears
     - egress path blocks repeated on underflow (refills in the ECO
       revision), 16 bits, saturating
   * - 0x014
     - ``EGR_OVERFLOW_COUNT``
     - RO, write clears
     - egress store overflows, 16 bits, saturating
   * - 0x018
     - ``SIDE_WAIT_COUNT``
     - RO, write clears
     - side-word reads delayed by a write to the same word, 16 bits,
       saturating
   * - 0x400 + 8p
     - ``PI_STATE[p]`` low
     - RW
     - bits 31:0 of the interpreter state of path ``p`` (0 to 95)
   * - 0x404 + 8p
     - ``PI_STATE[p]`` high
     - RW
     - bits 63:32 of the interpreter state of path ``p``
   * - 0x800 + 4p
     - ``PG_STATE[p]``
     - RW
     - the generator state of path ``p`` (0 to 95)

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``INIT_DONE``
     - the state SRAMs and stores hold their defaults (RO)
   * - 1
     - ``ING_LOCKED``
     - the ingress side has read a frame-start block since the last reset of
       either domain (RO)
   * - 8
     - ``ING_DROP``
     - cells were dropped on a stall (sticky, write 1 to clear)
   * - 9
     - ``EGR_DISCARD``
     - a cell for a path of 96 or above was discarded (sticky)
   * - 10
     - ``EGR_UNDERFLOW``
     - an egress store underflowed (sticky)
   * - 11
     - ``EGR_OVERFLOW``
     - an egress store overflowed (sticky)
   * - 12
     - reserved, ``EGR_REFILL`` in the ECO revision
     - reads zero. In the ECO revision: a path was held in path AIS after an
       underflow until its store refilled (sticky)

Writing any value to a count register clears it. A count that saturates stays
at 0xFFFF until cleared. Where a clearing write and an event meet, the event
is kept: a count written in the cycle that it steps reads the step (1, or
the number of cells dropped) afterwards, and a sticky bit cleared in the
cycle that it is set reads 1. The same holds for ``EGR_REFILL`` in the ECO
revision, so no event is lost to a clear.

Interpreter state
~~~~~~~~~~~~~~~~~

.. list-table:: ``PI_STATE[p]``, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Owner
     - Default
   * - 63:48
     - ``conn_tag``, sent in tag bits 31:16
     - AHB
     - 0x007F
   * - 47:38
     - ``ptr``, active pointer
     - interpreter
     - 0
   * - 37:36
     - ``state``: 0 NORM, 1 AIS, 2 LOP
     - interpreter
     - 2
   * - 35:26
     - ``cand``, candidate new pointer
     - interpreter
     - 0
   * - 25:24
     - ``cand_cnt``
     - interpreter
     - 0
   * - 23:20
     - ``inv_cnt``
     - interpreter
     - 0
   * - 19:16
     - ``ndf_cnt``
     - interpreter
     - 0
   * - 15:14
     - ``ais_cnt``
     - interpreter
     - 0
   * - 13:12
     - ``age``, frames since the pointer last changed, saturating at 3
     - interpreter
     - 0
   * - 11:10
     - ``c16_just``, justification code of this frame's cell 16
     - interpreter
     - 1
   * - 9
     - ``c16_j1``, cell 16 holds J1
     - interpreter
     - 0
   * - 8:5
     - ``c16_j1_byte``
     - interpreter
     - 0
   * - 4:0
     - reserved
     - 
     - 0

Generator state
~~~~~~~~~~~~~~~

.. list-table:: ``PG_STATE[p]``, 32 bits
   :header-rows: 1

   * - Bits
     - Field
     - Owner
     - Default
   * - 31
     - ``force_ais``, send path AIS
     - AHB
     - 0
   * - 30
     - spare, kept for a later revision; reads as written. In the ECO
       revision ``refill``: the path underflowed and waits for three new
       cells. There AHB writes leave this bit as it is
     - generator
     - 0
   * - 29:20
     - ``ptr``, egress pointer
     - generator
     - 0
   * - 19:18
     - ``age``, frames since the pointer last changed, saturating at 3
     - generator
     - 0
   * - 17:14
     - ``rd_count``, cells read, modulo 16
     - generator
     - 0
   * - 13:10
     - ``rd_offset``, byte of the next stored position in the cell at
       ``rd_count``
     - generator
     - 0
   * - 9
     - ``run``, the store has filled and is being read
     - generator
     - 0
   * - 8
     - ``aligned``, J1 has been found and ``ptr`` holds it
     - generator
     - 0
   * - 7
     - ``ndf``, send NDF with the next pointer
     - generator
     - 0
   * - 6
     - ``ais``, the first cell read at the last visit that read the store
       carried the AIS tag bit
     - generator
     - 0
   * - 5:0
     - ``low_fill``, the lowest stored fill seen at a visit since the last
       block 16, 0 to 63
     - generator
     - 63

A pipeline writes back only the fields it owns, with the SRAM's bit mask, so an
AHB write to an AHB-owned field is never undone. An AHB write to a field that a
pipeline owns takes effect, and the pipeline works from it at the path's next
visit. Reads of paths 96 to 255 (addresses above the path range of a window)
return zero.

The default ``conn_tag`` names egress path 127, so the cells of a path that
software has not set up are discarded at any egress port. With a default of 0,
all 96 paths would reach egress path 0 after a reset and overflow its store in
every block.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB and the interpreter on ``u_pi_state``, or AHB and the generator on
       ``u_pg_state``, in one cycle
     - the pipeline goes first. AHB takes the next free cycle, and every block
       period has at least 75 of them
   * - AHB write to a path between its pipeline's read and write-back
     - the write waits until the write-back is done, then lands. A read
       returns the state as it is in the SRAM
   * - side-word read by the generator and side-byte write by the egress
       cell port to the same word of the same store SRAM in one cycle
     - the read waits one cycle, and ``SIDE_WAIT_COUNT`` counts it
   * - egress cells for one path faster than its store is read, for example
       two ingress paths set to one egress path
     - every cell is accepted and ``fi_ready`` stays high, so the other paths
       never wait. Cells are stored in order, and a fifth unread cell is an
       overflow of that path alone
   * - egress cell for a path of 96 or above
     - discarded and counted, and no store word changes
   * - line writer and fabric reader on one row-buffer slot
     - never at once while the fabric keeps within the stall limit. Beyond it,
       the reader drops the rest of the block
   * - ``tbi_j0`` in mid-frame
     - the frame count restarts, and the block in progress is dropped
