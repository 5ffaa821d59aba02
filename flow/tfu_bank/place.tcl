# tfu_bank placement

source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl
source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

load_stage $::env(RESULTS_DIR)/2_floorplan.odb

# first placement, to stitch the chains by location

global_placement -density $place_density
scan_stitch -chains $scan_chains -max_length $scan_max_length -exclude $scan_excluded \
  -report $reports/scan_chains.txt

# timing-driven placement of the stitched netlist

buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_global_place_slack.txt

# repair

repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_place

# The stage fails on an open supply, an unplaced or overlapping macro, or an unconstrained endpoint.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_setup -verbose > $reports/3_place_check_setup.txt
check_setup -unconstrained_endpoints > $reports/3_place_unconstrained.txt
if {[file size $reports/3_place_unconstrained.txt] > 0} {
  error "unconstrained endpoints, see $reports/3_place_unconstrained.txt"
}

# reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/3_place_electrical.txt

set block [ord::get_db_block]
set cells 0
set cell_area 0
set taps 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $dbu2 / $core_area}]

lassign [scan_enable_tree $scan_enable] enable_buffers enable_fanout

set figures [list \
  cells $cells \
  cell_area_um2 [format %.1f [expr {$cell_area / $dbu2}]] \
  taps $taps \
  macro_area_um2 [format %.1f [expr {$macro_area / $dbu2}]] \
  core_area_um2 [format %.1f $core_area] \
  utilization [format %.3f $utilization] \
  wns_ps [format %.1f [worst_slack -max]] \
  tns_ps [format %.1f [total_negative_slack -max]] \
  scan_enable_buffers $enable_buffers \
  scan_enable_max_fanout $enable_fanout]
set file [open $reports/3_place_figures.txt w]
foreach {name value} $figures {
  puts $file "$name $value"
}
close $file
puts "placement: $figures"
