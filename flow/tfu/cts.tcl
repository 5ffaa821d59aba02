# tfu clock tree: core_clk trunk, leaf trees, repair at SS and FF

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/figures.tcl
source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# columns from the partitions' clock pins
# A column's two partitions face the spine with their clock pins at the
# same x, one on each side of the spine.
set columns {}
set pin_heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_bank"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend columns [expr {round($x / double($dbu) * 10) / 10.0}]
  lappend pin_heights $y
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 4} {
  error "cts: expected 4 columns of partition clock pins, found [llength $columns]"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2.0 / $dbu}]

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMax] / double($dbu)}]

# trunk cells and nets
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set step [$row getSpacing]
    set width [[$inst getMaster] getWidth]
    set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $step) * $step}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "cts: no row at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$inst getName]"
}

set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trunk_${name}_buf]
  set net [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_near $inst $x $y
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# Up the central channel: the root just inside the die edge and one
# repeater halfway to the spine.
set rise [trunk_buffer root $trunk_root_buffer $clock_net $root_x [expr {$root_y + 3.0}]]
set rise [trunk_buffer rise $trunk_buffer $rise $root_x [expr {($root_y + $spine_y) / 2}]]

# Along the spine: each half runs to the point between its two columns,
# with a repeater halfway, and splits there to the two column taps.
set column_nets {}
foreach side {west east} near {0 2} {
  set first [lindex $columns $near]
  set second [lindex $columns [expr {$near + 1}]]
  set split_x [expr {($first + $second) / 2}]
  set offset [expr {$side eq "west" ? -1.0 : 1.0}]
  set net [trunk_buffer ${side}_start $trunk_buffer $rise [expr {$root_x + $offset}] $spine_y]
  set net [trunk_buffer ${side}_middle $trunk_buffer $net [expr {($root_x + $split_x) / 2 + 2 * $offset}] $spine_y]
  set net [trunk_buffer ${side}_split $trunk_buffer $net $split_x $spine_y]
  foreach column [list $near [expr {$near + 1}]] {
    lappend column_nets [trunk_buffer column_$column $trunk_buffer $net [lindex $columns $column] $spine_y]
  }
}

# Register taps
# A column's partition pins hang on its column net. Its registers and clock
# gates hang on a register tap behind a chain of trunk buffers beside the
# column point, which holds the delay that the partitions' own trees add
# to their registers. Every register of a column shares the chain, so its
# derates come back to paths within the column, and the leaf trees below
# the tap need only the levels that their fanout asks for.
set tap_nets {}
foreach column {0 1 2 3} net $column_nets length $register_chain_buffers {
  set x [lindex $columns $column]
  for {set stage 1} {$stage < $length} {incr stage} {
    set net [trunk_buffer chain_${column}_$stage $trunk_buffer $net $x [expr {$spine_y + 1.08 * $stage}]]
  }
  lappend tap_nets [trunk_buffer tap_$column $trunk_buffer $net $x [expr {$spine_y + 1.08 * $length}]]
}

# sinks to the nearest column tap
# Registers, clock gates and the partitions' pins are all taken by x, so
# each column tap feeds its own partitions and the spine around them.
set moved 0
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} continue
  lassign [$pin getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set best 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} {
      set best $index
    }
  }
  $pin disconnect
  if {[[$inst getMaster] isBlock]} {
    $pin connect [lindex $column_nets $best]
  } else {
    $pin connect [lindex $tap_nets $best]
  }
  incr moved
}
puts "cts: $moved core_clk sinks moved to [llength $column_nets] column nets and [llength $tap_nets] register taps"

# The trunk is routed on M6 and M7 at double spacing, and no later step may
# size or move it. Double width is not used, because the router keeps a
# wide wire on this kit only at the least width and without the rule's
# spacing. The column nets, which end on the partitions' pins, and the
# chains beside the column points keep the rule on any layer.
detailed_placement
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  if {[lsearch -exact $tap_nets $net] >= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
  if {[lsearch -exact $column_nets $net] < 0 && ![string match clock_trunk_chain_* [$net getName]]} {
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  }
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  lassign [$inst getLocation] x y
  puts [format "cts: %-28s %-20s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# leaf trees
# With a list of nets, the tool builds trees below those nets alone, so
# every gated net is listed too, and fabric_clk from its port. The gated
# trees are built first: in the same call, the taps' trees took each clock
# gate for a register and clocked its registers up to 250 ps late.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}
set fabric_net [[[$block findBTerm fabric_clk] getNet] getName]
puts "cts: trees on [llength $tap_nets] taps, [llength $gated_nets] gated nets and $fabric_net"

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [concat $gated_nets $fabric_net] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $reports/4_cts_gated.txt
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
report_cts -out_file $reports/4_cts_taps.txt
detailed_placement

# Constraints again, so that the port budgets follow the tree.
load_constraints 1
write_figures 4_cts_tree [concat [clock_figures 4_cts_tree] [corner_timing 4_cts_tree]]
write_db $::env(RESULTS_DIR)/4_cts_tree.odb

# repair at both corners

repair_design_freed
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
tighten_port_hold
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
load_constraints 1
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# reports

estimate_parasitics -placement
lassign [scan_enable_tree scan_en] enable_buffers enable_fanout
write_figures 4_cts [concat [cell_figures] [clock_figures 4_cts] [corner_timing 4_cts] \
  scan_enable_buffers $enable_buffers scan_enable_max_fanout $enable_fanout]
