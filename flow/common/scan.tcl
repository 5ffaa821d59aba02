# Scan flops and chains by odb, for any level

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQN and DFFLQN have scan twins with the same drive and flavour (SDFH,
# SDFL). Any other flop has none, and stops the swap.
proc scan_twin {master} {
  if {[regsub {^DFF([HL])QNx([0-9]+)_} $master {SDF\1x\2_} twin]} {
    return $twin
  }
  return ""
}

proc scan_swap {args} {
  array set option {-enable scan_en -exclude {}}
  array set option $args
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $option(-enable)]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    if {[scan_excluded [$inst getName] $option(-exclude)]} {
      incr kept
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
        lappend pins [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops, $kept left off the chains"
  return $swapped
}

# The port whose clock reaches a flop, through buffers, inverters and clock gates.
proc scan_clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} {
      set inputs {}
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set pin [lindex $inputs 0]
    }
  }
  return ""
}

proc scan_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        return
      }
      set driver [$pin getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The first clock gate above a flop, or "" if its clock comes from the
# port through buffers only. Before the tree, a gated flop's clock pin sits
# on its gate's output.
proc scan_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A group's flops walked in 5 um bands, west to east and back, from the
# bottom up.
proc scan_walk {flops} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / 5.0)}]
    lappend banded [list $inst [expr {$band % 2 ? -$x : $x}] $band]
  }
  lmap flop [lsort -integer -index 2 [lsort -real -index 1 $banded]] {lindex $flop 0}
}

# Each clock's flops go into groups: one for each clock gate, and the
# ungated flops by the x bands that -regions gives (the top's column taps).
# The groups are walked one after the other, west to east by their centre,
# and the walk is cut into chains of equal length. So a chain hop joins two
# flops of one gate's tree, or of one tap's ungated leaves, except where the
# walk passes from one group to the next.
proc scan_order {flops count regions} {
  set groups {}
  foreach flop $flops {
    lassign $flop inst x y
    set gate [scan_clock_gate $inst]
    if {$gate eq ""} {
      set region 0
      foreach edge $regions {
        if {$x >= $edge} {
          incr region
        }
      }
      set gate "ungated $region"
    }
    dict lappend groups $gate $flop
  }
  set centred {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centred [list $gate [expr {$sum / [llength $members]}]]
  }
  set walk {}
  foreach entry [lsort -real -index 1 [lsort -index 0 $centred]] {
    lappend walk {*}[scan_walk [dict get $groups [lindex $entry 0]]]
  }
  set size [expr {int(ceil([llength $walk] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $walk [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  }
  puts "scan: [llength $walk] flops in [dict size $groups] clock groups, [llength $chains] chains"
  return $chains
}

proc scan_stitch {args} {
  array set option {-chains {} -max_length 1500 -exclude {} -report "" -regions {}}
  array set option $args
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # scan flops by clock
  set by_clock {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [scan_excluded [$inst getName] $option(-exclude)]} {
      continue
    }
    set clock [scan_clock_root $inst]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend by_clock $clock [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }

  set chains_of {}
  foreach chain $option(-chains) {
    dict lappend chains_of [lindex $chain 2] [lrange $chain 0 1]
  }
  set lines {}
  dict for {clock flops} $by_clock {
    if {![dict exists $chains_of $clock]} {
      error "scan: [llength $flops] flops on $clock have no chain"
    }
    set ports [dict get $chains_of $clock]
    foreach order [scan_order $flops [llength $ports] $option(-regions)] ends $ports {
      lassign $ends scan_in scan_out
      if {[llength $order] > $option(-max_length)} {
        error "scan: chain from $scan_in has [llength $order] flops, over $option(-max_length)"
      }
      set net [scan_port_net $scan_in]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $net
        }
      }
      set port [$block findBTerm $scan_out]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        scan_remove_dead $old
      }
      $port connect $net
      lappend lines [format "%-12s %-13s %-9s %5d  %s ... %s" $scan_in $scan_out $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  foreach line $lines {
    puts "scan: $line"
  }
  if {$option(-report) ne ""} {
    set file [open $option(-report) w]
    puts $file [join $lines \n]
    close $file
  }
}

# Buffers and inverters behind the scan enable port, and the largest fanout of any net in that tree.
proc scan_enable_tree {port} {
  set nets [list [scan_port_net $port]]
  set buffers 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        }
      }
      if {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr buffers
        lappend nets [lindex $outputs 0]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $buffers $widest]
}
