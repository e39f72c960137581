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
slice-08,2026-12-20,pws_slice,global route,38.67,0,10.11,39178 (stopped),,12581,,"PLACE_DENSITY 0.62; cells packed into the core's centre and global routing stopped on congestion (GRT-0232) after repair"
slice-09,2026-12-20,pws_slice,GDS,68.47,0,13.67,0,4,,,"PLACE_DENSITY 0.45; 4 M4 spacing markers where tag and data memories abut; 37 pins over the slew limit (to 687 ps) after extraction, unrepaired"
slice-10,2026-12-20,pws_slice,GDS,20.68,0,10.18,0,0,12884,31205,"two M4 tracks between tag and data memories; repair on extracted parasitics after detailed routing; figures from the final SPEF read at each corner"
slice-11,2026-12-20,pws_slice,GDS,24.07,0,11.89,0,0,12879,33329,"budgets of 950 ps on ntf_valid and rfq_valid and 800 ps on ntf_ready and rfq_ready; synthesis 23918 cells; tree 215 to 220 ps; global route -4.8 ps before detailed routing; views for the top from this run"
engine-06,2026-12-20,pws_engine,clock tree,-318.14,,10.09,,,,,"slice views of slice-10; u_slice_1/ntf_valid to u_slice_1/ntf_ready through the column arbiter, and rfq_ready alike; led to the slice rebudget of slice-11; axi_clk tree delayed by 14 buffers to the core tree's registers"
engine-07,2026-12-20,pws_engine,placement,-569.64,,,,,,,"column logic held to the spine under its slices by inclusive regions; the cells piled at the region edges; regions dropped"
engine-08,2026-12-20,pws_engine,global route,,,,1046280 (stopped),,,,"spine 50 um, PLACE_DENSITY 0.25; overflow at the middle of the spine, not converging; stopped"
engine-09,2026-12-20,pws_engine,global route,39.59,,10.50,116856 (GRT-0116),,,,"spine 91 um (die 794.88 x 397.44); tree 351 to 553 ps with the slices' insertion; 4% of the die over what detailed routing can fill, 157% at the middle channel's mouth"
engine-10,2026-12-20,pws_engine,global route,3.15,,10.32,(GRT-0116),,,,"PLACE_DENSITY 0.12; cells spread along the spine, but 6% of the die over, 196% at the middle channel's mouth"
engine-11,2026-12-20,pws_engine,global route,-172.88,-507.4,10.09,"4.2% of the die over, 168% at (403.6, 244.0)",175348 (first iteration),,,"spine 91 um, PLACE_DENSITY 0.25, slice views of slice-11; tree stage +39.59 ps; global routing goes on with its congestion; detailed routing stopped after its first iteration with nets unrouted; no GDS"
engine-12,2026-12-20,pws_engine,global route,-84.86,,10.13,"4% of the die over, 336% at (403.6, 244.0)",,,,"north-edge ports moved over the west end strip; the hot spot stayed at the middle channel's mouth, and scan_out and update-port paths grew longer; reverted"
engine-13,2026-12-20,pws_engine,detailed route,52.87,0,6.59,"2.7% of the die over at global route, 142% at (436.6, 244.0)",41,184473,,"slices placed by the RTL's columns (column n holds u_slice_n and u_slice_n+4); spine 91 um; placed +93.8 ps; horizontal overflow at global route halved against engine-11 (M2 16405, M4 19663, M6 20367); routed with 41 router markers and 44 connections open after four repair rounds, each taken back; 114 pins over slew or capacitance limits; slack from the flow's extraction"
engine-14,2026-12-20,pws_engine,global route,,,,"18.3% of the die over, 1102% at (362.5, 150.5)",,,,"as engine-13 with the planned 50 um spine (die 713.88 x 356.94); placed -87.5 ps; stopped at detailed routing, not converging"
engine-15,2026-12-20,pws_engine,global route,52.35,,,"first routes 583,559 tracks over (engine-13: 215,626)",,,,"columns register the broadcast buses; 91 um spine; placed +52.35 ps; overflow grew, stopped at global routing; 4,801 nets cross the middle of the spine against about 900 bus bits"
engine-16,2026-12-20,pws_engine,global route,-173.66,,,"first routes 1,838,611 tracks over",,,,"as engine-15 at the planned 50 um spine (die 713.88 x 356.94); stopped at global routing"
engine-17,2026-12-20,pws_engine,placement,-1644.46,,,,,,,"placement regions for the named registers of each module; every other cell is kept out of a region, so the unnamed gates left the spine (45,000 of them in the end strips and channels) and the CSR counters' adders sat hundreds of microns from their registers; stopped"
engine-18,2026-12-20,pws_engine,global route,60.19,,,"first routes 1,954,823 tracks over at 50 um",,,,"regions hold each module's registers and the unnamed gates of their cones during global placement, then are released; placed +55.78 ps at 91 um and +60.19 ps at 50 um; the queues now sit in their columns, but 4,700 nets still cross the middle: 1,850 of them are scan connections of the column queues, since the stitch sorted by the place along a band before the band; stopped"
slice-12,2026-12-20,pws_slice,detailed route,54.74,0,11.66,"1 track at global route",0,,,"scan chains stitched along their bands (sort order fixed); flow's extraction; was +24.8 ps setup and +12.9 ps hold at sign-off"
engine-19,2026-12-20,pws_engine,detailed route,12.95,,10.09,"first routes 18,211, last 4 tracks",,,,"scan order fixed, regions, 91 um spine; slack after the tree; stopped in detailed routing in favour of engine-20"
engine-20,2026-12-20,pws_engine,detailed route,57.81,0,14.16,"first routes 56,194, last 11 tracks",0,,,"scan order fixed, regions, planned 50 um spine (die 713.88 x 356.94); routed with no router violations; 16 pins over their slew or load limit after four repair rounds; slack from the flow's extraction; slice views of slice-11"
slice-13,2026-12-20,pws_slice,sign-off,54.10,0,11.00,,0,4046.9,23910,"whole sign-off of the slice-12 layout (run build/signoff/pws_slice): every check passes but record, whose figures are then taken into runs/signoff.csv; wire length 249,508 um against 590,670 um before the scan order was fixed"
engine-21,2026-12-20,pws_engine,GDS,39.74,0,14.68,"first routes 61,440, last 35 tracks",0,238678,27011,"as engine-20 on the slice-12 views, with M8 and M9 resistance for the final report; 44,079 placed logic cells (16,619 of them repair buffers); slack from the flow's extraction after four repair rounds, 8 pins over limits; first top with a GDS"
engine-21s,2026-12-20,pws_engine,sign-off,43.72,0,9.75,,,,27011,"whole sign-off of engine-21, stopped in drc: all else passes but rtl and equiv (a configuration error), structure (33 unread AXI inputs, 2 constant outputs, not yet listed) and ir (2.38% VDD, 2.50% VSS against 1.7%); flat timing +34.4 ps setup SS, +10.8 ps hold FF; idle power 16.2% (limit 15%); runs/engine-21-signoff.rst"
engine-22,2026-12-20,pws_engine,GDS,24.33,0,16.25,"first routes 66,114, last 9 tracks",0,,27007,"columns' broadcast data registers behind one clock gate per stream; M8 and M9 straps 2 um on a 10.8 um pitch; routed with no router violations; slack from the flow's extraction after four repair rounds, 8 pins over limits"
engine-22s,2026-12-21,pws_engine,sign-off,35.76,0,15.30,,0,6664.5,27007,"whole sign-off of engine-22 (build/signoff/pws_engine): 29 checks pass, DRC (0) and LVS included, IR 1.53% VDD and 1.45% VSS; levels fails because the slice's passing run predates the last change to rtl/eng_column.sv; flat timing +23.5 ps setup at SS and +11.3 ps hold at FF; idle power 13.1%; scan shift and four-state reset check pass"
slice-14,2026-12-21,pws_slice,sign-off,54.10,0,11.00,,0,4046.9,23910,"whole sign-off of the slice-12 layout again, with the RTL and bench of commit 30764dd: SIGNOFF PASS (28 checks); the top's levels check then passes alone (--only levels)"
slice-15,2026-12-21,pws_slice,sign-off,54.10,0,11.00,,0,4046.9,23910,"slice-12 rebuilt through every stage by make signoff from commit 6b7460c, same figures; whole sign-off: SIGNOFF PASS (28 checks)"
engine-22p,2026-12-21,pws_engine,sign-off,35.76,0,15.30,,0,6664.5,27007,"make signoff views from commit 6b7460c: top rebuilt byte for byte as engine-22; whole sign-off SIGNOFF PASS (30 checks, levels included); flat timing unchanged; slices' clock arrival within +25.4 ps of the top's registers (limit 30); hand-off set written; runs/engine-22-signoff.rst"
engine-22a,2026-12-21,pws_engine,route,40.38,0,15.62,,0,,27007,"engine-22 from the clock tree on with a 4 ps hold margin: hold buffers 6258 against 6208, so the margin does not drive the count (runs/engine-22-repair-buffers.rst); slack from the flow's extraction"
engine-22c,2026-12-21,pws_engine,route,30.23,0,16.31,,0,,27007,"engine-22 from the clock tree on with 0 ps hold margin before routing, 10 ps in the routed repair: hold buffers 6215; the global-route repair spent 2144 buffers on an end it could not mend"
slice-16,2026-12-21,pws_slice,sign-off,,,,,,,25024,"first slice on the rebudgeted ports (doc/budget.rst): whole sign-off stopped after electrical failed, port_buffers: scan_in[0..3] reach logic with no buffer; slack, equiv, rtl, lvs, routing and the bench passed"
slice-17,2026-12-21,pws_slice,sign-off,,,,,,,25024,"setup repair told to keep port buffers: the same electrical failure, since the scan inputs were never buffered (--only parasitics,slack,electrical,clocks); setting taken back"
slice-18,2026-12-21,pws_slice,GDS,12.89,0,13.39,,0,,25024,"scan stitching buffers each scan input at its pin: electrical, slack and parasitics pass (--only); views written from this run's extraction for the top"
engine-23,2026-12-21,pws_engine,GDS,31.23,0,13.81,"first routes 49,860, last 31 tracks",0,,27010,"top rebuilt on slice-18's views from sign-off extraction; --only parasitics,slack,electrical pass; flat timing +17.5 ps setup (SS), +13.1 ps hold (FF); slice clock offset +16.5 ps SS, +19.1 ps FF (limit 15); 19144 repair buffers (runs/engine-23-reassembly.rst)"
engine-23b,2026-12-21,pws_engine,route,6.24,0,11.52,,0,,27010,"engine-23 from the clock tree on without the global-route repair: 3415 slew, 4490 setup and 4369 hold buffers (12,359 in all against 19,144); slack from the flow's extraction; not taken without a flat run"
engine-23d,2026-12-21,pws_engine,clock tree,,,,,,,27010,"engine-23 with a 20 ps skew limit on the tree builder: latency 635 to 870 ps against 330 to 547 ps; stopped and not kept"
engine-23f,2026-12-21,pws_engine,clock tree,,,,,,,27010,"engine-23 with the built tree evened to a 25 ps limit before hold repair: its round was undone (skew 89.8 against 87.6 ps estimated); stopped"
slice-18r,2026-12-21,pws_slice,sign-off,26.24,0,13.08,,0,4065.0,25024,"release 1.0: clean clone of 1fd4ec6, make -k signoff views SIGNOFF_FLAGS=--record; slice-18 rebuilt byte for byte; SIGNOFF PASS (27 checks), IR 0.27% VDD, 0.25% VSS, 32.79 mW; runs/release-1.0.rst"
engine-23r,2026-12-21,pws_engine,sign-off,23.56,0,13.86,"first routes 49,860, last 31 tracks",0,6646.3,27010,"release 1.0: engine-23 rebuilt byte for byte on the release build's slice views; SIGNOFF PASS (28 checks, levels, DRC and LVS included), IR 1.53% VDD, 1.45% VSS, 273.6 mW; flat timing +17.5 ps setup, +13.1 ps hold, clock arrival +16.5 ps SS and +19.1 ps FF against 15 (fails); idle power 13.2%; views within -2.9 and +2.7 ps of the netlists"
engine-24,2026-12-21,pws_engine,sign-off,19.7,0,15.4,,0,,27010,"each slice's clock buffer and gate given the threshold flavours nearest the slow-corner aim (CTS_BLOCK_CLOCK); slack from --only parasitics,slack,electrical; flat: slices -4.3 to +6.2 ps (SS), +3.3 to +14.9 ps (FF); AXI registers -16.5 ps at FF: FAIL func FF (runs/engine-24-clock-alignment.rst)"
engine-24b,2026-12-21,pws_engine,sign-off,11.0,0,14.8,,0,,27010,"engine-24 without the global-route repair, routed repair aiming 15 ps; 12,298 repair buffers against 19,292; flat +11.6 ps setup (SS), +13.1 ps hold (FF); AXI -18.7 ps at FF: FAIL func FF; six flow threads"
engine-25,2026-12-21,pws_engine,clock tree,,,,,,,27010,"weighed slice flavour choice and AXI aim: stopped twice on faults of the new tree-stage script (renamed buffer, broken line), then replaced by engine-26"
engine-26,2026-12-21,pws_engine,sign-off,20.5,0,13.2,,0,,27010,"slice flavours chosen for the least larger offset at SS and foreseen FF; AXI aimed -2 ps; flat: slices -11.7 to +2.4 ps (SS), -0.1 to +9.3 ps (FF); AXI +28.4 ps at SS: FAIL func SS; six flow threads"
engine-27,2026-12-21,pws_engine,route,24.4,0,13.75,,0,,27010,"engine-26 at eight flow threads: same flow figures (slack from the flow's extraction); sign-off run stopped for engine-28"
engine-28,2026-12-21,pws_engine,route,33.9,0,11.6,,0,,27010,"AXI aimed -20 ps: 10 root buffers, no faster step taken (one SLVT step is about 12 ps); slack from the flow's extraction; its sign-off and flat runs were lost with the machine"
engine-29,2026-12-21,pws_engine,sign-off,31.0,0,12.4,,0,,27010,"AXI root buffers made faster in LVT then SLVT steps (none taken: the first, 13 ps, overshoots); slack from --only parasitics,slack,electrical; flow +33.9/+11.6 ps; flat PASS both modes at SS and FF, +35.1 ps setup (SS), +13.1 ps hold (FF); slices -10.4 to -0.3 ps (SS), +1.3 to +11.4 ps (FF), limit 15; AXI +6.6 (SS), -10.9 ps (FF); 12,403 repair buffers; four flow threads (runs/engine-24-clock-alignment.rst)"
slice-18s,2026-12-21,pws_slice,sign-off,26.24,0,13.08,,0,4065.0,25024,"release 1.1: clean clone of e622343, make -k signoff views SIGNOFF_FLAGS=--record; every recorded figure equal to release 1.0's; SIGNOFF PASS (27 checks), IR 0.27% VDD, 0.25% VSS, 32.79 mW; runs/release-1.1.rst"
engine-29r,2026-12-21,pws_engine,sign-off,31.02,0,12.36,,0,6134.6,27010,"release 1.1: engine-29 rebuilt byte for byte (final DEF) at eight flow threads on the release build's slice views; SIGNOFF PASS (28 checks, levels, DRC and LVS included), IR 1.53% VDD, 1.45% VSS, 273.4 mW; flat timing PASS +35.1 ps setup, +13.1 ps hold, slices' clock arrival -10.4 ps SS and +11.4 ps FF (limit 15); idle power 13.2%; views within -3.9 and +4.0 ps of the netlists; 12,403 repair buffers"
slice-18s-release,2026-12-21,pws_slice,sign-off,26.24,0,13.08,,0,4065.0,25024,"signoff run --release on the release 1.1 build after its record was committed: SIGNOFF PASS (28 checks, record compared)"
engine-29r-release,2026-12-21,pws_engine,sign-off,31.02,0,12.36,,0,6134.6,27010,"signoff run --release on the release 1.1 build after its record was committed: SIGNOFF PASS (29 checks, levels, DRC, LVS and record included)"
slice-30,2026-12-21,pws_slice,sign-off,23.70,0,14.76,,0,3857.7,19963,"synthesis clock gating (324 gates for 3,652 register bits); whole sign-off: 28 checks pass, record fails on the changed figures; starting utilization 52.8%; slice bench standard cells 2.47 mW (4.79 in release 1.1); 2,731 hold buffers, 1,425 on scan neighbours (runs/slice-30-clock-gating.rst)"
slice-31,2026-12-21,pws_slice,sign-off,23.14,0,12.47,,,,19963,"scan chains regrouped by clock net in the tree stage (3,123 to 548 neighbours on different clock nets); --only parasitics,slack,electrical"
engine-30,2026-12-21,pws_engine,route,22.67,0,12.56,,,,22318,"flow figures: top clock-gated (512 gates), slices of slice-31, scan chains by clock net (5,420 to 859), placement buffers removed and nets over 80 um on M4-M7; slices 13 to 29 ps early at the routed stage with their clock cells at the slowest flavour; 9,675 repair buffers (runs/engine-30-repair-buffers.rst)"
engine-31,2026-12-21,pws_engine,route,,,,,176621,,22318,"long nets on M6-M7 alone: detailed routing ended with 176,621 violations, stopped; the placement repair still put in 5,087 buffers"
engine-32,2026-12-21,pws_engine,route,36.26,0,12.81,,,,22318,"flow figures: a delay buffer before each slice's clock pin in the tree stage, alignment on the routed extraction (slices within 6.7 ps, AXI -0.1 and -4.3 ps); port registers' clock cells hung further up where the paths they launch lose nothing (7 cells); 9,408 repair buffers (runs/engine-32-clock-alignment.rst)"
engine-33,2026-12-21,pws_engine,clock tree,,,,,,,22318,"tree builder with a 40 ps useful-skew allowance: the tree and the hold buffers came out the same as engine-32"
engine-34,2026-12-21,pws_engine,route,28.29,0,14.51,,,,22318,"flow figures: port registers' clock cells hung further up where the ports gain more than the launched paths lose (45 cells, 58 levels); 9,028 repair buffers, 1,079 on port paths"
engine-35,2026-12-21,pws_engine,sign-off,45.07,0,-21.37,,,,22318,"engine-34 in the working tree; --only parasitics,slack,electrical: hold fails at FF (278 endpoints, port paths) since sign-off counts the port budgets from another reference register than the one the tree stage chose"
engine-36,2026-12-21,pws_engine,sign-off,16.05,0,17.08,,,,22318,"SDC read again on the routed extraction before the routed repair; slack passes; 12,169 repair buffers, 3,114 on port paths; idle power on slice-36 and engine-36: 40.07 mW load, 3.18 mW idle (7.9%)"
engine-37,2026-12-21,pws_engine,sign-off,15.72,0,-29.23,,,,22951,"port modules' registers kept out of clock gating (431 gates); the re-hung port clock cells loaded upper tree nets (23 loads, 162 ps slew at SS) and snp_wake hold failed by 29 ps at SS"
engine-38,2026-12-21,pws_engine,sign-off,24.69,0,10.17,,,,22951,"re-hanging of port clock cells dropped; --only parasitics,slack,electrical PASS; flat timing PASS at SS and FF in both modes on its first run (+22.2 ps setup SS, +11.5 ps hold FF; slices -7.3 to +6.6 ps, AXI -4.9 SS and -10.6 ps FF); idle power 40.80 mW load, 4.29 mW idle (10.5%); 9,751 repair buffers; scan shift through every chain of the routed netlists PASS"
slice-36r,2026-12-21,pws_slice,sign-off,23.15,0,12.47,,0,3770.4,19963,"release 1.2: clean clone of ebf7cbf, make -k signoff views SIGNOFF_FLAGS=""--record -j 12""; final DEF byte for byte that of slice-36; SIGNOFF PASS (27 checks), IR 0.27% VDD, 0.23% VSS, 30.47 mW; starting utilization 52.8%; runs/release-1.2.rst"
engine-38r,2026-12-21,pws_engine,sign-off,24.69,0,10.17,,0,5576.0,22951,"release 1.2: final DEF byte for byte that of engine-38; SIGNOFF PASS (28 checks, levels, DRC and LVS included), IR 1.42% VDD, 1.35% VSS, 249.7 mW; flat timing PASS +22.2 ps setup, +11.5 ps hold, slices' clock arrival -7.3 to +6.6 ps (limit 15); idle power 40.80 and 4.29 mW (10.5%); figures FAIL on 9,751 repair buffers (limit 6,000); scan shift PASS on the routed netlists; make views failed at the top's abstract, the views then written at 3ba2435 on the same build, VIEW PASS"
slice-36r-release,2026-12-21,pws_slice,sign-off,23.15,0,12.47,,0,3770.4,19963,"signoff run --release on the release 1.2 build after its record was committed: SIGNOFF PASS (28 checks, record compared)"
engine-38r-release,2026-12-21,pws_engine,sign-off,24.69,0,10.17,,0,5576.0,22951,"signoff run --release on the release 1.2 build after its record was committed: SIGNOFF PASS (29 checks, levels, DRC, LVS and record included)"
slice-36r2,2026-12-22,pws_slice,sign-off,23.15,0,12.47,,0,3770.4,19963,"release 1.2: clean clone of 8edc6af (view script mended), make -k signoff views SIGNOFF_FLAGS=""--record -j 12""; final DEF byte for byte that of slice-36 and slice-36r; SIGNOFF PASS (27 checks), recorded figures equal to slice-36r's; runs/release-1.2.rst"
engine-38r2,2026-12-22,pws_engine,sign-off,24.69,0,10.17,,0,5576.0,22951,"release 1.2: final DEF byte for byte that of engine-38 and engine-38r; SIGNOFF PASS (28 checks, levels, DRC and LVS included), recorded figures equal to engine-38r's; flat timing PASS as engine-38; idle power 40.80 and 4.29 mW (10.5%); figures FAIL on 9,751 repair buffers (limit 6,000); scan shift PASS on the routed netlists; make views VIEW PASS"
slice-36r2-release,2026-12-22,pws_slice,sign-off,23.15,0,12.47,,0,3770.4,19963,"signoff run --release on the build of 8edc6af: SIGNOFF PASS (28 checks, record compared)"
engine-38r2-release,2026-12-22,pws_engine,sign-off,24.69,0,10.17,,0,5576.0,22951,"signoff run --release on the build of 8edc6af: SIGNOFF PASS (29 checks, levels, DRC, LVS and record included)"
slice-36r3,2026-12-22,pws_slice,sign-off,23.15,0,12.47,,0,3770.4,19963,"release 1.2 rebuilt in the working tree on a new machine: final DEF sha256 9cdec22 (runs/release-1.2.sha256), its picture equal to runs/pws_slice.png byte for byte; SIGNOFF PASS (29 checks, record included)"
engine-38r3,2026-12-22,pws_engine,final,12.06,0,12.84,,,,,"release 1.2's top rebuilt to its final DEF on the slice views of slice-36r3 (flow's report, own extraction); sha256 65ca173, picture equal to runs/pws_engine.png byte for byte; not signed off"
slice-eco1-a,2026-12-22,pws_slice,ECO routed,-3.49,-3.49,12.72,,,,,"ECO trial: 32 OAI22 over bit pairs, old MASKED term's loads moved to the new term; 43 cells; flow's report: result_value[0] QN 0.7 to 1.8 fF, 13 ps slower to the data memory"
slice-eco1-b,2026-12-22,pws_slice,ECO routed,3.97,0,12.72,,,,,"ECO trial: 64 NOR2 of the smallest input beside the word registers, same cut; 85 cells; sign-off --only: equiv FAIL (808 registers differ, the old MASKED net is shared by other conditions), frozen, slack, electrical, routing PASS"
slice-eco1-c,2026-12-22,pws_slice,ECO sign-off,12.25,0,12.47,,0,,19869,"ECO edit as released: met chosen anew on condition 3 (94 cells, 234 nets rerouted, 0 moved); flow's setup +3.81 ps; sign-off in the working tree, bench of eco/eco1.patch: every check run PASS (lock, design, bench, gatesim, coverage, equiv, rtl, frozen, slack, electrical, routing, lvs, crossings and more), setup 12.25 ps (release 1.2: 23.15)"
engine-eco1-a,2026-12-22,pws_engine,ECO routed,-97.90,-18050,-39.50,,,,,ECO trial on base slice views: saturation from old bit 31 (end of the carry chain) -98 ps at the counters; added write data registers on one leaf without hold buffer -39.5 ps
engine-eco1-b,2026-12-22,pws_engine,ECO routed,-22.41,,3.41,,,,,"ECO trial: saturation from bits 31 to 4 and old bit 4, HB2 on the write data inputs; the reset register's QN loaded by the counters made u_column_0.col_snp_wake[0] miss by 22.4 ps"
engine-eco1-c,2026-12-22,pws_engine,ECO routed,12.05,0,8.89,,,,,"ECO trial: one buffer beside the reset register, HB3 on the write data inputs (HB2 left +3.40 ps at FF); hold +8.89 ps at the kept request_wdata[8], whose clock leaf took the 29 added registers"
engine-eco1-d,2026-12-22,pws_engine,ECO sign-off,,,,,,,,"ECO trial: added registers dealt to the four AXI leaves; flow's setup +12.05, hold +12.81 ps; sign-off --only: equiv, rtl, crossings, slack PASS; frozen FAIL on the 29 added clock sinks, electrical FAIL (443 pins over the 0.32 ns slew: write data and strobe QN driving ten counters); scan shift PASS through every chain of its routed netlists"
engine-eco1-e,2026-12-22,pws_engine,ECO sign-off,21.85,0,10.57,,,,,"ECO edit as released: a buffer beside each write data and strobe register for the counters (998 cells, 1,690 nets rerouted, 0 moved); added registers listed under [frozen] except; sign-off --only frozen, slack, electrical, routing PASS (working tree); flat timing PASS in all four sessions, idle power 40.86 and 4.31 mW (10.6%); the scan shift passed on the netlists of engine-eco1-d"
release-1.3-slice,2026-12-22,pws_slice,ECO sign-off,12.25,0,12.47,,0,3777.17,24539,"release 1.3 build of 7799a8c, clean clone, empty build folder: release 1.2 rebuilt and its DEFs equal to runs/release-1.2.sha256; slice ECO SIGNOFF PASS with --record (28 checks); runs/signoff-pws_slice-eco1.txt"
release-1.3-engine,2026-12-22,pws_engine,ECO sign-off,21.85,0,10.57,,0,5700.77,35806,"release 1.3 build of 7799a8c: top ECO SIGNOFF PASS with --record (29 checks); flat timing FLAT PASS (+11.3 ps setup SS, +12.5 ps hold FF; AXI registers +14.7 ps against core registers at SS); idle power 10.6%; figures FAIL repair buffers 9,751; view timing FAIL on s_axi_wdata (24.7 ps setup pessimism, 19.1 ps hold optimism at SS); runs/signoff-pws_engine-eco1.txt"
release-1.3-slice-release,2026-12-22,pws_slice,release sign-off,12.25,0,12.47,,0,3777.17,24539,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (29 checks)"
release-1.3-engine-release,2026-12-22,pws_engine,release sign-off,21.85,0,10.57,,0,5700.77,35806,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (30 checks)"
slice-40,2026-12-23,pws_slice,sign-off,21.18,0,12.91,,0,3767.98,24250,"first layout of release 1.4's slice RTL (merges of applied ADDs, memory checks derated), working tree: setup +21.2 ps with the memories' 55 ps setup check; whole sign-off 26 checks pass, coverage and gatesim FAIL on the order run's stalled-port test not yet repaired, record FAIL on the moved figures; runs/engine-40-41.rst"
engine-40,2026-12-23,pws_engine,sign-off,17.79,0,12.80,,,,,"first layout of the top with eight update entries a slice and the first generation mend, working tree: synthesis 34,739 cells; --only slack,electrical PASS; whole sign-off stopped after routing with 24 checks passed and gatesim FAIL in the reset run from random and all-ones starts (the fallback forgot owed values); runs/engine-40-41.rst"
release-1.4a-engine,2026-12-23,pws_engine,sign-off,22.06,0,15.95,,0,8259.77,50155,"clean-clone build of 581cad3 (generation falls back to its oldest value): SIGNOFF PASS for both levels (slice as slice-40, 27 checks; top 28 checks), flat timing FAIL on clock arrival at FF (AXI +40.3 ps, u_slice_1 -15.4 ps) from the AXI tree's detour round the upper slices; view timing PASS; repair buffers 10,203; runs/engine-40-41.rst"
engine-41,2026-12-23,pws_engine,sign-off,16.98,0,15.60,,,,49883,"AXI clock enters the spine through a buffer below its pin, working tree: AXI tree 194 ps on 415 um, 13 root buffers; --only slack,electrical PASS; flat timing PASS in all four sessions, largest arrival offsets -12.2 ps at SS and +9.3 ps at FF; runs/engine-40-41.rst"
release-1.4-slice,2026-12-23,pws_slice,sign-off,21.18,0,12.91,,0,3767.98,24250,"release 1.4 build of 0846bb4, clean clone, empty build folder: SIGNOFF PASS with --record (27 checks); runs/signoff-pws_slice.txt, runs/release-1.4.rst"
release-1.4-engine,2026-12-23,pws_engine,sign-off,16.98,0,15.60,,0,8244.22,49883,"release 1.4 build of 0846bb4: SIGNOFF PASS with --record (28 checks); flat timing FLAT PASS (+20.9 ps setup SS, +12.9 ps hold FF; arrivals within 12.3 ps); idle power 13.6%; figures FAIL repair buffers 9,931; view timing FAIL on snp_rsp_ready (+5.2 ps at SS, limit 5); runs/signoff-pws_engine.txt, runs/release-1.4.rst"
release-1.4-slice-release,2026-12-23,pws_slice,release sign-off,21.18,0,12.91,,0,3767.98,24250,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (28 checks)"
release-1.4-engine-release,2026-12-23,pws_engine,release sign-off,16.98,0,15.60,,0,8244.22,49883,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (29 checks)"
engine-42,2026-12-23,pws_engine,sign-off,28.45,0,14.04,,,,,"generation held after a core reset until a value has nothing owed, working tree of 693337b on release 1.4's slice views: synthesis 34,881 cells (36,689 before), flow 5 min from synthesis to GDS; --only slack,electrical PASS"
release-1.5-slice,2026-12-23,pws_slice,sign-off,21.18,0,12.91,,0,3767.98,24250,"release 1.5 build of fc6a6ae, clean clone, empty build folder: SIGNOFF PASS with --record (27 checks), figures identical to release 1.4; runs/signoff-pws_slice.txt, runs/release-1.5.rst"
release-1.5-engine,2026-12-23,pws_engine,sign-off,28.45,0,14.04,,0,8006.24,47768,"release 1.5 build of fc6a6ae: SIGNOFF PASS with --record (28 checks); flat timing FLAT PASS (+20.9 ps setup SS, +12.9 ps hold FF; arrivals within 12.2 ps); idle power 12.7%; figures FAIL repair buffers 9,913; view timing PASS; runs/signoff-pws_engine.txt, runs/release-1.5.rst"
release-1.5-slice-release,2026-12-23,pws_slice,release sign-off,21.18,0,12.91,,0,3767.98,24250,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (28 checks)"
release-1.5-engine-release,2026-12-23,pws_engine,release sign-off,28.45,0,14.04,,0,8006.24,47768,"signoff run --release in the release build's clone after --record: SIGNOFF PASS (29 checks)"
