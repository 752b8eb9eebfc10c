# EVD engine limits at the 1.1 GHz speed grade: the specification's, with the core clock at 909 ps

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_fanout = 32

# core clock at the 1.1 GHz speed grade, ring clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stream ports, west edge
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the abutting stream switch
[[timing.port]]
name = ["in_*", "out_*"]
load_ff = 3.0

# drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAM supply currents for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# M1 to M7 for signals, M8 and M9 for power from the top
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput at 16 iterations
[[goal]]
figure = "bench_cycles_per_solution"
max = 384

# outline frozen with the RTL: the die that 52% starting utilization gave at 1.6:1 (125.982 x 198.990 um)
[[goal]]
figure = "die_area_um2"
max = 25070
