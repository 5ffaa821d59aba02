# tfu_bank layout settings, by stage

# routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# Floorplan. The data SRAM (84.0 um) sets the height, so the core is 312
# rows of 0.27 um (84.24 um). A margin of 0.81 um on every side holds the
# supply ring and gives a die of 85.86 um, and the 2:1 outline makes it
# 171.72 um wide, which is a core of 170.10 um or 3150 sites of 0.054 um.
set site asap7sc7p5t
set core_rows 312
set core_sites 3150
set core_margin 0.81

# macros, found by master, and the script that places them
set macro_placement [file dirname [info script]]/macros.tcl
set data_sram fakeram_256x128
set tag_sram fakeram7_64x28
set reuse_sram fakeram7_64x21

# The tag SRAMs sit against the core top, facing each other across a 20 um
# channel that holds the tag compare, because the data SRAMs' address and
# enable pins are at their top ends. The reuse SRAM abuts the east tag SRAM
# and faces east.
set tag_channel 20.0

# Rows stop this far from a macro, which leaves the pins room for vias.
set macro_halo_x 1.08
set macro_halo_y 0.54

# Taps every 25 um, so every cell is within 12.5 um of one.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins on the south edge, clear of the data SRAMs, west to east by interface
set pin_layers {M3 M5}
set pin_keepout 1.5
set pin_groups {
  return {return_valid return_ready return_data[*]}
  demand {demand0_valid demand0_data[*] demand1_valid demand1_data[*] demand_credit}
  prefetch {prefetch_valid prefetch_data[*] prefetch_credit}
  control {rst_n scan_en scan_in[*] scan_out[*] hit_reuse[*] invalidate record_tick idle event_*}
  miss {miss_valid miss_data[*] miss_credit}
  fill {fill_valid fill_entry[*] fill_data[*] fill_credit}
}
set middle_pin_group control
set clock_port core_clk

# power grid: M1 and M2 rails, M5 straps that are also the supply pins
set rail_width 0.018
set strap_width 0.12
set strap_pitch 4.32
set strap_offset 1.08
set ring_width 0.120
set ring_spacing 0.120
set ring_offset 0.216

# Over the tag and reuse SRAMs the straps are three times as dense, 1.44 um
# apart on each net. A strip of those SRAMs carries 0.4 to 0.7 mA and met
# only one to four straps of its net at 4.32 um, which dropped 5.6 mV in
# the vias and the strip against a limit of 4.2 mV.
set sram_strap_density 3

# scan
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] core_clk}
  {scan_in[4] scan_out[4] core_clk}
  {scan_in[5] scan_out[5] core_clk}
}
set scan_max_length 1500
# Synchronizer first stages stay off the chains; the bank has none.
set scan_excluded {}

# placement
set place_density 0.60

# floorplan targets held by scripts/check_floorplan.tcl
set check_utilization_max 0.54
set check_outline_ratio {2.0 0.02}
set check_macro_orientations {
  fakeram_256x128 {MY R0}
  fakeram7_64x28 {R0 MY}
  fakeram7_64x21 {R0 MY}
}
set check_pin_edges {
  * bottom
}
set check_pin_layers {M3 M5}
set check_max_routing_layer M5
set check_scan_chains 6
set check_scan_max_length 1500

# clock tree, on LVT buffers. Clock wires are estimated as M5, where the
# tree is routed, because the platform's default is the M2 figure (51 ohm/um
# against 19).
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_sink_slew 45

# Repair after the tree, at SS and FF (ps). The hold margin covers the 4 to
# 6 ps by which flat timing at the top reads hold inside a block worse.
set setup_margin 10
set hold_margin 5
set port_hold_margin 3

# Options of the layout tool's own repairs come from a hook of the make
# include, which may also set more.
set repair_setup_options {}
set repair_hold_options {}
set repair_routed_options {}
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# routing and fill, where setup may miss by up to 30 ps at global route
set global_route_adjustment 0.25
set route_setup_limit 30

# Each flavour has its own implant layer, so every row gap takes filler of
# the flavour of its neighbours.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# a derivative's settings over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
