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
# The dead cells of the patch are removed, and fill gives way to the new cells and is placed again in
# the sites that the dead cells free. The list below is the output of make eco1-frozen-except.
except = [
  "FILLER_*", "_73372_", "_73373_", "_73375_", "_73376_", "_73379_", "_73380_", "_73381_",
  "_73383_", "_73384_", "_73385_", "_73386_", "_73387_", "_73388_", "_73389_", "_73390_",
  "_73391_", "_74194_", "_74198_", "_74199_", "_74200_", "_74201_", "_74202_", "_74203_",
  "_74204_", "_74205_", "_74206_", "_74207_", "_74208_", "_74209_", "_74210_", "_74211_",
  "_74212_", "_75559_", "_75560_", "_75561_", "_75562_", "_75563_", "_75564_", "_75565_",
  "_75566_", "_75567_", "_75568_", "_75570_", "_75571_", "_75572_", "_75573_", "_75574_",
  "_75575_", "_75577_", "_76585_", "_76586_", "_76587_", "_76588_", "_76589_", "_76590_",
  "_76591_", "_76592_", "_76593_", "_76594_", "_76595_", "_76596_", "_76597_", "_76598_",
  "_76599_", "_76600_", "_76601_", "_76602_", "_76603_", "_76604_", "_76605_", "_76606_",
  "_76607_", "_76608_", "_76609_", "_76610_", "_76669_", "_76670_", "_76671_", "_76672_",
  "_76673_", "_76674_", "_76675_", "_76676_", "_76677_", "_76678_", "_76679_", "_76681_",
  "_76682_", "_76683_", "_76684_", "_76685_", "_76686_", "_76687_", "_77473_", "_77475_",
  "_77476_", "_77477_", "_77478_", "_77479_", "_77480_", "_77481_", "_77482_", "_77483_",
  "_77484_", "_77485_", "_77486_", "_77487_", "_77488_", "_77489_", "_77490_", "_77491_",
  "_77492_", "_77493_", "_77494_", "_77495_", "_79068_", "_79069_", "_79070_", "_79071_",
  "_79072_", "_79073_", "_79074_", "_79075_", "_79076_", "_79077_", "_79078_", "_79079_",
  "_79080_", "_79081_", "_79082_", "_79083_", "_79084_", "_79246_", "_79247_", "_79248_",
  "_79249_", "_79250_", "_79251_", "_79252_", "_79409_", "_79410_", "_79411_", "_79412_",
  "_79413_", "_79414_", "_79415_", "_79416_", "_79418_", "_79647_", "_79648_", "_80677_",
  "_80678_", "_80812_", "_80851_", "_81096_", "_81097_", "_82292_", "_82293_", "_82294_",
  "_82762_", "_82899_", "_82900_", "_82901_", "_82902_", "_82903_", "_82904_", "_82905_",
  "_82906_", "_82907_", "_83902_", "_83956_", "_83973_", "_84441_", "_84442_", "_84443_",
  "_84444_", "_84445_", "_84446_", "_84447_", "_84448_", "_84449_", "_84956_", "_85048_",
  "_85072_", "_85073_", "_85545_", "_85546_", "_85548_", "_85549_", "_85550_", "_85551_",
  "_85552_", "_85553_", "_85554_", "_85555_", "_85556_", "_85569_", "_85570_", "place3373",
  "place3376", "place3393", "place3399", "place3424", "place3430", "place3454", "place3466", "place3472",
  "place3489", "place3585", "place3599", "place3616", "place3620", "place3622", "place3624", "place3630",
  "place3646", "place3650", "place3651", "place3653", "place3665",
]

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
