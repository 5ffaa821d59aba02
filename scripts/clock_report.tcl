# Clock groups and hold classes of a stage of either level, at one corner

if {$::env(DESIGN_NAME) eq "tfu"} {
  source flow/tfu/setup.tcl
} else {
  source $::env(COMMON_DIR)/setup.tcl
  source $::env(FLOW_DIR)/config.tcl
  load_stage $::env(INPUT_DB) 1
}
source [file dirname [info script]]/clock_groups.tcl
estimate_parasitics -placement

set out $::env(CLOCK_REPORT)
clock_groups $out.groups.txt
hold_classes $out.hold.txt $::env(CLOCK_HOLD_MARGIN)
