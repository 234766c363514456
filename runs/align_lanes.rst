Aligner lanes from the first synthesis
======================================

The plan leaves ``ALIGN_LANES`` open between 1 and 4 and asks for the count
that comes nearest the planned 31,000 cells. We synthesized the full design at
each count, at the slow corner with the technology LEF, at commit cb6a2c9.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_LANES``
     - Cells
     - Registers
   * - 1
     - 24,815
     - 9,006
   * - 2
     - 26,759
     - 9,187
   * - 3
     - 28,718
     - 9,374
   * - 4
     - 30,286
     - 9,554

A lane is about 1,950 cells in the full design, and every count meets the
block rate, since one lane already aligns a path block per cycle against one
due every 3.09 cycles. Four lanes come nearest 31,000, so ``ALIGN_LANES`` is
4 from commit a83fdaa on. At 4 lanes synthesis reports 30,286 cells and a cell
area of 668,287 um2 beside 1,347,870 um2 of macros.

The counts include about 5% of registers that synthesis would otherwise have
merged or dropped as constant: registers keep their names and values so that
the checks against the RTL can pair them.

After the egress transposer lost its ten extra H1 and H2 buffers (commit
606f4df), synthesis at 4 lanes gives 27,479 cells (commit b9886cf). Four lanes
remain the count nearest 31,000.
