# tfu_bank kit-update ECO on a copy of the frozen routed partition

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/figures.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

eco_check_kit
load_stage $::env(ECO_INPUT_DB) 1
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set banned [eco_banned_cells]
set_dont_use $banned

# starting point on the updated kit

eco_extract $results/0_start.spef
write_figures eco_start [concat [report_corner_timing eco_start] banned_instances [eco_banned_count $banned]]

# banned cells

remove_fillers
set snapshot [eco_snapshot]
set swapped [eco_swap_banned $banned [concat [env_list DONT_USE_CELLS] $banned]]

# repair at SS and FF, on the extracted wires of the nets left alone

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
eco_legalize $snapshot
check_placement -verbose
set touched [eco_unroute_touched $snapshot]
global_route -end_incremental
puts "eco: [llength $touched] nets routed again"

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $max_routing_layer

# fill and checks

filler_placement $filler_cells
global_connect
check_placement -verbose
set faults [eco_route_faults $reports/eco_route_drc.rpt]

# outputs
# Database and DEF go out before extraction, as in the final stage.

save_stage 6_final
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
eco_extract $results/6_final.spef

# reports

report_wire_length -summary -detailed_route > $reports/6_final_wire_length.txt
write_figures 6_final [concat [report_cell_figures] [eco_cell_changes $snapshot] swapped $swapped \
  banned_instances [eco_banned_count $banned] nets_routed [llength $touched] [report_corner_timing 6_final] \
  wire_length_um [routed_wire_length $reports/6_final_wire_length.txt] {*}$faults]
