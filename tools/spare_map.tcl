# Synthesis of the ECO's new logic onto the spare cell types alone

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis: $name is not set"
  }
  return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]
read_liberty [setting KIT_LIB_SLOW]

# Every cell barred but the spare types and the ties, which stand for the
# constants that the layout takes from spare inverters and ties
set_dont_use *
unset_dont_use [concat [setting SPARE_TYPES] [setting SPARE_TIE_CELLS]]

read_rtl -top eco_logic [setting SPARE_LOGIC_RTL]
read_sdc [setting SPARE_LOGIC_SDC]
# Mapped for speed, which keeps shortening paths past the constraints'
# clock: balanced mapping stopped where its estimate met the ends, and left
# a late input six gates from its end, where spares stand tens of microns
# apart (runs eco-reads-3 and eco-speed-map in the run records)
synthesize -effort high -goal speed

report_cell_usage > [setting SPARE_REPORT]
write_netlist [setting SPARE_NETLIST]
