# tfu_bank derivative with each data way in two 256x64 SRAMs

# Floorplan. The half SRAM is 42.0 um high, so the core height is free. 291
# rows (78.57 um) and 2,940 sites (158.76 um) put the standard cells, taps
# and SRAMs of release 1.1's routed bank at about 54% of the core, and with
# the 0.81 um margin the die is 160.38 x 80.19 um, 2:1.
set core_rows 291
set core_sites 2940

set macro_placement [file dirname [info script]]/macros.tcl
set data_sram fakeram_256x64

# The two halves of the same bits, one of each way, face each other across
# a channel that holds their way select and conversion. The tag SRAMs stand
# this far east of the west pair.
set data_channel 10.8
set tag_offset 5.4

# floorplan targets
set check_utilization_min 0.53
set check_utilization_max 0.55
set check_macro_orientations {
  fakeram_256x64 {MY R0}
  fakeram7_64x28 {R0 MY}
  fakeram7_64x21 {R0 MY}
}
