# Clock trees, timing repair on propagated clocks and detailed placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/clock.tcl

load_checkpoint 7_detail_place
read_constraints -scan
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_skew $max_skew
estimate_parasitics -placement

source flow/clock_figures.tcl

# SRAM clock pins ahead of the register leaves. The tree builder treats an
# SRAM clock pin as one more leaf, so each macro's pins on a clock are taken
# off their leaf and given a buffer of their own. It taps the latest tree net
# that is early enough, moves up while it is late and takes small delay
# stages while it is early.
set block [ord::get_db_block]

# A feed buffer stands beside the driver of the net it taps, so that its long
# wire to the macro hangs on the feed and not on the tree. A wire on one of
# the tree's nets made every register below it 0.45 ns late.
proc place_at_tap {inst net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A tap keeps within the Liberty fanout limit
proc tap_has_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads < $::sram_tap_fanout}
}

set figures [clock_figures $report_dir/9_clock_tree_before.txt]
set sram_feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend sram_feeds "[$inst getName] [$net getName]" $iterm
  }
}

set feed_count 0
set feeds {}
dict for {key pins} $sram_feeds {
  lassign $key macro leaf_name
  set leaf [$block findNet $leaf_name]

  # Tree nets from the leaf up to the root, with the arrival at their drivers.
  # A net behind an odd number of inverters carries the clock inverted and
  # has no rising arrival from the clock's rising edge, so no feed taps it.
  # A clock gate ends the walk, since the macro must stay behind it. Nets of
  # the tree's small delay buffers are passed over.
  set chain {}
  set gated 0
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set drive 0
    if {![regexp {_(buf|inv)_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> kind drive]} {
      set gated 1
    }
    set arrival [clock_arrival [get_pins [$driver getName /]] slow]
    if {!$gated && [llength $arrival] && $drive >= $sram_tap_drive} {
      lappend chain [list $net [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]]
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set input $term
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    flow_fail "no clock port found above $leaf_name"
  }
  set clock [$port getName]

  # The port's own net is the earliest tap. A shallow tree (line_clk has
  # about 300 registers) can need it for the full lead.
  if {!$gated} {
    lappend chain [list $net 0.0]
  }
  if {![llength $chain]} {
    flow_fail "no tap found above $leaf_name"
  }

  # The latest tap that is early enough; delay stages below take up the rest
  set target [expr {[lindex [dict get $figures $clock slow registers] 1] - $sram_clock_lead - $sram_buffer_delay}]
  set level [expr {[llength $chain] - 1}]
  for {set k 0} {$k < [llength $chain]} {incr k} {
    if {[lindex $chain $k 1] <= $target && [tap_has_room [lindex $chain $k 0]]} {
      set level $k
      break
    }
  }

  set buffer_name ${clock}_sram_[incr feed_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  set feed_net [odb::dbNet_create $block ${buffer_name}_clk]
  $feed_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $chain $level 0]
  [$buffer findITerm X] connect $feed_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed_net
  }
  place_at_tap $buffer [lindex $chain $level 0]
  lappend feeds [list $buffer $chain $level $clock [lindex $pins 0]]
}
puts "SRAM clock feeds: $feed_count"
detailed_placement -max_displacement $max_displacement

# The feeds load the tree a little, so the register arrivals are measured
# again in every round. A feed that is late moves one tap up.
for {set round 0} {$round < $sram_tap_rounds} {incr round} {
  estimate_parasitics -placement
  set figures [clock_figures $report_dir/9_clock_tree_feed_$round.txt]
  set settled {}
  set moved 0
  foreach feed $feeds {
    lassign $feed buffer chain level clock iterm
    set mean [lindex [dict get $figures $clock slow registers] 1]
    set lead [expr {$mean - [tcl::mathop::+ {*}[clock_arrival [get_pins [$iterm getName /]] slow $clock]] / 2}]
    set up [expr {$level + 1}]
    while {$up < [llength $chain] && ![tap_has_room [lindex $chain $up 0]]} {
      incr up
    }
    if {$lead < $sram_clock_lead - $sram_lead_tolerance && $up < [llength $chain]} {
      set level $up
      incr moved
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $chain $level 0]
      place_at_tap $buffer [lindex $chain $level 0]
    }
    lappend settled [list $buffer $chain $level $clock $iterm]
  }
  set feeds $settled
  if {!$moved} break
  detailed_placement -max_displacement $max_displacement
}

# A tree too shallow for the lead even from the port, as line_clk's 295
# registers can give (0.76 ns mean arrival and a 0.21 ns lead at u_rbi0 in run
# spares-1-3), is made later at its root. The port's other loads move behind
# a small buffer, one a round, and the feeds stay on the port.
set root_count 0
for {set round 0} {$round < $sram_delay_rounds} {incr round} {
  estimate_parasitics -placement
  set figures [clock_figures $report_dir/9_clock_tree_root_$round.txt]
  set deepened {}
  foreach feed $feeds {
    lassign $feed buffer chain level clock iterm
    if {$level != [llength $chain] - 1 || [dict exists $deepened $clock]} continue
    set mean [lindex [dict get $figures $clock slow registers] 1]
    set lead [expr {$mean - [tcl::mathop::+ {*}[clock_arrival [get_pins [$iterm getName /]] slow $clock]] / 2}]
    if {$lead >= $sram_clock_lead - $sram_lead_tolerance} continue
    set port_net [lindex $chain $level 0]
    if {![llength [$port_net getBTerms]]} continue
    set stage_name ${clock}_root_[incr root_count]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_buffer] $stage_name]
    set stage_net [odb::dbNet_create $block ${stage_name}_clk]
    $stage_net setSigType CLOCK
    foreach load [$port_net getITerms] {
      if {![$load isInputSignal] || [string match "${clock}_sram_*" [[$load getInst] getName]]} continue
      $load disconnect
      $load connect $stage_net
    }
    [$stage findITerm A] connect $port_net
    [$stage findITerm X] connect $stage_net
    place_at_tap $stage $port_net
    dict set deepened $clock 1
  }
  if {![dict size $deepened]} break
  detailed_placement -max_displacement $max_displacement
}
puts "clock root stages: $root_count"

# A feed that is early by more than the tolerance gets small buffers in
# series ahead of it, one a round
set delay_count 0
for {set round 0} {$round < $sram_delay_rounds} {incr round} {
  estimate_parasitics -placement
  set figures [clock_figures $report_dir/9_clock_tree_delay_$round.txt]
  set added 0
  foreach feed $feeds {
    lassign $feed buffer chain level clock iterm
    set mean [lindex [dict get $figures $clock slow registers] 1]
    set lead [expr {$mean - [tcl::mathop::+ {*}[clock_arrival [get_pins [$iterm getName /]] slow $clock]] / 2}]
    if {$lead <= $sram_clock_lead + $sram_lead_tolerance} continue
    set input [$buffer findITerm A]
    set source [$input getNet]
    set stage_name [$buffer getName]_delay_[incr delay_count]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $sram_delay_buffer] $stage_name]
    set stage_net [odb::dbNet_create $block ${stage_name}_clk]
    $stage_net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $source
    [$stage findITerm X] connect $stage_net
    $input connect $stage_net
    place_at_tap $stage $source
    incr added
  }
  if {!$added} break
  detailed_placement -max_displacement $max_displacement
}
puts "SRAM clock delay stages: $delay_count"

# The port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree stands
set ::clock_tree_built 1
read_constraints -scan
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

global_connect
check_supplies -grid
check_constraints 9_clock_tree

estimate_parasitics -placement
report_timing_summary 9_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_clock_tree_electrical.txt
foreach corner {slow fast} {
  report_clock_skew -corner $corner >> $report_dir/9_clock_tree_skew.txt
  report_clock_skew -hold -corner $corner >> $report_dir/9_clock_tree_skew.txt
  report_clock_latency -corner $corner >> $report_dir/9_clock_tree_skew.txt
}
set figures [clock_figures $report_dir/9_clock_tree_figures.txt]

save_stage 9_clock_tree
write_verilog $flow_dir/9_clock_tree.v

dict for {clock corners} $figures {
  set mean [lindex [dict get $corners slow registers] 1]
  dict for {pin time} [dict get $corners slow srams] {
    set lead [expr {$mean - $time}]
    if {abs($lead - $sram_clock_lead) > 2 * $sram_lead_tolerance} {
      flow_fail "$pin leads the $clock registers by [format %.3f $lead] ns at the slow corner"
    }
  }
}
