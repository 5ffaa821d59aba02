# tfu power grid: rails in the spine and channels under an M8 and M9 mesh

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channels from the placed partitions
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  set box [$inst getBBox]
  dict set columns [microns [$box xMin]] [microns [$box xMax]]
}
set lefts [lsort -real [dict keys $columns]]
set column_pitch [expr {[lindex $lefts 1] - [lindex $lefts 0]}]
set channels {}
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
  lappend channels [expr {([dict get $columns $left] + $right) / 2}]
}
set core_x [microns [[$block getCoreArea] xMin]]

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M9 runs at a quarter column pitch (about 45 um) with every fourth pair
# centred in a channel, so that each column sees the same straps and every
# channel gets both supplies for its rails. The channel pairs are the wide
# ones, because the data SRAMs of two partitions face each other there and
# draw about twice the average current. An offset places a strap's centre
# line.
set quarter [expr {$column_pitch / 4}]
set first_channel [lindex $channels 0]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.2 -pitch $column_pitch \
  -offset [expr {fmod($first_channel - 2.6 - $core_x, $column_pitch)}]
foreach step {1 2 3} {
  set centre [expr {$first_channel + $step * $quarter}]
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$quarter / 2 - 1.6}] -pitch $column_pitch \
    -offset [expr {fmod($centre - $quarter / 4 - $core_x, $column_pitch)}]
}

# The vias above M6 need wider cut pitches than the generator picks, or
# the V6 and V8 spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114

# partitions, with M8 joining their M5 straps to M9
# M8 runs over the partitions only. In the spine and channels it would lie
# parallel to the rails and cross their via stacks to M9.
define_pdn_grid -macro -cells tfu_bank -name partition -voltage_domains CORE
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

# M8 over the facing data SRAMs
# The generator draws every strap of a layer at one width. Over the strips
# where two partitions' data SRAMs face each other across a channel, we
# double the M8 straps by adding a wider shape of the same net. A strip is
# the channel plus the 16.72 um SRAM and the partition's edge margin on
# each side.
set channel [expr {[lindex $lefts 1] - [dict get $columns [lindex $lefts 0]]}]
set strip_half [expr {$channel / 2 + 18.0}]
set m8 [$tech findLayer M8]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set spans {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
      if {[$sbox getDY] != round(1.6 * $dbu) || [$sbox getDX] < 10 * $dbu} continue
      set y_centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[dict exists $spans $y_centre]} {
        lassign [dict get $spans $y_centre] x_min x_max
        dict set spans $y_centre [list [expr {min($x_min, [$sbox xMin])}] [expr {max($x_max, [$sbox xMax])}]]
      } else {
        dict set spans $y_centre [list [$sbox xMin] [$sbox xMax]]
      }
    }
    dict for {y_centre span} $spans {
      foreach channel_centre $channels {
        set x_min [expr {max([lindex $span 0], round(($channel_centre - $strip_half) * $dbu))}]
        set x_max [expr {min([lindex $span 1], round(($channel_centre + $strip_half) * $dbu))}]
        if {$x_min >= $x_max} continue
        odb::dbSBox_create $swire $m8 $x_min [expr {$y_centre - round(1.6 * $dbu)}] \
          $x_max [expr {$y_centre + round(1.6 * $dbu)}] STRIPE
        incr widened
      }
    }
  }
}
puts "grid: $widened M8 strap pieces widened to 3.2 um"

# monitor site
# Signals may not run below M5 over the 15 x 15 um site, which sits in the
# middle of the keep-out's placement blockage. The blockage is drawn after
# the grid, because the grid generator cuts rails at it and they must pass.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set x_centre [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set y_centre [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set half [expr {round(7.5 * $dbu)}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x_centre - $half}] [expr {$y_centre - $half}] \
    [expr {$x_centre + $half}] [expr {$y_centre + $half}]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_2_grid.odb
write_def $::env(RESULTS_DIR)/2_2_grid.def
