# tfu_bank timing view for one corner, from the routed partition

source $::env(COMMON_DIR)/setup.tcl
source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(NUM_CORES)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints carry no set_driving_cell,
# because the top times its own drivers into these pins and the model
# would add the driver's delay (about 25 ps) to every arc.
load_stage $::env(ABSTRACT_DB) 1
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name tfu_bank_$::env(VIEW_CORNER) $::env(VIEW_LIB)
