Where the tally of new cells sits
=================================

The mend of design review DR-66 counts, for each egress path, the cells
written since a visit last took its write count. Its first form kept the 96
counts in the generator, with their increments decoded from the cell port's
announcements and a 96-to-1 read mux on the generator's fetch path. The RTL
passed every run, but the layout did not route.

What failed
-----------

Run ``route-tally-gen`` (``make eco-revision THREADS=8`` on commit 5fede91
merged into the documents of the day, the base part of it) reached detailed
routing with 56,766 violations after the first pass and 21,650 after the
thirteenth, and was stopped. Global routing before it had left 16,281 tracks
over on 9,586 gcell edges. The same RTL with the old justification band
(run ``route-tally-gen-band``, the same tree with ``JUSTIFY_BELOW`` and
``JUSTIFY_ABOVE`` at 24 and 40) had routed clean in 98 s, so the netlist was
on a knife edge.

The longest nets told why. ``u_pg_state.rd_data`` bits, whose capture
registers sit at the west edge beside the macro, ran 2,500 to 3,200 um to
gates in the east strip and the south-east corner. The tally's flops sat
by the cell port at the east edge, and its read mux, selected by the
generator's fetch path, had pulled the generator's fetch logic east with it
(mean x of the generator's other flops 2,023 um against 1,368 um in the run
that routed).

.. list-table:: Global placement wirelength (GPL-1018, after the incremental pass)
   :header-rows: 1

   * - Run
     - Tally
     - HPWL
     - Detailed routing
   * - ``route-tally-gen``
     - in the generator
     - 3,957,760 um
     - stopped, 21,650 violations
   * - ``route-tally-gen-band``
     - in the generator, band 24 to 40
     - 3,024,667 um
     - 0 violations
   * - ``place-no-tally``
     - none (the overflow term taken out, not kept)
     - 2,928,103 um
     - not run
   * - ``route-tally-port``
     - in the cell port
     - 2,959,029 um
     - 0 violations

The fix
-------

The tally moved into the cell port beside the write counts (commit
e26784f). It steps on the event that steps the write count and is read out
through the same registered mux as the write count (``wc_since`` beside
``wc_count``), and the generator treats it as it treats the write count,
tracking a fetch that waits. Only the take (``take_valid``, ``take_path``,
``take_stepped``) goes east. Both versions were run side by side in
Verilator on the same inputs for 3 directed and 4 random seeds of 8 to 10
frames, every output compared at every edge: no difference, and the same
``EGR_OVERFLOW_COUNT`` (for example 1,246 in both); a copy without the
saturation differed 20,219 times. The restart at the take and the tracking
of a fetch that waits two cycles or more changed no output in those runs,
so they rest on the reasoning in the code.
