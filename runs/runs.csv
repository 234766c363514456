run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow_edges,drc,area_um2,note
place-2lanes,cb6a2c9,detailed placement,0.78,0.00,0.10,,,,first placement at ALIGN_LANES 2; ideal clocks; worst path an SRAM read
place-4lanes,a83fdaa,detailed placement,0.42,0.00,0.10,,,2242970,ALIGN_LANES 4; worst path u_es2 read into its capture register
groute-4lanes-d050,a83fdaa,global route,0.42,0.00,0.10,85877,,2242970,density 0.50 and stock-like adjustments; 313182 tracks over; 11.7 m of wire
groute-4lanes-d060,ae55f66,global route,0.82,0.00,0.10,13160,,,routability-driven placement at 0.60; 8.7 m of wire; channel exit M3 92% M5 83%; the WNS was read from a report of an earlier placement; a rebuild of this flow read -2.07 ns (long scan links)
groute-scan-order,ae55f66,global route,0.52,0.00,0.10,530,,2118662,scan chains snaked by band (they had run along x through every band); 4.7 m of wire; channel exit M3 44% M5 52%
groute-ties-split,b9886cf,global route,0.66,0.00,0.10,535,,2119221,same flow after the fo_last reset fix; the repair split the grouped macro ties again; channel exit M3 66% M5 63%
groute-ties-kept,b9886cf,global route,0.66,0.00,0.10,409,,2106612,macro tie nets kept whole (374 tie cells); overflow at the mouth between u_rbi1 and u_es0; channel exit M3 62% M5 61%
groute-fence-south,b9886cf,global route,0.35,0.00,0.10,301,,2102544,egress fenced south instead; it spread evenly into the dead end south of the lower store row; rejected
groute-halves,b9886cf,global route,0.41,0.00,0.10,191,,2103272,ingress fenced north of the upper store row; overflow in the 14 um store gaps and over the keep-out; channel exit M3 27%; ECO opening 59%
groute-partial-blockage,b9886cf,global route,0.16,0.00,0.10,13243,,,a 30% partial blockage south of the lower store row emptied that area; 6.9 m of wire; rejected
groute-fence-west,b9886cf,global route,0.48,0.00,0.10,248,,,egress transposer fenced west of the stores; unnamed cells left outside; channel exit M3 77%; rejected
groute-south-free,b9886cf,global route,0.55,0.00,0.10,18,,2103455,area south of the lower store row kept empty to the middle of u_es3; channel exit M3 28%
groute-eco-blockage,b9886cf,global route,0.31,0.00,0.10,507,,,a 45% partial blockage over the ECO opening emptied it (0.1% of its rows); rejected for padding
groute-eco-pad,b9886cf,global route,0.39,0.00,0.10,6,,2104304,cells in the ECO opening padded by two sites (opening 49.2%); overflow only at TopMetal1 strap columns
groute-tm1-offset,b9886cf,global route,0.38,0.00,0.10,1,,2105108,TopMetal1 straps set off 50 um; one edge one track over at the north-east corner of u_es3; GR setup +0.49; channel exit M3 33%; ECO opening 49.9%
groute-rails,55315db,global route,0.40,0.00,0.10,1,,2106153,Metal1 rails 0.44 um as the cells' own (they were 2.02 um and covered cell pins); Metal1 capacity up 63%; one Metal3 edge one track over at the north-east corner of u_es3; GR setup +0.50; ECO opening 49.2%
groute-halo-corners,b9886cf,global route,0.24,0.00,0.10,2,,,pin-side halos carried 40 um past the macro ends; overflow moved to a TopMetal1 strap column in the east strip and setup lost 0.16 ns; rejected
groute-tm1-narrow,b9886cf,global route,0.40,0.00,0.10,2,,,TopMetal1 straps 2.2 um wide as in the kit's platform; 7% more Metal2 and Metal4; overflow moved to the foot of the gap between u_es2 and u_es3; not kept
groute-ties-fixed,aae61e5,global route,0.38,0.00,0.10,1,,2105992,macro tie cells fixed where the floorplan puts them; the u_es3 corner edge cleared; one edge at the TopMetal1 strap column at x 860 um (two ideal gated clocks and a reset net); GR setup +0.49; ECO opening 49.7%; flow changes not yet committed
groute-south-row-full,6e0b8e6,global route on the tree,,,,3877,,,area south of the lower store row kept empty to the east end of u_es3; its cells crowded into the channel and the strip; rejected
groute-rail-vias,6e0b8e6,global route,,,,2,,,at most 4 cuts across each rail's via stack under a TopMetal1 strap; overflow back at the u_es3 corner; on the tree the strap column edge cleared and the corner kept 2; ECO opening 50.0%; not kept
clock-tree,aae61e5,clock tree,0.79,0.00,0.10,2,,2144149,leaves of 6; SRAM pins 0.52 ns (fab_clk) and 0.65 ns (line_clk) ahead at slow; fab_clk 2.39 ns insertion and 0.17 ns skew at slow; global route on the tree leaves the u_es3 corner and the strap column at x 760 um one track over; detailed routing not started
groute-channel-300,2770616,global route,0.39,0.00,0.10,274,,2104000,upper store row moved north for a 300 um store channel; lanes moved into the channel but the egress cell port and part of the generator went south of u_es3; tree stage failed its SRAM lead check (u_es1 0.045 ns); ECO opening 52.9%; rejected
groute-channel-250-row-free,2770616,global route on the tree,0.87,0.00,0.10,218,,2143055,250 um store channel; area south of the lower store row kept empty to the east end of u_es3; 168 edges before the tree; overflow at the channel's east mouth; ECO opening 51.0%; rejected
groute-channel-300-row-free,2770616,global route on the tree,0.82,0.00,0.10,9,,2137853,300 um store channel; south area empty to the east end of u_es3; 6 edges before the tree; GR setup +0.48; ECO opening 52.9%; rejected
groute-channel-300-south-free,2770616,global route,0.48,0.00,0.10,14,,2102909,300 um store channel; south area empty to the core's east edge; tree stage failed its SRAM lead check (u_rbo0 0.705 ns); ECO opening 51.1%; rejected
groute-channel-340-row-free,2770616,global route on the tree,0.76,0.00,0.10,1,,2139115,340 um store channel; south area empty to the east end of u_es3; 6 edges before the tree; GR setup +0.59; ECO opening 53.2%; rejected
groute-channel-320-pad3,2770616,global route on the tree,0.85,0.00,0.10,3,,2141728,320 um store channel; south area empty to the east end of u_es3; ECO cells padded by 3 sites; 3 edges before the tree; GR setup +0.57; ECO opening 48.6%; not kept
groute-channel-340-pad3,2770616,global route on the tree,0.86,0.00,0.10,1,,2136820,340 um store channel; south area empty to the east end of u_es3; ECO cells padded by 3 sites; 6 edges before the tree; the edge on the tree is at the TopMetal1 strap column at x 1860 um in the channel; GR setup +0.57; 4.64 m of wire on the tree; ECO opening 49.9%; not kept
groute-channel-340-mid-pad3,2770616,global route,0.45,0.00,0.10,45,,2103733,340 um store channel with the south area empty only to the middle of u_es3; ECO cells padded by 3 sites; tree stage stopped with a Tcl error in its SRAM feed loop; ECO opening 49.0%; rejected
groute-channel-360-pad3,2770616,global route on the tree,0.83,0.00,0.10,6,,2140188,360 um store channel; south area empty to the east end of u_es3; ECO cells padded by 3 sites; 1 edge before the tree; on the tree at strap columns x 1760 to 1910 um; GR setup +0.57; ECO opening 49.5%; not kept
groute-channel-380-pad3,2770616,global route,0.57,0.00,0.10,3,,2102348,380 um store channel; south area empty to the east end of u_es3; ECO cells padded by 3 sites; tree stage failed its SRAM lead check (u_rbo0 0.700 ns); GR setup +0.64; ECO opening 49.3%; rejected
route-first,0ac7055,sign-off,0.147,0.00,0.010,0,9,,first routed layout and first whole sign-off run; nine NW.b1 markers at row ends and a shift-mode reset bound failed (runs/first_route.rst)
clock-feeds-stop,0075e0a,clock tree,,,,,,,tree stage stopped: u_pg_state.u_mem/A_CLK 0.281 ns behind the fab_clk registers; its feed's wire hung on a tree delay buffer and made that subtree 0.45 ns late (fab_clk skew 0.773 ns)
route-feeds,97495f0,detailed route,-0.389,,0.058,,0,,sign-off slack and electrical only; routed with 0 violations and 0 antennas; flow's extraction read the worst path at +0.133 ns; clkbuf_leaf_3_fab_clk at fanout 9
eco-setup,4a60eb1,routed timing repair,,,,,0,,sign-off slack passed; capacitance 8 generator flops at 310 to 321 fF against 300 fF; flow's extraction +0.613 ns setup and +0.073 ns hold after one round
eco-design,4a60eb1,routed timing repair,0.388,0.00,0.064,,0,,one round of capacitance repair at a 12% margin before the timing repair; two new buffers at 320 and 324 fF; not committed
eco-final,e8ed675,routed timing repair,0.388,0.00,0.064,,0,,two rounds of capacitance repair; sign-off slack 39 of 39 and electrical 19 of 19 passed
signoff-full,b173129,sign-off,0.388,0.00,0.064,,0,801393,whole sign-off run of the frozen RTL on the layout of eco-final: SIGNOFF PASS with 29 checks passed; recorded in runs/signoff.csv
rebuild-check,cc91c39,GDS,,,,,0,,fresh clone with an empty HOME: make eco gds on 7 processors at 8 threads in 5 min 16 s; 1_synth.v and 11_eco.def equal to those of eco-final (sha256 bda7a9b3... for the DEF)
groute-final,cc91c39,global route,,,,5,,,global route before the tree on the signed-off placement: 5 gcell edges one track over adjusted capacity with free tracks beneath (u_es3 south-east corner and the u_es2/u_es3 gap); the stage gate fails
mut_sig,7efc7fd,testbench,,,,,,,sign-off lock/design/bench/coverage/mutants with the j0move all-ones check: bench 29.0 s (34.7 s before); mutants 29 of 30 and 18 of 20; survivors 12 93 94
gatesim-bench3,3889c53,testbench,,,,,,,sign-off bench and gatesim with the new j0move on the signed-off netlists: 16 of 16 and 24 of 24
dr27_bench,cbea490,testbench,,,,,,,sign-off bench with justify reaching J1 ahead of H3 in a justified block 16 (positive, negative, wrap): 16 of 16, 29.7 s
dr27_sig,e007c02,testbench,,,,,,,sign-off lock/design/bench/coverage/mutants: all pass; 98.2% lines, 96.6% branches; mutants 29 of 30 and 18 of 20; bench 37.7 s on a loaded machine
gatesim-bench4,f156e17,testbench,,,,,,,sign-off bench and gatesim with the DR-27 scenario in justify on the signed-off netlists: 16 of 16 and 24 of 24
make-signoff,134ec35,sign-off,0.388,0.00,0.064,,0,801393,make signoff in a fresh clone with an empty HOME: flow, GDS, views, own checks and the whole sign-off run; SIGNOFF PASS with record 18 of 18 equal; 67 min on 8 processors
eco-first,52759ab,sign-off,-0.026,-0.026,,,,,ECO revision's first whole sign-off run (scripts not yet committed): failed design (13 bench runs; at most 12); slack -0.026 ns at u_ptr_generator.write_offset[2]; equiv and rtl (37 generator registers differ: rebuilt logic left on the old path AIS term); stopped before drc (runs/eco_revision.rst)
eco-try-buffers,52759ab,ECO revision,0.377,0.00,0.064,,0,,trial on scripts not yet committed: setup repair with buffering at a 0.6 ns margin; sign-off slack and frozen passed but 542 cells added and 104 moved
eco-try-confined,52759ab,ECO revision,0.171,,0.073,,0,,trial on scripts not yet committed: the same repair with every cell held but the edit's and its neighbours'; flow's extraction only; not judged by sign-off
eco-try-sizing,52759ab,ECO revision,0.173,0.00,0.064,,0,,trial on scripts not yet committed: setup repair by sizing and pin swaps only; 87 cells added and 16 moved; equiv then still failed on 21 registers before rebuilt logic was restored
eco-signoff-2,1a35a4b,sign-off,0.088,0.00,0.063,,0,802199,whole sign-off run of the ECO layout of make eco-revision (commit 9ffe490 scripts): 30 checks passed; record failed because the cell goal's figure was not yet recorded; eco_cells_changed 125
eco-rebuild-check,066cdf4,ECO revision,,,,,0,,fresh clone with an empty HOME: make eco-revision on 7 processors at 8 threads rebuilt the base layout and the ECO layout; 11_eco.def and 12_eco_revision.def equal to those of eco-signoff (sha256 09153598... for the ECO DEF)
eco-signoff,066cdf4,sign-off,0.088,0.00,0.063,,0,802199,whole sign-off run of the ECO revision on the layout of make eco-revision: SIGNOFF PASS with 31 checks passed and record 19 of 19; 111 cells added and 14 moved (goal 300); 56 minutes on 8 processors
dr28-layout,c8fa8fd,routed timing,0.651,0.00,0.058,5,0,,base rebuilt after the DR-28 fix (27926 cells); the floorplan still sized the die from the cells; flow's extraction
base-quick,c8fa8fd,sign-off (timing layout logic goals),0.428,0.00,0.018,,0,799840,sign-off --only on dr28-layout: die 4.141e6 um2 over the outline goal (die sized from the larger netlist); hold +0.018 ns on fi_data inputs to u_egr_cell_port.cell_data
base-frozen-die,f248214,sign-off (timing goals),0.401,0.00,0.073,,0,,outline frozen at 2487.84 x 1663.20 um and routed hold margin 0.09 ns; scripts committed in f248214; sign-off --only timing,goals
eco-remade,ed80435,ECO revision,-1.132,,0.058,,0,,edit on synthesized netlists with rebuilt logic restored: 42 rebuilt cells stale and 52 synthesized cells remade; align_side_store to write_j1_byte -1.13 ns after sizing repair; scripts not yet committed
eco-remade-deep,ed80435,ECO revision,,,,,,,same with the remake depth raised to 16: 401 rebuilt cells stale and 445 cells added (limit 300); stopped
eco-routed-edit,f248214,ECO revision,0.616,0.00,0.086,,0,,edit found against the routed netlist: 87 cells added; sign-off --only on it: equiv and rtl failed on 2 registers (loads of changed cells left on the old cells) and one port met logic unbuffered
eco-routed-takeover,6fbcffe,ECO revision,0.601,0.00,0.086,,0,,changed cells take over their routed nets and port loads go behind the input buffer: sign-off equiv rtl electrical frozen pass (8351 registers); flow's extraction for WNS and hold
citest,2bd68ce,CI,,,,,,,fresh clone with an empty HOME: make ci passed in 1045 s on seven processors while run closure shared the machine
closure,2bd68ce,sign-off (base),0.401,0.00,0.073,5,0,810271,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: SIGNOFF PASS with 29 checks; own checks pass; 119 minutes for both revisions on eight processors; routed DEF equal to the working tree's (f60f25bb...)
closure-eco,2bd68ce,sign-off (ECO),0.176,0.00,0.056,,0,811053,same make signoff: ECO revision SIGNOFF PASS with 30 checks; 87 cells added and 12 moved (goal 300); equivalence on 8351 registers; frozen check of macros and grid passes
seeds,2bd68ce,RTL bench,,,,,,,all twelve runs from the simulator's random starts with seeds 1 to 5: 60 of 60 pass (DR-36)
release-base,52af586,sign-off --release (base),0.401,0.00,0.073,5,0,810271,signoff run --release on the layouts of run closure: SIGNOFF PASS with 30 checks and record 18 of 18; 29 minutes on eight processors; the kit's extra DRC rules left out as at every release over 10000 cells
release-eco,52af586,sign-off --release (ECO),0.176,0.00,0.056,,0,811053,signoff run --release of the ECO revision on the layouts of run closure: SIGNOFF PASS with 31 checks and record 19 of 19; 27 minutes on eight processors
handoff-clean,52af586,hand-off views,,,,,,,fresh clone with an empty HOME: make handoff alone rebuilt both layouts and wrote 22 files in 345 s on eight processors; both routed DEFs and all views equal to run closure's (GDS aside: it holds its write time)
spares-only,88ac8bc,routed timing repair,0.708,0.00,0.091,3,0,826189,spare stage before the repair limits (its comments changed before the commit): 1306 spares and ties; flow's extraction; align_side_store[0] to write_j1_byte[1] +0.734 ns without the slow nor2_1; 1318 pins over 0.8 ns; ECO opening 49.1% (runs/spares.rst)
spares-slew,b8b7c8e,routed timing repair,0.690,0.00,0.091,3,0,835136,as run spares without the generator's extra setup margin: no pin over 0.8 ns; generator's worst path +0.690 ns on the flow's extraction
spares,b8b7c8e,sign-off (structure electrical slack placement),0.676,0.00,0.073,3,0,835160,base layout with spares and the repair limits; flow's worst setup +0.880 ns and the generator's +0.971 ns; sign-off passed its four checks in 201 s; own checks and equivalence pass; global route before the tree leaves 2 edges (runs/spares.rst)
verif_bench,162f661,testbench,,,,,,,sign-off design/bench of the base revision with the inputs handed over at the falling clock edge: 20.0 to 32.0 s in eight runs (load 2 to 7) against 42.0 and 38.3 s for commit d0a57f4 in the same hour; the twelve runs one at a time 21.0 s against 30.1 s (least of three); every output port at every clock edge unchanged in all twelve runs
verif_eco_mut,162f661,testbench,,,,,,,ECO sign-off lock/design/bench/mutants with offset15 and stall_under added: bench 15 of 15 in 25.3 s (22.0 to 27.7 s in three more); mutants 29 of 30 and 18 of 20 (26 of 30 before); survivors 12 94 95; mutants 1 and 19 caught by offset15 and 13 by stall_under
eco-metal-first,a1bb7da,ECO revision (metal-only),-3.685,,0.087,,0,,first metal-only ECO on the base of run spares: 113 cells of new logic on 109 spares and a spare flop; 279 nets routed with 37982 held; router left 4 violations at abutted spares after 611 s; four rounds with other spares and 15 spare diodes routed clean; spares a median 49 um from their places (runs/metal_eco.rst)
eco-metal-sites,a0d49d0,ECO revision (metal-only),-2.503,,0.092,,1,,base rebuilt with regions measured from the logic mapped for area and spares two sites apart; closest pair first; 1 violation left after five rounds; spares a median 34 um from their places
eco-metal-timed,29beb8a,ECO revision (metal-only),-4.215,,0.091,,1,,new logic synthesized against the base's times at its ends, on the base of run eco-metal-sites; its wanted places gave the committed spare regions (flow/settings/spare_sites.tcl)
eco-metal-regions,29beb8a,ECO revision (metal-only),-2.553,,0.087,,1,,base rebuilt with the regions of run eco-metal-timed; 95 spares and a spare flop; worst path fetch_first to carry_spare through seven spare gates; 125 endpoints short on the flow's extraction
eco-metal-margin,0b90f95,ECO revision (metal-only),-2.999,,0.091,,1,,base routed repair with 1.2 ns more setup margin on the generator and the stores' read ports (repair ended 0.315 ns short of it); 90 spares; the same worst path
closure-1-1-first,2b3dc28,own checks (base),,,,,,,make signoff in a fresh clone stopped after the base's own checks: ECO opening at 50.1% density with the generator's 1.2 ns margin and three empty sites (limit 50%); scan chains 1051 to 1052, clock leaves at most 6, scan shift and reset pass
closure-1-1-second,aba01aa,sign-off (base),,,,,,,make signoff in a fresh clone stopped in the base's sign-off run: crossings failed on chain 7 ending on u_ing_transposer.u_sync_gray0.meta (design review DR-52); own checks: ECO opening 50.4%; structure, placement, equiv, grid, parasitics, electrical, slack, corners, antenna and bench passed
closure-1-1,c0ed675,sign-off (base),0.306,0.00,0.058,1,0,832991,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base with 939 spares and 241 ties SIGNOFF PASS with 29 checks; own checks pass (ECO opening 49.6%); IR 0.174% and 0.114%; power 70.73 mW (runs/closure_1_1.rst)
eco-wiring,abf49ba,ECO revision (metal-only),-3.839,,0.080,,0,,the ECO step lists the nets it cut off among the edited ones and keeps the buffers inside the new logic: wiring check passes (2133 clock and 37394 signal nets as in the base, 284 edited); on the base of run closure-1-1 built in the working tree
eco-metal4,8c89e73,ECO revision (metal-only),-4.375,,0.086,,0,,new wires on Metal1 to Metal4: routed clean, wiring check passes; mask list on the base of closure-1-1 built in the working tree: nothing below Metal1 and TopVia1 and TopMetal1 equal, Metal5 still differs by 614 um2 in 26 polygons where rerouted and cut-off nets lost their old Metal5 wires
citest-1-1,f6ea6bd,CI,,,,,,,fresh clone with an empty HOME: make ci passed in 883 s on seven processors while run closure-1-1 shared the machine
closure-1-1-eco,c0ed675,sign-off (ECO),-5.268,113.2,0.054,,0,832991,same make signoff: metal-only ECO revision SIGNOFF FAIL with 28 checks passed; frozen (base layers, ports, pins, pin order, outline, clock tree) passes; equivalence 8351 registers; electrical fails (fanout 10, slew 1.55 ns); setup open at -5.268 ns; wiring check failed on 17 cut-off nets missing from the edited list; 104 spares used; 115 minutes for both revisions (runs/closure_1_1.rst)
eco-assign-4,dda5576,ECO revision (metal-only),-0.590,,,,,,spares chosen by a timing estimate (slow tables, 0.29 fF/um, annealing, buf_4 splits; mapping asked 1 ns more at its outputs) on the base of closure-1-1 built in the working tree; estimate -1.65 ns; worst paths in the base through nor2b _33596_ driving new wires (runs/metal_eco.rst)
eco-assign-5,dda5576,ECO revision (metal-only),-0.562,,,,,,estimate with rise and fall apart at 0.2 fF/um and each input's own base required time; estimate +0.06 ns; worst path fetch_first to carry_spare through the new logic twice
eco-assign-6,dda5576,ECO revision (metal-only),-0.428,,,,,,estimate joined by 62 links of base logic from outputs back to inputs, input pin swaps, buf_4 on late long nets, polish; estimate -0.50 ns; worst carry_spare write_j1_found underflow_inc
eco-margin-1,dda5576,placement (base routed repair),,,,,,,base routed repair with 1.0 ns more setup margin on the 44 registers below 0.6 ns in eco-assign-6: repair met its target already and changed nothing; estimate -0.63 ns; not routed
eco-margin-2,dda5576,placement (base routed repair),,,,,,,the same at 2.0 ns: repair undid its rounds and left the new logic's inputs later (_11781_ 8.19 to 8.50 ns); estimate -0.51 ns; not routed; margin taken out of the flow
eco-assign-7,dda5576,ECO revision (metal-only),-2.438,,,,,,four seeds with the best estimate kept (-0.71 ns); three cells below u_es3 for a net above it read 225 fF against 82 fF estimated
eco-assign-8,ca7e617,ECO revision (metal-only),-0.409,,,,1,,estimate adds the detour round SRAMs; -0.63 ns estimated in the second round; one router violation left after ten rounds at base pin _39543_/A2 of a touched net
eco-metal-keep,f9c5362,ECO revision (metal-only),-3.803,,,,0,,touched nets keep their base wiring and Via4 is blocked but at base cuts (closest-pair choice, four threads): routed clean in three rounds; sign-off lvs drc routing antenna frozen pass; mask list Metal5 153.1 um2 in 9 polygons (from 614 in 26) and Via4 18 polygons; TopVia1 TopMetal1 and all below Metal1 equal
eco-assign-9,b9c3f36,ECO revision (metal-only),-0.487,-2.13,0.084,,0,,timing-driven choice with the route that keeps touched nets' base wiring on the base of closure-1-1 built in the working tree: routed clean; sign-off slack and electrical alone: setup -1.016 ns (14 endpoints) and fanout 9 at u_ptr_generator.carry_cells[1]/Q; the flow's figure is at its own capacitance and sign-off's at 1.12 times
closure-1-1b,b9c3f36,sign-off (base),0.306,0.00,0.058,1,0,832991,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base SIGNOFF PASS with 29 checks; routed DEF byte for byte that of closure-1-1 (sha256 4d433ef8...); own checks pass (runs/closure_1_1b.rst)
closure-1-1b-eco,b9c3f36,sign-off (ECO),-1.016,,0.057,,0,832991,same make signoff: metal-only ECO revision SIGNOFF FAIL with 28 checks passed: electrical fails on fanout 9 at u_ptr_generator.carry_cells[1]/Q (limit 8); setup open at -1.016 ns (from -5.268 in closure-1-1); frozen wiring equivalence LVS DRC pass; 167 minutes for both revisions with other runs on the machine
eco-assign-10,f3df10f,ECO revision (metal-only),-0.924,,0.087,,0,,base pins of bus nets reach the estimate (escaped names) and the base's times are read at 1.12 times the capacitance: sign-off electrical passes; setup -1.308 ns at sign-off (19 endpoints), ahb_hwdata[12] to ahb_hrdata[12]; the last round's estimate from the earlier choice -1.35 ns
eco-assign-11,9a812c2,ECO revision (metal-only),-0.769,,0.084,,0,,later rounds also solve afresh: estimate -0.68 ns; sign-off electrical passes, setup -1.309 ns (16 endpoints) on align_offset[2] to write_j1_found, where a new load slowed base inv_1 _30388_ upstream of another input
eco-assign-12,9c9edc2,ECO revision (metal-only),-0.556,,0.083,,0,,links from one input of the new logic to another (219 links from 62): estimate -0.60 ns; routed clean in four rounds; sign-off electrical passes, setup -1.015 ns (22 endpoints) on fetch_first to carry_spare through base a22oi_1 _31764_ (115 fF, 1.26 ns) and a spare a21oi_1 on 88 fF
citest-1-1b,9c9edc2,CI,,,,,,,fresh clone with an empty HOME: .ci/run (make ci) passed in 20.2 minutes on seven processors while the ECO revision of closure-1-1b-eco2 was built on the others
closure-1-1b-eco2,9c9edc2,sign-off (ECO),-1.015,,0.052,,0,832991,make eco-signoff SIGNOFF_FLAGS=--record in the clone of closure-1-1b pulled to 9c9edc2 (ECO step only changed): metal-only ECO revision SIGNOFF OPEN with 29 checks passed; slack open at -1.015 ns (22 endpoints); electrical frozen wiring equivalence LVS DRC pass; 133 spares; ECO DEF byte for byte that of eco-assign-12; make handoff in the clone: mask list Metal5 153 um2 in 9 polygons, nothing below Metal1 (runs/closure_1_1b.rst)
eco-assign-13,e11b92c,ECO revision (metal-only),-0.809,,0.081,,0,,estimate at 0.24 fF/um of wire on the base of closure-1-1: estimate -1.23 ns; sign-off slack and electrical alone: setup -1.382 ns (16 endpoints) on align_offset[3] to write_j1_found; electrical passes
eco-reads-1,e11b92c,ECO revision (metal-only),-0.092,,0.071,,0,,working tree: the 31 synthesized drivers of what the ECO reads upsized at detailed placement before the repairs, which sized 28 back down; base flow +0.72 ns; estimate -0.67 ns; sign-off slack and electrical alone: setup -0.403 ns (10 endpoints) on fetch_first to underflow_inc, hold +0.037 ns
eco-reads-2,e11b92c,ECO revision (metal-only),0.207,,0.077,,0,,working tree: the same after the repairs and held dont_touch (25 upsized); base sign-off slack alone +0.541 ns setup +0.056 ns hold; estimate -0.14 ns; ECO sign-off setup -0.324 ns (3 endpoints) on a base path onto which the edit moves a load (u_es2.rd_data[16] to write_count[2] through an inv_1 that the clock tree stage's repair made)
eco-reads-3,3a9a62d,ECO revision (metal-only),0.101,,0.091,,0,,49 nets by synthesized name; drivers sized at detailed placement and with the cells feeding them on the routed design (56 upsized, 74 held); base sign-off slack alone +0.626 ns setup +0.080 ns hold; estimate -0.41 ns; ECO sign-off setup -0.332 ns on one endpoint (write_j1_found, a late north signal sent south and back through two spare buf_4), hold +0.080 ns; electrical passes
eco-reads-4,21c0419,ECO revision (metal-only),-0.128,,0.087,,0,,working tree: spare regions measured again from the wanted places of eco-reads-3 (27 regions) and the base rebuilt from the spare stage; estimate -0.20 ns on 29218 um of new wire; sign-off slack and electrical alone: setup -0.651 ns (15 endpoints) on align_side_store[0] to write_count[3] through two spare buf_4 on 378 and 226 fF between cells the rebuilt base placed 650 um apart; regions not kept
closure-1-1c,f838041,sign-off (base),0.626,0.00,0.080,1,0,834190,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME on the base sized for the ECO: base SIGNOFF PASS with 29 checks (routed DEF sha256 a4708581...); own checks pass; power 70.84 mW; make global-route on this base: 1 gcell edge two tracks over (runs/closure_1_1c.rst)
closure-1-1c-eco,f838041,sign-off (ECO),-0.332,,0.080,,0,834190,same make signoff: metal-only ECO revision SIGNOFF OPEN with 29 checks passed; setup open at -0.332 ns on one endpoint (write_j1_found); electrical frozen wiring equivalence LVS DRC pass; 124 spares and 281 nets routed again; ECO DEF sha256 7276385b...; 156 minutes for both revisions
citest-1-1c,21c0419,CI,,,,,,,fresh clone with an empty HOME: .ci/run (make ci) passed in 17.8 minutes on seven processors while closure-1-1c was built on the others
eco-margin-1,6a9527b,ECO revision (metal-only),-0.621,,0.016,,0,,working tree: paths through the 49 nets that the ECO reads held 0.5 ns inside the period by set_max_delay -through during the base's setup repairs (detailed placement; clock tree; routed); base rebuilt; base sign-off slack alone +0.650 ns setup +0.023 ns hold; estimate -0.42 ns; ECO sign-off slack and electrical alone: setup -0.621 ns (34 endpoints) on fetch_first to carry_spare through new logic in three places; not kept
eco-margin-2,6a9527b,ECO revision (metal-only),-0.488,,0.066,,0,,working tree: the same at 1.0 ns; base sign-off slack alone +0.196 ns setup +0.066 ns hold (the routed repair ended short of its target); estimate -0.21 ns; ECO sign-off setup -0.488 ns (1 endpoint) on u_es0.rd_data[5] to write_j1_found where a spare a21oi_1 drives 70 fF at a 0.92 ns slew; not kept
eco-speed-map,6a9527b,ECO revision (metal-only),0.038,,0.080,,0,,working tree: the ECO's new logic synthesized onto the spare types for speed (116 cells; balanced gave 105) on the unchanged base of run closure-1-1c; the late _14108_ four gates from its end where it had been six; estimate +0.12 ns in the first round; 124 logic spares; ECO sign-off slack and electrical alone: setup +0.038 ns (fetch_first to underflow_inc) and hold +0.080 ns; the slack group failed only on the pending row that no longer had anything under it
closure-1-1d,66d6a1a,sign-off (base),0.626,0.00,0.080,1,0,834190,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base SIGNOFF PASS with 29 checks; routed DEF sha256 a4708581... as in closure-1-1c and every figure the same; own checks pass; power 70.84 mW (runs/closure_1_1d.rst)
closure-1-1d-eco,66d6a1a,sign-off (ECO),0.101,0.00,0.080,,0,834190,same make signoff: metal-only ECO revision with the new logic mapped for speed SIGNOFF PASS with 30 checks; setup +0.101 ns (fetch_first to underflow_inc); frozen wiring equivalence LVS DRC pass; 132 spares and 277 nets routed again; ECO DEF sha256 8157ad5a... (eco-speed-map's differs from its third round on); make exit 0 after 140 minutes for both revisions; make handoff: mask list PASS, Metal5 113.3 um2 in 10 polygons
citest-1-1d,66d6a1a,CI,,,,,,,fresh clone with an empty HOME: .ci/run (make ci) passed in 14.9 minutes on seven processors while closure-1-1d was built on the others
release-1-1-base,cb18e07,release (base),0.626,0.00,0.080,,0,834190,signoff run signoff/mudbanker_sar.toml --release on the release commit in the clone of closure-1-1d with its layouts: SIGNOFF PASS with 30 checks; record 18 of 18; 28 minutes (runs/release_1_1.rst)
release-1-1-eco,cb18e07,release (ECO),0.101,0.00,0.080,,0,834190,signoff run signoff/mudbanker_sar_eco.toml --release on the same commit and clone: SIGNOFF PASS with 31 checks; record 19 of 19; 28 minutes (runs/release_1_1.rst)
route-tally-gen,99fc5a8,detailed routing (stopped),,,,9586,21650,,make eco-revision THREADS=8 on the mended RTL with the tally of new cells in the generator: global placement HPWL 3.96 M um; global route left 16281 tracks over on 9586 gcell edges; detailed routing stopped at 21650 violations after 13 passes (runs/cell_tally.rst)
route-tally-gen-band,d2fad25,routed repair,0.69,0.00,0.02,,0,,the same RTL with the justification band of 24 to 40: HPWL 3.02 M um; detailed routing 0 violations in 98 s; ECO opening 47.6% at detailed placement (runs/cell_tally.rst)
place-no-tally,99fc5a8,global placement,,,,,,,the overflow term of the tally taken out for a trial (not kept): HPWL 2.93 M um (runs/cell_tally.rst)
route-tally-port,e26784f,global routing,0.24,0.00,-0.05,,0,,the tally in the cell port beside the write counts: HPWL 2.96 M um; detailed routing 0 violations; slack before the routed repair (runs/cell_tally.rst)
eco-reads-1-2,865dd1d,ECO revision (flow),-0.332,-0.88,0.091,,0,,make eco-revision on the mended base with release 1.1's spare regions and read nets (whose names no longer match the synthesis): 123 spare logic cells and 130 spares in all; 281 nets routed again; ECO opening 50.9% after routing; make eco-spare-sites and make eco-reads then wrote the settings in the tree
mutants-1-2,865dd1d,sign-off (function),,,,,,,signoff run --only lock,design,bench,coverage,mutants: PASS; bench 38 s; coverage 98.2% of lines and 96.8% of branches; survivors 12 14 16 and 95
mutants-1-2b,cfc5b82,sign-off (function),,,,,,,the same after the resets run's new cases: PASS; survivors 12 and 95; 14 and 16 caught by resets (5 min 33 s)
fabric-delay,865dd1d,simulation,,,,,,,tests/fabric_delay.sh seeds 1 to 8 in each revision (30 to 50 fabric cycles per cell; 72 frames counted): 0 underflows and 0 overflows on every seed; release 1.1 gave 2 to 3 underflows a seed (runs/fabric_delay.rst)
closure-1-2,3f5f562,sign-off (base),0.533,0.00,0.044,1,1,871066,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base SIGNOFF FAIL with 28 passed and routing failed (1 Metal1 spacing fault at the port flop u_ing_cell_port.fo_tag[3] at the east row end); crossings 8 of 8 with the narrowed reset entries; own layout check FAIL (ECO opening 52.2%); IR 0.194% / 0.100%; 72.90 mW; stopped during the ECO revision's routing rounds once the fix below had passed
pad4-1-2,3f5f562,routed repair,0.78,0.00,0.09,,0,,cells in the ECO opening padded by four sites in place of three (not kept): opening 47.6% after detailed placement and 50.9% after routing; clock check FAIL (u_rbo1's clock 0.707 ns ahead of its line_clk registers against 0.5 +- 0.2 ns)
reroute-net87451,3f5f562,routed repair,,,,,,,net87451 of closure-1-2's routed design taken up and routed again alone: the same patch shapes at the row end
edge-strip,07ab400,routed repair,0.67,0.00,0.09,,0,,closure-1-2's base through the routed repair again with a strip of four sites at the east row end: the port flop moved four sites west; signoff run --only routing: 6 of 6 items passed
closure-1-2b,07ab400,sign-off (base),0.525,0.00,0.044,1,0,871073,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base SIGNOFF PASS with 29 checks (routing 6 of 6 with the east row-end strip; crossings 8 of 8); IR 0.194% / 0.100%; 72.91 mW; mutants 29 of 30 and 19 of 20; own layout check FAIL (ECO opening 52.2%); other own checks pass (runs/closure_1_2b.rst)
closure-1-2b-eco,07ab400,ECO revision (flow),-0.258,,0.086,,1,,same make signoff: the metal-only ECO step kept 1 Metal1 spacing fault (a spare buffer's new wire at the pin of rebuffer102068) through ten routing rounds and failed; 130 spares; the ECO revision's checks and sign-off not reached; make exit 2 after 96 minutes
citest-1-2b,07ab400,CI,,,,,,,fresh clone with an empty HOME: .ci/run (make ci with the fabric-delay runs) passed in 13.6 minutes on seven processors while closure-1-2b was built on the others
eco-buffer-1-2b,e2f2d50,ECO revision (flow),-0.404,,0.089,,0,,the ECO step alone on closure-1-2b's base with a base buffer whose loads all move driven by the new signal instead (rebuffer102068 and load_slew90756): routed clean in three rounds (2 then 1 then 0 violations); 126 spares; worst path u_ptr_generator.fetch_first to u_es0 B_MEN through the base's a22oi_1 _21989_ at 0.81 ns on the ECO's extra loads
reads-1-3,3ef6fc7,routed repair,0.657,0.00,0.091,,0,,closure-1-2b's placement rebuilt from detailed placement with the ECO read list of eco-buffer-1-2b and the list before it (80 nets; 43 drivers sized up) at four threads: ECO opening 52.0% routed; not kept alone
pad5-1-3,3ef6fc7,ECO revision (flow),-3.510,,0.090,,0,,reads-1-3 with five sites of padding in the ECO opening at four threads: base setup +0.612 ns and hold +0.091 ns on the flow's extraction; opening 44.8% after detailed placement and 47.2% routed; clock check passes. The ECO step on it with the spare regions measured on the padding before: estimate -1.07 ns; routed clean in five rounds (128; 116; 44; 2; 0 violations); -3.510 ns through spares up to 1100 um from their cells' places
pad6-1-3,3ef6fc7,clock tree,,,,,,,reads-1-3 with six sites of padding at three threads: the flow stopped at the clock tree (u_rbi0 A_CLK 0.133 ns ahead of the line_clk registers against 0.5 +- 0.2 ns); not kept
spares-1-3,9eccc7a,ECO revision (flow),-0.848,,0.091,,0,,five sites of padding and the spare regions measured on pad5-1-3 at eight threads: the clock tree first stopped the flow (line_clk mean arrival 0.76 ns and u_rbi0's lead 0.21 ns even from the port); with a root stage on line_clk the leads are 0.48 to 0.56 ns; base setup +0.539 ns and hold +0.091 ns on the flow's extraction; opening 44.8% after detailed placement and 46.3% routed; ECO step routed clean in two rounds (5 then 0 violations) with 134 spares; worst ECO path fetch_first to u_es2 B_MEN through the base's a22oi_1 _22005_ at 0.82 ns on the ECO's extra loads
closure-1-3,67bd832,sign-off (base),0.563,0.00,0.071,4,0,867127,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME: base SIGNOFF PASS with 29 checks; IR 0.205% / 0.106%; 73.09 mW; mutants 29 of 30 and 19 of 20 (survivors 12 and 95); coverage 98.2% / 96.9%; every own check passes (ECO opening 46.2% routed); 991 spares and 255 ties; routed DEF byte for byte that of spares-1-3; the overflow column is make global-route on the same base (4 gcell edges one track over) (runs/closure_1_3.rst)
closure-1-3-eco1,67bd832,sign-off (ECO),-1.553,-95.89,0.071,,0,867127,same make signoff: the metal-only ECO step routed clean in three rounds (11; 3; 0 violations); 135 spares; flow's extraction -1.154 ns; every own check passes; SIGNOFF FAIL with 28 passed: setup -1.553 ns on 89 endpoints (fetch_first to carry_from_second[4]) and fanout 14 on u_ptr_generator.carry_valid; frozen table, equivalence (8654 and 8653 registers), LVS and DRC pass; make exit 2 after 79 minutes
alias-1-3,21ce7fc,ECO revision (flow),-0.916,,0.091,,0,,the ECO step alone on the base of closure-1-3 with a straight net of the mapping read as its input before the spare choice: carry_valid split by a spare buffer (fanout 14 to 8); routed clean in two rounds (10 then 0 violations)
hash-seed,21ce7fc,ECO spare choice,,,,,,,eco_assign.py on one problem of alias-1-3 under PYTHONHASHSEED 1 and 2 chose other spares (seed 3 and seed 4 won; scores 72.689 and 71.720); under seed 0 twice the same choice byte for byte
citest-1-3,67bd832,CI,,,,,,,fresh clone with an empty HOME: .ci/run passed in 13.0 minutes on seven processors while closure-1-3 was built on the others
closure-1-3-eco,8fe5bc0,sign-off (ECO),-1.320,-75.14,0.071,,0,867127,make eco-signoff SIGNOFF_FLAGS=--record in the clone of closure-1-3 pulled to 8fe5bc0 (the ECO step alone): routed clean in two rounds (10 then 0 violations); 135 spares (132 logic with 17 buf_4; the new flop; a diode); 322 nets routed again; flow's extraction -0.916 ns; every own check passes; SIGNOFF FAIL with 29 passed: setup -1.320 ns on 87 endpoints (fetch_first to carry_from_second[4]); electrical, frozen table, equivalence, LVS, DRC, IR, mutants 27 of 30 and 19 of 20 pass; make handoff: mask list passes (nothing below Metal1; Metal5 197.2 um2 in 10 polygons; Via4 20 polygons; TopVia1 and TopMetal1 equal); 49 minutes
citest-1-3b,80eb3c3,CI,,,,,,,fresh clone with an empty HOME: .ci/run passed in 13.3 minutes on seven processors, with the seeded string hashing and the ECO step of closure-1-3-eco
alias-out-1-3,64838ab,ECO revision (flow),-1.166,,0.091,,0,,the ECO step alone on the base of closure-1-3 with a mapped output driven straight from an input (_01518_ from _01049_) joined to that input before the spare choice in place of after it: the choice saw the three base inputs on the a22oi_1; routed clean in four rounds (1; 1; 1; 0 violations); -1.166 ns against -0.916 ns on the flow extraction; not kept
catch-1-4,78f9d03,ECO revision (flow),-1.869,-21.02,0.090,,0,,"base of the reset-catch sources with the carry stage loading in every read cycle and 1.2 ns setup margin on the fire's endpoints (the repair ended 0.129 ns short of it; base +0.59 ns on the flow's extraction before the spare regions were measured again); spare regions measured again (133 cells in 34 clusters); ECO with the patch of closure-1-3 and a stale read list: 125 new cells and one flop; one Metal1 fault at _22507_ B beside rebuffer100443 stood six rounds until two held nets were released; routed clean; 16 endpoints fail, every one on the read stage's fire (u_es0 B_MEN worst), no carry register"
catch-1-4b,6c8d73e,ECO revision (flow),0.249,,0.090,,0,,same base; the ECO patch keeps the read plan of an underflowed visit: 92 new cells; sign-off slack alone: -0.055 ns on 2 endpoints (align_side_store[0] to write_count[2])
catch-1-4c,48bfdae,ECO revision (flow),0.088,,0.091,,0,,base from detailed placement with the 35 read nets of catch-1-4b (base +0.46 ns on the flow's extraction); ECO routed clean in two rounds; sign-off slack alone: -0.128 ns on 8 endpoints (fetch_first to u_es3 B_MEN; three spares behind _22238_)
catch-1-4d,48bfdae,ECO revision (flow),-0.121,,0.091,,0,,patch with the refill's read decision from the state bits (run taken as cleared): the fire's endpoints at +0.3 ns or more; write_count[1] from u_es2.rd_data[8] with three spares behind _32432_ on the AIS decision; not kept alone
catch-1-4e,1d9d004,ECO revision (flow),0.403,,0.091,,0,,"the AIS decision reads a spare flop of its own (align_live): 85 new cells and two spare flops; routed clean in two rounds; sign-off slack and electrical alone: setup +0.092 ns, hold +0.059 ns, 19 of 19 electrical items"
global-route-1-4,48bfdae,global route,,,,2,,,make global-route at seven threads on the base of catch-1-4c: 2 gcell edges over capacity (x 1577 to 1591 um; y 634 to 641 um; 22 of 20 and 24 of 23 tracks)
citest-1-4,dcaf2a3,CI,,,,,,,fresh clone with an empty HOME: .ci/run passed in 15.0 minutes on seven processors while closure-1-4 was built beside it; base mutants 29 of 30 and 19 of 20
closure-1-4,1d9d004,sign-off (base),0.164,0.00,0.059,,0,868424,make signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty HOME (77 minutes for both revisions): SIGNOFF PASS with 29 checks; every own check passes; ECO opening 46.0%; 985 spares and 253 ties; mutants 29 of 30 and 19 of 20 (survivors 12 and 95); coverage 98.8% and 97.5%; IR 0.189% and 0.122%; 72.79 mW; routed DEF byte for byte that of catch-1-4c
closure-1-4-eco,1d9d004,sign-off (ECO),0.092,0.00,0.059,,0,868424,the same run: metal-only ECO on 94 spare logic cells with two spare flops and 2 diodes; 242 nets routed again; flow's extraction +0.403 ns; every own check passes (frozen and wiring included); SIGNOFF PASS with 30 checks; mutants 29 of 30 and 19 of 20 (survivors 12 and 95); equivalence 8667 registers with its synthesis and 8666 with the RTL; make handoff: mask list passes (nothing below Metal1; Metal5 161.7 um2 in 14 polygons; Via4 28 polygons; TopVia1 and TopMetal1 equal)
