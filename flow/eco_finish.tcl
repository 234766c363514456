# Metal-only ECO, last step: the spliced design checked, extracted and timed

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

read_kit
read_def [setting ECO_SPLICED_DEF]
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

check_placement
global_connect
check_supplies -grid

drt::check_drc -output_file $report_dir/12_eco_revision_drc.rpt
set markers 0
set drc [open $report_dir/12_eco_revision_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $report_dir/12_eco_revision_antenna.txt]
puts "router check: $markers violations, $antennas antenna violations"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting KIT_RC_RULES]
write_spef $flow_dir/12_eco_revision.spef
read_spef $flow_dir/12_eco_revision.spef
report_timing_summary 12_eco_revision
puts [format "eco: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 12_eco_revision
write_verilog $flow_dir/12_eco_revision.v

set problems {}
if {$markers > 0} {
  lappend problems "the router check found $markers violations"
}
if {$antennas > 0} {
  lappend problems "$antennas nets break the antenna rules"
}
if {[llength $problems]} {
  flow_fail [join $problems "; "]
}
