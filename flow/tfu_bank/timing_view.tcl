# tfu_bank timing view for one corner, from the placed partition

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(NUM_CORES)

read_kit
read_db $::env(ABSTRACT_DB)

# The top times its own drivers into these pins, so the port drivers of the
# partition's constraints stay out of the view. Counted in, they would add
# the driver's delay (about 25 ps) to every arc.
rename set_driving_cell set_driving_cell_in_flow
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_in_flow set_driving_cell
set_layers

estimate_parasitics -placement
write_timing_model -library_name tfu_bank_$::env(VIEW_CORNER) $::env(VIEW_LIB)
