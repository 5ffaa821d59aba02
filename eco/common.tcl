# Steps of the kit-update ECO shared by both levels

# The frozen procs read setRC.tcl and the extraction rules from PLATFORM_DIR,
# so the session stops unless those are the updated kit's.
proc eco_check_kit {} {
  foreach {name updated} [list setRC.tcl $::env(ECO_SET_RC) rcx_patterns.rules $::env(ECO_RCX_RULES)] {
    set read [open $::env(PLATFORM_DIR)/$name]
    set given [open $updated]
    set same [expr {[read $read] eq [read $given]}]
    close $read
    close $given
    if {!$same} {
      error "eco: $::env(PLATFORM_DIR)/$name is not the updated kit's $updated"
    }
  }
}

# banned cells, one a line after the header
proc eco_banned_cells {} {
  set file [open $::env(ECO_BANNED)]
  set cells {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+_ASAP7_75t_\S+)\s} $line -> cell]} {
      lappend cells $cell
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "eco: no banned cell read from $::env(ECO_BANNED)"
  }
  return $cells
}

proc eco_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Name parts of a kit cell: function stem, drive as a number, drive
# suffix and flavour (NAND2xp33_ASAP7_75t_R is NAND2 0.33 {} R).
proc eco_cell_parts {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(?:p([0-9]+))?([a-z]*)_ASAP7_75t_(L|R|SL)$} $name \
      -> stem point whole fraction suffix flavour]} {
    return {}
  }
  set drive [expr {$point eq "p" ? "0.$whole" : ($fraction eq "" ? $whole : "$whole.$fraction")}]
  list $stem [expr {double($drive)}] $suffix $flavour
}

# The allowed cell for a banned one: an LVT twin of the same size for a
# sequential cell, else the next larger drive of the same function and
# flavour. Empty if the kit has none.
proc eco_replacement {master avoid} {
  lassign [eco_cell_parts [$master getName]] stem drive suffix flavour
  if {$stem eq ""} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[eco_matches $name $avoid]} continue
      lassign [eco_cell_parts $name] other_stem other_drive other_suffix other_flavour
      if {$other_stem ne $stem || $other_suffix ne $suffix} continue
      if {[$master isSequential]} {
        if {$other_flavour eq "L" && $other_drive == $drive} {
          return $name
        }
      } elseif {$other_flavour eq $flavour && $other_drive > $drive && $other_drive < $best_drive} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Each banned instance goes to its replacement, found by query. Returns
# the count.
proc eco_swap_banned {banned avoid} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $banned [$master getName]] < 0} continue
    set cell [eco_replacement $master $avoid]
    if {$cell eq "" || ![replace_cell [$inst getName] [get_lib_cells */$cell]]} {
      error "eco: no allowed cell of the function of [$master getName] for [$inst getName]"
    }
    puts "eco: [$inst getName] [$master getName] -> $cell"
    incr swapped
  }
  return $swapped
}

proc eco_banned_count {banned} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}

# Every instance with its cell, place and signal nets, before the edits
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$pin getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $snapshot
}

# Instances that are new, resized, moved or rewired since the snapshot
proc eco_changed {snapshot} {
  set changed {}
  set now [eco_snapshot]
  dict for {name state} $now {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# The unchanged placed cells are LOCKED for the legalizer and PLACED again
# after it, so only new and resized cells move.
proc eco_legalize {snapshot} {
  set block [ord::get_db_block]
  set changed [eco_changed $snapshot]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] cells legalized, [llength $locked] held"
}

# Wires of every net on a changed or removed instance go, so that the
# router lays them again. Returns the nets' names.
proc eco_unroute_touched {snapshot} {
  set block [ord::get_db_block]
  set now [eco_snapshot]
  set names {}
  dict for {name state} $snapshot {
    if {[dict exists $now $name] && [dict get $now $name] eq $state} continue
    foreach {pin net} [lindex $state 3] {
      dict set names $net 1
    }
  }
  dict for {name state} $now {
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $state} continue
    foreach {pin net} [lindex $state 3] {
      dict set names $net 1
    }
  }
  set touched {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Added, removed and resized cells against the snapshot, and the SLVT
# share of the standard cells (taps and fill aside)
proc eco_cell_changes {snapshot} {
  set added 0
  set resized 0
  set cells 0
  set slvt 0
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set now $name 1
    if {![dict exists $snapshot $name]} {
      incr added
    } elseif {[lindex [dict get $snapshot $name] 0] ne [$master getName]} {
      incr resized
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set removed 0
  foreach name [dict keys $snapshot] {
    if {[string match FILLER_* $name]} continue
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  list cells_added $added cells_removed $removed cells_resized $resized \
    slvt_share [format %.3f [expr {double($slvt) / $cells}]]
}

# router markers in a report, and wiring faults
proc eco_route_faults {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  list drc_markers $markers wiring_faults [check_wiring]
}

# Parasitics from the updated rules, one SPEF read for each corner
proc eco_extract {spef} {
  extract_parasitics
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
