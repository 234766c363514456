Mudbanker-SAR plan
==================

Mudbanker-SAR cuts the 96 STS-1 paths of two STS-48 Telecom Bus ports into
16-byte cells for the switch fabric, and rebuilds two STS-48 ports from the
cells that come back. The chip carries eight of them. The block is hardened
flat as ``mudbanker_sar`` in IHP SG13G2, with a 120 MHz fabric clock, a
77.76 MHz line clock and ten SRAM macros. This plan is the specification. The
ports, registers and state words are in the interface document; the review of
this plan is in the design review document.

Frames, columns and blocks
--------------------------

Each port carries an STS-48 frame every 125 us: 9 rows of 90 columns, a column
being one byte of each of the 48 slots, or 12 words. Columns 0 to 2 of a row
are transport overhead. We number paths in the interleave order, path
``p = 48 * port + slot``.

A path has 783 payload bytes per frame. We also count the H3 byte of row 3
(rows count from 0) as a position, so a path has exactly 784 = 49 x 16
positions per frame:

.. list-table::
   :header-rows: 1

   * - Positions
     - Where
   * - 0 to 260
     - rows 0 to 2, columns 3 to 89
   * - 261
     - H3, row 3, column 2
   * - 262 to 348
     - row 3, columns 3 to 89. Position 262 is the positive stuff byte
   * - 349 to 783
     - rows 4 to 8, columns 3 to 89

Pointer offset ``k`` is position ``262 + k`` for ``k <= 521`` and position
``k - 522`` of the next frame for ``k >= 522``. The 783 offsets starting at
position 262 of frame ``n`` form window ``n``. The pointer sent in frame ``n``
gives the offset of J1 in window ``n``.

A *column* here is one position of all 96 paths. A *path block* is 16
consecutive positions of one path, which is one cell, so cell ``k`` holds
positions ``16k`` to ``16k+15``. A *group* is the 8 paths that share one
64-bit word of the two ports (group ``g`` holds paths ``4g`` to ``4g+3`` and
``48+4g`` to ``48+4g+3``). A *group block* is 16 columns of one group and
gives 8 cells. A *block* is 16 columns of all 96 paths, and a frame has 49.

Cell 16 holds positions 256 to 271, so H3 is its byte 5 and the stuff byte its
byte 6. Its justification code says which of them carry data. Block 16 also
spans the H1 and H2 columns of row 3.

A block period is the time of one block at line rate. A block whose 16
columns are all payload takes 192 line cycles, or 2469 ns, which is 296.3
fabric cycles. A block that spans three overhead columns takes 228 line cycles,
or 352 fabric cycles. The 192 fabric beats of a block (96 cells) therefore take
at most 192 / 296 = 64.8% of the fabric cycles, and 62.7% averaged over a
frame.

Data flow
---------

Ingress runs from the west edge to the east edge. ``ing_line_writer`` writes
each frame's payload columns into the ingress row buffer, block by block, in
two slots. ``ing_transposer`` reads a finished block group by group, turns each
group block into eight cells, and hands them with their tags to
``ing_cell_port``, which drives ``fo_``. ``ptr_interpreter`` keeps each path's
pointer state, decides on the frame's H1 and H2 in block 16, and gives every
cell its tag.

Egress runs from the east edge back to the west. ``egr_cell_port`` writes each
cell from ``fi_`` into its path's elastic store. For every output block,
``ptr_generator`` visits the 96 paths in group order, reads each path's state
and up to three stored cells, and the ``aligner_lane`` that takes the path
drops the ingress voids and sets the bytes into output position. The lanes'
outputs merge into one 128-bit bus into ``egr_transposer``, which turns eight
path blocks into 16 column words and writes them into the output row buffer.
``egr_line_reader`` reads that buffer at line rate and drives ``tbo_``.

The two sides meet only at the fabric ports, so the testbench loops ``fo_``
into ``fi_`` with the tags remapped.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A / port B
     - Contents
   * - ``u_rbi0``, ``u_rbi1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - line write / fabric read
     - ingress row buffer, port 0 in ``u_rbi0`` and port 1 in ``u_rbi1``
   * - ``u_es0`` to ``u_es3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - fabric write / fabric read
     - elastic stores, bytes ``4i`` to ``4i+3`` of each cell in ``u_es<i>``
   * - ``u_rbo0``, ``u_rbo1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - fabric write / line read
     - output row buffer, port 0 in ``u_rbo0`` and port 1 in ``u_rbo1``
   * - ``u_pi_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - fabric
     - interpreter state and connection tag, one word per path
   * - ``u_pg_state``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - fabric
     - generator state, one word per path

Every macro sits behind a wrapper (``sram_2p_512x32``, ``sram_1p_256x64``,
``sram_1p_256x32``), which ties ``*_DLY`` high and every BIST input low, holds
the enables off while ``scan_en`` is 1, and captures the read data in a
register with no logic in front of it. Read data is therefore seen two cycles
after the read request (cycle 0 request, cycle 1 macro access, cycle 2 data in
the capture register). The two-port macros give data 6.7 ns after the clock at
the slow corner, so the capture register is the whole of that cycle.

Row buffers
~~~~~~~~~~~

The ingress and output row buffers have one layout. Both macros of a pair
share every address, so a word of the pair is one 64-bit column word of a
group, port 0 in the first macro.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``192 * slot + 12 * column + group``
     - column word of a block slot (slot 0 or 1, column 0 to 15 within the
       block, group 0 to 11)
   * - ``384 + group``
     - H1 bytes of row 3 of the group's paths
   * - ``396 + group``
     - H2 bytes of row 3
   * - 408 to 511
     - unused

Blocks use the slots alternately by their sequence count since reset, not by
block number (a frame has an odd number of blocks). The block number of each
slot travels in a header register, next to the buffer (see Crossings).

Elastic stores
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``4 * path + slot``
     - cell slot 0 to 3 of the path, bytes ``4i`` to ``4i+3`` in ``u_es<i>``
   * - ``384 + path``
     - side word: byte ``j`` (bits ``8j+7`` to ``8j``) is the side byte of
       cell slot ``j``, kept in all four SRAMs
   * - 480 to 511
     - unused

A side byte holds the cell's justification code (bits 7:6), J1 flag (5), J1
byte (4:1) and AIS flag (0). A cell is written in two cycles. The first beat
goes into ``u_es0`` and ``u_es1`` while ``u_es2`` and ``u_es3`` take the side
byte under its byte mask, and the second beat the other way round. A path's
write count (modulo 16) steps after the second beat.

A path block needs stored positions ``o`` to ``o + 17`` at most, from read
offset ``o`` in cell slot ``s``: up to 16 data bytes and the two voids of an
ingress cell 16. These lie in cell ``s``, cell ``s+1`` and, only for
``o = 15``, byte 0 of cell ``s+2``. Each store SRAM holds one word of each
cell, so a path block needs at most two reads of each SRAM, and the two read
cycles have at least one idle SRAM slot. The side word is read in the first
cycle, from the SRAM that holds the word two words past the read offset, which
never needs two data words, and that SRAM's data read moves to the second
cycle. The side bytes are then captured a cycle earlier, in time for the new
read position. That is 192 read cycles per block period, 64.8% of the read
port.

Side-word collisions
~~~~~~~~~~~~~~~~~~~~

The macro gives no defined data when port B reads the word that port A writes
in the same cycle. The cell port announces its side-byte writes one cycle
ahead. When the generator's side-word read would meet one, it waits one cycle
and counts the wait in ``SIDE_WAIT_COUNT``. A data word can meet a write only
when a cell lands in a full store (an overflow). The generator works out the
slot being written from the write count and waits one cycle for that too,
without counting it. The wrapper of each store SRAM asserts that a read and a
write never meet on one address.

Crossings
---------

The clocks are asynchronous. They meet only in the two row buffers, through
2-bit Gray counts that step by one, through header registers held for a whole
block period, and through the hold synchronizers. A frame position never
crosses as a count.

Ingress. ``ing_line_writer`` sets the header register of a slot to the block
number when it starts writing the block there, and steps its Gray count of
completed blocks after the last word of the block is written. The header stays
unchanged for two block periods. ``ing_transposer`` synchronizes the count, and
reads the header only after it has seen the count step, so the header is then
stable (a qualified crossing). While the reader is one block behind, it reads
that block. When it finds the writer two blocks ahead, the writer has begun to
overwrite the slot, so the reader drops the group block it is reading and the
rest of the block, counts the dropped cells, and goes on with the next block.
Only the first words of column 0 can have been overwritten by then (the count
takes at most 5 fabric cycles to cross, the writer takes 1.5 fabric cycles a
word), and every group block finished earlier read its column 0 at least 16
cycles before.

Egress. ``egr_line_reader`` counts the blocks it has started, in Gray code, and
holds in its header register the number of the block that it will start next.
``ptr_generator`` counts the blocks completed into the buffer. It produces the
next block only when its count equals the reader's (the reader is then reading
the previous block, and the slot is free), using the header's block number,
and ``egr_transposer`` steps the count when the block's last word is written.
When the reader starts a block that is not complete, it sends all-ones for it,
and the stored bytes that the generator takes for that block are lost. This
happens, for example, when ``tbo_fp`` comes within a block period of a line
reset's release.
A generator that finds itself behind steps its count without writing until it
is level with the reader. Neither count is ever more than two steps from the
other, so the 2-bit Gray counts cannot alias.

Headers are 6-bit registers in the line domain, two for the ingress slots and
one for the egress reader. They are held data, read only after a synchronized
count step. They have no reset and are never cleared, so a reset cannot change
one while the other side reads it. The fabric side reads one only after a
count step since its last hold, so it always finds a header written since
then. The generator takes block 0 for its first block after a hold until the
reader has started one, and the reader expects block 0 until then, which is
what a cleared header would have said. The architecture first placed them in the row buffers, but the
line side has no free write or read cycle for them: a row has 87 payload
columns with a port access in every cycle, and row 3 has none at all.

Fabric stall limit
~~~~~~~~~~~~~~~~~~

A block completes at time ``T`` and its slot is overwritten from about
``T + P``, where ``P`` is the time the writer takes for the next block, at
least 296 fabric cycles. The reader needs about 4 cycles to see the count, 192
read cycles and a few cycles of pipeline, and it drains 192 beats at one a
cycle through a double buffer, so it finishes by ``T + 200`` when
``fo_ready`` stays high. Block 16 binds: its 216 reads (the 24 H1 and H2 words
as well) must fit while the writer fills block 17, which can take 296 cycles.
That leaves 80 cycles. The fabric can therefore hold ``fo_ready`` low for 80
cycles in each block period without loss. Outside block 16 a single stall of
about 100 cycles is absorbed. The bench stalls for 80 and 130 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``fab_clk``
     - 8.333 ns (120 MHz)
     - 250 / 50 ps
     - every unit but the two line units, and AHB
   * - ``line_clk``
     - 12.86 ns (77.76 MHz)
     - 390 / 50 ps
     - ``ing_line_writer``, ``egr_line_reader``, the line ports of the row
       buffers

Each domain has its own active-low reset, asserted asynchronously and released
through a ``reset_sync`` on its own clock. Each reset also clears a second
``reset_sync`` in the other clock domain, the catch, whose output goes low at
once and stays low at least until the second edge of that clock after the
reset ends, so a pulse shorter than a clock period is caught too. The catch
enters a two-stage ``sync_bit``, whose output is that domain's hold. The hold
keeps the other side's block counts at zero and its ports idle until both
sides are out of reset. It asserts on the second edge after the other reset
falls and releases on the fourth after it rises, always on an edge of its own
clock, so the logic that it feeds (issue, enables and SRAM addresses) sees it
in one cycle everywhere. Only clear pins take a reset asynchronously: the
domain's own ``reset_sync`` and hold synchronizer, and the other domain's
catch. In test mode each ``reset_sync`` passes its reset port straight
through, and the hold synchronizers are scan flops like any other.

A reset clears its own Gray counts at once, and the other side must be held
before it sees them step back. Each side therefore takes the other's count
through three stages, the two of a ``sync_bit`` and one register that reads
zero in hold. In the worst case the hold is first seen at the fourth edge
after the reset falls, when the hold stage's first flop resolves late, and a
cleared count at the fourth edge at the earliest, when the count's first flop
resolves early. Hold wins wherever both meet. On release, the third stage
has read zero through the hold and its input has settled an edge before the
hold lets go, so both sides start level at zero. A side that was itself
reset acts on the other's count only after its own start-up, the fabric side
after its initialization of 256 cycles and the line reader after a frame
pulse and three columns, by which time the other side has cleared that count
under its hold.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``fab_rst_n``
     - every fabric register is reset. The interpreter and generator write the
       default state of paths 0 to 255 into their SRAMs, and the egress cell
       port clears the side words and write counts (256 cycles, 2.1 us).
       ``fo_valid`` and ``fi_ready`` stay low and AHB window accesses wait
       until that is done. From the second ``line_clk`` edge after
       ``fab_rst_n`` falls, the line side holds its counts at zero: the writer
       waits for the next ``tbi_j0``, and the egress ports send all-ones from
       the fifth edge, with ``tbo_j0`` still timed from ``tbo_fp``
   * - ``line_rst_n``
     - every line register but the headers is reset, so both egress ports send zero until the
       frame count restarts, and the writer waits for ``tbi_j0``. From the
       second ``fab_clk`` edge after ``line_rst_n`` falls, the fabric side
       holds its block counts at zero, ``fi_ready`` goes low at the next edge,
       and no new block is read or produced. Cells that the ingress transposer has
       already filled still leave whole on ``fo_``, because the switch and
       the far end are not in reset and would otherwise hold half a cell.
       Path state and stores are kept, and traffic resumes from them once
       the line side is back. A block that the reader starts before the
       generator has completed it goes out as all-ones, and the stored bytes
       taken for it are lost

After a fabric reset, the ingress reader waits for a block with number 0 before
it sends cells. An AHB-Lite slave cannot refuse an address phase, so the AHB
slave's address-phase registers and ``ahb_hreadyout`` have no reset. They
sample the bus at every edge, and since a master in reset drives no transfer,
they hold no transfer once the clock has run in reset. While the synchronized
reset still holds the rest of the slave, ``ahb_hreadyout`` is held low in the
data phase of a transfer taken, which is carried out when the slave leaves
reset. The first access after either reset ends is served normally: a register
access at once, a window access after initialization.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and both clock ports run at 25 MHz under the same clock names. There are
eight scan chains stitched by location, each within one clock domain, except
that the chain holding the line flops continues into fabric flops through one
lockup latch (``sg13g2_dllrq_1``). Chains stay within 10% of each other in
length. Clock gates are ``sg13g2_slgcp_1`` inside ``clock_gate``, with their
test enable on ``scan_en``. The kit marks that cell don't-use, so it appears
only there and the flow lifts the mark for it alone.

Units
-----

ing_line_writer
~~~~~~~~~~~~~~~

The writer registers both ingress ports, counts word, column and row from
``tbi_j0``, and writes each payload word into the slot of the current block.
It also writes the H1 and H2 columns of row 3. It steps the Gray count when a
block's last column is written, and sets the header of the next slot when the
next block begins. It starts at the first ``tbi_j0`` after reset or hold. Every ``tbi_j0``
restarts the count at block 0 in the slot being filled, without stepping, so
one that comes elsewhere in the frame drops the unfinished block. The Gray
count steps one line cycle after the block's last write.

ing_transposer
~~~~~~~~~~~~~~

The transposer reads a completed block one group block at a time: in block 16
first the group's H1 and H2 words, then columns 0 to 15 of the group. Each
64-bit column word gives one byte of each of the group's eight paths. A double
buffer of two group blocks (2 x 128 bytes) lets one group block drain as cells
while the next is read, so reads and beats both run at one a cycle. It tells the
interpreter when a group block starts (block number, group, and in block 16 the
H1 and H2 words), pairs each cell with the next tag from the interpreter, and
passes cells to ``ing_cell_port`` as beats. It applies the drop rule of the
Crossings section, and throws away the tags of a dropped group. A block is
dropped when the synchronized count shows the writer two or three blocks
ahead: the group whose reads are still being issued and every later group go,
eight cells each in ``ING_DROP_COUNT``, and a block already overrun when its
read would start goes whole. Blocks that complete before the reader is locked
or initialized are skipped without being read or counted, and a ``tbi_j0``
that restarts the frame count drops the unfinished block without counting it.
When block 16 is dropped, the paths of the later groups miss that frame's
decision and keep their state. The interpreter reads, decides and writes back
a group's paths as soon as the group's reads start, so each path of the group
whose reads were under way either keeps its state or has already taken the
decision, depending on the stall's timing. Its H1 and H2 were read whole, so
taking the decision is what GR-253 does with a received pointer. While the
line side is held in reset, the group being read is abandoned without being
counted, groups already read still drain as whole cells, and the reader waits
for a frame-start block again.

ptr_interpreter
~~~~~~~~~~~~~~~

For every cell the interpreter reads the path's word of ``u_pi_state`` and
makes the tag. In block 16 it also decides the frame's pointer and writes the
word back. The pipeline reads the state (cycle 0), captures it (1), decides
(2) and writes back (3), so read to write-back is three cycles against the
architecture's limit of four. The decision (pointer compare, vote of the I and
D bits, plus or minus one with wrap at 782, and the counters) is one cycle.
All 96 paths are decided while the group blocks of block 16 are read, so every
path settles within that block period. A path is never in the pipeline twice,
because each path is visited once per block. The rules are in Pointer
interpretation below.

ing_cell_port
~~~~~~~~~~~~~

A two-entry skid buffer in front of ``fo_``, with every output driven from a
register.

egr_cell_port
~~~~~~~~~~~~~

The cell port takes ``fi_`` beats into a register and writes nothing until a
cell is whole. It holds the first beat's data, and once the second beat has
come it writes the cell into the store of path ``fi_tag[22:16]`` at slot
``write_count mod 4`` in two halves on consecutive cycles, each with the side
byte from the tag, and steps the path's write count. A first beat that is
not followed by its second is replaced by the next first beat, so it never
reaches a store, even a full one (design review DR-28). A second beat with no
first beat held, which a fabric reset between the beats leaves, is dropped
too, and loads nothing: the register of the second beat, which the cell
before still needs for its second half in the next cycle, takes only a
second beat that completes a cell. The 96 write counts are flops, read by
the generator, and beside each is the tally of cells written since the
generator last took that count (see Pointer generation). A count steps in
the cycle in which the second half is announced, one cycle before that half
is written, so the count that the generator reads in a cycle is the slot that
a write in that cycle uses. A cell for path 96 or above is taken and
discarded, and counted. After a fabric reset it clears the side words and
write counts before raising ``fi_ready``.

ptr_generator
~~~~~~~~~~~~~

The generator produces one output block at a time, visiting the paths in group
order and path order within the group, one path every two cycles. In block 16
it leaves two idle cycles after each group, so that the transposer can write
the group's H1 and H2 words (216 cycles a block, inside the 296-cycle
period). For each
path it reads the state (cycle 0), captures it (1), reads the stores (2 and 3),
captures the window and side bytes (3 and 4), has a lane align the path block
and computes the new read position (4), and writes the state back (5). It
writes back only after it has the side bytes, because the read offset in cell
16 advances by 17 or 18 positions. The next path's state is read when the
current one enters the store-read stage, so reads and write-backs never share
a cycle of the state SRAM. A visit that waits a cycle for a collision takes the
write count as it stands after the wait, so a cell that lands during the wait
is seen. AHB accesses to ``u_pg_state`` are served while no block is in
production, which leaves at least 75 cycles of every block period.
The rules are in Pointer generation below.

aligner_lane
~~~~~~~~~~~~

A lane takes a 24-byte window of stored bytes (six words, from the word that
holds the read offset), the offset within the first word, and the void and J1
flags of each window byte. It drops the voids, takes the first ``n`` data bytes
and places them in the output positions that are not egress voids, in order.
It reports how many stored positions it used and the output byte that holds J1,
if any. The voids of a window lie together (bytes 5 and 6 of one ingress cell
16), and the egress voids are output bytes 5 and 6 of block 16, so each step is
a short shift. ``ALIGN_LANES`` lanes take the paths in turn and their outputs
merge into one 128-bit bus. A lane aligns one path block per cycle and a path
block is due every 3.09 cycles at worst, so rate holds at any count.

egr_transposer
~~~~~~~~~~~~~~

The transposer collects the eight path blocks of a group, forces the masked
bytes to ``0xFF``, and writes the 16 column words of the group block into the
output row buffer, with a double buffer so that collection and writing
overlap. In block 16 it also writes the group's H1 and H2 words, after the
group's column words, in the two cycles that the generator leaves free. It steps the
completed-block count after the block's last word.

egr_line_reader
~~~~~~~~~~~~~~~

The reader counts the egress frame from ``tbo_fp`` (``tbo_j0`` 4 cycles after
it), reads column words and the H1 and H2 words ahead of their place in the
frame, and drives both egress ports from registers. It starts each block by
checking the completed-block count, sends all-ones for a block that is not
complete, steps its own count and sets the header to the next block number.
Overhead bytes other than H1 and H2 are zero.

ahb_regs
~~~~~~~~

The AHB-Lite slave. It decodes in the address phase and answers from
registers, so a register access has no wait state and the read data leaves a
register. A window access becomes a request to the interpreter or the
generator, which serve it in a cycle that their pipeline leaves free, and
``ahb_hreadyout`` stays low until the answer. A write is held while its path is
between read and write-back in the pipeline. The write mask covers the bytes
that ``ahb_hsize`` and the address select.

Pointer interpretation
----------------------

Once a frame, in block 16, the interpreter classifies the received H1 and H2
of each path. Let ``N`` be H1 bits 7:4, ``V`` the 10-bit value (H1 bits 1:0
and H2), ``P`` the active pointer, and ``i_inv`` and ``d_inv`` the number of I
bits (value bits 9, 7, 5, 3, 1) and D bits (8, 6, 4, 2, 0) in which ``V`` and
``P`` differ.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
   * - ``ais_ind``
     - H1 and H2 are both 0xFF
   * - ``ndf_en``
     - ``N`` agrees with 1001 in at least 3 bits
   * - ``ndf_norm``
     - ``N`` agrees with 0110 in at least 3 bits
   * - ``valid``
     - ``V <= 782``
   * - ``norm_point``
     - ``ndf_norm``, ``valid`` and ``V = P``
   * - ``inc_ind``
     - ``ndf_norm``, ``i_inv >= 3`` and ``d_inv <= 2``
   * - ``dec_ind``
     - ``ndf_norm``, ``d_inv >= 3`` and ``i_inv <= 2``
   * - ``new_point``
     - ``ndf_norm``, ``valid``, ``V != P``, and neither ``inc_ind`` nor
       ``dec_ind``
   * - ``ndf_point``
     - ``ndf_en`` and ``valid``

The classes are taken in the order of the table below, and the first that
applies decides. "Clear" sets ``cand_cnt``, ``inv_cnt``, ``ndf_cnt`` and
``ais_cnt`` to zero. ``cand`` tracking means: if ``V = cand`` and
``cand_cnt > 0``, ``cand_cnt`` steps, else ``cand = V`` and ``cand_cnt = 1``.
Every count saturates at its limit.

.. list-table:: State NORM
   :header-rows: 1

   * - Class
     - Action
   * - ``ais_ind``
     - ``ais_cnt`` steps, the others clear. At 3 or above the state becomes
       AIS
   * - ``norm_point``
     - clear, ``age`` steps (to 3 at most)
   * - ``inc_ind`` with ``age = 3``
     - positive justification: ``P = P + 1`` (782 wraps to 0), ``age = 0``,
       clear
   * - ``dec_ind`` with ``age = 3``
     - negative justification: ``P = P - 1`` (0 wraps to 782), ``age = 0``,
       clear
   * - ``ndf_point``
     - ``P = V``, ``age = 0``, ``ndf_cnt`` steps and the others clear. At 8 or
       above the state becomes LOP
   * - ``new_point``
     - ``cand`` tracking. When ``cand_cnt`` is 3 or above, ``P = V``,
       ``age = 0``, clear. Otherwise ``inv_cnt`` steps, ``ndf_cnt`` and
       ``ais_cnt`` clear, and at 8 or above the state becomes LOP
   * - anything else (including ``inc_ind`` or ``dec_ind`` with ``age < 3``)
     - ``inv_cnt`` steps, ``cand_cnt``, ``ndf_cnt`` and ``ais_cnt`` clear. At 8
       or above the state becomes LOP

.. list-table:: States AIS and LOP
   :header-rows: 1

   * - Class
     - Action
   * - ``ais_ind``
     - in AIS: stay, clear. In LOP: ``ais_cnt`` steps, ``cand_cnt`` and
       ``inv_cnt`` clear, and at 3 or above the state becomes AIS
   * - ``ndf_point``
     - in AIS: state NORM, ``P = V``, ``age = 0``, clear. In LOP: as
       ``valid`` with ``ndf_norm``
   * - ``valid`` with ``ndf_norm`` (any value)
     - ``cand`` tracking, ``inv_cnt`` and ``ais_cnt`` clear. When ``cand_cnt``
       is 3 or above, state NORM, ``P = V``, ``age = 0``, clear
   * - anything else
     - in AIS: ``inv_cnt`` steps, ``cand_cnt`` clears, and at 8 or above the
       state becomes LOP. In LOP: ``cand_cnt`` and ``ais_cnt`` clear

Whenever the state becomes LOP or AIS from another state, the counts clear.
After a fabric reset every path is in LOP with every field zero and
``c16_just = 1``.

Tags
~~~~

The tag of cell ``k`` of path ``p`` is built from ``PI_STATE[p]``:
``conn_tag``, cell number ``k``, and:

* AIS bit: the state is not NORM (for cell 16 and later, the state after this
  frame's decision).
* Justification: 0 for every cell but 16. For cell 16, 2 after a positive and
  3 after a negative justification in this frame, else 1.
* J1, for a path in NORM. Cells 0 to 15 use the pointer as it stood before
  this frame's decision (window ``n-1``): J1 is at position ``P - 522`` when
  ``P >= 522``. Cells 17 to 48 use the pointer after it (window ``n``): J1 is
  at position ``262 + P`` when ``P <= 521``. Cell 16 is decided with the
  frame: J1 is at byte ``6 + P_new`` when ``P_new <= 9`` (but not after a
  positive justification to 0, whose stuff byte is void), else at byte 5 (H3)
  after a negative justification from 0, else at byte ``P_old - 778`` when
  the path was in NORM before with ``P_old >= 778``. The first that applies
  is taken, so after a new pointer a cell can name only the newer J1.

``c16_just``, ``c16_j1`` and ``c16_j1_byte`` keep the cell 16 result in the
state word.

Examples: a path at pointer 0 has J1 in cell 16, byte 6. At pointer 522 it is
in cell 0, byte 0, of the next frame. At pointer 782 it is in cell 16, byte 4,
of the next frame. A positive justification from 782 gives pointer 0, and that
frame's window has no J1, because its first position is the void stuff byte.

Pointer generation
------------------

For each output block ``k`` and each path, the generator works from
``PG_STATE[p]`` and the path's write count ``wc``. The fill is
``f = 16 * ((wc - rd_count) mod 16) - rd_offset`` stored positions, taken
before the visit reads anything.

.. list-table:: Per visit, in this order
   :header-rows: 1

   * - Condition
     - Action
   * - ``(wc - rd_count) mod 16 > 4``, or five or more cells written since
       the path's last visit
     - overflow: count it, ``rd_count = wc - 3``, ``rd_offset = 8``,
       ``aligned = 0``, then go on as below
   * - not ``run``
     - if ``(wc - rd_count) mod 16 >= 3``, ``run = 1``, ``rd_count = wc - 3``
       and ``rd_offset = 8``, and the path is read in this visit. Otherwise
       the path block is path AIS and nothing is read
   * - ``run`` and ``f < 18``
     - underflow: count it. The path block repeats the last stored cell (slot
       ``rd_count - 1``, bytes in order into the non-void output positions),
       and the read position stays
   * - otherwise
     - read the window at ``rd_count``, ``rd_offset``, take the data bytes
       that the output block needs, and advance ``rd_count`` and
       ``rd_offset`` by the stored positions used, up to the last data byte
       taken. A void after it is used by the next visit

An output block needs 16 data bytes, except block 16: 15 normally (H3 void),
14 after a positive justification (H3 and stuff void) and 16 after a negative
one.

The 4-bit difference alone would read 16 new cells as none, so the cell port
also counts, for each path, the cells written since a visit last took its
write count, up to five (3 bits a path), and the generator reads that tally
with the write count. A visit leaves at most four unread
cells, so below five new cells the difference is exact, and five or more are
an overflow whatever it shows. A cell written while a visit takes the count
is counted once, for the next visit. The start and underflow rules, and the
end of a refill in the ECO revision, come after the overflow row, so they see
only exact differences.

Every visit also keeps ``low_fill``, the lowest fill seen since the last block
16, limited to 0 to 63. The fill used for justification is
``m = min(low_fill, f)`` at the block 16 visit, which then writes
``low_fill = 63``, so that the next frame's minimum starts with block 17. A
visit of a path that is not running, and an overflow, also write 63, and
their own reading is left out, so that a new start is judged only on readings
taken after it.

In block 16 the generator also makes the path's pointer word, with these rules
in order:

.. list-table::
   :header-rows: 1

   * - Condition
     - H1 and H2, and what follows
   * - path AIS (``force_ais``, ``ais``, not ``run``, or not ``aligned``)
     - 0xFF 0xFF. No justification
   * - ``ndf``
     - ``1001 00`` and ``ptr``. ``ndf = 0``, ``age = 0``
   * - ``age = 3`` and ``m < 36``
     - positive justification: ``0110 00`` and ``ptr`` with the I bits
       inverted, then ``ptr = ptr + 1`` (782 wraps to 0), ``age = 0``
   * - ``age = 3`` and ``m > 44``
     - negative justification: ``0110 00`` and ``ptr`` with the D bits
       inverted, then ``ptr = ptr - 1`` (0 wraps to 782), ``age = 0``
   * - otherwise
     - ``0110 00`` and ``ptr``, ``age`` steps to 3 at most

Justification works on the lowest reading of the frame, not on the reading in
block 16, because the fill seen at a visit depends on the frame phase. Cells of
a path arrive whole, 16 or 19 line columns apart as the ingress overhead
columns fall, and the path's visits are 16 or 19 columns apart as the egress
overhead columns fall. Where the two frames are out of phase, a cell lands
just before its visit in some blocks and just after it in others, so the
readings of one frame differ by 16. For example, a path whose block 16 reading
is 36 can read 20 in block 6. Had block 16 alone been judged against 20, that
path could drift to a block 6 reading of 4 before it was justified, and it
would underflow every few frames on fault-free traffic.

A path block may need 18 positions, and a cell can land early or late against
its visit, because the fabric's delay is not bounded and can vary. Where a
frame has readings on both sides of a cell's landing, its lowest reading is a
low one, and a late cell only turns a high reading into a low one, so a low
lowest reading is safe down to 18. Where every visit of a frame comes just
after its cell has landed, the lowest reading is a high one, and one cell
landing just after its visit reads 16 less. The path cannot tell the two
cases apart, so the lowest reading must stay at 18 + 16 = 34 or more.

The highest reading must keep the store at four cells, the one being read
included (64 positions at most). It is 16 above the lowest for the cell that
lands on either side of a visit, and one or two more where the ingress H3 and
stuff voids and the short egress block 16 fall in different blocks of the
frame: spreads of 17 were measured in ordinary frames and 18 in frames with
an ingress positive justification. So the lowest reading must stay at
64 - 18 = 46 or less.

Ingress pointer moves and egress justifications each come at most once in
four frames, so while a justification waits for ``age`` the lowest reading
can pass a threshold by two positions: one to cross it and one more ingress
move. The thresholds are therefore 36 and 44, the widest band that keeps the
lowest reading within 34 to 46. For example, a path at read offset 15 whose
lowest reading is a high 34 still reads 18 when one cell lands late, which is
all that its next block can need.

A path starts, and recentres after an overflow, at 40 positions, three cells
past the read position with a read offset of 8. If that first reading is the
high one, the frame's low readings are 22 to 24, and the NDF after the start
holds justification for three frames, in which one ingress move gives 21 at
worst. If it is the low one, the highest reading is 56 to 58. Both stay
between 18 and 64 positions. A path that started low is then justified up
into the band one position every four frames, so a start can be followed by
up to twelve positive justifications. Bytes skipped at the start cost
nothing, because the path sends path AIS until it has found J1.

J1 at egress. When the lane reports J1 at output byte ``j`` of block ``k``
(the first J1 that the lane finds in the block, since a block can hold two after
an ingress pointer jump), the position is ``q = 16k + j``, which gives offset ``q - 262`` (window ``n``) for
``q >= 262`` and ``q + 522`` (window ``n-1``) for ``q <= 260``. If the path is
not ``aligned`` or the offset differs from the pointer of that window,
``ptr`` takes the offset, and ``aligned`` and ``ndf`` are set. J1 at H3 (only
in a negatively justified block 16, and only from pointer 0) matches and
changes nothing. The AIS bit of the first cell read sets ``ais``, and a change
of ``ais`` to 1 clears ``aligned``, so that the path sends NDF when it comes
back. ``force_ais`` clears ``aligned`` in the same way. Both clear
``aligned`` before J1 tracking, so a J1 found in that visit sets ``aligned``
and ``ndf`` again. Path AIS is judged with ``aligned`` as it stands after the
overflow row and before J1 tracking, and with ``ais`` as this visit's first
cell sets it. So the block in which J1 is first found still goes out as path
AIS, and an overflow visit sends path AIS rather than bytes from the
recentred position under the old pointer. An underflowed
visit leaves ``ais`` and J1 tracking alone.

J1 ahead of H3 in block 16 (offsets 778 to 782 of window ``n-1``) is found by
the same visit that decides the pointer of window ``n``. If that visit
justifies, the J1 of window ``n`` lies one position later (positive) or
earlier (negative) than the one found, so ``ptr`` takes the offset moved by
the same step, and 782 moved up gives 0. For example, J1 found at byte 2 of a
positively justified block 16 is at offset 780 of window ``n-1``, and ``ptr``
becomes 781. Taking 780 would send NDF one position ahead of J1, and the
path would need a second NDF in the next frame.

Path AIS sets every bit of the byte mask and forces H1 and H2 to 0xFF. The
byte mask also fills the egress voids.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - fabric beats per block period, worst case
     - 192 of 296 (64.8%)
   * - fabric beats averaged over a frame
     - 9408 of 15000 (62.7%)
   * - ingress row buffer reads per block period
     - 192, or 216 for block 16 (read while block 17, 296 cycles, is written)
   * - store read cycles per block period
     - 192 of 296
   * - output row buffer writes per block period
     - 192, or 216 in block 16
   * - state SRAM accesses per block period
     - interpreter 96 reads, and 96 writes in block 16. Generator 96 reads and
       96 writes
   * - interpreter read to write-back
     - 3 cycles (limit 4)
   * - fabric stall without loss
     - 80 cycles per block period
   * - planned size, synthesized cells at ``ALIGN_LANES`` = 4
     - 27,916 as sign-off counts them (27,749 at RTL freeze, 27,916 after
       the DR-28 fix, run ``closure``). The
       requirements' 31,000 is an estimate, corrected here. At the first
       synthesis one to four lanes gave 24,815 to 30,286 cells,
       about 1,950 a lane, and four lanes came nearest 31,000 (Aligner lanes
       from the first synthesis, in the run records). Sign-off's ceiling is
       62,000, twice the estimate
   * - macro area
     - 8 x 150,650 + 93,180 + 49,488 = 1,347,870 um2
   * - outline at 48% and 1.5:1
     - from the synthesized cell area, see the runs

Floorplan
---------

The die is a 1.5:1 rectangle sized for 48% starting utilization, fixed at RTL
freeze. Ingress runs west to east in the north half, egress east to west in the
south half. The row buffers sit at the west edge next to the Telecom Bus pins,
the state SRAMs next to their pipelines, and the stores in the middle of the
south half with their channel opening east towards the fabric pins.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (first plan, x and y from the south-west, um)
     - Orientation
   * - ``u_rbi0`` over ``u_rbi1``
     - x 40 to 725.5, y 1415 to 1635 and 1035 to 1255, facing a 160 um
       channel
     - R0 over MX
   * - ``u_pi_state``
     - x 900 to 1685, top edge 1635
     - R0, pins down
   * - ``u_es0``, ``u_es1`` over ``u_es2``, ``u_es3``
     - x 900 to 2285, y 820 to 1040 and 430 to 650, facing a 170 um channel
     - R0 over MX
   * - ``u_pg_state``
     - x 40 to 457, y 660 to 779, against the west edge
     - MX, pins up
   * - ``u_rbo0`` over ``u_rbo1``
     - x 40 to 725.5, y 420 to 640 and 40 to 260, facing a 160 um channel
     - R0 over MX
   * - monitor keep-out
     - x 895 to 1615, y from the core's south edge to 370 (6% of the die)
     - no cells or macros, only Metal5 crosses

The line writer sits at the west end of the ingress row buffer channel.
``ing_transposer`` fills the corridor at x 726 to 900 and the area under
``u_pi_state``, with the interpreter, and ``ing_cell_port`` sits at the east
edge. Egress cells enter at the east end of the store channel, the lanes run
along it, and ``egr_transposer`` and the generator fill the opening at x 457 to
900, y 640 to 1035, which also carries the 128-bit aligned bus west. That
opening is sized for four lanes at no more than 60% of its tracks, and it is
where the ECO lands, so placement density there is held below 50% and its clock
leaves keep spare fanout. Global placement gives each cell there five empty
sites on either side, because the repairs, the clock tree and its hold
buffers add about 6.5 points of density after it (46.0% routed in run
``closure-1-4``). The line reader sits at the west end of the output
row buffer channel. Macros keep a 40 um halo where their pins face logic, and
gaps narrower than a halo get placement blockages.

Every SRAM clock pin is taken from the tree about 0.5 ns ahead of the register
leaves at the slow corner (about 0.2 ns at fast). The read data gain that
time, and the data, mask and address hold (1.0 ns at slow) shrinks. A tree
that is too shallow for that lead even when the macro taps the clock port, as
line_clk's 295 registers can give, is made later by a small buffer at its
root, below the port. About 600
delay cells on SRAM inputs are budgeted, placed outside the halos. Clock leaves
carry at most 6 sinks against the fanout limit of 8, so flops added later can
join an existing leaf.

Power and routing
-----------------

Signals route on Metal1 to Metal5, so a net crosses a macro only east to west,
on Metal5. The grid uses Metal1 rails, horizontal Metal5 straps over the
macros (crossing every SRAM's upright Metal4 supply pins) and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal1 stops at the
keep-out. The Metal1 rails run parallel to Metal5, so outside the macros they
join the TopMetal1 straps directly through stacked vias, and Metal5 stays free
for signals there. The first TopMetal1 strap lies 50 um from the core's west
edge, so that no strap's via stack stands beside a store macro's edge, where
the routes into the store channel turn. TopMetal2
belongs to the chip. We take the chip's TopMetal2 straps as every 200 um, and
give sign-off their crossings with our TopMetal1 as the feed points. Static IR
drop is at most 2% per rail at the workload's power, from the chip's supply
to the cells. The drops of the chip's grid and of the block add, so the limit
is shared: the chip's grid down to our feed points takes 1% per rail, and the
block takes the other 1% from the feed points to its cells, which is what our
sign-off measures.

ECO provisions
--------------

The planned change forces path AIS after an underflow until the store refills
to its centre, and sets a sticky status bit. The base design keeps for it:

* the spare generator state bit (``PG_STATE`` bit 30), which the generator
  writes back unchanged,
* the reserved ``STATUS`` bit 12, which reads zero,
* the path AIS condition in the generator, which drives both the byte mask and
  the H1 and H2 force, so the change is an OR into one term,
* low placement density and spare clock-leaf fanout around the
  aligner-to-transposer write path, and scan chains stitched by location so a
  new flop joins the nearest chain,
* from release 1.1, spare cells in the base layers for a metal-only change
  (Spare cells below).

While a path's flag is set, the generator must also stop reading that path:
``rd_count`` and ``rd_offset`` hold, and the store fills from the cells that
keep arriving. When the store holds three cells past the read position, the
path recentres as at its first start (``rd_count = wc - 3``, ``rd_offset =
8``, 40 positions) and the flag clears. Reading on while the flag is set
would not work. A path at 24 positions that loses one cell reads 8, sets the
flag, reads 24 at its next visit and goes on reading, so it alternates 8 and
24 and never reaches the centre. It would stay in AIS until justifications
had added 16 positions, at least 32 frames (4 ms), and for ever if
justification stopped during AIS.

Spare cells
~~~~~~~~~~~

From release 1.1 the base layout carries spare cells in its base layers, so
that an ECO revision can be a metal-only change: it rewires spares and adds,
removes, resizes or moves nothing. The spare stage of the flow places them
after the power grid and before global placement, fixed on legal sites, and
placement and every repair work around them.

A spare group holds the cells below and stands in two rows, about 29 um long
each (58.6 um of sites, 221 um2 with its ties).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, small buffering
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - two-input logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - three-input terms, such as the OR into the path AIS term
   * - ``sg13g2_mux2_2``, ``sg13g2_xor2_1``
     - 1 each
     - selects and count logic
   * - ``sg13g2_buf_4``
     - 1
     - a driver for a longer wire
   * - ``sg13g2_antennanp``
     - 1
     - a diode for a rerouted net
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a register, already a scan flop
   * - ``sg13g2_tielo``
     - 3
     - ties, eight inputs each at most

The groups stand on a grid that divides the core into 12 by 8 cells of about
206 um. A grid cell whose rows cover at least a quarter of it gets one group
near its middle, except that the ECO opening takes one group only, which
gives 56 groups. The others lie mostly over macros, halos or the monitor
keep-out, and their few rows are served by their neighbours. The strip south of the lower store row, which placement keeps
empty, gets no spares.

Denser clusters of spares stand where the ECO's logic lands. That is not the
ECO opening of the floorplan but the store channel beside the generator,
where the generator's logic sits, and a few places by the AHB registers. The
regions are measured, not estimated: the ECO step synthesizes its new logic
onto the spare types alone and writes where each of those cells wants to
stand, the middle of the placed cells on its nets (``make eco-spare-sites``).
``flow/spare_sites.py`` joins those places into clusters of 40 um reach and
gives each cluster a region of 30 um around it that holds, type by type, 1.5
times what its cells need, rounded up and at least one more, and one of each
simple type besides where the cluster has three cells or more. The result is
committed as ``flow/settings/spare_sites.tcl``. A region that falls on a
macro or its halo grows until its free rows have room.

The committed regions were measured on the base whose ECO opening is padded
by five sites (run ``pad5-1-3``), where the new logic mapped onto 133 cells and
one flop. The regions hold:

.. list-table::
   :header-rows: 1

   * - Cell
     - ECO logic needs
     - Measured regions hold
     - Grid holds
   * - ``sg13g2_a21oi_1``
     - 28
     - 53
     - 56
   * - ``sg13g2_inv_2``
     - 39
     - 70
     - 112
   * - ``sg13g2_nand2_2``
     - 29
     - 54
     - 112
   * - ``sg13g2_o21ai_1``
     - 14
     - 34
     - 56
   * - ``sg13g2_nor2_2``
     - 17
     - 36
     - 112
   * - ``sg13g2_xor2_1``
     - 2
     - 4
     - 56
   * - ``sg13g2_buf_4``
     - 4
     - 6
     - 56
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 2
     - 56, and 4 on ``line_clk``

The 33 measured regions lie along the store channel (x 1080 to 1650 um, y
620 to 800 um), by the lower store row's east end (x 1700 to 2070 um, y 300 to
530 um), and north of the upper store row, where the AHB registers sit (x 790
to 1470 um, y 950 to 1430 um). The places that the ECO's cells want move with
the base: on the base padded by three sites, a choice from regions measured
there put spares up to 1100 um from their cells on the base padded by five
(run ``pad5-1-3``). The regions are therefore measured again when the
placement settings change, on a base built with the new settings, and the
base is then rebuilt from the spare stage.
The ECO opening holds one group of the grid, and the change needs nothing
there. In all there are 985 spares and 253 ties, 1,238 cells or 4.2% of the
synthesized count (run ``closure-1-4``). That is more than the architecture's
estimate of some 800 cells under 3%, by the measured regions (253 spares) and
by the ties, which it did not count.

Spares in a row of a group or cluster stand two sites apart. Abutted, the
router could not reach the pins of two neighbouring spares past the wires of
the base once the ECO used both (run ``eco-metal-first``).

Every logic input of a spare, and the data input of a spare flop, is tied low
by a ``sg13g2_tielo`` of its own group or cluster. Outputs stay open. The
diode's pin stays open too, because a diode has no gate to float, and the ECO
can then put it on a net without first cutting a tie. Spare logic and ties are
``dont_touch``, so that no repair resizes or removes them. Spare flops are
not, since the tree builder stops at a ``dont_touch`` sink.

A spare flop is a working scan flop. Its clock is the clock port's own net
(``fab_clk``, ungated, or ``line_clk`` for the four line spares), its reset
the net through which the clock's reset synchronizer resets the ordinary
flops of that clock, and its scan enable is ``scan_en``. The scan stitch takes
it into a chain by location, and the clock tree is built with it, so an ECO
only moves its data input from the tie to the new logic. Its scan output
stays in the chain.

The base is also sized for the paths that the change lengthens. The new
logic adds loads and tens to hundreds of microns of wire to the base cells
that drive what it reads, and a metal-only change can't resize them. In run
``closure-1-1b-eco2`` an ``sg13g2_inv_1`` of the base took 0.74 ns on
149 fF and an ``sg13g2_nand2_1`` 0.97 ns on 88 fF there. The nets that the
new logic reads, and those that the edit moves a load onto, are listed by
their synthesized names in ``flow/settings/eco_reads.tcl``, which ``make
eco-reads`` writes from the spare choice of an ECO revision. The list keeps
the nets of the list before it, because each choice reads some other nets:
that of run ``eco-buffer-1-2b`` kept 37 of the 56 nets that its base had been
built for. Nets that a flop drives, or that the repairs made, are left out. After the repairs at
detailed placement each driver of a listed net takes the size of its family
nearest drive 2 (drive 4 for inverters and buffers) and becomes
``dont_touch``, since the later repairs would size it down to its own loads
again. The clock tree stage's repair restructures the logic once more, so
the routed repair does the same for the drivers of the listed nets and the
cells that feed them, before its first round. Families without a larger
cell (``a22oi``, ``o21ai``, ``nand3``) keep their size, and the ECO step
splits such a net with a spare ``buf_4`` where the estimate gains.

Spares are named ``spare_<place>_<cell>_<n>``, where the place is a grid cell
(``g<line><column>``, such as ``g305``) or a region with its cluster (such as
``channel4``), and ties ``spare_<place>_tie<n>``. The spare stage lists every
spare with its master and place, and ``make check-spares`` checks the routed
layout against that list.

ECO revision
~~~~~~~~~~~~

In the ECO revision ``PG_STATE`` bit 30 is ``refill``, owned by the generator
with a default of 0, and ``STATUS`` bit 12 is ``EGR_REFILL``. The rows of the
per-visit table in Pointer generation change as below. The overflow row comes
first as before, and also clears ``refill``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - ``refill`` and ``(wc - rd_count) mod 16 >= 3``
     - recentre as after an overflow, without counting it: ``rd_count = wc -
       3``, ``rd_offset = 8``, ``aligned = 0``, ``refill = 0``, ``low_fill =
       63``, and the path is read in this visit
   * - ``refill`` and fewer than three cells
     - nothing is read, and the read position stays
   * - ``run``, not ``refill``, and ``f < 18``
     - underflow: count it in ``EGR_UNDERFLOW_COUNT`` and ``STATUS`` bit 10,
       set ``refill`` and ``STATUS`` bit 12. The last cell is read again as
       in the base revision, but it goes out under path AIS, and the read
       position moves to the write count (``rd_count = wc``, ``rd_offset =
       0``), so the refill counts only cells written after the underflow

A visit with ``refill`` set before or after it sends path AIS, so the byte
mask and H1 and H2 are all-ones from the underflowed visit until the
recentre. The recentre clears ``aligned``, so the path goes on sending path
AIS until the lane finds J1 again, and then sends the new pointer with NDF,
as after an overflow. Visits that end with ``refill`` set (the underflowed
visit and the waiting ones) keep ``ais``, ``ndf``, ``ptr`` and ``age`` as
they are, make no justification, and leave ``low_fill`` alone. The
recentring visit restarts ``low_fill`` at 63, as an overflow does. No
stored byte is ever sent twice in this revision.

The change is written to keep its gates off the generator's latest
signals (design review DR-76). The underflowed visit keeps the base
revision's read plan. A path in refill reads and underflows only once it is
centred, which the read stage learns from the state bits alone, by taking
``run`` as cleared while ``refill`` is set. The AIS decision of the align
stage reads ``align_live``, a flop of its own, in place of ``align_run``.

Moving the read position to the write count matters at high read offsets.
A path at ``rd_offset`` 15 that loses cell c+2 reads 17 at its next visit,
with byte 15 of cell c and all of c+1 still unread. Had the position stayed,
the recentre at three cells would start at c, and the first visit after it,
with J1 tracking back on, could take a J1 from c+1 and send NDF for an SPE
that lacks c+2. From the write count, every byte read after the refill was
written after the gap.

A path at 24 positions that loses a cell reads 8 at its next visit and sets
``refill``. Cells go on arriving about one a block, so within three visits
it holds three new cells and recentres at 40 positions. That is a few path
blocks of path AIS from the refill, and then path AIS until J1 comes round,
so a refill lasts about one frame and three blocks.

An overflow during a refill (five new cells before a visit) takes the
overflow row, which counts it and clears ``refill``. Only the generator
writes ``refill``: AHB writes to ``PG_STATE`` leave bit 30 as it is, so a
read-modify-write of ``force_ais``, in the same byte, cannot end a refill.

The change is about 90 gates and two flops (``STATUS`` bit 12, and
``align_live``, which tells the generator's AIS decision that the path runs
and is not in refill), since the flag itself lives in the state SRAM. It stays within the 300 cells that may
be added or moved with macros, pins, clock tree and grid frozen. Its test is the directed run ``eco_recentre``, which drops one
cell of a path running at 24 positions and checks the sequence above against
the reference model: path AIS from the underflowed visit, the recentre, NDF
with the model's pointer and the path's own bytes again, one underflow
counted, ``EGR_REFILL`` set and no further underflow.

ECO flow
~~~~~~~~

The RTL and testbench of the ECO revision are patches in ``eco/``, which make
applies to a copy of the frozen sources in ``build/eco``. The frozen RTL,
scripts and database stay as they are. From release 1.1 the change is made by
metal alone on the signed-off routed design: nothing is added, removed,
resized or moved, and the base layers (wells, active, poly, implants,
contacts) stay as ordered. The steps are these.

1. The changed RTL is synthesized alone with the frozen script. The router's
   netlist change finds the smallest edit that takes the base revision's
   routed netlist to the new synthesized one: cells added and removed, cells
   of a new function, and inputs that move, each connection named by the pin
   that drives it. The layout keeps its scan flops and chains, and only the
   inputs that get another driver are carried out.
2. Our script carries the edit out on the netlist. Where every load of a
   signal moves to one new cell, that cell takes over the routed net (one
   net per new driver). Where every load of a base buffer moves to one new
   signal, that signal drives the buffer's input, and its loads keep their
   net. The new cells, the remade cells of a new function
   and the inverters that the edit needs form the new logic, which is
   written out with the pins where it meets the rest of the design.
3. Synthesis maps the new logic onto the spare types alone, against the
   times of the base layout at its ends: the arrival at each input's driver
   and the required time at each output's loads (``flow/eco_timing.tcl``),
   with 1 ns asked for on top at every output. The times are read on the
   base's parasitics at 1.12 times their capacitance, as sign-off takes the
   slow corner. Spares stand tens of microns
   apart where synthesis puts its cells side by side, so the margin makes it
   keep late inputs few stages from the outputs. It maps for speed, which
   goes on shortening paths past its own estimate of the ends: mapped for
   balance it stopped there and left the late input of the worst ECO path
   six gates from its end, four when mapped for speed, with 116 cells for
   105 (run ``eco-speed-map``). A buffer that only repeats an input of the
   new logic is dropped, and its loads read that input itself from the spare
   choice on, so the choice splits the net where it has too many loads.
   Constants come from spares: a one from a spare
   inverter whose input stays tied low, a zero from a spare tie with room for
   more loads.
4. Each new flop (``STATUS`` bit 12 and ``align_live``) takes the nearest
   free spare flop on a leaf of its clock and on its reset as synthesized,
   so only its data input and its loads change. The mapped cells take their spares by a timing
   estimate (``flow/eco_assign.py``), since the nearest free spare of each
   type left six to seven weak gates strung over hundreds of microns on the
   generator's paths. The estimate times the new logic with the slow
   Liberty tables, rise and fall apart, on wires of 0.24 fF/um along a
   spanning tree of each net's pins (sign-off's extraction at the slow
   corner). It starts from the base's times at the
   ends and also counts what the new loads cost a base driver, the base's
   own required time at each input (the new loads slow the base's paths
   too), and the base logic that leads from an output of the new logic back
   to one of its inputs, or from one input to another (a link, timed by the
   base's arrivals), so that a delay added at one end reaches the ends
   behind it. From the
   closest pair of all, simulated annealing moves cells between free spares
   of their type and swaps inputs of the same function, against the worst
   and total slack below a 0.3 ns target, slews over 0.8 ns (0.5 ns at an
   SRAM input) and wire length. A net over the fanout limit of 8, or whose
   loads see more than 1.2 ns of slew, is split by a spare ``buf_4`` that
   takes its far loads, and a weak spare or base driver on a late net with
   more than 40 fF of new wire hands it to a spare ``buf_4`` beside it where
   the estimate gains. Last, each cell on the latest paths tries every spare
   of its type within reach. A spare's inputs leave their tie for the new
   nets. Cells that the change no longer reads stay placed and keep their
   inputs, and their outputs are cut off, so no input floats.
5. Only the nets whose pins changed are routed again, and each keeps the
   wires of the base that still join its pins (``flow/eco_keep.py``). Wire
   on or beside a pin that left the net goes, with the branches that then
   lead nowhere, and the router only adds the new connections. New wires
   stay on Metal1 to Metal4: Via4 is blocked everywhere but at the cuts of
   the design, so Metal5 and Via4 keep the base's shapes wherever a kept
   wire still serves. A net that the change cuts off loses all its wires,
   and a branch that led only to pins that left its net goes too, Metal5
   included. The router also moves neighbouring wires and clock trunks
   where it finds them in the way, so in a session of its own every other
   routed net becomes special, with its wires as special wires that the
   router only avoids (``flow/eco_route.tcl``). The new wires are then
   spliced into the edited design (``flow/def_splice.py``), whose other nets
   keep the wiring of the base exactly.
6. Where the router leaves a violation at a spare's pins, or a new wire
   breaks the antenna rule, the step goes round again: it takes other spares
   there, or puts a spare diode beside each gate that the antenna check
   marks (``flow/eco_faults.py``), up to ten rounds. A later round starts
   four annealings from the earlier round's choice and also solves afresh,
   and a cell that leaves its spare costs a little in the estimate, so that
   the routed rest stays unless a new choice is clearly better.

The flow's extraction and timing of the result are in the ECO step's
reports, with ``eco_spares.txt`` (each spare used, its type, place and nets),
``eco_nets.txt`` (every net routed again, cut off or taken out) and
``eco_kept.txt`` (the wires of the base that each routed net keeps). Sign-off of the ECO revision
has its own configuration with the same limits. Its frozen table holds the
base layers (the same cells in the same places, fill too), ports, pins and
their order, the outline and the clock tree to the base layout, with no
exception. The project's checks hold the macros and the supply wiring
(``make check-frozen``) and every net outside the edit, clock nets first,
to its wiring in the base (``make check-wiring``). ``make handoff`` lists the
GDS layers that differ between the two revisions (Mudbanker-SAR integration
notes, section Hand-off views).

A later fix is made the same way: a patch in ``eco/``, then ``make
eco-revision``. Free spares remain in every region after this change, and
the grid's groups serve everywhere else.

Verification
------------

The testbench drives both ingress ports from a frame source, loops ``fo_``
back into ``fi_`` with the connection tags remapped, and judges both egress
ports with a SONET receiver. The reference model predicts every ingress cell
and its tag, and gives the generator's fill and justification rules. Every run
checks each ingress cell byte for byte, and asserts on every cycle that a beat
offered on ``fo_`` stays until it is taken and that ``fo_valid`` never falls
between the two beats of a cell, a fabric reset aside. Runs are named by their
plusarg, and each stays well under 40 s. Inputs that the bench drives on a
clock edge reach the design at the falling edge of that clock, and the resets
and scan inputs 1 ns after they change, so the design never samples an input
at the edge that changes it.

Most runs keep the egress frame pulse at one place against the ingress frame.
The fill that a path reads at each visit depends on that phase, so
``j0move`` runs at four phases spread across a row. In the last frame of each
phase, the reads that wait for a block's production also read the generator
state of every path in turn, and the next move of ``tbo_fp`` is asked for as
that frame ends. The state check is then over before the move reaches the
generator, 270 words into the next frame, and no move waits a frame.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks
   * - ``workload``
     - all 96 paths at full load for seven frames
     - every path at rate, each fabric port below 65% of its cycles, and in
       egress frames 3 to 5 every byte of each 16-column block of every row
       intact on every path
   * - ``justify``
     - ingress justifications at the pointer ends, refused and malformed
       ones, and paths leaving AIS. The egress frame pulse comes 100 words
       later than in most runs, so that some paths read their fill a
       cell lower in some blocks of a frame than in block 16. The ingress
       pointer of three such paths at a lowest fill of 24 and of one path at
       40 moves once
     - interpreter state, egress bytes and no underflow. Each generator visit
       of the four paths is timed from the block's production and followed
       through ``PG_STATE``, and ``low_fill`` and every block 16 decision
       must match the model. At least one justification must turn on a
       reading taken before block 16. Five more paths justify in block 16
       and find a new J1 ahead of H3 in the same visit (see below)
   * - ``alarms``
     - NDF, new and invalid pointers, AIS and LOP sequences
     - interpreter state in every frame, and recovery
   * - ``resets``
     - an ID read started in the first cycle after ``fab_rst_n`` rises, a
       line reset while the second beat of a cell waits on ``fo_`` with
       ``fo_ready`` low, and a fabric reset with a connection tag write
       started in the first cycle after it. The paths then run a frame with
       the default connection tag before they are set up
     - the read and the write wait in their data phase and complete, and the
       tag reads back. The cut cell leaves whole and cells resume with the
       next frame-start block. Defaults after the fabric reset, every cell
       with tag 0x007F discarded and counted, and every path back
   * - ``j0move``
     - ``tbo_fp`` 378 words later than in most runs from the start. It is
       moved back to 200 words late in the first egress frame, where it
       lands 14 words after the old frame started block 48, then three
       times by a quarter of a row (to 470, 740 and 1010 words late), and
       finally ``tbi_j0`` is moved to mid-frame
     - each move of ``tbo_fp`` cuts one egress frame. The frame that the
       first move starts needs block 0 while the generator is still
       producing it, and block 0 must go out as all-ones on every path. At
       each phase, once the paths have settled, no underflow, every path
       intact and in step with its ``PG_STATE``, and ``low_fill`` and the
       block 16 decisions of six paths match the model at every visit.
       After the ``tbi_j0`` move, every path back
   * - ``stall_under``
     - ``fo_ready`` low for 80 cycles in each block period
     - nothing lost, and every byte of each row block intact
   * - ``stall_over``
     - ``fo_ready`` low for 130 cycles in each block period of one frame.
       Later one stall of 89 cycles late in block 16
     - whole cells dropped and counted, and every path back. The stall of
       89 cycles loses nothing
   * - ``store``
     - six, two and one cells of three paths held back. Then ingress path 61
       is set to the egress path of path 60 for ten blocks and set back.
       Last, two paths' stores are made exactly full (read positions set
       back through AHB) and each gets a lone first beat, one read before
       its next cell and one followed by a fifth whole cell
     - overflow and underflow counts and the repeated cells. While two paths
       share a store, ``fi_ready`` stays high, every second extra cell is an
       overflow and the other paths are intact, and both paths come back.
       The lone first beats change no stored cell and no count, and the
       fifth cell counts one overflow (design review DR-28)
   * - ``paths96``
     - cells for paths 96 and above between the others
     - every such cell discarded and counted, the other paths intact
   * - ``ahb_inflight``
     - AHB writes to paths inside the interpreter and generator pipelines,
       and forced AIS
     - every write lands, and the forced paths send all-ones and come back
   * - ``collision``
     - the cells of 17 paths swept across their generator visit
     - side-word waits counted, and nothing lost
   * - ``offset15``
     - read offsets written through AHB, and a positive justification on
       every path
     - paths at offset 15 read through to byte 0 of cell 17, and nothing lost
   * - ``eco_recentre``
     - ECO revision only. One cell of a path running at a lowest fill of 24
       is dropped at the loopback
     - path AIS from the underflowed visit, the read position moved to the
       write count, the recentre at three new cells, NDF with the model's
       pointer and the path's own bytes again, one underflow counted,
       ``EGR_REFILL`` set and cleared by a write, and no further underflow
   * - ``eco_wait16``
     - ECO revision only. An underflow in block 15, with the path's cells
       held until a visit has waited, so that block 16 waits. Bit 30 of
       ``PG_STATE`` written 1 on a running path and 0 on the waiting one,
       and a read-modify-write of ``force_ais`` with a stale bit 30
     - a waiting visit with fewer than three cells, no justification and
       H1 and H2 all-ones in block 16, and no effect of any AHB write on
       bit 30 (DR-33)
   * - ``eco_overflow``
     - ECO revision only. Six cells released at once after an underflow
     - the overflow row taken during the refill: one overflow counted,
       ``refill`` cleared, ``STATUS`` 0xC03
   * - ``eco_offset15``
     - ECO revision only. A path read at offset 15 through AHB loses one
       cell
     - no J1 taken from bytes stored before the gap, and one NDF with the
       model's pointer after the refill (DR-31)
   * - ``eco_block16``, ``eco_phase``
     - ECO revision only. The drop of ``eco_recentre`` with the underflow in
       block 16, and with the egress frame pulse half a row later
     - as ``eco_recentre``

The sign-off command takes at most twelve runs, and the bench check asks
for them to take under 40 s together. The ECO revision's sign-off bench
therefore runs ``workload``, ``alarms``, ``j0move``, ``store``,
``ahb_inflight``, ``eco_recentre``, ``eco_wait16``, ``eco_overflow``,
``eco_offset15``, ``offset15``, ``stall_under`` and ``stall_over`` (22 to
28 s before ``stall_over`` joined, which adds about 2 s), with the
expectations of ``store``, ``ahb_inflight`` and ``j0move`` moved from the
repeated cell and the spare bit to ``refill`` and ``EGR_REFILL``. ``alarms``
is there for coverage of the interpreter, which fell to 89.7% of lines
without it, and ``offset15``, ``stall_under`` and ``stall_over`` for the
mutants that only they catch (see below, and ``high_free`` for
``stall_over``). The other base runs, ``eco_block16`` and
``eco_phase`` run on the ECO sources in ``make ci`` (``make
eco-bench-more``). A run can also take a second test after the first
(``+then=NAME``), with both resets asserted again between them.

J1 ahead of H3 in a justified block 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of Pointer generation for J1 found ahead of H3 needs a visit that
justifies and finds a J1 that the pointer does not predict. Neither happens
on its own in steady traffic, so ``justify`` sets it up on five paths that are
not followed. Each takes an ingress increment (paths at a lowest fill of 24)
or decrement (paths at 40) in ingress frame 2. Its egress pointer last changed with
the NDF after its start, so its egress side can justify only four frames
later. At this run's egress phase, block 16 of egress frame ``m`` carries
ingress window ``m-1``, so the path gets an NDF in ingress frame ``m-1``. Its
offset is chosen from the ingress and egress pointers so that the new J1
lands at byte 0, 2 or 4 of the egress block 16. For example, egress path 22 (from 47) reads 90
at egress and 658 at ingress after the increment, so the lag is 215 and NDF
565 puts J1 at offset 780.

The bench finds the J1 in the egress bytes of block 16, and the next frame
must send NDF with the model's ``j1_pointer``. After that no further NDF may
come, and the path must deliver good SPEs to the end. The run prints each
case and fails unless all three kinds are reached. Sign-off run
``dr27_sig`` gave these, in egress frames:

.. list-table::
   :header-rows: 1

   * - Egress path
     - Justification
     - J1 found
     - NDF sent
   * - 22
     - positive, frame 5
     - byte 2, offset 780
     - 781
   * - 54
     - positive, frame 5
     - byte 4, offset 782
     - 0
   * - 62
     - positive, frame 5
     - byte 0, offset 778
     - 779
   * - 1
     - negative, frame 4
     - byte 2, offset 780
     - 779
   * - 3
     - negative, frame 5
     - byte 4, offset 782
     - 781

With the generator from before the fix, in a copy of the project outside the
repository, every path sends the found offset instead (780 where 781 is due,
782 where 0 is due) and a second NDF a frame later, and the run fails:

::

  CHECK FAILED at 884.842 us: egress path 22 frame 6: H1 H2 93 0c after J1 ahead of H3, the model gives NDF 781
  CHECK FAILED at 884.842 us: egress path 54 frame 6: H1 H2 93 0e after J1 ahead of H3, the model gives NDF 0
  CHECK FAILED at 1009.841 us: egress path 22 frame 7: a second NDF, with 781, after NDF 781 in frame 6

The last line names the model's value, not the 780 that frame 6 carried.

Known failures and gaps
~~~~~~~~~~~~~~~~~~~~~~~

All twelve runs pass (sign-off run ``dr27_sig``). The frame of the NDF in
``justify`` depends on the egress phase and on where the paths start, so a
change to either can move the visit away from block 16. The run then fails,
because it must reach each kind of case. The new J1 always comes from an
ingress NDF. No run reaches the way ``j0move`` first met the rule, an
underflow after the ingress J0 move followed by a justified block 16 that
finds the shifted J1. A probe run of the bench moved the J1 of every
path to block 16 of the frame after that move, and then no path justified
there, because its NDF after the last ``tbo_fp`` move had come a frame later
and its ``age`` was still below 3.

The runs take 29.7 s of processor time in all (sign-off run ``dr27_bench``,
against 29.0 s in run ``mut_sig``). Run ``dr27_sig`` read 37.7 s while other
jobs shared the machine, with every run slower by a quarter or more.
``justify`` runs nine frames instead of seven, so that the paths deliver good
SPEs after their NDF.
``j0move`` runs 17 egress frames instead of 22 (against run ``mut_base``) and
takes about 20% less processor time.

The base revision's sign-off bench later reached 41 s (run ``closure``). The
bench then gave every input to the design 1 ns after driving it, and that
delay put one more time step after every clock edge, in which the simulator
evaluates the triggers of the design's gated clocks and its logic again.
About 30% of the run time went there. The inputs driven on clock edges now
reach the design at the falling edge of their clock. Every output port shows
the same value at every clock edge as before, in all twelve runs, and the
times fell as follows (run ``verif_bench``):

.. list-table::
   :header-rows: 1

   * - Measure
     - 1 ns delay
     - Falling edge
   * - the twelve runs one at a time, least of three
     - 30.1 s
     - 21.0 s
   * - ``j0move`` alone, least of three
     - 6.7 s
     - 4.2 s
   * - sign-off's bench check, four runs at a time
     - 38.3 to 42.0 s
     - 20.0 to 32.0 s

The sign-off figures depend on the other jobs of the machine. The build of
the bench, about 50 s, is not counted. What is left is mostly the design,
whose gated clocks need a trigger each in every time step and several of
whose blocks loop over the 96 paths in every cycle. The model's frame source
takes about 4%. Sign-off sets the simulator's options itself and leaves the
bench only its defines and time scale, so no option can be gained there.

Two survivors of the sign-off mutant draw change nothing that the ports show,
so no run can catch them:

* The clock pin of the gate of ingress bank 1, column 3, inverted. The column
  register then loads at the falling edge of the cycle in which its read data
  is offered. That data comes from the read capture register, which changes
  only on a rising edge. The column's old bytes were last drained at least five
  cycles before, and the new ones are drained only after column 15 has landed,
  so a zero-delay simulation sees no difference. It is a timing fault. An
  assertion on the gated clock would have to look inside the design, which the
  bench may not do.
* ``align_repeat`` held at its start value. The mutant runs start every
  register at all-ones, so it stays 1 and every visit loads the lane. The
  design skips the load only for a path that is not running. That visit's
  block goes out with every byte masked to 0xFF, and the lane is loaded again
  at the next visit whose block is used, so no port differs. The mutant runs
  use no other start. From a start at zero, an underflow loses its repeated
  cell and ``store`` fails.

``high_free`` of ingress bank 0 blind to the bank's own last beat delays a read
of columns 8 to 15 into bank 0 by one cycle, when that read waits for the
beat. It shows only where it delays the last group of a block, and only if
the design commits that group exactly one cycle before the writer overruns
the block. ``stall_over`` therefore ends with one stall of 89 cycles from the
second beat of the 79th cell of block 16. After the drops earlier in that run,
group 11 goes into bank 0. The design keeps every cell, and the mutant drops
group 11 (8 cells in ``ING_DROP_COUNT``). The 89 cycles are the design's
measured margin at that place (90 cycles drop the group) and lie above the 80
cycles derived above, so they must be measured again when the ingress timing
changes.

Three survivors of the ECO revision's draw (run ``closure``) show only in base
runs that its sign-off bench had left out, which it now takes (run
``verif_eco_mut``):

* Mutant 1 makes store SRAM 3 fetch its second word from the first cell of
  the window instead of the next cell. A path needs that word only when its
  block reaches byte 12 of the next cell, at read offsets of 11 and above.
  Paths stay near offset 8, so only ``offset15``, which writes offsets of 0
  to 12 and then justifies every path, shows wrong egress bytes.
* Mutant 19 gives aligner lane 1 the void flag of byte 8 from the read
  position in place of byte 10's. That differs only for a path of that lane
  at read offsets 11 to 14 with an ingress void in the next cell, again only
  in ``offset15``, where the path's bytes then run one behind.
* Mutant 13 clears bit 18 of ``fo_tag`` (bit 2 of the path number) when a
  first beat leaves the ingress skid buffer. The buffer holds a beat only
  while ``fo_ready`` is low, which no ECO run did, and ``stall_under`` then
  finds the wrong connection tag.

The port checks that hold ``fo_valid`` and ``fi_ready`` low in reset start
at the reset's assertion. The bench begins with both resets released for
three ``line_clk`` edges, with every port monitor off, and then asserts them.
The flops clear asynchronously, but a simulation clears them only on an edge
of the reset net. From a random start in which the synchronized reset is
already low, no such edge comes, and ``fo_valid`` kept its random value until
the first clock edge (seed 3 failed ``workload``, ``j0move`` and
``stall_under`` there). Before the first assertion the block is in no defined
state, so the rule, which concerns ports while their logic is in reset, is
checked in full from the assertion on. From seeds 1 to 5 every run passes
that check.
