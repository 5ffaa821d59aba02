# tfu_bank clock tree and timing repair at SS and FF

source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan.tcl
source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/figures.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)

load_stage $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# SRAM clock pins off the tree
#
# The tree builder would put the SRAMs on a macro tree of their own, not
# balanced with the registers that drive and take their data. They are
# taken off core_clk here and joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# tree

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $reports/4_cts_tree.txt

# SRAM clock buffers
#
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the leaf buffer of the nearest register on the ungated
# tree, so that it sits at the depth of a leaf buffer. Hung straight on a
# leaf net, the data SRAMs' pins (at their top corners, up to 80 um from a
# register) came 120 ps after the registers at SS. Tree nets are found from
# the clock port through buffers only, so that no SRAM lands behind a clock
# gate.
set tree_nets {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set tree_nets [$net getName] 1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![dict exists $tree_nets [$net getName]]} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "cts: no register on the ungated tree found"
  }
  set leaf ""
  foreach term [$nearest getITerms] {
    if {[$term isOutputSignal]} {
      set leaf [$term getInst]
    }
  }
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/clk on its own buffer, beside leaf buffer %s, whose nearest register is %.1f um away" \
    [[$pin getInst] getName] [$leaf getName] [expr {$best / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Constraints again, so the port budgets follow the tree's mean arrival.
read_constraints 1
estimate_parasitics -placement
write_figures 4_cts_tree [report_corner_timing 4_cts_tree]
save_stage 4_cts_tree

# repair at both corners

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin {*}$repair_hold_options
detailed_placement
check_placement -verbose

save_stage 4_cts

# reports

estimate_parasitics -placement
lassign [scan_enable_tree $scan_enable] enable_buffers enable_fanout
write_figures 4_cts [concat [report_cell_figures] [report_corner_timing 4_cts] \
  scan_enable_buffers $enable_buffers scan_enable_max_fanout $enable_fanout]
