# Functional ECO, first step: the edit that takes the frozen synthesized
# netlist to the one synthesized from the changed RTL, found on the two
# synthesized netlists. Every connection is written as the pin or port that
# drives it, so that the next step can find it in the routed design, where
# buffers stand between many drivers and their loads.

source flow/common.tcl

read_kit
read_verilog [setting ECO_BASE_NETLIST]
link_design mudbanker_sar
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "-"
}

# Each cell's master and the driver of each input, and the driver of each
# output port
proc connections {} {
  set result {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} continue
      lappend pins [[$iterm getMTerm] getName] [driver_of [$iterm getNet]]
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set result "port:[$bterm getName]" [list port [list PAD [driver_of [$bterm getNet]]]]
    }
  }
  return $result
}

# Every cell of the frozen netlist with its inputs, so that the next step can
# make again a driver that the layout flow's repairs took out
set before [connections]
set base_cells [open [setting ECO_BASE_CELLS] w]
dict for {name entry} $before {
  if {[string match "port:*" $name]} continue
  puts $base_cells [list $name {*}$entry]
}
close $base_cells

set eco_netlist [setting ECO_NETLIST]
source [setting ROUTER_NETLIST_UPDATE]
set after [connections]

# Cells that come and go, masters that change, and inputs that move
set edit [open [setting ECO_EDIT] w]
set counts {add 0 remove 0 master 0 pin 0}
dict for {name entry} $after {
  lassign $entry master pins
  if {![dict exists $before $name]} {
    puts $edit [list add $name $master $pins]
    dict incr counts add
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  if {$master ne $old_master} {
    puts $edit [list master $name $old_master $master $pins]
    dict incr counts master
  }
  foreach {pin driver} $pins {
    set old_driver [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "-"}]
    if {$driver ne $old_driver} {
      puts $edit [list pin $name $pin $old_driver $driver]
      dict incr counts pin
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    puts $edit [list remove $name [lindex $entry 0]]
    dict incr counts remove
  }
}
close $edit
puts "eco edit: [dict get $counts add] cells added, [dict get $counts remove] removed, [dict get $counts master] changed, [dict get $counts pin] inputs moved"
