The ECO revision as a metal-only change
=======================================

From release 1.1 the ECO revision may change only metal and vias, so that the
base layers can be ordered before the change is approved (Mudbanker-SAR
plan, sections Spare cells and ECO flow). The runs below built the
metal-only flow on bases with spares and decided its form. All ran on eight
threads, with the flow's own extraction; sign-off figures are in the release
record.

First metal-only layout
-----------------------

Run ``eco-metal-first`` (scripts of commit a1bb7da, on the base of run
``spares``) mapped the 113 cells of new logic onto 109 spares and the new
flop onto a spare flop, and routed the 279 touched nets with the 37,982
others held. The router needed 611 s and still left four violations, all at
the pins of spares that stood abutted, or where a held wire crossed a spare's
output pin:

.. code-block:: text

   Metal Spacing  eco_spare_net_041_ / eco_spare_net_043_   Metal1 (1285.6, 690.0)
   Metal Spacing  eco_spare_net_015_ / eco_spare_net_068_   Metal1 (1764.7, 731.1)
   Short          _17220_ / net78077                        Metal2 (1110.1, 1196.4)
   Short          eco_spare_net_043_ / u_ptr_generator.align_late_byte\[10\]  Metal2 (1283.9, 685.7)

and five nets broke the antenna rule, among them the new flop's data input.
The step now works in rounds with the router held to a few iterations: a
violation at a spare's pins puts the spares near it on an avoid list, and a
gate that breaks the antenna rule gets the nearest free spare diode. Four
rounds routed it clean in 5.7 minutes (design review DR-47, DR-48). Setup then
read -3.69 ns. The spares stood a median 49 um and up to 340 um from where
their cells wanted to be, because the regions had been estimated from the
places of release 1.0's cells.

Spare choice and place
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Spares from their place (median, 90%, worst)
     - Setup (flow)
   * - ``eco-metal-first``
     - nearest spare cell by cell, estimated regions
     - 49, 188, 340 um
     - -3.69 ns
   * - ``eco-metal-sites``
     - measured regions (logic mapped for area), spares two sites apart,
       closest pair first
     - 34, 108, 238 um
     - -2.50 ns
   * - ``eco-metal-timed``
     - new logic synthesized against the base's times at its ends, on the
       same base
     - not recorded
     - -4.22 ns
   * - ``eco-metal-regions``
     - regions measured again from that mapping, base rebuilt
     - 32, 107, 169 um
     - -2.55 ns
   * - ``eco-metal-margin``
     - 1.2 ns more setup margin on the generator's registers and the
       stores' read ports in the base's routed repair
     - not recorded
     - -3.00 ns

Every such layout kept its wiring outside the edit and its base layers. The
worst path is the same in each: from ``u_ptr_generator.fetch_first`` through
the edit's terms on the fetch stage to ``carry_spare``, with six to seven
spare gates in it. In run ``eco-metal-regions``:

.. code-block:: text

   0.53   4.85 ^ _20222_/Y (sg13g2_a21oi_1)
   0.45   5.30 v spare_eco120_a21oi_1_3/Y (sg13g2_a21oi_1)
   0.96   6.26 ^ spare_eco182_a21oi_1_3/Y (sg13g2_a21oi_1)
   0.48   6.75 v spare_eco160_inv_2_9/Y (sg13g2_inv_2)
   ...
   0.41   8.15 v spare_eco160_a21oi_1_7/Y (sg13g2_a21oi_1)
   0.55   8.70 ^ spare_g307_inv_2_12/Y (sg13g2_inv_2)
   ...
   1.19  11.57 ^ _31263_/Y (sg13g2_nor2_2)
   0.94  12.52 v spare_eco140_a21oi_1_6/Y (sg13g2_a21oi_1)
  12.75   data arrival time, 9.75 required: -3.00 ns

The base had 1.3 ns on that path. Release 1.0 met the same change only by
resizing 60 cells after its edit had read -0.14 ns with its cells placed
beside their neighbours. Here the gates are the spare types (the weakest an
``a21oi_1``), on wires of 20 to 100 um between clusters, and 125 endpoints of
the generator and the stores' read addresses miss by up to 2.5 to 3.0 ns.
The repair with 1.2 ns more margin on those endpoints stopped 0.315 ns short
of its own target, and the ECO's mapping on the rebuilt base came out
different, so the margin bought nothing that the ECO kept.

What would be tried next: resynthesize the whole fetch-to-carry cone of the
generator onto the spare types with the edit, instead of only the new
logic between existing cells, so that the path carries fewer levels; place
spare ``buf_4`` cells on the longest new wires; and give the measured
regions the cells of the critical chain side by side.
