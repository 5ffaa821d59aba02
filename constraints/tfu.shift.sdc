# tfu, scan shift mode (ps and fF, as the kit's Liberty)
# Periods, uncertainties and budgets are the specification's limits
# (Bochnia-TFU design plan, "Clocking" and "Timing budgets").

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# shift held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk: every port but the registers and the last chain
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_in {}
set core_out {}
foreach pattern {demand* return* predictor* l2_* scan_en test_mode} {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend core_in [get_full_name $port]
    } else {
      lappend core_out [get_full_name $port]
    }
  }
}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max 2000 [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

# fabric_clk: registers and the last chain
set fabric_in [get_ports [list ahb_hsel ahb_haddr\[*\] ahb_htrans\[*\] ahb_hwrite ahb_hsize\[*\] ahb_hwdata\[*\] ahb_hready \
  fabric_rst_n "scan_in\[$fabric_chain\]"]]
set fabric_out [get_ports [list ahb_hreadyout ahb_hrdata\[*\] ahb_hresp "scan_out\[$fabric_chain\]"]]
set_input_delay {*}$fabric -max 2000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# clock crossings
# Chains never mix clocks, so in shift only functional crossings remain and
# the scan enable cuts them. They keep the functional bound, with hold
# dropped as between any asynchronous clocks.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core reset
# In test mode the core reset bypasses its synchronizer and reaches the
# flops directly, still asynchronous to either clock, so it keeps the same
# bound.
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs, visible only when the top is timed flat
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
