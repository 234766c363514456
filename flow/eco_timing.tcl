# Times at the ends of the ECO's new logic, from the base layout: the arrival
# at each input's driver and the required time at each output's loads, as
# constraints for its synthesis onto the spare types. Ends that the base does
# not have (the new flop) take the settings' defaults.

source flow/common.tcl
source flow/spef_scale.tcl
source flow/settings/eco_revision.tcl

read_kit
read_db [setting ECO_BASE_DB]
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]

# Sign-off's capacitance at the slow corner, so that the base's times at the
# new logic's ends are those that sign-off will read
set slow_spef $flow_dir/eco_base_slow.spef
scale_spef [setting ECO_BASE_SPEF] $slow_spef $eco_slow_cap_scale
read_spef $slow_spef

proc pin_time {name kind} {
  if {[string match "port:*" $name]} {
    return ""
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return ""
  }
  if {$kind eq "arrival"} {
    set times [list [get_property $pins arrival_max_rise] [get_property $pins arrival_max_fall]]
    return [tcl::mathfunc::max {*}[lmap value $times {expr {[string is double -strict $value] ? $value : [continue]}}]]
  }
  set times [list [get_property $pins required_max_rise] [get_property $pins required_max_fall]]
  set times [lmap value $times {expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]}}]
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set port_of {}
set source [open [setting ECO_PORTS]]
while {[gets $source line] >= 0} {
  dict set port_of [lindex $line 1] [lindex $line 0]
}
close $source

set sdc [open [setting ECO_LOGIC_SDC] w]
set times [open [setting ECO_LOGIC_TIMES] w]
puts $sdc "create_clock -name eco_virtual -period $eco_logic_period"
puts $sdc "set_max_fanout $eco_logic_max_fanout \[current_design\]"
set defaults 0
set source [open [setting ECO_LOGIC_PINS]]
while {[gets $source line] >= 0} {
  lassign $line kind net pins
  if {![dict exists $port_of $net]} {
    flow_fail "no port for net $net"
  }
  set port [dict get $port_of $net]
  if {$kind eq "input"} {
    set arrival [pin_time $pins arrival]
    if {$arrival eq ""} {
      set arrival $eco_logic_default_arrival
      incr defaults
    }
    puts $sdc [format "set_input_delay -clock eco_virtual %.3f \[get_ports %s\]" $arrival $port]
    puts $times [join [list arrival $net [format %.3f $arrival]] " "]
    set own [pin_time $pins required]
    if {$own ne ""} {
      puts $times [join [list base_required $net [format %.3f $own]] " "]
    }
  } else {
    set required ""
    foreach pin $pins {
      set time [pin_time $pin required]
      if {$time ne "" && ($required eq "" || $time < $required)} {
        set required $time
      }
    }
    if {$required eq ""} {
      set required $eco_logic_default_required
      incr defaults
    }
    puts $sdc [format "set_output_delay -clock eco_virtual %.3f \[get_ports %s\]" [expr {$eco_logic_period - $required + $eco_logic_wire_margin}] $port]
    puts $times [join [list required $net [format %.3f $required]] " "]
  }
}
close $source
close $sdc

# Base logic from an output of the new logic to one of its inputs: the new
# logic's delay at the output reaches the input through it. The link takes
# the base's time between them, which bounds the logic's own delay.
set input_nets {}
set output_loads {}
set source [open [setting ECO_LOGIC_PINS]]
while {[gets $source line] >= 0} {
  lassign $line kind net pins
  if {$kind eq "input"} {
    dict set input_nets $net $pins
  } else {
    dict set output_loads $net $pins
  }
}
close $source

proc stops_path {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set links 0
set starts {}
dict for {output loads} $output_loads {
  set start ""
  set queue {}
  foreach load $loads {
    if {[string match "port:*" $load]} continue
    set time [pin_time $load arrival]
    if {$time ne "" && ($start eq "" || $time > $start)} {
      set start $time
    }
    set inst [$block findInst [string range $load 0 [expr {[string last / $load] - 1}]]]
    if {$inst ne "NULL"} {
      lappend queue $inst
    }
  }
  if {$start ne ""} {
    lappend starts $output $start $queue
  }
}

# Base logic from one input to another too: the new loads slow the first
# input's driver, and that delay reaches the second through the base (run
# eco-assign-11: _30388_ took 0.69 ns with a new load, upstream of _14108_)
dict for {input pins} $input_nets {
  set start [pin_time $pins arrival]
  set net [$block findNet $input]
  if {$start eq "" || $net eq "NULL"} continue
  set queue {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend queue [$load getInst]
    }
  }
  lappend starts $input $start $queue
}

foreach {output start queue} $starts {
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]] || [stops_path $inst]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $input_nets [$net getName]] && [$net getName] ne $output} {
        set arrival [pin_time [dict get $input_nets [$net getName]] arrival]
        if {$arrival ne ""} {
          puts $times [join [list link $output [$net getName] [format %.3f [expr {$arrival - $start}]]] " "]
          incr links
        }
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
}
close $times
puts "eco timing: $links links through the base to inputs of the new logic"

puts "eco timing: constraints for the new logic written, $defaults ends at the defaults"
