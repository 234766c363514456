Egress start fill
=================

The first runs of the testbench against the integrated RTL, in the four-state
simulator at commit 259a49d, left three egress paths out of 96 in the workload
run:

::

  FIGURE paths_at_rate 93
  CHECK FAILED at 671.600 us: workload: egress path 30 (from 55) good 2 bad 0 protocol 0 relocks 1 skips 0 last good frame 4
  CHECK FAILED at 671.600 us: workload: egress path 38 (from 63) good 2 bad 0 protocol 0 relocks 1 skips 0 last good frame 4
  CHECK FAILED at 671.600 us: workload: egress path 46 (from 71) good 2 bad 0 protocol 0 relocks 1 skips 0 last good frame 4

Each of them sent NDF twice, with pointers 16 apart (75, then 91). Their cells
land within a cycle or two of the generator's visit, and the clock crossing
moves each block by a cycle or two, so the write count read at a visit jumps
by a cell from one visit to the next. A path started at two cells (32
positions) then read 16 at the next visit, underflowed, repeated a cell and
found J1 a cell later.

Starting at three cells (commit de3b962) put all 96 paths at rate. The bench
then found the other edge: path 80 of the justify run, started at 48
positions with offset 0, took one byte from an ingress decrement, sat at four
cells with offset 15, and the next early cell overflowed the store. The
limits are a low reading of at least 18 positions and a high reading of at
most ``64 - rd_offset``, so at commit 606f4df a path starts and recentres at
40 positions (three cells past the read position, read offset 8).

.. list-table::
   :header-rows: 1

   * - Start
     - workload paths at rate
     - justify
   * - two cells, offset 0 (32)
     - 93
     - 3 paths relock
   * - three cells, offset 0 (48)
     - 96
     - 1 overflow (path 80)
   * - three cells, offset 8 (40)
     - 96
     - pass

The last row is from the simulator that sign-off uses, at commit a44dd88.
The fill readings of a path near its visit still jump by a cell, so the
justification thresholds (20 and 52 positions) see the jump; only the start
point was moved.
