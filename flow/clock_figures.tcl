# Clock arrivals at the register leaves and the SRAM clock pins

# Early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_arrival {pin corner {clock *}} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line -> name early late] && [string match $clock $name]} {
      return [list $early $late]
    }
  }
  return {}
}

# Clock pins of the SRAMs that a clock net reaches
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$iterm getName /]]
      }
    }
  }
  return $pins
}

# Arrivals at the register leaves and at the SRAM clock pins, per clock and
# corner, as a table in the report and a dict {clock {corner {registers
# {min mean max} srams {name arrival ...}}}}
proc clock_figures {report_file} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
      if {[string match *lgcp* [get_property $cell ref_name]]} continue
      lappend registers $pin
    }
    foreach corner {slow fast} {
      set times {}
      foreach pin $registers {
        set arrival [clock_arrival $pin $corner $name]
        if {[llength $arrival]} {
          lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
      }
      if {![llength $times]} {
        flow_fail "no arrival of $name at its registers at the $corner corner"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set figures $name $corner registers [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
      dict set figures $name $corner srams {}
      foreach pin [sram_clock_pins] {
        set arrival [clock_arrival $pin $corner $name]
        if {[llength $arrival]} {
          dict set figures $name $corner srams [get_full_name $pin] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
      }
    }
  }

  set report [open $report_file w]
  puts $report [format "%-9s %-5s %6s %8s %8s %8s %8s %10s %10s" clock corner leaves min mean max skew "sram lead" "(min/max)"]
  dict for {name corners} $figures {
    dict for {corner data} $corners {
      lassign [dict get $data registers] low mean high count
      set leads [lmap {pin time} [dict get $data srams] {expr {$mean - $time}}]
      set lead_text "-"
      set range_text "-"
      if {[llength $leads]} {
        set lead_text [format %.3f [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
        set range_text [format "%.3f/%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }
      puts $report [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f %10s %10s" $name $corner $count $low $mean $high [expr {$high - $low}] $lead_text $range_text]
    }
  }
  puts $report ""
  dict for {name corners} $figures {
    dict for {pin time} [dict get $corners slow srams] {
      puts $report [format "%-9s %-32s slow %.3f  fast %.3f" $name $pin $time [dict get $corners fast srams $pin]]
    }
  }
  close $report
  puts [read [open $report_file]]
  return $figures
}
