# Hand-off views of one corner: the timing model and the parasitics, and with
# the slow corner also the abstract and the netlist. Each corner runs in a
# session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output delays.

source flow/common.tcl
source flow/spef_scale.tcl

set stage [setting VIEW_STAGE]
set corner [setting VIEW_CORNER]
set view_dir [setting VIEW_DIR]
file mkdir $view_dir

read_lef [setting KIT_TECH_LEF]
read_lef [setting KIT_CELL_LEF]
foreach lef [setting KIT_MACRO_LEFS] {
  read_lef $lef
}
read_liberty [setting VIEW_CELL_LIB]
foreach lib [setting VIEW_MACRO_LIBS] {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
source [setting KIT_RC_SCRIPT]

# The rules hold only the nominal model, so each corner's capacitance is
# scaled in the SPEF values themselves under a plain 1 PF unit. A reader that
# ignores the unit line would otherwise take nominal.
if {[setting VIEW_ROUTED]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting VIEW_RC_RULES]
  set spef $view_dir/mudbanker_sar.$corner.spef
  set nominal $flow_dir/views.$corner.nominal.spef
  write_spef $nominal

  scale_spef $nominal $spef [setting VIEW_CAP_SCALE]
  file delete $nominal
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The functional constraints without the board's driving cell, whose delay
# the model would otherwise count into every input arc
set view_sdc $flow_dir/views.$corner.sdc
set sink [open $view_sdc w]
foreach file {constraints/func.sdc constraints/func_scan.sdc} {
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} continue
    puts $sink $line
  }
  close $source
}
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -library_name mudbanker_sar_$corner $view_dir/mudbanker_sar.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mudbanker_sar.lef
  write_verilog $view_dir/mudbanker_sar.v
}
