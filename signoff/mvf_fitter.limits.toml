kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9 above them

[power]
corner = "SS"                       # the specification's corner, 0.63 V, 100 C
macro_mw.fakeram7_256x34 = 3.0      # 3 mW for each SRAM
macro_mw.fakeram7_256x32 = 3.0

[timing]
max_delay_ns = 1.176                # one clk_core period bounds each crossing and asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                   # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 4.0                     # 250 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0                    # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_rx"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# PORTS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.8]               # track input delay on clk_rx
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]               # 40% of the tester's period on every port
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_event_cycles"       # FIGURE event_cycles of the workload run
max = 1530                          # one event every 1.8 us

[[goal]]
figure = "bench_max_turnaround_cycles"   # FIGURE turnaround_cycles, largest over the runs
max = 48

# OUTLINE
[[goal]]
figure = "die_area_um2"             # bounding box of the L: 319.95 x 213.30 um for 50% utilization over the L
max = 68250
