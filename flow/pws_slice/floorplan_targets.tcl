# Cells, taps and memories over the core, after placement repair.
set target(utilization)   {0.50 0.62}
# The synthesized netlist with its memories over the core, at floorplan.
# The outline was set at 53% from the first synthesis and is frozen; the
# rebudgeted netlist (3,418 um2 of cells against the plan's 3,100) starts
# at 54.5%, so the window reaches two points above.
set target(start_utilization) {0.52 0.55}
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
