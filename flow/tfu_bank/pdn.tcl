# tfu_bank power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# The data SRAMs stand on the full core height, so the straps over them
# meet no rail. A ring in the die margin, on M4 and M5, joins them to the
# rest of the grid, because no other layer of the grid can cross the SRAMs'
# edges.
add_pdn_ring -grid core -layers {M4 M5} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring

# denser straps over the tag and reuse SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tag_sram $reuse_sram]} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu) - $grid_left + $strap_width}]
  set right [expr {[[$inst getBBox] xMax] / double($dbu) - $grid_left - $strap_width}]
  for {set step 1} {$step < $sram_strap_density} {incr step} {
    set offset [expr {$strap_offset + $step * $strap_pitch / $sram_strap_density}]
    set first [expr {int(ceil(($left - $offset) / $strap_pitch))}]
    set last [expr {int(floor(($right - $offset - $strap_pitch / 2) / $strap_pitch))}]
    if {$last < $first} continue
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
      -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$offset + $first * $strap_pitch}] \
      -number_of_straps [expr {$last - $first + 1}] -extend_to_core_ring
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# The SRAMs' M4 supply strips join the M5 straps that cross them.
define_pdn_grid -macro -cells [list $data_sram $tag_sram $reuse_sram] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
  -voltage_domains CORE -name sram
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
