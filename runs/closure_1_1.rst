Release 1.1: whole run of both revisions
========================================

Run ``closure-1-1`` is ``make signoff SIGNOFF_FLAGS=--record CPUS=0-7
THREADS=8`` in a fresh clone of commit c0ed675 with an empty HOME, beside the
lock. It rebuilt the base layout with its spares and the metal-only ECO
revision from the sources, ran the own checks on both and the whole sign-off
of each. Two earlier whole runs stopped in the base: ``closure-1-1-first`` on
the ECO opening's density (50.1% with three spare groups there) and
``closure-1-1-second`` on sign-off's crossings check, which found chain 7
ending on a synchronizer's first stage (design review DR-52).

Base revision
-------------

The base revision ended in SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, rebuilt, levels, faults, and record, which wrote its 16
figures to ``runs/signoff.csv``). Every own check passed: layout (ECO
opening 49.6%, chains 1051 to 1052 flops), clock trees (leaves of at most six
sinks), spares in place, the parasitics' scaling with its bad-input test,
and the scan shift and reset simulations of the routed netlist with 8,415
flops. The base part took 73 minutes, 50 of them in the DRC decks.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed      8350 of 8350 registers
   PASS  slack        39 of 39 items passed    setup +0.30615 ns, hold +0.05761 ns
   PASS  ir           2 of 2 items passed      0.17375 % VDD, 0.11408 % VSS (at most 1)
   PASS  power        4 of 4 items passed      70.73 mW, workload, typical
   PASS  drc          3 of 3 items passed      862 KLayout rules
   PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20
   SIGNOFF PASS mudbanker_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths of the base revision
--------------------------------

Sign-off's reports at the slow corner for setup and at the fast corner for
hold (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), clock buffers left
out of the stage lists.

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack
     - Largest stages
   * - setup, func, ``fab_clk``
     - ``u_ptr_generator.write_j1_byte[1]`` to ``u_pg_state.u_mem``
       (``A_DIN``), 28 logic stages
     - +0.306 ns
     - ``rebuffer87318`` (``inv_2``, 179 fF) 0.47 ns, the flop's clock to
       output 0.46 ns, ``load_slew85898`` (``buf_2``) 0.45 ns, ``_21377_``
       (``xor2_1``) 0.45 ns
   * - setup, func, ``line_clk``
     - ``u_rbo1.u_mem`` to ``u_rbo1.rd_data[18]``
     - +5.457 ns
     - the SRAM's read (``B_DOUT``) 7.00 ns
   * - setup, shift, ``fab_clk``
     - ``scan_lockup`` to ``u_egr_transposer...lane_bytes[91]`` (``SCD``)
     - +19.929 ns
     - the lockup latch 0.50 ns
   * - setup, shift, ``line_clk``
     - ``u_rbo1.rd_data[31]`` to ``scan_lockup``
     - +19.113 ns
     - the flop 0.35 ns
   * - hold, ``fab_clk``
     - ``u_egr_cell_port.write_count[64][2]`` to
       ``u_egr_cell_port.low_data[21]`` (``SCD``), both modes
     - +0.058 ns
     - the flop 0.16 ns; a scan hop between neighbours
   * - hold, ``line_clk``
     - port ``tbi_data1[28]`` to ``u_ing_line_writer.data1[28]``, both modes
     - +0.076 ns
     - the input buffer 0.07 ns

The worst setup path is no longer the generator's read path of release 1.0
(``align_side_store[0]`` to ``write_j1_byte[1]``, +0.401 ns there, with a
``nor2_1`` at a 0.91 ns slew taking 0.77 ns). The repairs' slew limit of
0.8 ns and the generator's extra margin took that stage out, and the worst
path now starts at ``write_j1_byte[1]`` and ends at the generator state
SRAM's data input. What would be tried next: the 179 fF net of
``rebuffer87318`` is a long wire from the generator to its state SRAM at
the west edge, so a buffer at the SRAM's side, or the generator's write
register placed nearer the SRAM. Hold at +0.058 ns is a scan hop between
two neighbouring flops, and would take a hold margin of 0.12 ns in the
routed repair. ``line_clk`` has 5.5 ns in hand.

ECO revision
------------

ECO_RESULT
