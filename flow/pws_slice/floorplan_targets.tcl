# Cells, taps and memories over the core, after placement repair.
set target(utilization)   {0.50 0.62}
# The synthesized netlist with its memories over the core, at floorplan,
# within half a point of the 53% that set the frozen outline.
set target(start_utilization) {0.525 0.535}
# Near-square outline: width over height, and its tolerance.
set target(aspect)        {1.0 0.02}
# Every signal port, by pattern, on one edge.
set target(pin_edges)     {* south}
# Memory pins face the core's vertical centre line.
set target(macro_pins)    centre
# Memory columns flush with the north core edge, within this many um.
set target(macro_north)   0.5
# Channel between two memory columns of one side, and its tolerance.
set target(channel)       {12.0 0.2}
# Free margin round every memory, in um.
set target(halo)          1.0
set target(scan_chains)   4
set target(top_layer)     M6
set target(supply_layer)  M6
