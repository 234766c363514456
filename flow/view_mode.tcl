# Constraints of one mode for the hand-off, as the timer resolves them on the
# final layout

source flow/common.tcl

set stage [setting VIEW_STAGE]
set mode [setting VIEW_MODE]
set view_dir [setting VIEW_DIR]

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

if {[setting VIEW_ROUTED]} {
  read_spef $view_dir/mudbanker_sar.slow.spef
} else {
  estimate_parasitics -placement
}

# The port budgets refer to a register clock pin at the mean arrival, which
# the written file names, so it needs nothing beyond the standard commands
set ::clock_tree_built 1
foreach file [setting VIEW_MODE_SDC] {
  read_sdc $file
}
write_sdc $view_dir/mudbanker_sar.$mode.sdc
