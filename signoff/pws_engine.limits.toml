kind = "block"
kit = "asap7"
cells = 28000                      # twice the 14,000-cell estimate for the top's own logic

[limits]
ir_drop_pct = 1.7                  # the top's share of 2.5%; each slice has 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, 415 MHz, divided by two from the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.4096
uncertainty_ns = [0.008, 0.036]

# core clock, 830 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.2048
uncertainty_ns = [0.008, 0.036]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# west edge, update ports
[[timing.port]]
name = ["upd0_*", "upd1_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# east edge, wait-arm and notification
[[timing.port]]
name = ["arm_*", "ntf_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# east edge, refill request and refill data
[[timing.port]]
name = ["rfq_*", "rfd_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

# east edge, snoop and snoop response
[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

# north edge, AXI4-Lite against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.205]
output_ns = [0.0, 1.205]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# sustained update rate, two updates a cycle
[[goal]]
figure = "bench_update_gups"
min = 1.66

# outline at RTL freeze: 2:1, two rows of four slices about a 50 um spine
[[goal]]
figure = "die_area_um2"
max = 255000
