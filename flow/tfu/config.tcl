# tfu layout settings and floorplan targets

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Synchronizer first stages and the core reset synchronizer stay off the chains.
set scan_excluded {u_core_reset.* *_sync.meta*}

# power grid
# M9 straps at the quarter points of each column, over the partitions
set quarter_strap_width 4.0
set quarter_strap_twins 0

# M9 pairs near the die's ends: the west pair's first strap starts this far
# from the west edge and the east pair's first strap this far from the east
# edge, with this spacing between the two straps of a pair.
set end_pair_west 6.0
set end_pair_east 16.5
set end_pair_spacing 2.0

# clock tree
# The core_clk trunk is placed by script on M6 and M7 from the south pin up
# the central channel and east and west along the spine. It splits like an
# H-tree, so that every column tap sees the same buffers and wire length.
# The tool builds the leaf trees below the taps, below the clock gates and
# for fabric_clk. Leaf wires are estimated as M5 rather than the platform's
# M2 figure (19 against 51 ohm/um).
set clock_wire_layer M5
set trunk_layers M6-M7
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 45
# Trunk buffers from each column point to its register tap, the tap
# included. Column 1 clocks both return ports, whose leaf tree is a level
# deeper than the others, so its chain is a buffer shorter.
set register_chain_buffers {2 1 2 2}

# timing repair after the tree, at SS and FF (ps)
set setup_margin 10
set hold_margin 5
set port_hold_margin 10

# Sign-off takes port budgets from its own reference register, which sat
# 24.5 ps later at SS than this flow's mean arrival on the first layout
# with the synchronous fabric reset, and l2_request_ready missed the request
# gate's enable by 2.1 ps there. The routed repair aims for this much.
set routed_setup_margin 25

# options of the layout tool's own repairs, which its hook sets
set repair_hold_options {}

# routing and fill
# Detailed routing goes ahead only from a global route without overflow
# whose repaired slack misses by no more than this (ps) at either corner.
set route_slack_limit 20
# routed ECO
# Nets rerouted on M2 and up where a sign-off run's DRC found an M1 patch
# of the router beside a V0 (V0.M1.AUX.3), which the router does not check.
# Run 29's whole run: a patch of _29056_ at (375.81, 90.31) um.
set eco_reroute_nets {_29056_}

# Loads moved by the routed ECO, each {instance pin net}. Repair put a pair
# of inverters between l2_request_ready's OR2 and the request gate's enable
# logic, whose clock comes early off its tap, and the path missed sign-off's
# setup by 2.1 ps after the routed repair could gain nothing on it. The AO21
# now takes the OR2's output itself.
set eco_moved_loads {_35143_ A1 _16788_}

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# floorplan targets held by scripts/check_floorplan.tcl
# The top has no utilization target of its own, since the partitions fill
# most of its core, so only an overfull core fails. The outline follows from
# the partitions, channels and spine, about 3.05:1.
set check_utilization_max 1.0
set check_outline_ratio {3.05 0.1}
set check_macro_orientations {
  tfu_bank {R0 MX}
}
set check_pin_edges {
  demand* left
  return* left
  l2_* right
  * bottom
}
set check_pin_layers {M4 M6 M7}
set check_max_routing_layer M7
set check_max_supply_layer M9
set check_scan_chains 59
set check_scan_max_length 1500

set check_channel_max 12.0
set check_monitor_offset 150.0
set check_monitor_size 15.0
set check_monitor_clearance 5.0

# channels, partition rows and the monitor keep-out
proc level_checks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tfu_bank"} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
  }

  # Bank b sits in column b % 4, the north row R0 and the south row MX.
  set wrong {}
  foreach entry $banks {
    lassign $entry index inst
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong "[$inst getName] [$inst getOrient], wanted $wanted"
    }
  }
  check partition_rows [expr {[llength $banks] == 8 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $banks] partitions, north R0, south MX"}]

  set widths {}
  foreach entry $banks {
    lassign $entry index inst
    if {$index % 4 == 3} continue
    foreach other $banks {
      if {[lindex $other 0] != $index + 1} continue
      lappend widths [microns [expr {[[[lindex $other 1] getBBox] xMin] - [[$inst getBBox] xMax]}]]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  check channels [expr {[llength $widths] == 6 && $widest <= $::check_channel_max && $narrowest > 0}] \
    [format "%d channels of %.3f to %.3f um, at most %.1f um" [llength $widths] $narrowest $widest $::check_channel_max]

  # The monitor site is centred on the spine's centre line, a fixed offset
  # east of the die's centre, with no cell within the clearance and no
  # routing below M5 over the site.
  set south_top 0
  set north_bottom [$die yMax]
  foreach entry $banks {
    set box [[lindex $entry 1] getBBox]
    if {[lindex $entry 0] < 4} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
  set x [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2 + $::check_monitor_offset}]
  set y [expr {[microns [expr {$south_top + $north_bottom}]] / 2}]
  set half [expr {$::check_monitor_size / 2}]
  set reach [expr {$half + $::check_monitor_clearance}]
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $x - $reach && [microns [$box xMin]] < $x + $reach &&
        [microns [$box yMax]] > $y - $reach && [microns [$box yMin]] < $y + $reach} {
      lappend near [$inst getName]
    }
  }
  check monitor_clearance [expr {[llength $near] == 0}] \
    [expr {[llength $near] ? "[llength $near] cells within [format %.1f $::check_monitor_clearance] um, such as [join [lrange $near 0 2] {, }]" \
      : [format "no cell within %.1f um of the site at (%.3f, %.3f)" $::check_monitor_clearance $x $y]}]

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $x - $half + 0.001 && [microns [$box xMax]] >= $x + $half - 0.001 &&
        [microns [$box yMin]] <= $y - $half + 0.001 && [microns [$box yMax]] >= $y + $half - 0.001} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  check monitor_routing [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no routing blockage over the site on [join $missing {, }]" : "routing blocked on M1 to M4 over the site"}]
}
