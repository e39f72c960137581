include = "signoff/pws_slice.limits.toml"
design = "designs/pws_slice.json"

[files]
synth = "build/pws_slice/results/asap7/pws_slice/base/1_2_yosys.v"
def = "build/pws_slice/results/asap7/pws_slice/base/6_final.def"
gds = "build/pws_slice/results/asap7/pws_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pws_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pws_slice.sdc"]

# slice port budgets, derived in doc/budget.rst
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ntf_valid", "rfq_valid"]
modes = ["func"]
output_ns = [0.0, 0.95]

[[timing.port]]
name = ["ntf_ready", "rfq_ready"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate of its own; test_mode stays in the partition's port list, which the top drives alike for every slice"

[[coverage.exclude]]
module = "slice_atomic"
text = ["next_value = add_forward ? result_value : stored_value;"]
reason = "this arm serves arms and refetches, and the intake forwards only updates and refill data, so its forwarded half is unreachable"
