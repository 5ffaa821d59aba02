# Reading a level's kit, design and constraints, shared by every stage

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list SC_LEF] [env_list ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  set corners [env_list CORNERS]
  if {[llength $corners] < 2} {
    foreach lib [concat [env_list LIB_FILES] [env_list ADDITIONAL_LIBS]] {
      read_liberty $lib
    }
    return
  }

  # The macros have a typical view only, so it serves every corner.
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [env_list ${corner}_LIB_FILES] [env_list ADDITIONAL_LIBS]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Before the tree, port budgets count from the clock port. Once it is
# built, they count from the registers' mean clock arrival, which the SDC
# finds from the wire estimates made here.
proc read_constraints {{tree_built 0}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set ::clock_tree_built $tree_built
  if {$tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::env(SDC_FILE)
  set_dont_use [env_list DONT_USE_CELLS]
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc load_stage {database {tree_built 0}} {
  read_kit
  read_db $database
  read_constraints $tree_built
  set_layers
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
