# pcp: limits from the specification
kind = "block"
kit = "asap7"
cells = 177000                         # ceiling: twice the planned size, corrected to 88,400 at depth 2

[limits]
ir_drop_pct = 2.5                      # static drop on each rail

[routing]
top_layer = "M7"                       # M8 and M9 carry only the power grid

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 2.5
fakeregfile_32x46 = 1.2

# Clocks: core 1.1 GHz and AXI4-Lite 550 MHz in func, both 100 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports in func: link memory, enqueue and dequeue, AXI4-Lite, then the rest
[[timing.port]]
name = ["lmw*", "lmr*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["enq*", "deq*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ports in shift: scan data and every other port, at the tester's 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_enq_per_cycle"
min = 2.0

[[goal]]
figure = "bench_deq_per_cycle"
min = 2.0

# Outline fixed at RTL freeze: 52% utilization at 4:1, die 385.560 x 96.390 um
[[goal]]
figure = "die_area_um2"
max = 37164.2
