Elastic store with a fabric delay that varies
=============================================

The egress stores must take cells that arrive a little early or late, since
nothing bounds the fabric's delay or its variation. Run ``fabric-delay`` is
``tests/fabric_delay.sh`` (the bench run ``fabric_delay``, seeds 1 to 8):
``fo_`` is looped into ``fi_`` with each cell delayed by 30 to 50 fabric
cycles, chosen per cell from the seed, with each path's cells kept in order.
All 96 paths carry traffic and every ingress path makes a positive
justification every fourth frame, the most that GR-253 allows. The counts are
cleared after 8 frames and read at frame 80. "Lowest" is the lowest
``low_fill`` that AHB reads of ``PG_STATE`` saw after frame 8; the highest
reading is not visible at any port or register.

With the band of 24 to 40 (design of release 1.1, commit c9f15a1, with the
bench of commit 9e1c99e), every seed underflowed on egress paths 37 and 45:
paths whose visits all came just after their cells had landed sat low in
the band, and one late cell then read 16 less (design review DR-67). With
the band of 36 to 44 (commit 865dd1d, which carries the other mends as well)
no seed underflowed in either revision, and no run overflowed.

.. list-table:: Underflows and lowest fill, 72 frames per seed
   :header-rows: 1

   * - Seed
     - release 1.1, base
     - release 1.1, ECO
     - 865dd1d, base
     - 865dd1d, ECO
   * - 1
     - 2 (17)
     - 2 (18)
     - 0 (21)
     - 0 (21)
   * - 2
     - 2 (17)
     - 2 (18)
     - 0 (21)
     - 0 (21)
   * - 3
     - 2 (16)
     - 3 (18)
     - 0 (21)
     - 0 (21)
   * - 4
     - 2 (17)
     - 2 (18)
     - 0 (21)
     - 0 (21)
   * - 5
     - 2 (16)
     - 3 (20)
     - 0 (21)
     - 0 (21)
   * - 6
     - 2 (17)
     - 2 (18)
     - 0 (21)
     - 0 (21)
   * - 7
     - 2 (17)
     - 3 (18)
     - 0 (21)
     - 0 (21)
   * - 8
     - 2 (15)
     - 2 (18)
     - 0 (21)
     - 0 (21)

On release 1.1, ``STATUS`` bits 12:10 read 001 in the base revision and 101
in the ECO revision (underflow seen, and a refill). On 865dd1d they read 000
in both. The lowest reading of 21 comes from paths that started with their
high reading and are still being justified up into the band (plan, section
Pointer generation); it is a low reading, so a late cell cannot take it lower.

``make ci`` runs seed 1 of each revision (``make fabric-delay``). What this
does not cover: delays outside 30 to 50 cycles, reordered cells, and the
highest reading, which no register shows.
