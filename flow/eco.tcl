# Timing repair on the routed design, against parasitics extracted from its
# wires, then fill and the router's checks

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/place.tcl
source flow/settings/eco_reads.tcl

load_checkpoint 10_route
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]
set_max_transition $repair_max_transition [current_design]
set_routing_layers -signal $signal_layers
source [setting KIT_RC_SCRIPT]

proc extracted_timing {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting KIT_RC_RULES]
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
  report_timing_summary $name
}

extracted_timing 11_eco_before

# The repairs place new cells where fill stands now
remove_fillers

# Capacitance and slew limits with a margin, on the extracted wires. The
# nets that change are routed again, and a second round judges the new
# buffers on their routed wires.
for {set round 1} {$round <= $eco_design_rounds} {incr round} {
  global_route -start_incremental

  # The clock tree stage's repair restructures the logic again, so the
  # drivers of what the ECO revision reads, and the cells that feed them,
  # are sized once more on the routed design. In run eco-reads-2 an
  # sg13g2_inv_1 that it made took 0.44 ns on 84 fF ahead of a driver that
  # the ECO moves a load onto.
  if {$round == 1} {
    size_eco_reads $eco_read_nets 1
  }
  repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
  # A cell that ends at the east end of the rows has its pins reached
  # through a via at the row end, and the router's patch beside that via
  # broke Metal1 spacing at sign-off (run closure-1-2, the port flop
  # u_ing_cell_port.fo_tag[3]). A strip at the row ends keeps cells off it.
  if {$round == 1} {
    set block [ord::get_db_block]
    set row_end [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] xMax}]]
    set strip [odb::dbBlockage_create $block [expr {$row_end - $east_edge_strip}] [[$block getCoreArea] yMin] $row_end [[$block getCoreArea] yMax]]
  }
  detailed_placement
  if {$round == 1} {
    odb::dbBlockage_destroy $strip
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/11_eco_design_drc.rpt
  extracted_timing 11_eco_design_$round
}

# Setup and hold, repaired, routed and extracted round by round. For the
# repair, the generator's registers take more setup uncertainty. A pin's
# uncertainty replaces its clock's, so the clock's own is read first from
# the change in one register's slack when its pin gets none.
set generator_data [get_pins $generator_registers/D]
set generator_clocks [concat [get_pins -of_objects [get_cells -of_objects $generator_data] -filter "lib_pin_name == CLK"] [get_pins $generator_read_clocks]]
set probe_data [lindex $generator_data 0]
set probe_clock [get_pins -of_objects [get_cells -of_objects $probe_data] -filter "lib_pin_name == CLK"]
set with_clock [get_property [lindex [find_timing_paths -to $probe_data] 0] slack]
set_clock_uncertainty -setup 0 $probe_clock
set without [get_property [lindex [find_timing_paths -to $probe_data] 0] slack]
set generator_uncertainty [expr {$without - $with_clock + $generator_setup_margin}]
puts [format "generator registers: %d, setup uncertainty %.3f ns in the repair" [llength $generator_clocks] $generator_uncertainty]
set_clock_uncertainty -setup $generator_uncertainty $generator_clocks
set fire_clocks [concat [get_pins -of_objects [get_cells $fire_registers] -filter "lib_pin_name == CLK"] [get_pins $fire_read_clocks]]
set fire_uncertainty [expr {$without - $with_clock + $fire_setup_margin}]
puts [format "fire endpoints: %d, setup uncertainty %.3f ns in the repair" [llength $fire_clocks] $fire_uncertainty]
set_clock_uncertainty -setup $fire_uncertainty $fire_clocks

source [setting ROUTER_ROUTED_REPAIR]

unset_clock_uncertainty -setup [concat $generator_clocks $fire_clocks]

filler_placement $fill_cells
global_connect
check_placement

drt::check_drc -output_file $report_dir/11_eco_drc.rpt
set markers 0
set drc [open $report_dir/11_eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set antennas [check_antennas -report_file $report_dir/11_eco_antenna.txt]
puts "router check: $markers violations, $antennas antenna violations"

check_supplies -grid
extracted_timing 11_eco

save_stage 11_eco
write_verilog $flow_dir/11_eco.v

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
