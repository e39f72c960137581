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

# request, func
[[timing.port]]
name = ["req_valid", "req_kind*", "req_addr*", "req_operand*", "req_cond*", "req_index*"]
modes = ["func"]
input_ns = [0.02, 0.86]

# request, shift
[[timing.port]]
name = ["req_valid", "req_kind*", "req_addr*", "req_operand*", "req_cond*", "req_index*"]
modes = ["shift"]
input_ns = [0.02, 4]

# request ready, func
[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [-0.01, 0.55]

# request ready, shift
[[timing.port]]
name = ["req_ready"]
modes = ["shift"]
output_ns = [-0.01, 4]

# snoop in, func
[[timing.port]]
name = ["snp_valid", "snp_addr*", "snp_id*"]
modes = ["func"]
input_ns = [0.015, 0.38]

# snoop in, shift
[[timing.port]]
name = ["snp_valid", "snp_addr*", "snp_id*"]
modes = ["shift"]
input_ns = [0.015, 4]

# snoop response, func
[[timing.port]]
name = ["snp_rsp_*"]
modes = ["func"]
output_ns = [-0.025, 0.68]

# snoop response, shift
[[timing.port]]
name = ["snp_rsp_*"]
modes = ["shift"]
output_ns = [-0.025, 4]

# refill request, func
[[timing.port]]
name = ["rfq_entry*", "rfq_addr*"]
modes = ["func"]
output_ns = [-0.025, 0.59]

# refill request, shift
[[timing.port]]
name = ["rfq_entry*", "rfq_addr*"]
modes = ["shift"]
output_ns = [-0.025, 4]

# refill data ready, func
[[timing.port]]
name = ["rfd_ready"]
modes = ["func"]
output_ns = [-0.025, 0.35]

# refill data ready, shift
[[timing.port]]
name = ["rfd_ready"]
modes = ["shift"]
output_ns = [-0.025, 4]

# refill data, func
[[timing.port]]
name = ["rfd_valid", "rfd_entry*", "rfd_data*"]
modes = ["func"]
input_ns = [0.02, 0.44]

# refill data, shift
[[timing.port]]
name = ["rfd_valid", "rfd_entry*", "rfd_data*"]
modes = ["shift"]
input_ns = [0.02, 4]

# notification, func
[[timing.port]]
name = ["ntf_index*", "ntf_status*", "ntf_value*"]
modes = ["func"]
output_ns = [-0.025, 0.52]

# notification, shift
[[timing.port]]
name = ["ntf_index*", "ntf_status*", "ntf_value*"]
modes = ["shift"]
output_ns = [-0.025, 4]

# configuration, func
[[timing.port]]
name = ["cfg_retry_limit*"]
modes = ["func"]
input_ns = [0.11, 0.75]

# configuration, shift
[[timing.port]]
name = ["cfg_retry_limit*"]
modes = ["shift"]
input_ns = [0.11, 4]

# status, func
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [-0.03, 0.32]

# status, shift
[[timing.port]]
name = ["stat_*"]
modes = ["shift"]
output_ns = [-0.03, 4]

# idle, func
[[timing.port]]
name = ["idle"]
modes = ["func"]
output_ns = [-0.005, 0.65]

# idle, shift
[[timing.port]]
name = ["idle"]
modes = ["shift"]
output_ns = [-0.005, 4]

# reset, func
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.04, 0.32]

# reset, shift
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.04, 4]

# test, func
[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func"]
input_ns = [0, 0.45]

# test, shift
[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["shift"]
input_ns = [0, 4]

# scan in, func
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.075, 0.8]

# scan in, shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.075, 5.19]

# scan out, func
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.05, 0.99]

# scan out, shift
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.05, 4.51]

# notification loop, func
[[timing.port]]
name = ["ntf_valid"]
modes = ["func"]
output_ns = [0.02, 0.99]

# notification loop, shift
[[timing.port]]
name = ["ntf_valid"]
modes = ["shift"]
output_ns = [0.02, 4]

# notification loop, func
[[timing.port]]
name = ["ntf_ready"]
modes = ["func"]
input_ns = [0.05, 0.67]

# notification loop, shift
[[timing.port]]
name = ["ntf_ready"]
modes = ["shift"]
input_ns = [0.05, 4]

# refill request loop, func
[[timing.port]]
name = ["rfq_valid"]
modes = ["func"]
output_ns = [-0.005, 0.98]

# refill request loop, shift
[[timing.port]]
name = ["rfq_valid"]
modes = ["shift"]
output_ns = [-0.005, 4]

# refill request loop, func
[[timing.port]]
name = ["rfq_ready"]
modes = ["func"]
input_ns = [0.035, 0.74]

# refill request loop, shift
[[timing.port]]
name = ["rfq_ready"]
modes = ["shift"]
input_ns = [0.035, 4]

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
