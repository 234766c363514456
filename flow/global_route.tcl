# Global route of the placed design, with the congestion of the store channel exit

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

load_checkpoint 7_detail_place
read_constraints -scan
set_routing_layers -signal $signal_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept even with overflow, so that the congestion can be read;
# the stage fails at its end when any gcell edge is over capacity
global_route -allow_congestion -congestion_report_file $report_dir/8_global_route_congestion.rpt \
  -guide_file $flow_dir/8_global_route.guide -verbose

estimate_parasitics -global_routing
report_timing_summary 8_global_route

# Store channel exit: nets whose horizontal guides cross the cut, per layer,
# against the tracks that the channel's height holds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cut_x [[[wrapped_macro $block $channel_exit_west] getBBox] xMin]
set y_low [[[wrapped_macro $block $channel_exit_lower] getBBox] yMax]
set y_high [[[wrapped_macro $block $channel_exit_upper] getBBox] yMin]

set crossing [dict create]
set segments 0
set guides [open $flow_dir/8_global_route.guide]
set net ""
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
    set net $fields
    continue
  }
  if {[llength $fields] != 5} continue
  incr segments
  lassign $fields x0 y0 x1 y1 layer
  if {$x0 < $cut_x && $x1 > $cut_x && $y1 > $y_low && $y0 < $y_high} {
    dict set crossing $layer $net 1
  }
}
close $guides
if {$segments == 0} {
  flow_fail "no route guides read from $flow_dir/8_global_route.guide"
}

set exit_full {}
set report [open $report_dir/8_channel_exit.txt w]
puts $report "store channel exit at x [expr {$cut_x / double($dbu)}] um, y [expr {$y_low / double($dbu)}] to [expr {$y_high / double($dbu)}] um"
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] ne "HORIZONTAL"} continue
  set tracks [expr {($y_high - $y_low) / [$tech_layer getPitch]}]
  set used 0
  if {[dict exists $crossing $layer]} {
    set used [dict size [dict get $crossing $layer]]
  }
  set usage [expr {100.0 * $used / $tracks}]
  puts $report [format "%-7s nets %5d  tracks %5d  usage %5.1f%%" $layer $used $tracks $usage]
  if {$usage > $channel_exit_limit} {
    lappend exit_full $layer
  }
}
close $report
puts [read [open $report_dir/8_channel_exit.txt]]

set overflow 0
set congestion [open $report_dir/8_global_route_congestion.rpt]
while {[gets $congestion line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr overflow
  }
}
close $congestion
puts "global route: $overflow gcell edges over capacity"

save_stage 8_global_route

set problems {}
if {$overflow > 0} {
  lappend problems "global route left $overflow gcell edges over capacity"
}
if {[llength $exit_full]} {
  lappend problems "the store channel exit uses more than $channel_exit_limit% of the tracks on $exit_full"
}
if {[llength $problems]} {
  flow_fail [join $problems "; "]
}
