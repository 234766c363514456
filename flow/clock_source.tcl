# Source of a flop's clock, in the synthesized netlist and the routed design

proc plain_name {name} {
  string map {\\ ""} $name
}

proc passes_clock {master} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc pin_is_output {master pin} {
  set key $master/$pin
  if {![info exists ::pin_is_output($key)]} {
    set cell [$::db findMaster $master]
    set term [expr {$cell eq "NULL" ? "NULL" : [$cell findMTerm $pin]}]
    set ::pin_is_output($key) [expr {$term ne "NULL" && [$term getIoType] eq "OUTPUT"}]
  }
  return $::pin_is_output($key)
}

# Read from the netlist file itself, so that the answer does not depend on
# the edit or on the routed design. Concatenated bus pins are skipped, since
# no clock cell has one.
proc synth_clock_sources {netlist flops} {
  set wanted {}
  foreach flop $flops {
    dict set wanted [plain_name $flop] 1
  }
  set inputs {}
  set drivers {}
  set first_inputs {}
  set clocks {}
  set inst ""
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*input\s+(?:\[[^]]*\]\s*)?([^;\s]+)\s*;} $line -> port]} {
      dict set inputs $port 1
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master name]} {
      set inst [plain_name $name]
    } elseif {$inst ne "" && [regexp {^\s*\.(\w+)\(\s*([^{}]*?)\s*\),?\s*$} $line -> pin net]} {
      set net [plain_name $net]
      if {[pin_is_output $master $pin]} {
        dict set drivers $net [list $inst $master]
      } elseif {$pin eq "A"} {
        dict set first_inputs $inst $net
      }
      if {$pin eq "CLK" && [dict exists $wanted $inst]} {
        dict set clocks $inst $net
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set inst ""
    }
  }
  close $source

  set found {}
  foreach flop [dict keys $wanted] {
    if {![dict exists $clocks $flop]} {
      dict set found $flop [list "missing:$flop" 0 0]
      continue
    }
    set net [dict get $clocks $flop]
    set inversions 0
    set buffers 0
    set result ""
    while {$result eq ""} {
      if {![dict exists $drivers $net]} {
        regsub {\[[0-9]+\]$} $net "" port
        set result [expr {[dict exists $inputs $port] ? "port:$net" : "undriven:$net"}]
        break
      }
      lassign [dict get $drivers $net] cell master
      if {![passes_clock $master] || ![dict exists $first_inputs $cell] || $buffers > 100} {
        set result $cell
        break
      }
      incr buffers
      if {[string match "*inv*" $master]} {
        incr inversions
      }
      set net [dict get $first_inputs $cell]
    }
    dict set found $flop [list $result $inversions $buffers]
  }
  return $found
}

proc routed_clock_source {net} {
  set inversions 0
  set buffers 0
  while {$buffers <= 100} {
    if {$net eq "NULL"} {
      return [list undriven 0 $buffers]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port:[$bterm getName]" $inversions $buffers]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven:[plain_name [$net getName]]" $inversions $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![passes_clock $master]} {
      return [list [plain_name [$inst getName]] $inversions $buffers]
    }
    incr buffers
    if {[string match "*inv*" $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list loop $inversions $buffers]
}

proc clock_source_text {source} {
  lassign $source name inversions
  set text [expr {[string match "port:*" $name] ? "port [string range $name 5 end]" : $name}]
  if {$inversions % 2} {
    append text " inverted"
  }
  return $text
}

# Report line of a new flop, and whether both sources agree
proc clock_leaf_line {flop leaf synthesized} {
  set routed [routed_clock_source $leaf]
  set same [expr {[lindex $routed 0] eq [lindex $synthesized 0] && [lindex $routed 1] % 2 == [lindex $synthesized 1] % 2}]
  set line [format "%s on %s: leaf from %s through %d buffers, synthesized from %s, %s" \
    [plain_name [$flop getName]] [plain_name [$leaf getName]] [clock_source_text $routed] [lindex $routed 2] \
    [clock_source_text $synthesized] [expr {$same ? "same source" : "DIFFERENT source"}]]
  return [list $same $line]
}
