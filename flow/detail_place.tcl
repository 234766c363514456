# Repair and detailed placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/eco_reads.tcl

load_checkpoint 6_scan_stitch
read_constraints -scan
set_max_transition $repair_max_transition [current_design]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# A buffer on every port, then slew, load and fanout
buffer_ports
set block [ord::get_db_block]
foreach port $case_ports {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $case_port_buffer -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design -case_ports

# Setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Drivers of what the ECO revision reads
size_eco_reads $eco_read_nets 0

detailed_placement -max_displacement $max_displacement
check_placement

global_connect
check_supplies -grid
check_constraints 7_detail_place
check_macros

estimate_parasitics -placement
report_timing_summary 7_detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_detail_place_electrical.txt

save_stage 7_detail_place
write_verilog $flow_dir/7_detail_place.v
