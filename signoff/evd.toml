include = "signoff/evd.limits.toml"
design = "design.json"

# Release 3.0 draws at least 10% less than release 2.1's 54.3 mW on the workload
[[goal]]
figure = "power_mw"
max = 48.9

# The synthesized netlist carries the spare flops that the layout adds after global placement, so that
# equiv compares them register by register; their D is tied low and the flop on a gated branch holds its
# state while the gate is closed, which the check cannot decide against a netlist without them
[files]
synth = "build/flow/synth_spares.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

# Functional mode, with scan_en and test_mode held at 0
[[mode]]
name = "func"
sdc = ["constraints/evd_func.sdc"]

# Scan shift, with scan_en and test_mode held at 1 and every clock at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/evd_shift.sdc"]

# The design's bench with the count of the feedback buffers' reads, which reaches inside the design and so
# stays out of the netlist runs
[[extra_bench]]
top = "evd_tb"
files = ["tb/evd_tb_vectors.sv", "tb/evd_tb_reset_window.sv", "tb/evd_tb_source.sv",
         "tb/evd_tb_sink.sv", "tb/evd_tb_ring.sv", "tb/evd_tb_reads.sv",
         "tb/evd_tb.sv"]
defines = ["FEEDBACK_READS"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=iterations", "+test=directed", "+test=backpressure", "+test=core_reset",
            "+test=ring_reset", "+test=ring", "+test=random +seed=1", "+test=random +seed=2", "+test=saturation",
            "+test=clear", "+test=input_pause"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# The specification gives no functional budget for the resets and scan ports. Those on clk take the streams'
# budget, and those on ring_clk the ring's.
[[timing.port]]
name = ["rst_n", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]",
        "scan_in[14]", "scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
        "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]",
        "scan_out[14]", "scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_rst_n", "scan_in[16]"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Resets, each synchronized for assertion and release in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset passes its own evd_sync before any flop reads it, and test_mode holds the bypass off"

# Handshake edges between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_iter_handshake.request_q*", "u_ring.u_iter_handshake.acknowledge_q*",
        "u_ring.u_status_handshake.request_q*", "u_ring.u_status_handshake.acknowledge_q*"]
reason = "toggle requests and acknowledges, each through evd_sync"

# The core's reset state, which holds the ring's status snapshot in reset
[[crossing]]
scheme = "reset"
from = ["u_ring.core_alive_q*"]
reason = "registered on clk and passed to the ring only through u_core_alive_sync"

# Held handshake words
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_iter_handshake.held_q*", "u_ring.u_status_handshake.held_q*"]
reason = "each word is loaded only while no request is open and is captured under the synchronized request"

# The counter clear bit beside the iteration word
[[crossing]]
scheme = "qualified"
from = ["u_ring.held_clear_q*"]
reason = """held_clear_q is loaded with the iteration word's held bits and only then, and the core's clear_q takes it
only at a capture of the synchronized request"""
