include = "signoff/pws_engine.limits.toml"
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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
