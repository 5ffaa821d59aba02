# gatesyn script for any level; the make include sets the SYNTH_ variables

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]/reports]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 4]

# libraries, macros last because the first file sets the units
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# SLVT is priced above its twins to hold its share down
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04] derate [setting SYNTH_EXTRA_DERATE 0]]

# Registers stay as written, with their stored polarity, so that register
# checks against the RTL can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_RTL]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages
write_netlist $netlist

# reports
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Cell count, area and the share of the capped flavour, by instance
set capped_pattern [setting SYNTH_CAPPED_FLAVOUR *_SL]
set capped_limit [setting SYNTH_CAPPED_SHARE 0.32]
set cells 0
set capped 0
set area 0.0
set macros 0
set flops 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
    continue
  }
  set master [get_property $cell ref_name]
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match $capped_pattern $master]} {
    incr capped
  }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr flops
  }
}
set share [expr {$cells ? double($capped) / $cells : 0.0}]
set figures [open $reports/synth_figures.txt w]
puts $figures [format "cells %d" $cells]
puts $figures [format "flops %d" $flops]
puts $figures [format "macros %d" $macros]
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures [format "capped_flavour %s" $capped_pattern]
puts $figures [format "capped_cells %d" $capped]
puts $figures [format "capped_share %.3f" $share]
puts $figures [format "capped_limit %.3f" $capped_limit]
close $figures
puts [format "synthesis: %d cells, %d flops, %.1f um2, %s share %.1f%%" $cells $flops $area $capped_pattern [expr {100 * $share}]]

if {$share > $capped_limit} {
  puts "Error: $capped_pattern cells are [format %.1f%% [expr {100 * $share}]] of the netlist, over [format %.0f%% [expr {100 * $capped_limit}]]"
  exit 1
}
