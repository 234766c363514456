Mended sources, second layout: run closure-1-3
==============================================

Run ``closure-1-3`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7
THREADS=8`` in a fresh clone of commit 67bd832 with an empty HOME, beside
the lock. It lays out the mended sources again with four changes to the flow
that the runs before it called for:

* The ECO step drives a base buffer's input from the new signal when every
  load of the buffer moves to it (design review DR-71). In run
  ``closure-1-2b`` the step had moved the four loads of ``rebuffer102068``
  and left its output pin floating against an abutting load's input, a Metal1
  spacing fault that no choice of spares moved. On that same base the step
  then routed clean in three rounds (run ``eco-buffer-1-2b``, -0.404 ns on the
  flow's extraction).
* The ECO read list keeps the nets of the list before it, since the spare
  choice moves with the base. The choice of ``eco-buffer-1-2b`` kept 37 of
  the 56 nets that the base had been built for and read 24 others, among them
  ``_01049_``, whose ``sg13g2_a22oi_1`` driver took 0.81 ns on the ECO's extra
  loads on that run's worst path. The list now holds 80 nets.
* Cells in the ECO opening get five empty sites on each side at global
  placement, where three left it at 45.6% after global placement and 52.2%
  routed. The repairs, the tree and its hold buffers add about 6.5 points
  after global placement. Four sites had given 50.9% (run ``pad4-1-2``), and
  six stopped the flow at the clock tree (run ``pad6-1-3``).
* A clock tree too shallow for the SRAM clock lead even from the port gets a
  small buffer at its root (design review DR-72). With the padding of five
  sites and the spare regions measured on it, line_clk's 295 registers came out
  at 0.76 ns mean arrival and ``u_rbi0`` led them by only 0.21 ns, which
  stopped the flow (run ``spares-1-3``). One root stage moved them 0.18 ns.

The spare regions were measured again on the padded base (run ``pad5-1-3``).
With the regions measured on the padding of three sites, the ECO step put
spares up to 1100 um from where their cells belong and read -3.51 ns setup;
with the new regions it read -0.848 ns (run ``spares-1-3``). Runs
``spares-1-3`` and ``closure-1-3`` built the same base, with the same routed
DEF byte for byte.

The first lines of the console log of this run came from the sign-off process
of an earlier attempt on commit 9ab7d22, which was stopped when the spare
regions changed but whose sign-off process kept running for a few minutes.
They were not part of this run, and that process was stopped before this run
reached its own sign-off.

Base revision
-------------

.. code-block:: text

   LAYOUT ok: ECO opening at 46.2% density
   LAYOUT PASS
   CLOCKS PASS
   SCAN SHIFT PASS: 8 chains, 8715 flops, build/flow/11_eco.v
   SPARES 1246 spares listed, 11_eco
   SPARES PASS

   PASS  crossings    8 of 8 items passed
   PASS  routing      6 of 6 items passed, 418 s
   PASS  slack        39 of 39 items passed    setup +0.563432 ns, hold +0.071162 ns
   PASS  ir           2 of 2 items passed      0.205% on VDD (2.46 mV), 0.106% on VSS (1.27 mV)
   PASS  power        4 of 4 items passed      73.09 mW on the workload at the typical corner
   PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20; survivors 12 and 95
   PASS  drc          3 of 3 items passed, 1684 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, each bad-input test failing as it must. The ECO
opening reads 44.8% after detailed placement and 46.2% routed, against 49.9%
and 52.2% in run ``closure-1-2b``. The spares are 991 cells and 255 ties,
1,246 in all (4.2% of the 29,677 synthesized cells).

.. list-table:: Worst paths of the base
   :header-rows: 1

   * - Check
     - Path
     - Slack
   * - setup, func, slow
     - ``u_es1.rd_data[25]`` to ``u_ptr_generator.write_j1_byte[0]``
     - +0.563 ns
   * - hold, func, fast
     - ``u_egr_cell_port.cell_data[9]`` to ``low_data[29]`` (``SCD``)
     - +0.071 ns
   * - hold, func, slow
     - ``u_ptr_generator.pb_data[49]`` to a lane's ``skip_held[24]`` (``SCD``)
     - +0.211 ns
   * - setup, shift, slow
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[71]`` (``SCD``)
     - +19.017 ns

.. list-table:: Base revision before and after
   :header-rows: 1

   * - Figure
     - ``closure-1-2b``
     - ``closure-1-3``
   * - setup (sign-off)
     - +0.525 ns
     - +0.563 ns
   * - hold (sign-off)
     - +0.044 ns
     - +0.071 ns
   * - ECO opening, routed
     - 52.2%
     - 46.2%
   * - spares and ties
     - 939 and 238
     - 991 and 255
   * - wire length
     - 4.13 M um
     - 4.24 M um
   * - power
     - 72.91 mW
     - 73.09 mW

ECO revision
------------

In run ``closure-1-3`` the ECO step synthesized the patched RTL (29,619
cells), mapped the new logic onto 120 cells of the spare types, took 135
spares and routed clean in three rounds (11, 3 and 0 violations). Every own
check passed, the frozen check and the wiring check among them. Sign-off
failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed    fanout: u_ptr_generator.carry_valid$_DFF_PP0_/Q 14 (at most 8)
   FAIL  slack        38 of 39 items passed    setup -1.5533 ns, fetch_first to carry_from_second[4]; 89 of 18164 endpoints miss, by 95.89 ns in all
   SIGNOFF FAIL mudbanker_sar_eco (not signed off): 28 passed; failed: slack, electrical

The fanout came from the mapping, which put a buffer on the generator's
``carry_valid`` for eight new loads. The step drops such a buffer of an input
and gives its loads the input's net, but it did so after the spare choice,
which therefore never saw those loads on the flop's net and did not split it
(design review DR-73). The step now reads such a net as the input before the
choice. On the same base the choice then split the net with a spare buffer
and read -0.916 ns on the flow's extraction (run ``alias-1-3``).

The two builds of the ECO step on the same base, in runs ``spares-1-3`` and
``closure-1-3``, had chosen other spares from their first round (-0.848 and
-1.154 ns on the flow's extraction). The spare choice followed the order of
Python sets of strings, whose hashing is seeded at random in each process:
on one problem of ``alias-1-3`` the choice differed between seeds 1 and 2,
and was the same twice under seed 0 (run ``hash-seed``). Make now seeds it at
0 for every step.

Run ``closure-1-3-eco`` is ``make eco-signoff SIGNOFF_FLAGS=--record`` in the
clone of ``closure-1-3``, pulled to commit 8fe5bc0, with the base left as
built. It took 49 minutes. The step took 132 spare logic cells (17 of them
``buf_4``), the spare flop ``spare_eco200_sdfrbp_1_1`` for the new flop and a
spare diode, and routed 322 nets again, clean in two rounds.

.. code-block:: text

   eco: setup -0.916 ns, hold 0.091 ns
   FROZEN PASS
   WIRING clock nets: 2400 compared, all as in the base
   WIRING signal nets: 39440 compared, all as in the base
   WIRING PASS
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed    setup -1.3198 ns, fetch_first to carry_from_second[4]; 87 of 18164 endpoints miss, by 75.14 ns in all
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed      8654 registers with its synthesis
   PASS  rtl          6 of 6 items passed      8653 registers with the RTL
   PASS  mutants      2 of 2 items passed      27 of 30, 19 of 20; survivors 12, 14, 16 and 95
   PASS  drc          3 of 3 items passed, 1852 s
   SIGNOFF FAIL mudbanker_sar_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Sign-off's frozen figures read ``cells_removed`` 13 while its base-layers
item and the DEF show the same cells in the same places, as in release 1.1;
this is not explained. ``make handoff`` in the same clone wrote the views of
both revisions and the mask list:

.. code-block:: text

   MASKS differs: Via4.drawing (66/0, metal): 0.722 um2 in 20 polygons, 0 texts
   MASKS differs: Metal5.drawing (67/0, watched): 197.200 um2 in 10 polygons, 0 texts
   MASKS ok: TopVia1.drawing (125/0, watched)
   MASKS ok: TopMetal1.drawing (126/0, watched)
   MASKS PASS

Nothing below Metal1 differs. The manifest is marked as from a modified
checkout, since ``--record`` had written ``runs/signoff.csv``.

The worst path, as sign-off reads it:

.. code-block:: text

   Fanout     Cap     Slew    Delay     Time   Description
        4   38.4171  0.5358  0.4907   5.0632 ^ _33505_/Y (sg13g2_a22oi_1)
        1    4.5498  0.1204  0.1676   5.2308 v spare_eco170_nand2_2_1/Y (sg13g2_nand2_2)
        1   39.2488  0.0720  0.1950   5.4258 v spare_g306_buf_4_7/X (sg13g2_buf_4)
        7   52.1590  0.1641  0.3699   5.7957 v _21906_/X (sg13g2_a21o_2)
        6   82.8617  1.0944  0.8691   6.8817 ^ _21989_/Y (sg13g2_a22oi_1)
        6   75.0933  0.3485  0.4323   7.3139 v _21996_/Y (sg13g2_inv_4)
        6   86.4195  0.1449  0.3339   7.6479 v spare_eco211_buf_4_8/X (sg13g2_buf_4)
        4   74.6710  0.7040  0.6045   9.4234 v remap88032/Y (sg13g2_nand2_1)
                                     -1.3198   slack (VIOLATED)

The change gates the store reads and the carry stage of the generator, so
its spares sit in the paths from the fetch stage to the carry registers and
the stores' read enables. Two spares stand between ``_33505_`` and
``_21906_``, and ``_21989_``, an ``sg13g2_a22oi_1`` whose family has no
stronger cell, drives the change's new loads with 83 fF. The read list sizes
such drivers only where the family has a larger cell. On that net the change
adds two spare gates and moves three base inputs (``_32980_/A2``,
``_32976_/A2``, ``remap88002/A1``), but the spare choice's problem file lists
only the net's driver and its one base load (``_21996_/A``), so the estimate
did not see the three moved inputs or their wire on the weak driver, and did
not give the net a spare buffer. The mapping drives those inputs' net
(``_01518_``) straight from ``_01049_``, and the step joined the two only
after the choice. Joined before it (run ``alias-out-1-3``, on the same base),
the choice saw them and the step routed clean in four rounds, but read
-1.166 ns on the flow's extraction against -0.916 ns, so that was not kept.
Next would be a base that gives such drivers a buffer of their own or a
stronger cell of another family, with more margin on the generator's
fetch-to-carry paths, which needs a new base and a whole run.

.. list-table:: ECO revision before and after
   :header-rows: 1

   * - Figure
     - ``closure-1-2b``
     - ``closure-1-3``
     - ``closure-1-3-eco``
   * - router violations left
     - 1
     - 0
     - 0
   * - setup, flow's extraction
     - -0.258 ns
     - -1.154 ns
     - -0.916 ns
   * - setup, sign-off
     - not reached
     - -1.553 ns, 89 endpoints
     - -1.320 ns, 87 endpoints
   * - fanout
     - not reached
     - 14 on ``carry_valid``
     - met
   * - sign-off
     - not reached
     - FAIL, 28 passed
     - FAIL, 29 passed

Not run: ``signoff run --release`` on either revision, since the ECO
revision is not signed off.
