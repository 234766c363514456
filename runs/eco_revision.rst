The ECO revision on the signed-off layout
=========================================

The ECO revision forces path AIS after an elastic store underflow until the
store holds three cells, and sets ``STATUS`` bit 12 (Mudbanker-SAR plan,
section ECO provisions). Its RTL and bench are the patches in ``eco/``. The
layout is the base revision's routed database (run ``eco-final``) with the
edit carried out on it by ``flow/eco_revision.tcl``. The runs below decided
how that script works.

The edit
--------

Synthesis of the patched RTL gave 27,791 cells against 27,759. The router's
netlist change found the smallest edit between the two synthesized netlists:

.. code-block:: text

   eco edit: 78 cells added, 14 removed, 1 changed, 83 inputs moved

The 78 include 17 tie cells and one flop, ``u_ahb_regs.sticky[4]``
(``EGR_REFILL``). The refill flag itself travels in the generator's spare
state bit and its existing pipeline flops, so no generator flop was added.

First whole run
---------------

Run ``eco-first`` (scripts after commit 52759ab, not yet committed) carried
the edit out with each driver matched by function and whole nets taken over,
but with no regard to logic that the repairs had rebuilt, and repaired setup
with buffering at a margin of 0.3 ns. It failed four checks:

.. code-block:: text

   FAIL  design       fail bench/runs: 13 runs (at most 12)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.02634 ns (at least 0),
                      u_es0.rd_data[16]$_DFF_P_/Q to u_ptr_generator.write_offset[2]$_DFFE_PP_/D
   FAIL  equiv        fail registers: 37 of 8286 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 37 of 8285 registers' next states differ from the RTL

* The bench had thirteen runs and the command takes twelve. The ECO bench
  now runs ``collision`` and ``offset15`` in one run with a full reset
  between them, and each gives the same checks as alone.
* The 37 registers (lane ``egress_held``, ``write_count``, ``write_j1_byte``,
  ``write_offset``, ``write_pointer`` and others) were downstream of logic
  that the base layout's repairs had rebuilt from synthesized cells. For
  example ``remap93021``, a ``nor3`` of ``_30369_``, ``net92570`` and
  ``_30368_``, stood for part of the old path AIS term and still computed it
  without the refill flag. The edit, found on the synthesized netlists, does
  not know such cells. The script now follows what the edit changed into
  rebuilt logic and gives the synthesized cells' inputs that it drives back
  to their synthesized drivers, remaking those that the repairs took out
  (design review DR-29). The first form of this left 21 registers and then 3
  (``ahb_hrdata[1]`` to ``[3]``, a cell whose inputs the repair had swapped);
  restoring every input of such a cell ended the differences.
* The setup miss came from the new path AIS term and the refill terms on the
  fetch stage. The flow's extraction read +0.335 ns there, 0.36 ns above
  sign-off, where the base layout's gap was 0.23 ns.

Setup repair of the edit
------------------------

After the edit the flow read -5.1 ns on the read plan into ``u_es3`` (four
to five more levels in the fetch stage, design review DR-30). Trial layouts
of the same edit, judged by ``signoff run --only slack,electrical,frozen``:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair on extracted wires
     - Flow setup
     - Sign-off setup
     - Cells added, moved
   * - ``eco-try-buffers``
     - sizing, buffering, rebuilding, margin 0.6 ns
     - +0.609 ns
     - +0.377 ns
     - 542, 104
   * - ``eco-try-confined``
     - the same, with every cell but the edit's and its neighbours' held
     - +0.171 ns
     - not run
     - not counted
   * - ``eco-try-sizing``
     - sizing and pin swaps only, margin 0.6 ns
     - +0.515 ns
     - +0.173 ns
     - 87, 16

The buffering repair met timing but added 542 cells, over the 300 that the
ECO may add or move, so the script repairs by sizing and pin swaps alone.
With the rebuilt logic restored the edit is 22 cells longer and the flow
reads +0.415 ns after three rounds; adding logic rebuilding to the moves
gave the same.

Final layout
------------

Run ``eco-revision`` (commit 9ffe490, the layout that ``make eco-revision``
builds):

.. code-block:: text

   eco: 22 cells of rebuilt logic read what the edit changed; 89 frozen inputs that they drove go back to their frozen drivers
   eco: 100 cells added (1 flops), 1 changed, 56 removed, 309 nets touched
   eco: after the edit setup -5.141 ns, hold 0.073 ns
   eco: after repair round 3 setup 0.415 ns, hold 0.073 ns
   router check: 0 violations, 0 antenna violations

The new flop joined ``clknet_leaf_298_fab_clk`` and scan chain 6 after
``u_ahb_regs.window_wdata[21]``, so the chains are 1035 to 1036 flops and
every leaf still has at most 6 sinks. The own checks on the ECO revision all
passed: layout (ECO opening 48.7%, keep-out 6.3%), clock trees (``fab_clk``
insertion 1.763 ns, skew 0.244 ns at slow), the scan shift through 8 chains
of 8,286 flops and the reset check.

A fresh clone of commit 066cdf4 with an empty HOME rebuilt both layouts
with ``make eco-revision``, and its ECO DEF equals the one judged below byte
for byte (run ``eco-rebuild-check``).

Whole sign-off run
------------------

The first whole run of this layout (``eco-signoff-2``) passed 30 checks and
failed only ``record``, since the goal's figure ``eco_cells_changed`` had not
been recorded. The figures were recorded with ``--only`` runs on the same
layout (``--record``), and run ``eco-signoff`` (``signoff run
signoff/mudbanker_sar_eco.toml`` on commit 066cdf4, 56 minutes on eight
processors) ended in SIGNOFF PASS. Its summary lines, notes and the
figures that decide the ECO:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  bench        16 of 16 items passed, 235 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  frozen       7 of 7 items passed, 427 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 920 s
   PASS  lvs          12 of 12 items passed, 1436 s
   PASS  rtl          6 of 6 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 2066 s
   PASS  gatesim      24 of 24 items passed, 2136 s
   PASS  mutants      2 of 2 items passed, 2482 s
   PASS  drc          3 of 3 items passed, 3372 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mudbanker_sar_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``signoff-full``)
     - ECO (``eco-signoff``)
   * - setup slack, func slow
     - +0.388 ns
     - +0.088 ns
   * - hold slack, fast
     - +0.064 ns
     - +0.063 ns
   * - cells added, moved, removed, resized
     -
     - 111, 14, 56, 60 (goal: added and moved at most 300)
   * - synthesized cells
     - 27,749
     - 27,781
   * - placed cell area
     - 801,393 um2
     - 802,199 um2
   * - power on the workload
     - 69.7 mW
     - 69.7 mW
   * - static IR drop, VDD and VSS
     - 0.21%, 0.11%
     - 0.21%, 0.11%
   * - coverage, lines and branches
     - 98.2%, 96.6% (run ``dr27_sig``)
     - 98.2%, 96.6%
   * - mutants caught
     - 29 of 30, 18 of 20 (run ``dr27_sig``)
     - 29 of 30, 18 of 20

Unchecked here: the DRC deck's density rules, as in the base revision, and
the ECO cases that ``eco_recentre`` does not reach (listed in the README).
