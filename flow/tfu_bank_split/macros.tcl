# tfu_bank derivative SRAM placement

# Every SRAM stands against the core's north edge, so the band below them
# is logic from end to end and the whole south edge takes pins.

proc half_of {way half} {
  foreach name [macros_of $::data_sram] {
    if {[regexp "g_data.?\\\[$way.?\\\]\\.u_data_ram\\.u_$half\$" $name]} {
      return $name
    }
  }
  error "no $half half of data way $way among [macros_of $::data_sram]"
}

lassign [master_size $data_sram] data_width data_height
set data_y [expr {$core_top - $data_height}]

# bits 63:0 at the west end, bits 127:64 at the east end
place_macro -macro_name [half_of 0 low] -location [list $core_left $data_y] -orientation MY
place_macro -macro_name [half_of 1 low] -location [list [expr {$core_left + $data_width + $data_channel}] $data_y] -orientation R0
set east_inner_x [expr {$core_right - 2 * $data_width - $data_channel}]
place_macro -macro_name [half_of 0 high] -location [list $east_inner_x $data_y] -orientation MY
place_macro -macro_name [half_of 1 high] -location [list [expr {$core_right - $data_width}] $data_y] -orientation R0

# tag and reuse SRAMs against the core top, east of the west pair

lassign [macros_of $tag_sram] tag_west tag_east
lassign [master_size $tag_sram] tag_width tag_height
lassign [master_size $reuse_sram] reuse_width reuse_height
set tag_west_x [expr {$core_left + 2 * $data_width + $data_channel + $tag_offset}]
set tag_east_x [expr {$tag_west_x + $tag_width + $tag_channel}]
place_macro -macro_name $tag_west -location [list $tag_west_x [expr {$core_top - $tag_height}]] -orientation MY
place_macro -macro_name $tag_east -location [list $tag_east_x [expr {$core_top - $tag_height}]] -orientation R0
place_macro -macro_name [lindex [macros_of $reuse_sram] 0] \
  -location [list [expr {$tag_east_x + $tag_width}] [expr {$core_top - $reuse_height}]] -orientation MY

# pins along the whole south edge
set pin_span_left $core_left
set pin_span_right $core_right
