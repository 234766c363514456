# Synthesis, with its inputs from the environment that make sets up

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# Libraries: standard cells first, since the first file sets the units
read_liberty [setting KIT_LIB_SLOW]
foreach lib [setting KIT_MACRO_LIBS_SLOW] {
  read_liberty $lib
}

# Without the LEF the estimate falls back on the library's wire load model
read_lef [setting KIT_TECH_LEF]
read_lef [setting KIT_CELL_LEF]
foreach lef [setting KIT_MACRO_LEFS] {
  read_lef $lef
}

# Cells barred by the flow, then the one cell the design instantiates by hand
set_dont_use [setting KIT_DONT_USE]
unset_dont_use [setting SYNTH_LIFT_DONT_USE]

# Registers keep their names, values and polarity for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] {
  lappend parameters -parameter $assignment
}
read_rtl -top [setting SYNTH_TOP] {*}$parameters [setting SYNTH_RTL]

read_sdc -read_dir [setting SYNTH_SDC_DIR] -read_dir [setting SIGNOFF_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

set reports [setting SYNTH_REPORTS]
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_checks -unconstrained -path_count 5 > $reports/synth_unconstrained.txt

write_netlist [setting SYNTH_NETLIST]
