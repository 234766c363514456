# Global placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

load_checkpoint 4_pdn
read_constraints
set_routing_layers -signal $signal_layers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

check_constraints 5_global_place
check_macros
check_supplies
estimate_parasitics -placement
report_timing_summary 5_global_place

save_stage 5_global_place
