# Sestriere-XBAR sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000

[limits]
ir_drop_pct = 2.4                  # 3% of 0.7 V at 1.25 x full load, static drop is linear in current

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.0  # estimate per macro at full load

[timing]
max_delay_ns = 1.0                 # bound on the AHB to core crossing

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.06666                # 937.5 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 3.7495                 # 266.7 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Ports to the adjacent switches, west and east
[[timing.port]]
name = ["p0_*", "p1_*", "p2_*", "p3_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ports to the distant network interfaces, and the time base
[[timing.port]]
name = ["p4_*", "p5_*", "time_base"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite slave, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port, clocks included
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift, every port against the 100 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput, lowest output in the workload run, percent of one flit per cycle
[[goal]]
figure = "bench_port_throughput_pct"
min = 100

# Head latency without contention, rx pins to tx pins
[[goal]]
figure = "bench_head_latency_cycles"
max = 9

# Outline of release 1.1: 162 x 162 um die (26,244 um2) around a 157.68 x 157.68 um core, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 26245
