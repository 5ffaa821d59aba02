# tfu_bank, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk

create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free, so that the layout repairs hold on the shift paths
# between neighbouring flops. Sign-off holds it in each mode.

# OCV, with 10% on the SRAMs because the kit gives them a typical view only

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port environment
#
# Every signal port meets a register in the top's column stop, which sits
# right below the pins. On the way in, the stop's scan flop (about 65 ps
# clock-to-output at SS), its BUFx4 driver into 5 fF (about 40 ps) and a few
# um of wire take about 110 ps. On the way out, the wire, an input buffer and
# the stop flop's setup take about 70 ps. Both sides add the 30 ps that sign-off
# allows a port register to sit away from the mean clock arrival, so 150 ps
# outside covers either direction and leaves the bank 937 - 28 - 150 = 759 ps.
# Hold at the stop's own registers is repaired in the top, so the minimum
# delays are 0.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clk]
set port_budget 150

# configuration and status
set_input_delay {*}$outside -max $port_budget [get_ports {hit_reuse[*] invalidate record_tick}]
set_input_delay {*}$outside -min 0 [get_ports {hit_reuse[*] invalidate record_tick}]
set_output_delay {*}$outside -max $port_budget [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# reset, synchronous here because it leaves a register in the column stop
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# demand slots
set_input_delay {*}$outside -max $port_budget [get_ports {demand0_* demand1_*}]
set_input_delay {*}$outside -min 0 [get_ports {demand0_* demand1_*}]
set_output_delay {*}$outside -max $port_budget [get_ports demand_credit]
set_output_delay {*}$outside -min 0 [get_ports demand_credit]

# prefetch slot
set_input_delay {*}$outside -max $port_budget [get_ports {prefetch_valid prefetch_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {prefetch_valid prefetch_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports prefetch_credit]
set_output_delay {*}$outside -min 0 [get_ports prefetch_credit]

# return
set_input_delay {*}$outside -max $port_budget [get_ports return_ready]
set_input_delay {*}$outside -min 0 [get_ports return_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {return_valid return_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {return_valid return_data[*]}]

# miss requests
set_input_delay {*}$outside -max $port_budget [get_ports miss_credit]
set_input_delay {*}$outside -min 0 [get_ports miss_credit]
set_output_delay {*}$outside -max $port_budget [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_data[*]}]

# fill beats
set_input_delay {*}$outside -max $port_budget [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_entry[*] fill_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# events
set_output_delay {*}$outside -max $port_budget [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# scan, timed at the functional clock while the enable is free
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
