# CLOCKS
# The top's clock muxes put scan_clk on both clock ports in shift mode, so both
# chains and every register run on one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The resets are held released while shifting. With scan_en high no flop
# loads D, so the reset reaches no stored value.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# DRIVE AND LOAD
# The top drives every input through a buffer. The engine's views are written
# without driving cells, which the timing model would count into every arc, so
# the session that writes them sets views_session first.
if {![info exists ::views_session]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
# The SRAMs have typical views only, so they take 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# PORTS
# The shift clock is slow, and the functional budgets leave its hold margins
# alone: the same 60% outside the engine, here of 10 ns.
set data_inputs [get_ports {sym_start sym_skip sym_apply lnk_data[*] lnk_valid lnk_last ring_in[*]}]
set data_outputs [get_ports {lnk_ready smp_data[*] smp_sof tail_data[*] ring_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 6000 $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 20 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 6000 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs

# SCAN
set_input_delay {*}[at_mean_arrival scan_clk] -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]
