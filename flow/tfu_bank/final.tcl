# tfu_bank final database, DEF, netlist and parasitics

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/figures.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

load_stage $results/5_route.odb 1
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Database and DEF go out before extraction, which drops the router's
# patches from the session.
save_stage 6_final
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# The kit has one set of extraction rules, so the same SPEF is read for
# each corner. Read once for all corners, fast-corner hold came out wrong.
extract_parasitics
write_spef $results/6_final.spef
foreach corner [env_list CORNERS] {
  read_spef -corner $corner $results/6_final.spef
}

# reports

report_wire_length -summary -detailed_route > $reports/6_final_wire_length.txt
report_clock_min_period > $reports/6_final_min_period.txt
write_figures 6_final [concat [report_cell_figures] [report_corner_timing 6_final] \
  wire_length_um [routed_wire_length $reports/6_final_wire_length.txt]]
