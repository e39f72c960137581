kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate for one slice

[limits]
ir_drop_pct = 0.8                  # the slice's share of 2.5%; the top has 1.7%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# core clock, 830 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.2048
uncertainty_ns = [0.008, 0.036]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# outline at RTL freeze: 148.5 um square, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22100
