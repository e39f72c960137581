run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,note
slice-01,2026-12-20,pws_slice,synthesis,4,0,,,,11440.9,22836,"first synthesis, REFILL_DEPTH 8, 4700 registers, SLVT 7.6%; slack is the synthesis estimate; area includes the eight memories (8427 um2)"
slice-02,2026-12-20,pws_slice,placement,54.08,0,10.83,,,12302,26077,"placed at SS with scan flops, OCV and uncertainty, ideal clock; 56.6% of the core; SLVT 2.8%; floorplan and CI checks pass"
slice-03,2026-12-20,pws_slice,synthesis,8,0,,,,11752.2,24952,"values the language leaves open fixed at read time, so that the netlist proves equal to the RTL; 4996 registers; SLVT 4.0%"
slice-04,2026-12-20,pws_slice,placement,92.72,0,1.75,,,12495,27110,"RTL as of 15:22; synthesis 24010 cells, 4809 registers; 57.6% of the core; SLVT 2.0% placed; CI, floorplan and equivalence checks pass"
slice-05,2026-12-20,pws_slice,clock tree,27.63,0,10.05,,,12587,,"tree on M5: latency 205 to 210 ps, skew 4.8 ps at SS; memories clocked from the register tree; 544 hold buffers; early views written from this stage"
engine-01,2026-12-20,pws_engine,synthesis,-9,,,,,102597.0,23573,"6210 registers; slices as their early views (estimate); missed path u_slice_4/ntf_valid to u_slice_0/ntf_ready through the column logic"
engine-02,2026-12-20,pws_engine,placement,-191.38,-2141.30,-9.67,,,181784,,"estimate on early slice views; worst ends are slice scan_en pins under the flow's functional budget"
engine-03,2026-12-20,pws_engine,placement,-104.42,-682.71,-8428.56,,,,,"estimate on early slice views; scan_en and test_mode given eight core periods by a multicycle path, which broke hold into axi_clk flops"
engine-04,2026-12-20,pws_engine,placement,-80.17,-435.39,-10.48,,,181722,33569,"estimate on early slice views; scan_en and test_mode setup dropped in the flow; worst ends are slice ntf_ready, update_dist ready and host_if snp_wake"
slice-06,2026-12-20,pws_slice,placement,57.65,0,5.89,,,12504,27086,"RTL as of 15:35; synthesis 23911 cells, 4810 registers; 57.5% of the core; SLVT 1.3% placed; CI run of 78 s: CI, floorplan and both equivalence checks pass"
slice-07,2026-12-20,pws_slice,clock tree,38.67,0,10.11,,,12581,,"RTL as of 15:50; synthesis 24167 cells, 4813 registers; placed +69.79 ps; CI, floorplan and equivalence checks pass; views for the top written from this stage"
engine-05,2026-12-20,pws_engine,placement,67.14,0,-10.48,,,181794,34428,"RTL as of 15:50 and slice views of slice-07 (estimate); synthesis 23522 cells, 6210 registers; hold not repaired before the tree; SLVT 5.8%; floorplan check passes"
