include = ["signoff/pws_engine.limits.toml", "signoff/pws_engine.bumps.toml", "signoff/pws_engine.common.toml"]
design = "designs/pws_engine.json"
patience = 3

[files]
synth = "build/pws_engine/results/asap7/pws_engine/base/1_2_yosys.v"
def = "build/pws_engine/results/asap7/pws_engine/base/6_final.def"
gds = "build/pws_engine/results/asap7/pws_engine/base/6_final.gds"

[[macro]]
name = "pws_slice"
lef = "build/pws_slice/views/pws_slice.lef"
gds = "build/pws_slice/results/asap7/pws_slice/base/6_final.gds"
lib = { slow = "build/pws_slice/views/pws_slice_slow.lib", typical = "build/pws_slice/views/pws_slice_typical.lib", fast = "build/pws_slice/views/pws_slice_fast.lib" }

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
