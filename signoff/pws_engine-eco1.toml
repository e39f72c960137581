include = ["signoff/pws_engine.limits.toml", "signoff/pws_engine.bumps.toml", "signoff/pws_engine.common.toml"]
design = "designs/pws_engine-eco1.json"
patience = 3

[files]
synth = "build/eco1/pws_engine/results/asap7/pws_engine/base/1_2_yosys.v"
def = "build/pws_engine/results/asap7/pws_engine/eco1/6_final.def"
gds = "build/pws_engine/results/asap7/pws_engine/eco1/6_final.gds"

# the ECO'd slice, whose passing run the levels check reads
[[macro]]
name = "pws_slice"
lef = "build/eco1/pws_slice/views/pws_slice.lef"
gds = "build/pws_slice/results/asap7/pws_slice/eco1/6_final.gds"
lib = { slow = "build/eco1/pws_slice/views/pws_slice_slow.lib", typical = "build/eco1/pws_slice/views/pws_slice_typical.lib", fast = "build/eco1/pws_slice/views/pws_slice_fast.lib" }
report = "build/signoff/pws_slice-eco1/report.json"

[frozen]
start = "build/pws_engine/results/asap7/pws_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_axi.request_wdata*"]
reason = "ECO 1 on release 1.2's routed top: gates added in free sites, no start cell moved; the 29 write data registers that synthesis of release 1.2 dropped are added as sinks of the AXI tree's leaves, and no clock cell changes"

# bounds from the estimate in runs/eco-1.rst, written before the first ECO run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each core scan chain leaves the top's tree for a slice's gated tree"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose low bit is 0"
