Gate-level simulation of the placed netlist
===========================================

Sign-off's gate-level check runs the twelve testbench runs on the synthesized
netlist and on the netlist written from the layout, from three random starts
and from all ones. We ran it alone (``--only gatesim``) on the detailed
placement.

At commit 2770616 the synthesized netlist passed, and the layout's netlist
could not be read:

::

  ERROR gatesim      12 of 13 items passed, 120 s
          error final/build: yosys exited with 1: .../layout/final.v:137771: ERROR: Failed to detect width for identifier \u_es0_tie_279!

The floorplan had given each macro tie cell and its net one name, so the
netlist declared one identifier twice. With the nets named apart (commit
3014eee) both netlists pass every run:

::

  PASS  gatesim      24 of 24 items passed, 590 s

The placed netlist has scan flops and repair buffers but no clock tree yet;
the check is to be repeated on the routed netlist.
