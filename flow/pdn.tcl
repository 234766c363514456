# Power grid

source flow/common.tcl
source flow/settings/pdn.tcl

load_checkpoint 3_scan_swap

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Supply pins of cells and macros
foreach pin $power_pins {
  add_global_connection -net $power_net -pin_pattern "^[string map {! \\!} $pin]\$" -power
}
foreach pin $ground_pins {
  add_global_connection -net $ground_net -pin_pattern "^[string map {! \\!} $pin]\$" -ground
}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Rails as wide as the cells' own rails. Only the supply pin's Metal1 shape
# that spans the whole cell is the rail, since the pins also reach into the
# cells, up to 2 um from the edge.
set rail_width 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set mterm [$master findMTerm $power_net]
    if {$mterm eq "NULL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] == [$master getWidth]} {
          set rail_width [expr {max($rail_width, [um [$box getDY]])}]
        }
      }
    }
  }
}
if {$rail_width == 0} {
  flow_fail "no Metal1 supply pin found on the cells"
}

# The shortest upright supply pin over the macros sets the Metal5 pitch
set macros {}
set macro_masters {}
set shortest 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  if {[$master getName] in $macro_masters} continue
  lappend macro_masters [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set low 1e9
    set high -1e9
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
      }
    }
    if {$high > $low} {
      set shortest [expr {min($shortest, $high - $low)}]
    }
  }
}
set track [um [[$tech findLayer Metal5] getPitch]]
set metal5_pitch [expr {floor($shortest / $metal5_crossings / $track) * $track}]
set metal5_spacing [expr {$metal5_pitch / 2 - $metal5_width}]
puts [format "Metal5 straps: pitch %.2f um from a supply pin %.2f um long" $metal5_pitch $shortest]

set topmetal1_pitch [expr {$chip_topmetal2_pitch / 2}]
set topmetal1_spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]

# Core grid: Metal1 rails fed from the TopMetal1 straps above them. The
# keep-out's TopMetal1 obstruction stops those straps, and it has no rows, so
# no grid shape enters it.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros: Metal5 straps across each one, joined to its Metal4 supply pins
# below and to the TopMetal1 straps above. Over the cells Metal5 stays free
# for the signals that cross the macros.
define_pdn_grid -name macros -macro -cells $macro_masters -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

check_supplies -grid

read_constraints
check_constraints 4_pdn
check_macros

save_stage 4_pdn
