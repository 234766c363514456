J1 in a justified block 16
==========================

With the four egress phases added, ``j0move`` passed every phase and then
left one path without a good SPE after the ingress J0 move (sign-off bench run
``bench2_sig``, commit 4922a64):

::

  tbi_j0 moved to word 6040 of frame 18, 30 blocks complete
  CHECK FAILED at 2999.244 us: after the moved tbi_j0: egress path 37 (from 50) has no good SPE since frame 21 (last 18, good 11)

We traced ingress path 50 and egress path 37 visit by visit, with print
statements added to a copy of commits 4922a64 and 6490edc. The interpreter
stays in NORM at pointer 165 throughout, because the source keeps its pointer
across the cut frame. At egress the path ran at a lowest fill of 24 and age 3.
The cut ingress frame left a gap in its cells, so block 37 of egress frame 18
underflowed (8 positions), and block 16 of frame 19 justified on that lowest
reading (H1 H2 ``63 B7``, pointer 285 to 286). That is the rule. The same
visit found J1 at byte 2 of block 16, which is offset 780 of window ``n-1``,
and the generator took 780 as its pointer. Window ``n`` had just been
positively justified, so its J1 sits at 781.

.. list-table::
   :header-rows: 1

   * - Egress frame
     - Before the fix
     - After the fix
   * - 19
     - ``63 B7``, positive justification, ``ptr`` 780 and NDF set
     - same, ``ptr`` 781 and NDF set
   * - 20
     - NDF 780, then J1 found at 781, NDF set again
     - NDF 781
   * - 21
     - NDF 781
     - 781, J1 where expected
   * - 22
     - 781, first SPE still open at the end of the run
     - 781, first good SPE since the move

The generator now steps an offset found ahead of H3 in block 16 by the same
visit's justification (782 up gives 0), and the plan (Pointer generation, J1
at egress) and the model's ``j1_pointer`` say so. The model's self-check walks
783 data bytes from each J1 to the next. Run against the old rule, it reports
ten cases, among them ``J1 at position 258 with block 16 POINTER_INC gave
pointer 780, the next J1 needs 781``. Sign-off bench run ``j0_fix1`` (commit
6490edc) passed 16 of 16 items, and so did ``j0_fix2`` with ``tbi_j0`` moved
one frame earlier.

The bench's processor time read 40.4 s in ``j0_fix1`` and 42.7 s in
``j0_fix2``, on a machine running other jobs, so the one frame saved in
``j0move`` (about 0.4 s) is lost in the noise and the 40 s mark is not met.

Not checked: no run reaches the negative case or the wrap from 782, so those
branches of the generator are exercised only through the model's rule.
