# tfu timing view for one corner, from the routed top

source [file dirname [info script]]/setup.tcl

# One corner a session, with the bank's view of that corner, and
# constraints without set_driving_cell, for the same reasons as the bank's
# views.
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name tfu_$::env(VIEW_CORNER) $::env(VIEW_LIB)
