include = ["signoff/pws_engine.limits.toml", "signoff/pws_engine.bumps.toml"]
design = "designs/pws_engine.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pws_engine/results/asap7/pws_engine/base/1_2_yosys.v"
def = "build/pws_engine/results/asap7/pws_engine/base/6_final.def"
gds = "build/pws_engine/results/asap7/pws_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pws_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pws_engine.sdc"]

# scan ports, which only the layout connects
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "pws_slice"
lef = "build/pws_slice/views/pws_slice.lef"
gds = "build/pws_slice/results/asap7/pws_slice/base/6_final.gds"
lib = { slow = "build/pws_slice/views/pws_slice_slow.lib", typical = "build/pws_slice/views/pws_slice_typical.lib", fast = "build/pws_slice/views/pws_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain and used as a synchronous reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_slice_*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the slices' scan inputs, which the RTL ties low, join the top's chains there"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each core scan chain leaves the top's tree for a slice's gated tree"

[[coverage.exclude]]
module = "eng_axi"
text = ["default: begin"]
reason = "the state register is only ever loaded with the five named states, so the default arm of the state case is unreachable"

[[coverage.exclude]]
module = "slice_atomic"
text = ["next_value = add_forward ? result_value : stored_value;"]
reason = "this arm serves arms and refetches, and the intake forwards only updates and refill data, so its forwarded half is unreachable"
