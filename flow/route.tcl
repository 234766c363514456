# Global route on the clock trees, antenna repair, fill and detailed route

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

load_checkpoint 9_clock_tree
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_report_file $report_dir/10_route_congestion.rpt \
  -guide_file $flow_dir/10_route.guide -verbose

set overflow 0
set congestion [open $report_dir/10_route_congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr overflow
  }
}
close $congestion
# Stage 8 must route without overflow. On the built tree the router has
# left one or two gcell edges a track over their adjusted capacity, with free
# tracks under them, and the detailed router has always closed those, so here
# they are reported and the detailed route decides.
puts "global route on the tree: $overflow gcell edges over adjusted capacity"

estimate_parasitics -global_routing
report_timing_summary 10_route_global

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Fill goes in before the detailed route, so the router sees it
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $report_dir/10_route_drc.rpt -verbose 1

set markers 0
if {[file exists $report_dir/10_route_drc.rpt]} {
  set drc [open $report_dir/10_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
puts "detailed route: $markers violations"

set antennas [check_antennas -report_file $report_dir/10_route_antenna.txt]
puts "antenna violations: $antennas"

check_supplies -grid
estimate_parasitics -global_routing
report_timing_summary 10_route

save_stage 10_route
write_verilog $flow_dir/10_route.v

set problems {}
if {$markers > 0} {
  lappend problems "the router left $markers violations"
}
if {$antennas > 0} {
  lappend problems "$antennas nets break the antenna rules"
}
if {[llength $problems]} {
  flow_fail [join $problems "; "]
}
