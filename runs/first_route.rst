First routed layout and first whole sign-off run
================================================

The layout of commit 0ac7055 (the RTL before the second review's changes)
was routed and streamed to GDS, and sign-off judged it in full. The routed
DEF, not the database, is what sign-off reads, because its OpenROAD cannot
read the router's newer database schema.

Routing
-------

Global route on the built tree still left two gcell edges one track over
their adjusted capacity, with free tracks beneath (the router's own words).
A trial detailed route on that database converged to no violation by its
fifth pass, so the route stage now reports the tree's overflow and lets the
detailed route decide, while the stage before the tree keeps its gate of no
overflow. The first trial left eight Metal1 shorts:

.. code-block:: text

   Violations left: 8 Short on Metal1.
     1 at ( 39.84 41.58 ) - ( 39.84 41.80 ): pins or wires hemmed in by obstructions or supply wires

Each was a rail that ended on a macro's corner, where the row beside the
macro's halo ran to the macro's edge. Rows now end short of every macro. The
clock tree then stopped on its SRAM lead check (``u_rbo0`` 0.74 ns ahead),
because no level of that feed's chain lay near the target; such feeds now
get small buffers in series, and the port net is a tap too. With both, the
route stage ended with no violation and no antenna fault, in about three
minutes of detailed routing on eight threads.

Sign-off
--------

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 297 s
           fail setup/shift/slow_1p08V_125C: -0.14316 ns (at least 0), line_rst_n to u_ing_transposer.stage0_kind[1]$_DFFE_PP0P_/D; 2 of 16552 endpoints miss, by 0.284 ns in all
   FAIL  drc          3 of 4 items passed, 3487 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mudbanker_sar (not signed off): 27 passed; failed: drc, slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them routing, antenna, LVS, IR drop (0.23%
against 2%), power (68.2 mW on the workload), gate-level simulation, the
RTL proof and the crossings.

* ``slack``: in shift mode the line reset reaches data pins of the fabric
  side through the test-mode bypass and the other domain's hold logic. The
  constraints bounded it by 8.333 ns, the functional fabric period, against
  the 40 ns shift clock. The crossing and reset bounds are now one fabric
  period of each mode.
* ``drc``: nine markers of rule NW.b1 (1.8 um of PWell between NWells of
  different nets) at row ends 1.15 to 1.2 um from a macro's corner. Rows now
  end 2.5 um from macros.
* ``record``: the first run has no row in runs/signoff.csv yet.

Hold was the thinnest margin: +0.010 ns at the fast corner in func mode,
against +0.10 ns repaired at the clock tree stage on estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow
     - +0.147 ns
   * - hold, func, fast
     - +0.010 ns
   * - fab_clk insertion / skew (slow, sign-off's figures)
     - 2.23 / 0.51 ns
   * - IR drop
     - 2.7 mV (0.23%)
   * - power
     - 68.2 mW (32.4 mW in the SRAMs)
   * - die
     - 2484.96 x 1659.42 um, utilization 53.2%
