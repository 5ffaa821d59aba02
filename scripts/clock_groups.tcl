# Clock arrival by leaf group, and hold misses by class, at one corner
#
# Sourced in a session that has one corner's libraries, the stage and its
# constraints loaded and parasitics estimated. clock_groups REPORT writes,
# for each clock tap (a clock_trunk_tap net at the top, the clock port in
# the bank) and each clock gate below it, the registers' count, clock cells
# above them and their early and late clock arrival. hold_classes REPORT
# writes the hold misses by the kind of path: scan hop within one group,
# across groups, from a port, into a macro and the rest.

# The group of a register clock pin: the first clock gate above it, else
# "ungated", with the tap above both and the clock cells between.
proc clock_group_of {pin} {
  set net [$pin getNet]
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $gate $depth]
    }
    set name [$net getName]
    if {[string match clock_trunk_tap_* $name] || [llength [$net getBTerms]] > 0} {
      return [list $name $gate $depth]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gate $depth]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set input $term
        }
      }
      if {$input eq "NULL"} {
        return [list "" $gate $depth]
      }
      set net [$input getNet]
    }
  }
  return [list "" $gate $depth]
}

proc clock_pin_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm clk]
      if {$pin eq "NULL"} {
        set pin [$inst findITerm core_clk]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lassign [clock_group_of $pin] tap gate depth
    if {[$master isBlock]} {
      set gate "macro [$master getName]"
    } elseif {$gate eq ""} {
      set gate ungated
    }
    dict lappend groups [list $tap $gate] [list [$inst getName]/[[$pin getMTerm] getName] $depth]
  }
  return $groups
}

proc clock_groups {report} {
  set file [open $report w]
  puts $file [format "%-22s %-44s %6s %7s %9s %9s %9s %9s" tap group regs cells early_min early_max late_min late_max]
  set all_early {}
  set all_late {}
  set groups [clock_pin_groups]
  foreach key [lsort [dict keys $groups]] {
    lassign $key tap gate
    set early {}
    set late {}
    set depths {}
    foreach entry [dict get $groups $key] {
      lassign $entry name depth
      set pin [get_pins $name]
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
      lappend depths $depth
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    set depths [lsort -integer -unique $depths]
    puts $file [format "%-22s %-44s %6d %7s %9.1f %9.1f %9.1f %9.1f" $tap $gate [llength $early] \
      [expr {[llength $depths] > 1 ? "[lindex $depths 0]-[lindex $depths end]" : $depths}] \
      [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
    if {![string match macro* $gate]} {
      lappend all_early {*}$early
      lappend all_late {*}$late
    }
  }
  set all_early [lsort -real $all_early]
  set all_late [lsort -real $all_late]
  puts $file [format "registers: %d, early %.1f..%.1f ps, late %.1f..%.1f ps" [llength $all_early] \
    [lindex $all_early 0] [lindex $all_early end] [lindex $all_late 0] [lindex $all_late end]]
  close $file
  puts "clock-groups: [llength $all_early] registers in [dict size $groups] groups, late [format %.1f..%.1f [lindex $all_late 0] [lindex $all_late end]] ps"
}

# Endpoints whose hold slack is under the margin, each once, by the kind of
# its worst path.
proc hold_classes {report {margin 0}} {
  set groups [clock_pin_groups]
  set group_of {}
  dict for {key entries} $groups {
    foreach entry $entries {
      dict set group_of [file dirname [lindex $entry 0]] $key
    }
  }
  set counts {}
  set worst {}
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set end_inst [file dirname $end_name]
    set start_inst [file dirname $start_name]
    if {[get_property $start is_port]} {
      set kind "from a port"
    } elseif {[get_property $end is_port]} {
      set kind "to a port"
    } elseif {[file tail $end_name] eq "SI"} {
      if {[dict exists $group_of $start_inst] && [dict exists $group_of $end_inst]
          && [dict get $group_of $start_inst] eq [dict get $group_of $end_inst]} {
        set kind "scan hop within one group"
      } elseif {[dict exists $group_of $start_inst] && [dict exists $group_of $end_inst]
          && [lindex [dict get $group_of $start_inst] 0] eq [lindex [dict get $group_of $end_inst] 0]} {
        set kind "scan hop across groups of one tap"
      } else {
        set kind "scan hop across taps"
      }
    } elseif {[dict exists $group_of $end_inst] && [string match macro* [lindex [dict get $group_of $end_inst] 1]]} {
      set kind "into a macro"
    } elseif {[dict exists $group_of $start_inst] && [string match macro* [lindex [dict get $group_of $start_inst] 1]]} {
      set kind "from a macro"
    } elseif {[dict exists $group_of $start_inst] && [dict exists $group_of $end_inst]
        && [dict get $group_of $start_inst] eq [dict get $group_of $end_inst]} {
      set kind "register to register, one group"
    } else {
      set kind "register to register, across groups"
    }
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  set file [open $report w]
  puts $file [format "%-40s %9s %10s" class endpoints worst_ps]
  set total 0
  foreach kind [lsort [dict keys $counts]] {
    puts $file [format "%-40s %9d %10.1f" $kind [dict get $counts $kind] [dict get $worst $kind]]
    incr total [dict get $counts $kind]
  }
  puts $file "hold slack under $margin ps: $total endpoints"
  close $file
  puts "hold-classes: $total endpoints under $margin ps: [join [lmap kind [lsort [dict keys $counts]] {format {%s %d} $kind [dict get $counts $kind]}] {, }]"
}
