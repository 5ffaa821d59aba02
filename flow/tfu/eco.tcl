# tfu routed ECO: loads moved to an equal net ahead of a slow branch, and
# nets rerouted off M1 where the deck found a fault that the router does not
# check

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The names come from config.tcl. A name that no longer exists means the
# layout has changed under the list, which must then be read again from a
# new sign-off run.
proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the routed top"
  }
  return $net
}

set nets {}
foreach name $eco_reroute_nets {
  lappend nets [eco_net $block $name]
}

# Each move takes an instance's input off its net onto a net with the same
# logic value, such as the input of a pair of inverters that repair put in
# for load, and both nets are routed again.
foreach {inst_name pin_name net_name} $eco_moved_loads {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name is not in the routed top"
  }
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set new [eco_net $block $net_name]
  $iterm disconnect
  $iterm connect $new
  lappend nets $old $new
  puts "eco: $inst_name/$pin_name moved from [$old getName] to $net_name"
}

# Empty lists pass the routed top through.
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental

  # M2 and up only, so that the router puts no M1 wire or patch beside the
  # cells' V0 cuts.
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer

  filler_placement $filler_cells
  set keepout [monitor_keepout]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  global_connect
  check_placement -verbose

  detailed_route -check_only -output_drc $reports/5_eco_drc.rpt
  set file [open $reports/5_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set wiring [check_wiring]
  puts "eco: [llength $nets] nets rerouted, $markers router markers, $wiring wiring faults"
  if {$markers > 0 || $wiring > 0} {
    error "eco: the rerouted top is not clean"
  }
} else {
  puts "eco: no nets listed, the routed top passes through"
}

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
