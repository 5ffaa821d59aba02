# tfu final database, DEF, netlists and parasitics

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Database and DEF go out before extraction, which drops the router's
# patches from the session.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# The kit has one set of extraction rules, so each corner reads the same
# SPEF. Read once for all corners, fast-corner hold came out wrong at the
# bank.
extract_parasitics
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}

# reports

report_clock_min_period > $reports/6_final_min_period.txt
write_figures 6_final [concat [cell_figures] [clock_figures 6_final] [corner_timing 6_final] \
  wire_length_um [wire_length $reports/6_final_wire_length.txt detailed_route]]
