# Libraries, design and constraints of tfu for every stage

source [file dirname [info script]]/config.tcl

# a derivative's settings over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# From the clock tree on, each corner reads its own cells and the bank's
# timing view of that corner, which the corner's list names.
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners [string trim $::env(CORNERS)]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(${corner}_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design tfu
}

# Settings of the layout tool that have no OpenROAD command come from a
# hook of the make include.
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# The monitor keep-out is the one square hard placement blockage.
proc monitor_keepout {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box dx] == [$box dy]} {
      return $box
    }
  }
  error "no monitor keep-out found"
}

# A tap that falls under a placement blockage moves to the blockage's west
# edge, and a second tap is placed at its east edge, so that the n-wells of
# the row pieces on both sides keep a tap. With the taps moved west alone, the
# pieces between two blockages that no tap column crossed had none.
proc split_tap {inst x0 x1} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set site [[$master getSite] getWidth]
  set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
  set box [$inst getBBox]
  set y [$box yMin]
  set west [expr {$row_x + (($x0 - [$box dx] - $row_x) / $site) * $site}]
  set east [expr {$row_x + (($x1 - $row_x + $site - 1) / $site) * $site}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $west $y
  $inst setPlacementStatus $status
  foreach other [$block getInsts] {
    if {[$other getMaster] ne $master} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] == $y && [$other_box xMax] > $east && [$other_box xMin] < $east + [$box dx]} {
      return 0
    }
  }
  # A strap can end inside the monitor keep-out, whose row pieces need no tap.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set region [$blockage getBBox]
    if {$east < [$region xMax] && $east + [$box dx] > [$region xMin] && $y < [$region yMax] && $y + [$box dy] > [$region yMin]} {
      return 0
    }
  }

  # A tap moved to the keep-out's edge can be split again at a strap.
  set name "[$inst getName]_east"
  while {[$block findInst $name] ne "NULL"} {
    append name _east
  }
  set copy [odb::dbInst_create $block $master $name]
  $copy setOrient [$inst getOrient]
  $copy setLocation $east $y
  $copy setPlacementStatus $status
  return 1
}

# The constraints count port budgets from the clock port until the tree is
# built, and from the registers' mean clock arrival after it, which the SDC
# finds from the wire estimates made here.
proc load_constraints {{tree_built 0}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold repair at the core inputs counts from a launch port_hold_margin
# earlier than the SDC's -min of 0, and the constraints are read again after
# it. Flat timing of the whole hierarchy measures port budgets from the mean
# arrival over every register, the banks' own too, and with no extra margin
# it read the demand inputs 2.5 ps short of hold at FF, where sign-off, with
# the banks' timing views, passed them. The last scan chain is the fabric
# clock's and keeps its budget.
proc tighten_port_hold {} {
  set names {demand* return* predictor* l2_*}
  set chains [llength [get_ports {scan_in[*]}]]
  for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend names "scan_in\[$chain\]"
  }
  set ports [get_ports -filter "direction == input" $names]
  set_input_delay -min [expr {-$::port_hold_margin}] {*}[at_mean_arrival core_clk] $ports
  puts "setup: hold at [llength $ports] core inputs repaired against a launch $::port_hold_margin ps early"
}

# Every data input drives one buffer of its own, which sign-off checks. A
# rebuilt cone of logic can take a port's buffer out (l2_request_ready at
# placement), so one is put back where a port meets logic directly.
proc buffer_bare_inputs {} {
  set clocks [get_ports {core_clk fabric_clk}]
  set added 0
  foreach port [all_inputs] {
    if {[lsearch -exact $clocks $port] >= 0} continue
    set net [[ord::get_db_block] findNet [get_name $port]]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$master getName]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_name $port] -buffer_name port_buffer -net_name port_net
    incr added
  }
  puts "setup: $added input ports given a buffer of their own"
}

# Design repair with the test pins freed, because sign-off judges the slew
# of held nets too (45 scan enable pins at up to 0.46 ns against 0.32 ns)
# and the timer gives a held net no slew.
proc repair_design_freed {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
}

load_constraints [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
