# Sestriere-XBAR sign-off entries shared by the release and its ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register file macro
# The model has the LEF's pins, because the kit's has other ports and ORs its writes. The Liberty is
# the kit's view without internal power (make views), because power.macro_mw already counts 3 mW a macro.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

# AHB bridge crossings
# rst_n and ahb_hresetn are synchronous to their own clocks and timed by input delays, and no register of the
# other domain reads either of them, so the resets need no entry.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_phase_q*", "u_ahb_bridge.acknowledge_phase_q*"]
reason = "request and acknowledge phases of the toggle handshake, each through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["irq_level*"]
reason = "registered fault summary of the register file, which ahb_irq follows while the bus is quiet"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.core_reset_q*"]
reason = "core-in-reset flag, registered in clk and held for two cycles after the reset ends"

# Synthesis names the held request registers after the access_* wires that they drive at the top.
[[crossing]]
scheme = "qualified"
from = ["access_addr*", "access_write*", "access_wdata*"]
reason = "held by the hclk side while the phases differ, and used in clk only while the synchronised request phase differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.response_rdata_q*", "u_ahb_bridge.response_error_q*"]
reason = "loaded in clk only together with the acknowledge, and sampled in hclk once the synchronised acknowledge equals the request phase"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains on the placed database, after synthesis"

# Structure
# The link and bus widths are the interface's, fixed for every VC count, so at NUM_VC = 3 the VC tag's
# top bit is never set.
[[allow]]
what = "constant_output"
names = ["p0_tx_vc[2]", "p1_tx_vc[2]", "p2_tx_vc[2]", "p3_tx_vc[2]", "p4_tx_vc[2]", "p5_tx_vc[2]"]
reason = "the 3-bit VC tag carries VCs 0 to 2 at NUM_VC = 3, so its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and the slave treats NONSEQ and SEQ alike"

# Floorplan and clock tree targets
[[goal]]
figure = "utilisation_pct"
min = 50
max = 52

[[goal]]
figure = "aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.2

[[goal]]
figure = "clock_latency_ns"
max = 0.35

[[goal]]
figure = "port_skew_ns"
max = 0.03

# Clock network power at full load, 25% below release 1.0's 11.094 mW in the same measurement window
[[goal]]
figure = "clock_power_mw"
max = 8.32

# Coverage exceptions
[[coverage.exclude]]
module = "xbar_switch_allocator"
text = ["if (vc_class(NUM_VC, a) != vc_class(NUM_VC, b)) begin"]
reason = "at NUM_VC = 3 every VC of an input has a class of its own, so the comparison of two VCs of one class is never taken"
