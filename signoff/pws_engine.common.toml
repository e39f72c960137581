related_clocks = [["core_clk", "axi_clk"]]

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain and used as a synchronous reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the slices' scan inputs, which the RTL ties low, join the top's chains there"

[[coverage.exclude]]
module = "eng_axi"
text = ["default: begin"]
reason = "the state register is only ever loaded with the five named states, so the default arm of the state case is unreachable"

[[coverage.exclude]]
module = "slice_atomic"
text = ["next_value = add_forward ? result_value : stored_value;"]
reason = "this arm serves arms and refetches, and the intake forwards only updates and refill data, so its forwarded half is unreachable"
