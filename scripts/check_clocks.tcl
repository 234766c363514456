# Clock trees of a placed or routed layout: insertion delay and skew of each
# clock at each corner, the SRAM clock lead and the sinks under each leaf

source flow/common.tcl
source flow/settings/clock.tcl
source flow/clock_figures.tcl

set stage [setting CHECK_STAGE]
set lead_target [expr {[info exists ::env(CHECK_SRAM_LEAD)] ? $::env(CHECK_SRAM_LEAD) : $sram_clock_lead}]
set leaf_limit [expr {[info exists ::env(CHECK_LEAF_SINKS)] ? $::env(CHECK_LEAF_SINKS) : $leaf_sinks}]

load_checkpoint $stage
set ::clock_tree_built 1
read_constraints -scan
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting KIT_RC_RULES]
  write_spef $report_dir/${stage}_clocks.spef
  read_spef $report_dir/${stage}_clocks.spef
  puts "CLOCKS parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "CLOCKS parasitics estimated from placement"
}

set failures 0
proc fail {message} {
  puts "CLOCKS FAIL: $message"
  incr ::failures
}

set figures [clock_figures $report_dir/${stage}_clocks.txt]

# Insertion delay and skew of the register leaves
dict for {clock corners} $figures {
  dict for {corner data} $corners {
    lassign [dict get $data registers] low mean high count
    puts [format "CLOCKS %s %s: insertion %.3f ns (%.3f to %.3f) over %d register clock pins, skew %.3f ns" \
      $clock $corner $mean $low $high $count [expr {$high - $low}]]
  }
}

# SRAM clock pins ahead of the register leaves at the slow corner
set tolerance [expr {2 * $sram_lead_tolerance}]
dict for {clock corners} $figures {
  set mean [lindex [dict get $corners slow registers] 1]
  dict for {pin time} [dict get $corners slow srams] {
    set lead [expr {$mean - $time}]
    if {abs($lead - $lead_target) > $tolerance} {
      fail [format "%s leads the %s registers by %.3f ns, not %.2f +- %.2f ns" $pin $clock $lead $lead_target $tolerance]
    }
  }
}

# Sinks under each leaf. A leaf is a tree net that clocks registers, and its
# sinks are every clock pin on it other than tree buffers. A net that clocks
# only clock gates is a branch above the gated leaves, and only the fanout
# limit binds it.
set worst 0
set leaves 0
set worst_branch 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match "sg13g2_buf_*" $name] || [string match "sg13g2_inv_*" $name]} continue
    incr sinks
    if {![string match "*lgcp*" $name]} {
      incr registers
    }
  }
  if {$sinks == 0} continue
  if {$registers == 0} {
    set worst_branch [expr {max($worst_branch, $sinks)}]
    continue
  }
  incr leaves
  set worst [expr {max($worst, $sinks)}]
  if {$sinks > $leaf_limit} {
    fail "clock leaf [$net getName] drives $sinks sinks, more than $leaf_limit"
  }
}
puts "CLOCKS $leaves leaves, at most $worst sinks each (limit $leaf_limit); nets of clock gates alone, at most $worst_branch"

if {$failures} {
  puts "CLOCKS FAIL: $failures problems"
  exit 1
}
puts "CLOCKS PASS"
