# Floorplan and scan target check of one placed level

set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# A check that stops with an error is a failure, never a pass.
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check $name 0 "could not run: $message"
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach name {CHECK_DEF CHECK_CONFIG TECH_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name is not given or names no file"
    exit 1
  }
}
source $::env(CHECK_CONFIG)
source [file join [file dirname [info script]] .. flow common scan.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# A DEF carries no core, and rows cut round macros shrink the one that is
# read back, so the core is taken as the box round the rows and the macros.
set core_box {}
proc widen {box x0 y0 x1 y1} {
  if {![llength $box]} {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $box a b c d
  list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_box [widen $core_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set core_box [widen $core_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $core_box core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * double($core_top - $core_bottom)}]

# utilization: standard cells, taps and macros over the core

guarded utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {$used / $core_area}]
  check utilization [expr {$utilization <= $check_utilization_max}] \
    [format "%.1f%% of the core, at most %.1f%%" [expr {100 * $utilization}] [expr {100 * $check_utilization_max}]]
}

# The lower bound holds for the routed partition, where utilization is
# measured, so a placed one is held to the upper bound alone.
if {[info exists check_utilization_min]} {
  guarded utilization_min {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      check utilization_min [expr {$utilization >= $check_utilization_min}] \
        [format "%.1f%% of the routed core, at least %.1f%%" [expr {100 * $utilization}] [expr {100 * $check_utilization_min}]]
    } else {
      puts "utilization_min: not judged, the layout is not routed"
    }
  }
}

# outline

guarded outline {
  lassign $check_outline_ratio ratio tolerance
  set measured [expr {[$die dx] / double([$die dy])}]
  check outline [expr {abs($measured - $ratio) <= $tolerance}] \
    [format "%.2f x %.2f um, ratio %.3f, target %.2f within %.2f" [microns [$die dx]] [microns [$die dy]] $measured $ratio $tolerance]
}

# macros: orientation, inside the die, no overlap

guarded macros {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set wrong {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set allowed {R0 MX MY R180}
    foreach {pattern orients} $check_macro_orientations {
      if {[string match $pattern $master]} {
        set allowed $orients
        break
      }
    }
    if {$orient ni $allowed || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] ($master) $orient [$inst getPlacementStatus], allowed $allowed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend wrong "[$inst getName] leaves the die"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend wrong "[$first getName] overlaps [$second getName]"
      }
    }
  }
  check macros [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros placed upright, inside the die, apart"}]
}

# pins by edge and layer

proc pin_edge {box die} {
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

guarded pins {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $check_max_routing_layer] getRoutingLevel]
  set wrong {}
  set counted 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set edge ""
    foreach {pattern wanted} $check_pin_edges {
      if {[string match $pattern $name]} {
        set edge $wanted
        break
      }
    }
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        incr counted
        set found [pin_edge $shape $die]
        set layer [[$shape getTechLayer] getName]
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$found ne $edge || $level > $top_level || ([info exists ::check_pin_layers] && $layer ni $::check_pin_layers)} {
          lappend wrong "$name on $found $layer"
        }
      }
    }
  }
  check pins [expr {$counted > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [join [lrange $wrong 0 4] {, }]" : "$counted pin shapes on their edges, up to $check_max_routing_layer"}]
}

# routing layers of the flow and of the supply
# Signals keep to the level's routing limit. The supply may reach higher,
# to check_max_supply_layer where the level sets one (M9 at the top, with
# its M8 and M9 mesh), else to the same limit.

guarded routing_layers {
  set detail "signal layers $min_routing_layer to $max_routing_layer, target up to $check_max_routing_layer"
  check routing_layers [expr {$max_routing_layer eq $check_max_routing_layer}] $detail
}

guarded supply_layers {
  set supply_limit $check_max_routing_layer
  if {[info exists ::check_max_supply_layer]} {
    set supply_limit $::check_max_supply_layer
  }
  set top_level [[[ord::get_db_tech] findLayer $supply_limit] getRoutingLevel]
  set above {}
  set highest 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set above [lsort -unique $above]
  check supply_layers [expr {$highest > 0 && [llength $above] == 0}] \
    [expr {[llength $above] ? "supply above $supply_limit: [join [lrange $above 0 3] {, }]" \
      : ($highest ? "supply wires up to M$highest, limit $supply_limit" : "no supply wires found")}]
}

# scan chains, traced from each scan input through buffers to the next SI
# pin. A chain that enters a partition at its scan_in[k] pin goes on from
# the partition's scan_out[k]. The partition's own flops are checked at its
# level, so they count neither in the length nor in the clocks here.

proc chain_loads {net} {
  set pins {}
  set ports {}
  set partitions {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # A chain's last flop may also drive a functional output, which is no
    # chain end.
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
        lappend ports [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[string match {scan_in\[*} [[$pin getMTerm] getName]]} {
          lappend partitions $pin
        }
        continue
      }
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend pins $pin
        continue
      }
      # Any cell of one input and one output passes the chain on. Repair
      # puts clock inverters (CKINVDC) on scan paths too.
      set inputs 0
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          incr inputs
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  list $pins $ports $partitions
}

guarded scan_chains {
  set chains 0
  set wrong {}
  set lengths {}
  set on_chain {}
  foreach port [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    if {![string match {scan_in*} $port]} {
      continue
    }
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
      lappend wrong "$port drives nothing"
      continue
    }
    incr chains
    set length 0
    set clocks {}
    set last ""
    set through {}
    while {1} {
      lassign [chain_loads $net] pins ports partitions
      if {[llength $pins] == 0 && [llength $partitions] == 0 && [llength $ports] == 1} {
        break
      }
      if {[llength $pins] == 0 && [llength $partitions] == 1} {
        set entry [lindex $partitions 0]
        set inst [$entry getInst]
        set key "[$inst getName]/[[$entry getMTerm] getName]"
        regsub {^scan_in} [[$entry getMTerm] getName] scan_out exit_name
        if {[dict exists $on_chain $key]} {
          lappend wrong "$port loops at $key"
          break
        }
        dict set on_chain $key 1
        lappend through $key
        set exit [$inst findITerm $exit_name]
        if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
          lappend wrong "$port ends in [$inst getName], whose $exit_name drives nothing"
          break
        }
        set last ""
        set net [$exit getNet]
        continue
      }
      if {[llength $pins] != 1 || [llength $partitions] != 0} {
        lappend wrong "$port breaks after $length flops ([llength $pins] SI pins, [llength $partitions] partition pins, [llength $ports] outputs)"
        break
      }
      set inst [[lindex $pins 0] getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend wrong "$port loops at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] 1
      incr length
      lappend clocks [scan_clock_root $inst]
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend wrong "$port ends at [$inst getName] with no output"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    set line "$port $length"
    if {[llength $clocks]} {
      append line " [join $clocks ,]"
    }
    if {[llength $through]} {
      append line " through [join $through ,]"
    }
    lappend lengths $line
    if {$length > $check_scan_max_length} {
      lappend wrong "$port holds $length flops"
    }
    if {$length == 0 && [llength $through] == 0} {
      lappend wrong "$port holds no flop and passes no partition"
    } elseif {$length > 0 && ([llength $clocks] != 1 || [lindex $clocks 0] eq "")} {
      lappend wrong "$port mixes clocks: $clocks"
    }
    if {[scan_excluded $last $scan_excluded]} {
      lappend wrong "$port ends on synchronizer stage $last"
    }
  }
  set off 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
      incr off
    }
  }
  if {$off} {
    lappend wrong "$off scan flops on no chain"
  }
  if {$chains != $check_scan_chains} {
    lappend wrong "$chains chains, expected $check_scan_chains"
  }
  check scan_chains [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$chains chains of at most $check_scan_max_length flops, one clock each: [join $lengths {; }]"}]
}

# checks of the level's own, such as channels and keep-outs at the top

if {[llength [info commands level_checks]]} {
  guarded level_checks {
    level_checks
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
