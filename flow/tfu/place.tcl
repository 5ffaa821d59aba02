# tfu placement at the functional clock, with estimated wires

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# port buffers
# buffer_ports leaves out inputs under case analysis, so the test pins get
# theirs by hand. Without one, sign-off's port check failed on test_mode.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input -net_name ${port}_buffered
}

# Units are placed without region guides. Holding the return buffers and the
# fill arbiter at their edges (140 um regions, registers only) doubled the
# global-route wire length from 1.26 to 2.90 m, left 18% of the die over
# capacity against 0.3% unguided, and cost 125 ps of setup slack, because the
# four column buses meet best west of column 1, not at the edge.

# first placement
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# scan chains by location
# The banks' chains come first, as many a bank as its abstract has scan
# inputs. Then come the top's core_clk chains, and the last chain takes the
# fabric_clk flops.
source $::env(COMMON_DIR)/scan.tcl
set bank_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  foreach pin [[$inst getMaster] getMTerms] {
    if {[string match {scan_in*} [$pin getName]]} {
      incr bank_chains
    }
  }
}
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set chains {}
for {set chain $bank_chains} {$chain < $last} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" core_clk]
}
lappend chains [list "scan_in\[$last\]" "scan_out\[$last\]" fabric_clk]
# Ungated flops are grouped by the column tap that will clock them, the
# nearest partition clock pin in x.
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend columns [expr {round($x / double($dbu) * 10) / 10.0}]
}
set columns [lsort -real -unique $columns]
set regions {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lappend regions [expr {($west + $east) / 2}]
}
scan_stitch -chains $chains -exclude $scan_excluded -regions $regions -report $reports/3_place_scan.txt

# repair
# Legalization moves a few cells by up to 35 um, enough to undo buffering on
# the spine's long nets, so a second round of repair follows it.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
buffer_bare_inputs
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
check_setup -verbose

# spine paths of the design review's DR10
# Credits from the west-edge return buffers run to column 3's stop and its
# column bus runs back, and the fill arbiter's beats run west to bank 0
# through column 0's stop, whose miss requests run east. Each crosses the
# spine in one cycle.
set dr10 $reports/3_place_dr10.txt
set west [get_cells {u_return_port*}]
set column0 [get_cells {g_column\[0\].u_request_stop.*}]
set column3 [get_cells {g_column\[3\].u_return_stop.*}]
set arbiter [get_cells {u_fill_arbiter.*}]
report_checks -from $west -to $column3 -path_delay max -digits 1 > $dr10
report_checks -from $column3 -to $west -path_delay max -digits 1 >> $dr10
report_checks -from $arbiter -to $column0 -path_delay max -digits 1 >> $dr10
report_checks -from $column0 -to [get_pins u_bank0/*] -path_delay max -digits 1 >> $dr10
report_checks -from $column0 -to $arbiter -path_delay max -digits 1 >> $dr10

# figures
# Taps and partitions are left out of the cell count. SLVT (the _SL cells)
# is held to 32% of the cells at each level.
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "place: %d cells, %.0f um2, SLVT %.1f%%, die %.3f x %.3f um, worst slack %.1f ps, TNS %.1f ps" \
  $cells [expr {$area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
