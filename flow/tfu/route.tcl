# tfu routing: signals on M1 to M7, fill

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# global route
# Without -allow_congestion the router stops on overflow, so a route that
# gets past this line has none.
file delete $reports/5_global_route_congestion.rpt
global_route -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# Congestion map: the use of each gcell over its capacity, summed over the
# signal layers. Over a partition only M6 and M7 count, because its
# obstructions fill the layers below. A gcell is over capacity where any
# one layer is.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set layers {}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set above_partitions [lrange $layers end-1 end]
set file [open $reports/5_global_route_congestion.txt w]
set die [$block getDieArea]
puts $file "# gcells [llength $grid_x] [llength $grid_y] die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach box $partitions {
  puts $file "# partition $box"
}
set full 0
set worst 0.0
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  set y [lindex $grid_y $row]
  set line {}
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    set x [lindex $grid_x $column]
    set counted $layers
    foreach box $partitions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set counted $above_partitions
        break
      }
    }
    set used 0.0
    set capacity 0.0
    set over 0
    foreach layer $counted {
      set layer_capacity [$grid getCapacity $layer $column $row]
      set layer_used [$grid getUsage $layer $column $row]
      set used [expr {$used + $layer_used}]
      set capacity [expr {$capacity + $layer_capacity}]
      if {$layer_used > $layer_capacity} {
        set over 1
      }
    }
    set ratio [expr {$capacity > 0 ? $used / $capacity : 0.0}]
    incr full $over
    set worst [expr {max($worst, $ratio)}]
    lappend line [format %.2f $ratio]
  }
  puts $file $line
}
close $file
# The router writes its congestion report only when some edge is crowded.
if {[file exists $reports/5_global_route_congestion.rpt]} {
  set file [open $reports/5_global_route_congestion.rpt]
  set crowded [regexp -all -line {^violation type} [read $file]]
  close $file
} elseif {$full == 0} {
  puts "global route: no congestion report written, and no gcell over capacity"
  set crowded 0
} else {
  error "no congestion report, but $full gcells over capacity"
}
write_figures 5_global_route [concat [corner_timing 5_global_route] overflow 0 \
  gcells_over_capacity $full fullest_gcell [format %.2f $worst] crowded_gcell_edges $crowded \
  wire_length_um [wire_length $reports/5_global_route_wire_length.txt global_route]]

# repair on the global routes

global_route -start_incremental
repair_design_freed
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
load_constraints 1
detailed_placement
global_route -end_incremental

# A second setup round on the rerouted nets. Hold buffers and the cells
# that the repair moves reroute some nets, and one net of the demand bus
# to column 3 came back 70 ps late on an INVx1.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
write_figures 5_global_route_repaired [concat [cell_figures] [clock_figures 5_global_route_repaired] \
  [corner_timing 5_global_route_repaired]]

foreach corner $::env(CORNERS) {
  foreach check {max min} {
    if {[worst_slack -$check -corner $corner] < -$route_slack_limit} {
      error "[expr {$check eq "max" ? "setup" : "hold"}] at $corner misses by over $route_slack_limit ps after global route"
    }
  }
}

# detailed route

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_routing_layer
tighten_port_hold
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin 0
load_constraints 1

# fill
# Fillers go into every row gap but the monitor keep-out, where no cell of
# any kind may stand.
filler_placement $filler_cells
set keepout [monitor_keepout]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
      [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "route: $removed fillers taken out of the monitor keep-out"
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/5_route_drc.rpt
set file [open $reports/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set wiring [check_wiring]

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# reports

extract_parasitics -for_timing
write_figures 5_route [concat [cell_figures] [clock_figures 5_route] [corner_timing 5_route] \
  wire_length_um [wire_length $reports/5_route_wire_length.txt detailed_route] drc_markers $markers \
  wiring_faults $wiring]
