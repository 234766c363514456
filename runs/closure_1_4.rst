Reset catch and ECO timing: runs catch-1-4 to closure-1-4
==========================================================

These runs lay out the sources with the reset catch (design review DR-74),
and find why the metal-only ECO revision of run ``closure-1-3-eco`` missed
setup by 1.320 ns. Runs ``catch-1-4`` to ``catch-1-4e`` were built in one
working tree at eight threads, each on the layout of the run before it. Run
``closure-1-4`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7
THREADS=8`` in a fresh clone of commit 1d9d004 with an empty HOME.

Reset catch
-----------

A line reset of 5.8 ns, or a fabric reset of 7.9 ns, placed between two edges
of the other clock, was never sampled by the other side's hold synchronizer,
while it cleared its own Gray count and headers at once. The other side took
the count's step back as blocks written. The ``resets`` run now has both
cases in mid-traffic, and on the sources before the mend it fails:

.. code-block:: text

   CHECK FAILED: fi_ready stayed high through 12 fab_clk edges after a line reset between two of them
   CHECK FAILED: cell for path 0 tagged block 0 left fo_ after the short line reset, before block 0 of frame 10 was written
   short fabric reset: 8133 egress words checked over 8389 line_clk edges, 216 not all-ones in 2 blocks
   test resets: ... 105 failures / BENCH FAIL

With the catch, the third count stage and the headers kept through a reset,
the run passes in both revisions (``fi_ready low from fab_clk edge 3 to edge
5``, ``0 not all-ones in 0 blocks``). Sign-off's crossing check first failed
the hold synchronizers' own entry as matching nothing, since the catch runs
on their clock, and passed 7 of 7 items once it went.

The ECO revision's setup
------------------------

In ``closure-1-3-eco`` 75 of the 87 failing endpoints were registers of the
generator's carry stage. They loaded on the read stage's fire, and the
change's spares added about 2 ns to it (``carry_pointer[0]`` +1.70 ns in the
base, -0.87 ns in the ECO revision, although its data is a register bit).
The carry stage now loads in every read cycle (DR-75), and the endpoints
that still follow the fire take 1.2 ns of setup margin in the routed repair.
The repair stopped 0.129 ns short of that margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO new cells
     - ECO setup, flow extraction
     - ECO setup, sign-off
     - Worst endpoint
   * - ``catch-1-4``
     - carry stage, fire margin, spare regions measured again
     - 125 and one flop
     - -1.869 ns, 16 endpoints
     - not run
     - ``u_es0.u_mem/B_MEN``
   * - ``catch-1-4b``
     - ECO patch keeps the read plan
     - 92 and one flop
     - +0.249 ns
     - -0.055 ns, 2 endpoints
     - ``write_count[2]``
   * - ``catch-1-4c``
     - base rebuilt with 35 read nets from ``catch-1-4b``
     - 92 and one flop
     - +0.088 ns
     - -0.128 ns, 8 endpoints
     - ``u_es3.u_mem/B_MEN``
   * - ``catch-1-4d``
     - refill read decision from the state bits
     - 91 and one flop
     - -0.121 ns
     - not run
     - ``write_count[1]``
   * - ``catch-1-4e``
     - AIS decision from ``align_live``
     - 85 and two flops
     - +0.403 ns
     - +0.092 ns
     - none

In ``catch-1-4`` the patch had dropped the base revision's repeat of the last
cell, so the mapping rebuilt the read enables, slots and wait logic of all
four store SRAMs, seven spares in series on the fire:

.. code-block:: text

   6    0.111    1.444    1.156    5.951 ^ _22273_/Y (sg13g2_a22oi_1)
   5    0.064    0.107    0.278    6.966 v spare_eco250_buf_4_2/X (sg13g2_buf_4)
   1    0.026    0.363    0.374    7.340 ^ spare_eco200_a21oi_1_4/Y (sg13g2_a21oi_1)
   1    0.098    0.310    0.420    7.761 v spare_eco170_inv_2_9/Y (sg13g2_inv_2)
   ...
   1    0.007    0.107    0.158    9.455 ^ spare_g307_nand2_2_8/Y (sg13g2_nand2_2)
                                    -1.869   slack (VIOLATED)

Keeping the read plan left the gates of the refill on the read decision
(``catch-1-4c``, three spares behind ``_22238_`` on the way to
``u_es3.u_mem/B_MEN``) and on the align stage's AIS decision, behind the side
bytes (``catch-1-4d``, three spares behind ``_32432_`` on the way to
``write_count``). Both now read early signals: a path in refill takes ``run``
as cleared in the read stage, and the AIS decision reads ``align_live``, a
spare flop of its own (DR-76). The ECO step also gained a rule. In
``catch-1-4`` one Metal1 spacing fault stood through six rounds at
``_22507_`` B, a base input moved to a new signal beside the abutting pin of
its old net on ``rebuffer100443``. A fault that two rounds of other spares
leave in place now releases the held nets there, and the next round routed
clean.

Run closure-1-4
---------------

The run took 77 minutes and ended with make's exit 0. Its routed base DEF
and ECO DEF are byte for byte those of runs ``catch-1-4c`` and ``catch-1-4e``.

.. code-block:: text

   LAYOUT ok: ECO opening at 46.0% density
   LAYOUT PASS
   CLOCKS PASS
   SCAN SHIFT PASS: 8 chains, 8727 flops, build/flow/11_eco.v
   SPARES 1238 spares listed, 11_eco
   SPARES PASS
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  drc          3 of 3 items passed, 1852 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   eco: 94 spare cells take the new logic (8 sg13g2_buf_4, 19 sg13g2_inv_2, 10 sg13g2_nor2_2, 12 sg13g2_o21ai_1, 19 sg13g2_nand2_2, 22 sg13g2_a21oi_1, 4 sg13g2_xor2_1), 2 spare diodes, 98 spares in all; 80 nets cut off
   eco: setup 0.403 ns, hold 0.091 ns
   FROZEN PASS
   WIRING clock nets: 2284 compared, all as in the base
   WIRING signal nets: 39281 compared, all as in the base
   WIRING PASS
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  slack        39 of 39 items passed, 308 s
   PASS  mutants      2 of 2 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 2159 s
   SIGNOFF PASS mudbanker_sar_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-1-3``
     - ``closure-1-4``
   * - base setup, hold
     - +0.563 ns, +0.071 ns
     - +0.164 ns, +0.059 ns
   * - ECO setup, hold
     - -1.320 ns on 87 endpoints, +0.071 ns
     - +0.092 ns, +0.059 ns
   * - ECO new cells, spares used
     - 132 and one flop, 135
     - 94 and two flops, 98
   * - nets routed again
     - 322
     - 242
   * - mutant survivors, base and ECO
     - 12, 95 and 12, 14, 16, 95
     - 12, 95 and 12, 95
   * - IR drop, VDD and VSS
     - 0.205%, 0.106%
     - 0.189%, 0.122%
   * - power (typical, workload)
     - 73.09 mW, 73.20 mW
     - 72.79 mW, 72.89 mW

The base's worst setup path is now ``align_side_store[1]`` to
``write_j1_found`` (+0.164 ns), and the ECO revision's ``align_offset[3]`` to
``write_j1_byte[2]`` (+0.092 ns); the generator's paths took the repair's
margin in place of the rest. ``make handoff`` in the same clone passed its
mask list: nothing below Metal1 differs, Metal5 differs in 161.7 um2 (14
polygons) and Via4 in 28 polygons, and TopVia1 and TopMetal1 are equal. Its
manifest names the commit as dirty, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone. Run ``citest-1-4`` (``.ci/run`` in a
fresh clone of commit dcaf2a3 with an empty HOME) passed in 15.0 minutes
beside this run.

Not run or not checked here: the global route before the clock tree, which
``make signoff`` does not run, was measured on the base of ``catch-1-4c``
with ``make global-route`` at seven threads (2 gcell edges over capacity,
``signoff/pending``).
