# tfu_bank SRAM placement

# data SRAMs, flush with the core's bottom and its short ends

lassign [macros_of $data_sram] data_west data_east
if {$data_east eq ""} {
  error "expected two $data_sram instances, found [macros_of $data_sram]"
}
lassign [master_size $data_sram] data_width data_height
place_macro -macro_name $data_west -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $data_east -location [list [expr {$core_right - $data_width}] $core_bottom] -orientation R0

# tag and reuse SRAMs against the core top

lassign [macros_of $tag_sram] tag_west tag_east
lassign [master_size $tag_sram] tag_width tag_height
lassign [master_size $reuse_sram] reuse_width reuse_height
set tag_west_x [expr {$core_middle - $tag_channel / 2 - $tag_width}]
set tag_east_x [expr {$core_middle + $tag_channel / 2}]
place_macro -macro_name $tag_west -location [list $tag_west_x [expr {$core_top - $tag_height}]] -orientation MY
place_macro -macro_name $tag_east -location [list $tag_east_x [expr {$core_top - $tag_height}]] -orientation R0
place_macro -macro_name [lindex [macros_of $reuse_sram] 0] \
  -location [list [expr {$tag_east_x + $tag_width}] [expr {$core_top - $reuse_height}]] -orientation MY

# pins between the data SRAMs
set pin_span_left [expr {$core_left + $data_width}]
set pin_span_right [expr {$core_right - $data_width}]
