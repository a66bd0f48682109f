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

# ECO targets, from the patch plan
# The patch adds 311 cells (2,025 sites) and leaves 220 release cells dead (1,503 sites). Timing
# repair on the new paths may add up to 40 cells. Fill is a start cell too: about 1,010 fill cells
# (two sites each) give way to the new cells, and about 750 new ones fill the sites of the dead cells.
# Every release cell stays locked, and the nets to route are the 311 new nets, the cut nets that
# gain loads, the nets that lose the dead cells' loads and the rewired register inputs.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Power
[vars]
power_test = "workload"

[power]
workload = "test=$power_test"
# Same window as release 1.1: the patched bench keeps the workload, idle and partial runs cycle for cycle.
from_ns = 133.783
to_ns = 2180.503
