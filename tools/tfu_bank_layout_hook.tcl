# laypnr options of the bank's repairs that OpenROAD has no form for

# Hold repair pads only the ends under the margin. By default it also pads
# ends that meet the margin narrowly: after the setup round at global route
# that put 282 buffers behind one failing end.
set repair_hold_options {-hold_missed_only}

# Setup repair at global route changes only cells on failing paths. By
# default it sizes all cells together, which resized 372 cells, 137 of them
# to a faster threshold, for two failing ends.
set repair_setup_options {-few_cells}

# The routed repair's hold round likewise pads only the ends under the
# margin. By default it added 361 buffers to the routed bank.
set repair_routed_options {-hold_args {-hold_missed_only}}
