First placement and global route
================================

The first full-size layout ran at commit a83fdaa (``ALIGN_LANES`` 4) through
detailed placement with repair, and then through global route. Timing below
is at the slow corner (setup) and the fast corner (hold), with scan flops,
clock gates, 5% derates and the clock uncertainties, on ideal clocks and
estimated wires.

Placement
---------

Placement met the period with margin. The worst fabric paths are the reads of
the store SRAMs into their capture registers, which take the macros' 6.7 ns
clock-to-data:

::

  Startpoint: u_es2.u_mem (rising edge-triggered flip-flop clocked by fab_clk)
  Endpoint: u_es2.rd_data[5]$_DFF_P_
             0.42   slack (MET)

The line clock had 4.8 ns to spare (an output row buffer read), and the reset
recovery paths of the fabric reset tree 1.8 ns.

Global route
------------

With the placement density at 0.50 and routing capacity adjustments of 0.65
(Metal1, Metal2), 0.50, 0.30 and 0.15, global routing overflowed badly:

::

  Metal2          227837        325325          142.79%
  Metal4          517151        460666           89.08%
  [INFO GRT-9038] Overflow: 313925 tracks on 85877 gcell edges
  [INFO GRT-0018] Total wirelength: 11689326 um

The picture showed every unit spread across the whole core, so wires from
each SRAM ran far, and only Metal2 and Metal4 run north to south while the
macros block both. We made placement routability-driven at a density of
0.60 and gave the vertical layers back most of their capacity (0.25 on
Metal2, 0.15 on Metal4). At commit ae55f66 the wire fell to 8.7 m and the
overflow to 13,160 gcell edges:

::

  Metal2          471760        236163           50.06%             0 / 19 / 47300
  Metal4          609904        304233           49.88%             0 / 24 / 47576
  global route: 13160 gcell edges over capacity

Store channel exit (DR-09)
--------------------------

The stage counts the nets whose global routes cross the vertical cut at the
west end of the stores, between the upper and lower store rows, against the
tracks of that cut:

::

  Metal1  nets   163  tracks   403  usage  40.4%
  Metal3  nets   371  tracks   403  usage  92.1%
  Metal5  nets   334  tracks   403  usage  82.9%

That is 868 nets where the plan expects the 128-bit aligned bus and its
control, and it is above the plan's 60% of the tracks. The nets belong to
the egress transposer, the ingress transposer and the generator, which the
placer has mixed in the opening west of the stores. The overflow and this
exit stayed open here. The causes and their fixes are in the record of the
global route overflow at the stores.
