# Cells, taps and slices over the core, after placement repair.
set target(utilization)   {0.30 0.80}
# No target: the outline follows from the slices, the channels and the
# spine, not from a starting utilization.
set target(start_utilization) ""
# 2:1 outline: width over height, and its tolerance.
set target(aspect)        {2.0 0.01}
# Every signal port, by pattern, on its edge; the first pattern that fits wins.
set target(pin_edges)     {upd0_* west upd1_* west arm_* east ntf_* east snp_* east rfq_* east rfd_* east * north}
# Slice pins face the horizontal spine.
set target(macro_pins)    spine
set target(macro_north)   ""
# Plain channels between the slices of a row, at most 12 um.
set target(channel)       {11.9 0.15}
set target(halo)          1.0
set target(scan_chains)   9
set target(top_layer)     M7
set target(supply_layer)  M9
