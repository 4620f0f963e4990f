# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass clk and ring_clk, and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the shift clock low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# DRIVE AND LOAD
# The DAC interface abuts the south edge, and every other port leaves the block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {dac_a[*] dac_b[*] dac_sof[*] dac_valid}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# BIT STREAM
# The encoder is one block away, and its flops and ours share 330 ps of wire.
set bit_stream [get_ports {bs_data[*] bs_valid bs_sof}]
set_input_delay {*}[at_mean_arrival clk] -max 330 $bit_stream
set_input_delay {*}[at_mean_arrival clk] -min 0 $bit_stream
set_output_delay {*}[at_mean_arrival clk] -max 330 [get_ports bs_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports bs_ready]

# DAC LANES
set dac_lanes [get_ports {dac_a[*] dac_b[*] dac_sof[*] dac_valid}]
set_output_delay {*}[at_mean_arrival clk] -max 260 $dac_lanes
set_output_delay {*}[at_mean_arrival clk] -min 0 $dac_lanes

# CONFIGURATION RING
set_input_delay {*}[at_mean_arrival ring_clk] -max 2500 [get_ports {ring_in[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 2500 [get_ports {ring_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_out[*]}]

# SCAN
# The scan pins carry delays in this mode too, so that the false paths below
# cut paths that are there. Chains 8 and 17 (the engine rows' ring chains)
# and 22 (the top's) run on ring_clk, and the others on clk.
set ring_chains {8 17 22}
set main_scan_in {}
set main_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend main_scan_in [get_ports "scan_in\[$chain\]"]
        lappend main_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}[at_mean_arrival clk] -max 444 $main_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $main_scan_in
set_output_delay {*}[at_mean_arrival clk] -max 444 $main_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $main_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_scan_in
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_scan_out
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_scan_out
# scan_en is low in this mode, so no flop loads from SI and scan_in reaches no
# stored value. The scan pins are timed in shift mode.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out is read by the tester in shift mode only.
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# rst_n and ring_rst_n are asynchronous. rst_n reaches the top's reset
# synchronizers within one main period. Inside an engine it takes up to 200 ps
# to the engine's own synchronizers, which the engine's constraints hold, so it
# reaches the engines' reset pins 200 ps sooner. The engine's views carry no
# arcs from these pins, and the bound at the pins is the top's whole share.
set engine_main_resets [get_pins -of_objects [get_cells -filter "ref_name == dmt_engine"] -filter "name == rst_n"]
set engine_ring_resets [get_pins -of_objects [get_cells -filter "ref_name == dmt_engine"] -filter "name == ring_rst_n"]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 540.7 -ignore_clock_latency -from [get_ports rst_n] -to $engine_main_resets
# ring_rst_n belongs to the 200 MHz ring domain, so it is held to the ring
# ports' 2.5 ns, 200 ps of it inside the engines. Its copies in the main domain
# pass synchronizers of their own, and the order in which they release across
# the engines does not matter, since each clears only its own toggle ends.
set_max_delay 2500 -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers -async_pins]
set_max_delay 2300 -ignore_clock_latency -from [get_ports ring_rst_n] -to $engine_ring_resets
# The main domain's receivers of ring toggles stay closed after a ring_rst_n
# shorter than a ring cycle only if its two copies at the top see the pulse
# less than a main period apart, so both are held to one main period, as
# rst_n's are. The tighter bound takes these pins over from the one above.
set ring_reset_copies [get_pins {u_clock_reset.u_ring_reset_sync.stage*/RESETN u_clock_reset.u_ring_reset_in_main.stage*/RESETN}]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_copies
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing passes a synchronizer or
# is qualified data held from request to acknowledge, so a bound of one main
# period keeps the bits of a word together.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The other direction, with the same bound.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
