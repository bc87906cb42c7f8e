# ulbf: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.8138

# Clocks, functional mode
[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0244]

[[timing.clock]]
name = "clk_trk"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.0488]

[[timing.clock]]
name = "clk_io"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.008, 0.0977]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clocks, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports, functional mode
[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 1.47]

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 1.63]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port, half the period of its own clock in each mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Power and IR drop at the slow corner, with the specification's macro powers
[power]
corner = "SS"
macro_mw.fakeram7_64x21 = 1.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 2.5

# Sustained throughput and the two fixed latencies, from the testbench
[[goal]]
figure = "bench_products_per_10_cycles"
min = 8.0

[[goal]]
figure = "bench_beam_latency_ns"
max = 81.4

[[goal]]
figure = "bench_update_latency_samples"
max = 64

# Outline from 54% utilization of the L-shaped core, set at RTL freeze from
# the frozen netlist with its tree and hold buffers (21,358 um2 of cells,
# taps and macros): a die of about 224.9 x 224.9 um.  The bounds allow the
# routed utilization to fall between about 54% and 55%.
[[goal]]
figure = "die_area_um2"
min = 49700
max = 50600
