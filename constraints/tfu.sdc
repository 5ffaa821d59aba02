# tfu, functional mode (ps and fF, as the kit's Liberty)
# Periods, uncertainties, budgets and bounds are the specification's limits
# (Bochnia-TFU design plan, "Clocking" and "Timing budgets").

# clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test pins
# The functional mode holds the scan enable and the test mode low, as the
# SoC does outside test. Left free, scan_en was timed against the bank's
# own 470 ps scan enable setup within one core period (-1.2 ns at SS).
# Shift is timed in its own mode, and the scan inputs' hold checks, which
# shift needs, stay timed here too.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk: demand ports
set demand_in [get_ports {demand0_valid demand0_data[*] demand1_valid demand1_data[*]}]
set demand_out [get_ports {demand0_ready demand1_ready}]
set_input_delay {*}$core -max 375 $demand_in
set_input_delay {*}$core -min 0 $demand_in
set_output_delay {*}$core -max 375 $demand_out
set_output_delay {*}$core -min 0 $demand_out

# core_clk: return ports
set return_in [get_ports {return0_ready return1_ready}]
set return_out [get_ports {return0_valid return0_data[*] return0_tag[*] return1_valid return1_data[*] return1_tag[*]}]
set_input_delay {*}$core -max 375 $return_in
set_input_delay {*}$core -min 0 $return_in
set_output_delay {*}$core -max 375 $return_out
set_output_delay {*}$core -min 0 $return_out

# core_clk: predictor
set predictor_in [get_ports {predictor_valid predictor_data[*]}]
set predictor_out [get_ports predictor_ready]
set_input_delay {*}$core -max 470 $predictor_in
set_input_delay {*}$core -min 0 $predictor_in
set_output_delay {*}$core -max 470 $predictor_out
set_output_delay {*}$core -min 0 $predictor_out

# core_clk: L2 miss request
set request_in [get_ports l2_request_ready]
set request_out [get_ports {l2_request_valid l2_request_data[*]}]
set_input_delay {*}$core -max 515 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 515 $request_out
set_output_delay {*}$core -min 0 $request_out

# core_clk: L2 fill
set fill_in [get_ports {l2_fill_valid l2_fill_data[*] l2_fill_id[*]}]
set fill_out [get_ports l2_fill_ready]
set_input_delay {*}$core -max 515 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 515 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# core_clk: test pins
# The last chain holds the fabric_clk flops and is constrained with the
# registers.
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set test_in {scan_en test_mode}
set test_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend test_in "scan_in\[$chain\]"
  lappend test_out "scan_out\[$chain\]"
}
set test_in [get_ports $test_in]
set test_out [get_ports $test_out]
set_input_delay {*}$core -max 375 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 375 $test_out
set_output_delay {*}$core -min 0 $test_out

# Scan outputs carry the chain ends' functional values in this mode, and the
# SoC samples them only in scan shift, where the shift constraints time them.
# A chain ends wherever its last flop was placed, which may be 400 um from
# the pins.
set_false_path -to [get_ports {scan_out[*]}]

# fabric_clk: AHB-Lite registers
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# fabric_clk: bus reset
# The register block takes fabric_rst_n as a synchronous reset with no
# synchronizer, so the SoC's release must reach every register it resets
# within the bus budget. Assertion may come at any time and is held for at
# least four cycles, which covers a register that samples it metastable.
set_input_delay {*}$fabric -max 1250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# fabric_clk: last scan chain
set_input_delay {*}$fabric -max 375 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 375 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# clock crossings
# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer with its data held until the synchronized request, so we bound
# the delay to one core period to keep the held data ahead of that request,
# and drop hold, which has no meaning between unrelated edges.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core reset
# core_rst_n asserts asynchronously and is released by its own synchronizer,
# so it carries no budget of a clock. We bound it to one core period instead
# and drop hold for the same reason as above.
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and take 10%. At this level they sit
# inside the partitions and appear only when the top is timed flat.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
