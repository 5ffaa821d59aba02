# tfu kit-update ECO on a copy of the frozen routed top

source [file dirname [info script]]/../flow/tfu/setup.tcl
source [file dirname [info script]]/../flow/tfu/figures.tcl
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

eco_check_kit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set banned [eco_banned_cells]
set_dont_use $banned

# starting point on the updated kit

eco_extract $results/0_start.spef
write_figures eco_start [concat [corner_timing eco_start] banned_instances [eco_banned_count $banned]]

# banned cells

remove_fillers
set snapshot [eco_snapshot]
set swapped [eco_swap_banned $banned [concat $::env(DONT_USE_CELLS) $banned]]

# repair at SS and FF, on the extracted wires of the nets left alone
# The port launch is moved early for hold as in the routing stage, and the
# constraints are read again afterwards without new wire estimates.

global_route -start_incremental
repair_design_freed
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
read_sdc $::env(SDC_FILE)
eco_legalize $snapshot
check_placement -verbose
set touched [eco_unroute_touched $snapshot]
global_route -end_incremental
puts "eco: [llength $touched] nets routed again"

# M2 and up only. With M1 allowed, the router's last pass laid M1 patches on
# the clock nets' pins that the rest of the route had not touched, and left
# thousands of spacing faults under their double-spacing rule.
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer

# fill, none in the monitor keep-out

filler_placement $filler_cells
set keepout [monitor_keepout]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
      [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
set faults [eco_route_faults $reports/eco_route_drc.rpt]

# outputs

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
eco_extract $results/6_final.spef

# reports

report_wire_length -summary -detailed_route > $reports/6_final_wire_length.txt
write_figures 6_final [concat [cell_figures] [eco_cell_changes $snapshot] swapped $swapped \
  banned_instances [eco_banned_count $banned] nets_routed [llength $touched] [clock_figures 6_final] \
  [corner_timing 6_final] wire_length_um [wire_length $reports/6_final_wire_length.txt detailed_route] {*}$faults]
