# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the reset synchronizers are in use and scan is off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# PORT BUDGETS
# Ports are timed from the mean clock arrival at the engine's registers, and
# the top gets 60% of the period (444 ps) outside the engine on every link and
# sample path. The longest wires at the top run from the splitter flops in
# the north strip to the north pins of a south-row engine, and from a
# north-row engine's south pins to the overlap-add flops in the south strip.
# Both are about 170 um on M6 and M7, and need this much at the slow corner.
#
#   top flop, clock to output                                      80 ps
#   170 um of wire with two repeaters                               95 ps
#   skew of the top's port flops against the engines' mean          60 ps
#   setup of the receiving flop and uncertainty                     45 ps
#   outside need                                                   280 ps
#
# The top keeps about 160 ps for detours and repair. Every engine port is
# registered at the edge, so the 296 ps inside hold a buffer and a flop. The
# ring and scan chain 8 run on the 5 ns ring clock with the same share, and
# the ring's longest hop (lo3's east edge to hi0's west edge) is about 520 um.
# Scan links between neighbouring engines cross one channel. Minimum input
# delays are the top flop's clock to output at the fast corner.

# LINK AND SCHEDULE
set link_inputs [get_ports {sym_start sym_skip sym_apply lnk_data[*] lnk_valid lnk_last}]
set_input_delay {*}[at_mean_arrival clk] -max 444 $link_inputs
set_input_delay {*}[at_mean_arrival clk] -min 20 $link_inputs
set_output_delay {*}[at_mean_arrival clk] -max 444 [get_ports lnk_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports lnk_ready]

# SAMPLES AND TAIL
set sample_outputs [get_ports {smp_data[*] smp_sof tail_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 444 $sample_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $sample_outputs

# SRAMS
# Paths into and out of the SRAMs are held 80 ps short of the period, because
# their views are typical only and the kit's cells are up to 1.5 times slower
# at the slow corner than at the typical one.
set table_rams [get_cells -hierarchical -filter "ref_name == fakeram_32x46"]
set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set sram_read_clocks [concat [get_pins -of_objects $table_rams -filter "name == clk"] [get_pins -of_objects $register_files -filter "name == rclk"]]
set sram_inputs [get_pins -of_objects [concat $table_rams $register_files] -filter "direction == input && !is_clock"]
# SRAM margin, read side: from the read clock to the registers that take the data.
set_max_delay 660.7 -from $sram_read_clocks
# SRAM margin, write side: address, data and enables from the main clock. The
# ring node's table writes keep the crossing bound below, which leaves clock
# latency out: with it, the top's longer ring tree ate the margin.
set_max_delay 660.7 -from [get_clocks clk] -to $sram_inputs

# CONFIGURATION RING
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 [get_ports {ring_in[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 20 [get_ports {ring_in[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 [get_ports {ring_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_out[*]}]

# SCAN
# Chains 0 to 7 are clocked by clk and chain 8 by ring_clk in this mode too, so
# the links between engines are routed for the functional clock.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk] -max 444 $main_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 20 $main_scan_in
set_output_delay {*}[at_mean_arrival clk] -max 444 $main_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $main_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 20 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the asynchronous clear
# of the reset synchronizers beside the west pins. The top bounds the whole
# path from its own pins to 740.7 ps, and the engine takes 200 ps of it: its
# synchronizers stand beside the pins, while the top's wires to the far
# column are about 590 um long. The bound ends at the clear pins: lnk_ready
# falls through a synchronizer's clear as the reset asserts, and that edge is
# timed by nothing but the top's wait.
set_max_delay 200 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers -async_pins]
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
