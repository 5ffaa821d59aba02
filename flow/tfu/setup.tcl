# Libraries, design and constraints of tfu for every stage

source [file dirname [info script]]/config.tcl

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
