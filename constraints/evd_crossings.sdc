# Crossings between clk and ring_clk

# clk and ring_clk have no phase relation. Every path between them ends in the first stage of an evd_sync or in
# a register that a synchronized handshake enables, so each is bounded to one core period without clock latency,
# and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
