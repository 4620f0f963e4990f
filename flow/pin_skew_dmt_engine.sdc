# SHIFT PIN SKEW
# The parent delivers ring_clk up to 80 ps before or after clk in the shift
# mode (integration notes, Clocks and resets). The flow reads this range into
# the shift mode for repair only, so that every path between the two trees
# keeps that much more hold margin. Paths within one tree get it back as
# reconvergence credit. The sign-off takes no source latency on a port, so the
# committed constraints leave it out.
set_clock_latency -source -early -80 -clock [get_clocks scan_clk] [get_ports ring_clk]
set_clock_latency -source -late 80 -clock [get_clocks scan_clk] [get_ports ring_clk]
