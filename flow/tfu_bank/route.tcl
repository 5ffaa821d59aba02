# tfu_bank routing on M1 to M5, fill

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/figures.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)

load_stage $::env(RESULTS_DIR)/4_cts.odb 1
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# global route

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
file delete $reports/5_global_route_congestion.rpt
global_route -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
set file [open $reports/5_global_route_congestion.rpt]
set crowded [regexp -all -line {^violation type} [read $file]]
close $file
write_figures 5_global_route [concat [report_corner_timing 5_global_route] crowded_gcell_edges $crowded]

# Detailed routing goes ahead only from a global route that nearly meets
# timing. Overflow stops global_route itself. The congestion report also
# lists edges over the adjusted capacity that still have free tracks.
foreach corner [env_list CORNERS] {
  if {[worst_slack -max -corner $corner] < -$route_setup_limit} {
    error "setup at $corner misses by over $route_setup_limit ps after global route"
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
detailed_placement
global_route -end_incremental
check_placement -verbose

# detailed route

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_routing_layer

# Sign-off takes the port budgets from its own reference register, one a few
# ps from the flow's, and read the prefetch inputs 0.8 ps short of hold at SS
# where the flow had them met. Hold at the inputs is repaired against a
# launch port_hold_margin early here, and the constraints are read again.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] core_clk]
set_input_delay -min [expr {-$port_hold_margin}] {*}[at_mean_arrival core_clk] [get_ports $inputs]
repair_routed_timing -setup_margin 0 -hold_margin 0 {*}$repair_routed_options
read_sdc $::env(SDC_FILE)

# ASAP7 has no antenna rules, so this only confirms that none are read.
check_antennas -report_file $reports/5_route_antenna.rpt

# fill and taps

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/5_route_drc.rpt
set file [open $reports/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set wiring [check_wiring]
save_stage 5_route

# reports

extract_parasitics -for_timing
report_wire_length -summary -detailed_route > $reports/5_route_wire_length.txt
write_figures 5_route [concat [report_cell_figures] [report_corner_timing 5_route] \
  wire_length_um [routed_wire_length $reports/5_route_wire_length.txt] drc_markers $markers wiring_faults $wiring]
