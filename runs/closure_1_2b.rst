Mended sources: whole runs closure-1-2 and closure-1-2b
=======================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7 THREADS=8`` in
a fresh clone with an empty HOME, beside the lock. They lay out the sources
that mend the five faults of release 1.1 (design review DR-65 to DR-69),
with the spare regions and the ECO's read nets measured on the mended base
(run ``865dd1d``).

Run ``closure-1-2`` (commit 3f5f562) gave SIGNOFF FAIL for the base: 28
checks passed and the routing check found one Metal1 spacing fault, in all
three of its tilings, at the Q pin of the port flop
``u_ing_cell_port.fo_tag[3]``, whose right side was the east end of the rows
(design review DR-70). The router's own check had found none, and routing the
net again alone gave the same patch shapes (run ``reroute-net87451``). The
routed repair now keeps a strip of four sites at the east row end free during
its first detailed placement; on that run's base, the routing check then
passed 6 of 6 items (run ``edge-strip``), and ``closure-1-2`` was stopped
during the ECO revision's routing rounds so that ``closure-1-2b`` could
start. Its base crossing check already passed 8 of 8 items with the narrowed
reset entries.

Run ``closure-1-2b`` (commit 07ab400) took 96 minutes, and ``make`` ended with
exit status 2: the ECO step failed (below), and the project's layout check
fails on the ECO opening.

Base revision
-------------

Placement up to the routed repair is that of ``closure-1-2``.

.. code-block:: text

   PASS  crossings    8 of 8 items passed      reset/fab_rst_n 4, reset/line_rst_n 4, synchroniser/fab_rst_n 2
   PASS  routing      6 of 6 items passed
   PASS  slack        39 of 39 items passed    setup +0.524635 ns, hold +0.043790 ns
   PASS  ir           2 of 2 items passed      0.194% on VDD (2.33 mV), 0.100% on VSS (1.20 mV)
   PASS  power        4 of 4 items passed      72.91 mW on the workload at the typical corner
   PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20; survivors 12 and 95
   PASS  drc          3 of 3 items passed, 2113 s
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   LAYOUT FAIL: ECO opening at 52.2% density, limit 50%
   CLOCKS PASS
   SCAN SHIFT PASS: 8 chains, 8715 flops, build/flow/11_eco.v
   SPARES 1177 spares listed, 11_eco
   SPARES PASS

Every other own check passed, each bad-input test failing as it must. The
ECO opening holds the egress transposer's flops; it reads 49.9% after
detailed placement, and their clock tree adds 3 points. Release 1.1 had
49.4% after routing. Padding the opening's cells by four sites in place of
three (run ``pad4-1-2``) gave 50.9% and moved ``u_rbo1``'s clock 0.707 ns
ahead of its registers against the clock check's 0.5 +- 0.2 ns, so it was not
kept. The miss stands in ``signoff/pending``.

.. list-table:: Worst paths of the base
   :header-rows: 1

   * - Check
     - Path
     - Slack
   * - setup, func, slow
     - ``u_ptr_generator.align_count[1]`` to ``write_j1_byte[1]``
     - +0.525 ns
   * - hold, func, fast
     - port ``fi_data[6]`` to ``u_egr_cell_port.cell_data[6]``
     - +0.044 ns
   * - hold, func, slow
     - ``u_egr_transposer`` scan hop, ``lane_bytes[119]`` to ``lane_bytes[15]`` (``SCD``)
     - +0.256 ns
   * - setup, shift, slow
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[79]`` (``SCD``)
     - +18.823 ns

ECO revision
------------

The ECO step synthesized the patched RTL (29,629 cells), mapped the new logic
onto 123 spare gates, took ``spare_g505_sdfrbp_1_1`` for the new flop and up
to 5 spare diodes, 130 spares in all, and routed 272 to 286 nets a round.
The router left violations in every one of its ten rounds:

.. code-block:: text

   eco route: 3 violations, 3 antenna violations
   eco route: 2 violations, 1 antenna violations
   eco route: 1 violations, 0 antenna violations      (rounds 3 to 10, one with an antenna fault)
   router check: 1 violations, 0 antenna violations
   eco: setup -0.258 ns, hold 0.086 ns
   FLOW FAIL: the router check found 1 violations

The fault that stayed is a Metal1 spacing between the new wire of a spare
buffer (``eco_spare_buffer_net_009``) and the output pin of the base cell
``rebuffer102068`` at x 1634.6 um, y 700.9 um. The step answers a fault by
avoiding the spare beside it, which does not move a fault at a base cell's
pin, so each round chose another spare and met the same pin. Setup of
-0.258 ns on the flow's extraction is on the same order as the -0.332 ns that
the first ECO on the mended base read with release 1.1's settings (run
``eco-reads-1-2``), where the router had closed. Nothing of the ECO
revision's own checks or sign-off ran.

What to try next: let the step's fault handling release or reroute the base
net at a pin that a new wire cannot pass, and read the setup paths of the
ECO with the regions and read nets measured on this base.

Not run: the ECO revision's GDS, views, own checks and sign-off, ``make
handoff`` and its mask list, and ``signoff run --release``.
