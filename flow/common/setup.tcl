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
  foreach lib [concat [env_list LIB_FILES] [env_list ADDITIONAL_LIBS]] {
    read_liberty $lib
  }
}

# Constraints are read before the clock tree, so port budgets count from the clock port.
proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [env_list DONT_USE_CELLS]
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc load_stage {database} {
  read_kit
  read_db $database
  read_constraints
  set_layers
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}
