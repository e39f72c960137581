include = ["signoff/pws_slice.limits.toml", "signoff/pws_slice.common.toml"]
design = "designs/pws_slice-eco1.json"

[files]
synth = "build/eco1/pws_slice/results/asap7/pws_slice/base/1_2_yosys.v"
def = "build/pws_slice/results/asap7/pws_slice/eco1/6_final.def"
gds = "build/pws_slice/results/asap7/pws_slice/eco1/6_final.gds"

[frozen]
start = "build/pws_slice/results/asap7/pws_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 on release 1.2's routed slice: gates added in free sites, no start cell moved"

# bounds from the estimate in runs/eco-1.rst, written before the first ECO run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
