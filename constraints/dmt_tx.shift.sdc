# CLOCKS
# The clock muxes put scan_clk on the main and ring trees, engines included.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the clock muxes pass scan_clk and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The resets are held released while shifting. With scan_en high no flop
# loads D, so the reset reaches no stored value.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
# The tester holds the functional clocks low while it shifts.
set_case_analysis 0 [get_ports {clk ring_clk}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {dac_a[*] dac_b[*] dac_sof[*] dac_valid}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# PORTS
# Functional pins keep a delay on the shift clock, 60% of its period outside.
set data_inputs [get_ports {bs_data[*] bs_valid bs_sof ring_in[*]}]
set data_outputs [get_ports {bs_ready dac_a[*] dac_b[*] dac_sof[*] dac_valid ring_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 6000 $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 6000 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs

# SCAN
# Chains leave the row's last engine in the east and run back to the west pins,
# about 450 um, which the 4 ns inside the block cover many times.
set_input_delay {*}[at_mean_arrival scan_clk] -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]
