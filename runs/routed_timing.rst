Clock feeds and the routed timing repair
========================================

The merged RTL of the second review stopped the clock tree stage:

::

  FLOW FAIL: u_pg_state.u_mem/A_CLK leads the fab_clk registers by -0.281 ns at the slow corner

Each SRAM clock pin hangs on a feed buffer of its own, tapped from a tree net
that is early enough. The feed stood at the macro's pins, so its wire to the
tap hung on the tree. Here the tap was the output of a small delay buffer of
the tree (``clkbuf_6_1_0_fab_clk``, an ``sg13g2_buf_1``), and the wire made
that whole subtree 0.45 ns late: the register skew rose from 0.115 to 0.773 ns
and ``u_pg_state`` fell behind. The leads were also measured against the
register arrivals from before the feeds, which the feeds' loads had moved by
up to 0.38 ns on ``line_clk``.

A feed now stands beside the driver of the net that it taps, taps only nets
driven by a buffer of drive 4 or more with a load to spare under the fanout
limit, moves up one tap while it is late and takes small delay stages while
it is early, and each round measures the register arrivals again. The tree
stage then gave leads of 0.41 to 0.58 ns on ``fab_clk`` and 0.51 to 0.59 ns on
``line_clk``, with 0.118 and 0.021 ns of register skew (estimated wires).

Routed timing
-------------

Sign-off read the first routed layout of that tree (run ``route-feeds``) much
slower than the flow did:

::

  fail setup/func/slow_1p08V_125C: -0.38857 ns (at least 0), u_egr_cell_port.beat_path[5]$_DFF_PP0_/Q to u_es0.u_mem/B_MEN
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_3_fab_clk/X 9 (at most 8)

The flow's own extraction of the same wires read that path at +0.133 ns.
Sign-off times the slow corner with 1.12 times the extracted capacitance, and
on this path the launch clock came 0.15 ns later, the SRAM clock 0.08 ns later
and the data 0.45 ns later, through a few weak gates on long wires (an
``sg13g2_nand4_1`` with 89 fF and a 1.6 ns slew). The fanout of nine came from
two SRAM feeds on one leaf.

The new stage ``11_eco`` works on the routed database with parasitics
extracted from its wires: two rounds of capacitance and slew repair with a
12% margin, each routed again, then the router's own routed timing repair
aiming at 0.6 ns of setup slack and 0.05 ns of hold slack, then fill and the
router's checks. The second capacitance round was added because in run
``eco-design`` two of the new buffers read 320 and 324 fF at sign-off once
routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup / hold (extracted)
     - Sign-off setup / hold
     - Sign-off electrical
   * - ``route-feeds``
     - +0.133 / +0.07 ns
     - -0.389 / +0.058 ns
     - fanout 9 on one clock leaf
   * - ``eco-setup``
     - +0.613 / +0.073 ns
     - met
     - 8 flops at 310 to 321 fF (limit 300)
   * - ``eco-design``
     - not kept
     - +0.388 / +0.064 ns
     - 2 buffers at 320 and 324 fF
   * - ``eco-final``
     - +0.617 / +0.073 ns
     - +0.388 / +0.064 ns
     - met

Every routed database here had no router violation and no antenna fault.
The flow's extracted hold slack (+0.073 ns) stays only a little above
sign-off's at the fast corner (+0.064 ns), so hold has little in hand.
