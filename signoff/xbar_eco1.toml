include = ["signoff/xbar.limits.toml", "flow/bumps_centred.toml", "signoff/xbar_common.toml", "signoff/xbar_eco1_faults.toml"]
name = "xbar_eco1"
design = "build/eco1/src/design.json"
patience = 3

# The synthesized netlist is the patched RTL's, so that equiv and rtl compare against the new RTL.
[files]
synth = "build/eco1/flow/results/asap7/xbar/base/1_synth.v"
odb = "build/eco1/flow/results/asap7/xbar/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/xbar/base/6_final.gds"

# Frozen from release 1.1
[frozen]
start = "build/flow/results/asap7/xbar/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO changes the drop logic of the input ports and the ID value only, on release 1.1's placed and routed database"

# Power
[vars]
power_test = "workload"

[power]
workload = "test=$power_test"
# Same window as release 1.1: the patched bench keeps the workload, idle and partial runs cycle for cycle.
from_ns = 133.783
to_ns = 2180.503
