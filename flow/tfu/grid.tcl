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
# channel gets both supplies for its rails. Every strap is 4 um wide: with
# the quarter straps at 1.6 um the top dropped 3.5% against 2.4% (run 9),
# because M8 and M9 have 0.4 ohm a square. An offset places a strap's left
# edge.
set quarter [expr {$column_pitch / 4}]
set first_channel [lindex $channels 0]
set m9_width 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.2 -pitch $column_pitch \
  -offset [expr {fmod($first_channel - 2.6 - $core_x, $column_pitch)}]
foreach step {1 2 3} {
  set centre [expr {$first_channel + $step * $quarter}]
  add_pdn_stripe -grid top -layer M9 -width $quarter_strap_width -spacing [expr {$quarter / 2 - $quarter_strap_width}] \
    -pitch $column_pitch -offset [expr {fmod($centre - $quarter / 4 - $quarter_strap_width / 2 - $core_x, $column_pitch)}]
}

# Two more pairs stand near the die's ends, where the rails ran up to 56 um
# from a strap of their net and the east end of the spine dropped 3.6% on
# VSS (run 10).
set die_right [microns [[$block getDieArea] xMax]]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $end_pair_spacing -pitch [expr {2 * $die_right}] \
  -offset [expr {$end_pair_west - $core_x}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $end_pair_spacing -pitch [expr {2 * $die_right}] \
  -offset [expr {$die_right - $end_pair_east - $core_x}] -starts_with GROUND

# The vias above M6 need wider cut pitches than the generator picks, or
# the V6 and V8 spacing rules fail. A stack's M6 and M7 pads take the size
# of the crossing, and the rules allow them 0.64 um across their direction,
# so the arrays are held to four cuts that way.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# partitions, with M8 joining their M5 straps to M9
# M8 runs over the partitions only. In the spine and channels it would lie
# parallel to the rails and cross their via stacks to M9. Rather than wider
# straps over the facing data SRAMs (3.2 um broke M8's 2.0 um width limit
# and shorted the other supply's via stacks from the channel rails, 1,344
# router markers), every partition gets straps twice as dense, 1.7 um at
# the 1.0 um spacing that long wide M8 needs.
define_pdn_grid -macro -cells tfu_bank -name partition -voltage_domains CORE
add_pdn_stripe -grid partition -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

# M5 straps join the rails in the spine and channels into a mesh, so that a
# large clock buffer draws from many rows. The generator drops an M9 strap
# whose via stacks meet an M5 strap of the other supply, so the M5 offset is
# the first on the site grid that keeps every pair 0.4 um clear of the
# full-height M9 straps just built, and the grid is built again with them. Over the
# partitions, whose LEF closes M1 to M5, the generator leaves them out.
set m9_spans {}
set die_height [[$block getDieArea] dy]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox getDY] > $die_height / 2} {
        lappend m9_spans [list [microns [$sbox xMin]] [microns [$sbox xMax]]]
      }
    }
  }
}
set m5_pitch [expr {$quarter / 4}]
set m5_pair 0.312
set core_right [microns [[$block getCoreArea] xMax]]
set m5_offset ""
for {set step 0} {$step * 0.054 < $m5_pitch} {incr step} {
  set offset [expr {$step * 0.054}]
  set clear 1
  for {set x [expr {$core_x + $offset}]} {$x + $m5_pair < $core_right} {set x [expr {$x + $m5_pitch}]} {
    foreach span $m9_spans {
      lassign $span left right
      if {$x - 0.4 < $right && $x + $m5_pair + 0.4 > $left} {
        set clear 0
        break
      }
    }
    if {!$clear} break
  }
  if {$clear} {
    set m5_offset $offset
    break
  }
}
if {$m5_offset eq ""} {
  error "grid: no M5 offset clears the M9 straps at a pitch of $m5_pitch um"
}
puts "grid: M5 straps every [format %.3f $m5_pitch] um from offset $m5_offset"
pdngen -ripup
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid top -layers {M2 M5}
pdngen
set m9_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox getDY] > $die_height / 2} {
        incr m9_count
      }
    }
  }
}
if {$m9_count != [llength $m9_spans]} {
  error "grid: [llength $m9_spans] M9 straps without the M5 straps, $m9_count with them"
}

# The M5 straps stop 2 um short of the partitions' pin edges, where the
# router needs M5 and M6 to reach the pins. A strap that ran up to the edge
# left a short on M6 beside bank 0's pins. Their via stacks down to the
# rails in that band go with them; the rails there keep their stacks to M9.
set m5 [$tech findLayer M5]
set band [expr {round(2.0 * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    lappend bands [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
  } else {
    lappend bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
  }
}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cut {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || [$sbox getDY] < $band} continue
      foreach region $bands {
        lassign $region x0 y0 x1 y1
        if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
        lappend cut [list $sbox $region]
        break
      }
    }
    foreach item $cut {
      lassign $item sbox region
      lassign $region x0 y0 x1 y1
      set left [$sbox xMin]
      set right [$sbox xMax]
      set bottom [$sbox yMin]
      set top [$sbox yMax]
      odb::dbSBox_destroy $sbox
      if {$bottom < $y0} { odb::dbSBox_create $swire $m5 $left $bottom $right $y0 STRIPE }
      if {$top > $y1} { odb::dbSBox_create $swire $m5 $left $y1 $right $top STRIPE }
      foreach piece [$swire getWires] {
        if {![$piece isVia] && [lsearch -exact {M3 M4 M6 M7} [[$piece getTechLayer] getName]] < 0} continue
        set pbox [$piece getBox]
        set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        if {$px >= $left && $px <= $right && $py >= $y0 && $py <= $y1} {
          odb::dbSBox_destroy $piece
        }
      }
      incr trimmed
    }
  }
}
puts "grid: $trimmed M5 straps cut back from the partitions' pin edges"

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
# Straps closer than 2 um leave a slot between their blockages that no tap
# reaches (at the east end of the spine, 1 um wide), so such a slot is
# blocked with them.
set merged {}
foreach strap [lsort -integer -index 0 [lsort -unique $straps]] {
  lassign $strap left right
  lassign [lindex $merged end] last_left last_right
  if {[llength $merged] && $left - $last_right < round(2.0 * $dbu)} {
    lset merged end [list $last_left [expr {max($last_right, $right)}]]
  } else {
    lappend merged $strap
  }
}
set blocked {}
foreach strap $merged {
  lassign $strap left right
  lappend blocked [list $left [expr {$south_top + $halo_y}] $right [expr {$spine_centre - $lane_half}]]
  lappend blocked [list $left [expr {$spine_centre + $lane_half}] $right [expr {$north_bottom - $halo_y}]]
}
foreach region $blocked {
  create_blockage -region [lmap value $region {microns $value}]
}

# The taps under them are split to the blockages' edges. Taken out, they
# left 2,105 cells up to 47.5 um from a tap (30 allowed) once the straps
# were 4 um wide.
set taps_moved 0
set taps_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  if {[string match *_east [$inst getName]]} continue
  set box [$inst getBBox]
  foreach region $blocked {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr taps_added [split_tap $inst $x0 $x1]
      incr taps_moved
      break
    }
  }
}
global_connect
puts "grid: [llength $blocked] blockages under [llength [lsort -unique $straps]] M9 straps in the spine, $taps_moved taps split to their edges, $taps_added added"

# M9 twins over the partitions
# M9 may be at most 4 um wide, so where the partitions need more, each
# quarter strap gets a twin of its net 1.2 um east of it, over the partition
# rows alone. The pair fits under one bump pad, and the twin stays out of the
# spine and channels, where the M5 mesh must clear every M9 strap. The
# generator has no strap of limited length, so the twins and their vias to
# M8 are drawn here, with the generator's own via for that crossing.
set twins 0
if {$quarter_strap_twins} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfu_bank"} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  set width [expr {round($quarter_strap_width * $dbu)}]
  set gap [expr {round(1.2 * $dbu)}]
  set all_m9 {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
          lappend all_m9 [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set via ""
    set m8_boxes {}
    set m9_edges {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set block_via [$sbox getBlockVia]
          if {$via eq "" && $block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M8"} {
            set via $block_via
          }
        } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
          lappend m8_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] eq "M9" && [$sbox getDY] > $die_height / 2 && [$sbox getDX] == $width} {
          lappend m9_edges [$sbox xMax]
        }
      }
    }
    if {$via eq ""} {
      error "grid: no M8 to M9 via of $net_name to copy"
    }
    foreach right $m9_edges {
      set x0 [expr {$right + $gap}]
      set x1 [expr {$x0 + $width}]
      set centre_x [expr {($x0 + $x1) / 2}]
      # The twin must lie over a partition and clear every other strap by
      # the gap, which leaves out the channel and end pairs.
      set over 0
      dict for {left bank_right} $columns {
        if {$x0 >= round($left * $dbu) && $x1 <= round($bank_right * $dbu)} {
          set over 1
        }
      }
      foreach span $all_m9 {
        lassign $span a c
        if {$a < $x1 + $gap && $c > $x0 - $gap && $c != $right} {
          set over 0
        }
      }
      if {!$over} continue
      dict for {y0 y1} $rows {
        odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $y1 STRIPE
        incr twins
        foreach m8_box $m8_boxes {
          lassign $m8_box a b c d
          if {$a <= $x0 && $c >= $x1 && $b >= $y0 && $d <= $y1} {
            odb::dbSBox_create $wire $via $centre_x [expr {($b + $d) / 2}] STRIPE
          }
        }
      }
    }
  }
}
puts "grid: $twins M9 twins over the partitions"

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
