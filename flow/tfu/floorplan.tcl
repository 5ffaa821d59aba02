# tfu floorplan: partitions, spine, keep-out and pins

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# partitions by master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfu_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 tfu_bank instances, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# Die size, for the partition's abstract of 171.72 x 85.86 um:
#   width  = 2 x 2.16 margin + 4 x 171.72 partition + 3 x 10.15 channel = 721.66 um
#   height = 2 x 2.16 margin + 2 x 85.86 partition + 60.21 spine        = 236.25 um
# The 2.16 um margin (eight rows) keeps the partitions' edges and the top's
# pins apart at the die boundary. Columns start on the 0.432 um grid that
# sites and the M3 and M5 tracks share, so the channel is rounded up from
# 10 um. The spine is rounded up to whole rows so that the north row sits
# on the row grid.
set margin 2.16
set column_grid 0.432
set row_height 0.27
set channel_least 10.0
set spine_least 60.0

set column_pitch [expr {ceil(($bank_width + $channel_least) / $column_grid - 1e-6) * $column_grid}]
set channel [expr {$column_pitch - $bank_width}]
if {$channel > 12.0} {
  error "channel of [format %.3f $channel] um is over the 12 um limit"
}
set south_top [expr {$margin + $bank_height}]
set north_bottom [expr {$margin + ceil(($bank_height + $spine_least) / $row_height - 1e-6) * $row_height}]
set spine [expr {$north_bottom - $south_top}]
set die_width [expr {2 * $margin + 3 * $column_pitch + $bank_width}]
set die_height [expr {$north_bottom + $bank_height + $margin}]
puts [format "floorplan: partition %.3f x %.3f, channel %.3f, spine %.3f, die %.3f x %.3f" \
  $bank_width $bank_height $channel $spine $die_width $die_height]

# die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Bank b sits in column b % 4. The north row (banks 0 to 3) is placed R0 and
# the south row MX, so that both rows face their pin edge to the spine.
foreach inst $banks {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$margin + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_bottom] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# process monitor keep-out
# The ring oscillators lock to nearby switching, so no cell of any kind may
# stand within 5 um of the 15 x 15 um site. Rows stay, so that the rails run
# through for the monitor to tap. The grid stage adds the routing blockage
# over the site once the rails are drawn.
set monitor_x [expr {$die_width / 2 + 150}]
set monitor_y [expr {($south_top + $north_bottom) / 2}]
set keepout [expr {7.5 + 5.0}]
create_blockage -region [list [expr {$monitor_x - $keepout}] [expr {$monitor_y - $keepout}] \
  [expr {$monitor_x + $keepout}] [expr {$monitor_y + $keepout}]]

# room for the core_clk trunk
# The trunk rises from the south pin up the central channel and runs east
# and west along the spine's centre line. Soft blockages keep the placer's
# cells off that path, and the tree's buffers may still stand there.
set centre [expr {$die_width / 2}]
set trunk_half 1.5
create_blockage -soft -region [list [expr {$centre - $channel / 2}] $margin \
  [expr {$centre + $channel / 2}] $south_top]
create_blockage -soft -region [list $margin [expr {$monitor_y - $trunk_half}] \
  [expr {$die_width - $margin}] [expr {$monitor_y + $trunk_half}]]

# taps and endcaps
# Rows are cut 1.08 um clear of the partitions at their sides and two rows
# clear at their pin edges.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 -halo_width_y 0.54

# The tap step ignores placement blockages, so the taps that it put into the
# keep-out are split to its west and east edges.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  set box [$inst getBBox]
  if {[microns [$box xMax]] > $monitor_x - $keepout && [microns [$box xMin]] < $monitor_x + $keepout &&
      [microns [$box yMax]] > $monitor_y - $keepout && [microns [$box yMin]] < $monitor_y + $keepout} {
    split_tap $inst [expr {round(($monitor_x - $keepout) * $dbu)}] [expr {round(($monitor_x + $keepout) * $dbu)}]
  }
}

# pins by edge
# Demand and return sit on the west edge and L2 on the east edge, both at the
# spine's height. Predictor, registers, clocks, resets and test sit on the
# south edge at the central channel and reach the spine on M7 over the south
# partitions, which route no higher than M5.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set spine_range "[expr {$south_top + 2}]-[expr {$north_bottom - 2}]"
set south_range "[expr {$centre - 40}]-[expr {$centre + 40}]"

set return0 [port_names {return0_*}]
set demand [port_names {demand0_* demand1_*}]
set return1 [port_names {return1_*}]
set request [port_names {l2_request_*}]
set fill [port_names {l2_fill_*}]
set predictor [port_names {predictor_*}]
set ahb [port_names {ahb_*}]
set test [port_names {scan_en test_mode scan_in* scan_out* core_rst_n fabric_rst_n fabric_clk}]

foreach group [list $return0 $demand $return1] {
  set_io_pin_constraint -pin_names $group -region left:$spine_range
  set_io_pin_constraint -pin_names $group -group -order
}
foreach group [list $request $fill] {
  set_io_pin_constraint -pin_names $group -region right:$spine_range
  set_io_pin_constraint -pin_names $group -group -order
}
foreach group [list $predictor $ahb $test] {
  set_io_pin_constraint -pin_names $group -region bottom:$south_range
  set_io_pin_constraint -pin_names $group -group -order
}

# The clock trunk starts at the middle of the south edge, in the central channel.
place_pin -pin_name core_clk -layer M7 -location [list $centre 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers M7

# scan flops
source $::env(COMMON_DIR)/scan.tcl
scan_swap -enable scan_en -exclude $scan_excluded

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
