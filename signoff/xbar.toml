include = ["signoff/xbar.limits.toml", "flow/bumps_centred.toml", "signoff/xbar_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/xbar/base/1_synth.v"
odb = "build/flow/results/asap7/xbar/base/6_final.odb"
gds = "build/flow/results/asap7/xbar/base/6_final.gds"

# Power
# The workload run gives full load. The idle and partial runs of the power ratio check select their
# bench run with -D power_test=idle or -D power_test=partial, each into its own folder.
[vars]
power_test = "workload"

[power]
workload = "test=$power_test"
# Measurement window: the workload run's 1,920 cycles of full load, clk cycles 126 to 2045 as the bench
# prints them ("Measuring throughput over cycles 126 to 2046"), from the rising edge that starts cycle 126
# to the one that ends cycle 2045. The bench's first rising edge is at half a period and sign-off runs clk
# at 1.066 ns, so the window is 125.5 x 1.066 ns to 2045.5 x 1.066 ns. The idle and partial runs take the
# same cycles: both release reset in cycle 25 and count macro edges from cycle 53 on, idle runs to cycle
# 2558 and the partial stream (1,247 flits from cycle 55, one every other cycle) to cycle 2549.
from_ns = 133.783
to_ns = 2180.503

# Faults of the double-error framing rule (interface, Double errors)
# Each undoes one part of the rule in rtl/xbar_input_port.sv, and the bench's double-error cases must fail.
[[fault]]
patch = "tests/faults/double_error_no_tail.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/double_error_keeps_packet.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_ends_on_tail_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/double_error_head_refused.patch"
fails = "bench"
