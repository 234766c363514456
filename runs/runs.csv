run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow_edges,drc,area_um2,note
place-2lanes,cb6a2c9,detailed placement,0.78,0.00,0.10,,,,first placement at ALIGN_LANES 2; ideal clocks; worst path an SRAM read
place-4lanes,a83fdaa,detailed placement,0.42,0.00,0.10,,,2242970,ALIGN_LANES 4; worst path u_es2 read into its capture register
groute-4lanes-d050,a83fdaa,global route,0.42,0.00,0.10,85877,,2242970,density 0.50 and stock-like adjustments; 313182 tracks over; 11.7 m of wire
groute-4lanes-d060,ae55f66,global route,0.82,0.00,0.10,13160,,,routability-driven placement at 0.60; 8.7 m of wire; channel exit M3 92% M5 83%
