# Flat timing of the top with every bank copy's routed netlist and parasitics, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

source [file dirname [info script]]/flat_load.tcl

# constraints
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The functional constraints leave the test pins free. Sign-off holds them
# at 0 in that mode, and so do we.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(FLAT_REPORTS)/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLAT_REPORTS)/${mode}_${corner}_hold.txt
puts [format "flat-timing: %-5s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps  (%d bank copies)" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $copies]
if {$setup_wns < 0 || $hold_wns < 0} {
  exit 1
}
