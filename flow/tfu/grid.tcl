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
# parallel to the rails and cross their via stacks to M9. The straps over
# the facing data SRAMs stay at 1.6 um too: doubled to 3.2 um, they broke
# M8's 2.0 um width limit and shorted the other supply's via stacks from
# the channel rails (1,344 router markers).
define_pdn_grid -macro -cells tfu_bank -name partition -voltage_domains CORE
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

# no cells under the M9 straps in the spine
# Every M9 strap has via stacks down to each rail of its net below it. In
# the spine those stacks stand as walls across the horizontal wires, and
# cells beside them left pins and wires that the router could not fit
# (35 markers at the channel west of column 1, 5 more at the quarter
# straps). Cells are kept 0.5 um clear of each strap's edges across the
# spine, but for the trunk's lane on its centre line and for the short rows
# within the halo of the partitions' pin edges, whose end caps would lie
# under a blockage.
set die_top [[$block getDieArea] yMax]
set south_top 0
set north_bottom $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  set box [$inst getBBox]
  if {[$box yMin] > $die_top / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set halo_y [expr {round(0.54 * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]
set lane_half [expr {round(1.5 * $dbu)}]
set spine_centre [expr {($south_top + $north_bottom) / 2}]
set m9 [$tech findLayer M9]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
      if {[$sbox yMin] <= $south_top && [$sbox yMax] >= $north_bottom} {
        lappend straps [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}]]
      }
    }
  }
}
set blocked {}
foreach strap [lsort -unique $straps] {
  lassign $strap left right
  lappend blocked [list $left [expr {$south_top + $halo_y}] $right [expr {$spine_centre - $lane_half}]]
  lappend blocked [list $left [expr {$spine_centre + $lane_half}] $right [expr {$north_bottom - $halo_y}]]
}
foreach region $blocked {
  create_blockage -region [lmap value $region {microns $value}]
}

# The taps under them go, as in the keep-out. Taps stand 25 um apart, so the
# rows' cells stay within reach of the next ones.
set taps_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  foreach region $blocked {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr taps_removed
      break
    }
  }
}
puts "grid: [llength $blocked] blockages under [llength [lsort -unique $straps]] M9 straps in the spine, $taps_removed taps taken out"

# monitor site
# Signals may not run below M5 over the 15 x 15 um site, which sits in the
# middle of the keep-out's placement blockage. The blockage is drawn after
# the grid, because the grid generator cuts rails at it and they must pass.
set keepout [monitor_keepout]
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
