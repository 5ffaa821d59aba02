# tfu_bank floorplan

source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl
source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(NUM_CORES)

read_kit
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# outline

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# SRAMs, and the span of the south edge that the pins may use

source $macro_placement

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# power grid

source $::env(FLOW_DIR)/pdn.tcl

# pins

place_pin -pin_name $clock_port -layer M5 -location [list $core_middle 0.0] -force_to_die_boundary

set pin_count {}
set pin_total 0
foreach {group patterns} $pin_groups {
  set ports [get_ports $patterns]
  dict set pin_count $group [llength $ports]
  incr pin_total [llength $ports]
}

# The span is shared by pin count. The middle group
# is centred under the clock pin, which the top's trunk taps.
set span_left [expr {$pin_span_left + $pin_keepout}]
set span_right [expr {$pin_span_right - $pin_keepout}]
set pitch [expr {($span_right - $span_left) / $pin_total}]
set middle_width [expr {$pitch * [dict get $pin_count $middle_pin_group]}]
set west_groups [lrange [dict keys $pin_count] 0 [lsearch [dict keys $pin_count] $middle_pin_group]-1]
set east_groups [lrange [dict keys $pin_count] [lsearch [dict keys $pin_count] $middle_pin_group]+1 end]

proc share_span {counts groups from to} {
  set total 0
  foreach group $groups {
    incr total [dict get $counts $group]
  }
  set regions {}
  set span [expr {$to - $from}]
  foreach group $groups {
    set width [expr {$span * [dict get $counts $group] / double($total)}]
    dict set regions $group [list $from [expr {$from + $width}]]
    set from [expr {$from + $width}]
  }
  return $regions
}

set regions [share_span $pin_count $west_groups $span_left [expr {$core_middle - $middle_width / 2}]]
dict set regions $middle_pin_group [list [expr {$core_middle - $middle_width / 2}] [expr {$core_middle + $middle_width / 2}]]
set regions [dict merge $regions [share_span $pin_count $east_groups [expr {$core_middle + $middle_width / 2}] $span_right]]

foreach {group patterns} $pin_groups {
  lassign [dict get $regions $group] from to
  puts [format "pins %-9s %4d  x %.2f to %.2f um" $group [dict get $pin_count $group] $from $to]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region bottom:[format %.3f $from]-[format %.3f $to]
}
place_pins -hor_layers M4 -ver_layers $pin_layers

# scan flops

scan_swap -enable $scan_enable -exclude $scan_excluded

save_stage 2_floorplan
report_design_area
