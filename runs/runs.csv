run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,record
lane-0,jtx_lane,0ebfc1d with working RTL and escape and base64 placeholders,place,-296.3,-24608.5,-43.2,not routed,not routed,8831,46.2,0.0,scan_enable_repair.rst
lane-a,jtx_lane,0ebfc1d with working RTL and escape and base64 placeholders,place,-367.4,-59167.3,-39.9,not routed,not routed,6140,45.8,0.0,lane_placement_recipe.rst
lane-b,jtx_lane,same netlist as lane-a,place,-303.0,-37565.7,-39.9,not routed,not routed,6364,46.5,0.0,lane_placement_recipe.rst
lane-c,jtx_lane,same netlist as lane-a,place,-118.9,-3146.6,-39.8,not routed,not routed,6374,46.5,9.9,lane_placement_recipe.rst
lane-1,jtx_lane,c971451 with working RTL,place,13.3,0.0,-39.9,not routed,not routed,8579,45.0,0.0,lane_first_placement.rst
lane-ci,jtx_lane,3952b87 with working RTL,place (ci-flow),0.1,0.0,-39.9,not routed,not routed,8735,45.4,0.0,flow_checks.rst
lane-ci-66ab3ef,jtx_lane,66ab3ef,place (ci-flow),-7.0,-99,-39.8,not routed,not routed,8329,45.7,4.4,runs.rst
lane-ci-86053ff,jtx_lane,86053ff (same RTL as 66ab3ef),place (ci-flow),-5.0,-50,-39.9,not routed,not routed,8328,45.7,5.2,runs.rst
top-t1,jtx_top,fed87be with working RTL,global place,diverged,,,,,,,,top_first_placement.rst
top-t2,jtx_top,fed87be with working RTL,place,stalled in legalization,,,,,,,,top_first_placement.rst
top-t3,jtx_top,bbd144c with working RTL,place,-577.3,-2568.6,13.0,not routed,not routed,9876,75.2,0.1,top_first_placement.rst
top-t4,jtx_top,64db90a with working RTL,place,-504.6,-3247.8,13.1,not routed,not routed,8622,74.9,0.1,top_first_placement.rst
top-t5,jtx_top,3952b87 with working RTL,place,-389.2,-931.8,13.4,not routed,not routed,10023,75.7,0.1,top_first_placement.rst
top-t6,jtx_top,3952b87 with working RTL,place,-10.8,-40.8,13.2,not routed,not routed,10036,75.7,0.1,top_first_placement.rst
flat-1,jtx_top with eight jtx_lane (flat),lane-1 and top T6 placements,place (flat timing; placement parasitics; ideal clocks),-10.8,-40.8,-8.0,not routed,not routed,,,lane 0.0 top 0.1,flat_timing.rst
lane-2,jtx_lane,d5d3ff6,cts,-0.5,-0.5,-37.2,not routed,not routed,9907,48.5,3.9,lane_back_end.rst
lane-2,jtx_lane,d5d3ff6,global route,-3.4,-5.3,5.0,0,not routed,10071,49.0,4.1,lane_back_end.rst
lane-2,jtx_lane,d5d3ff6,detailed route (out of memory in pass 2),,,,0,23310 after pass 0,,,,lane_back_end.rst
top-b1,jtx_top,working RTL (reset middle stage; broadcast valid per station),place,-16.6,-23.4,10.4,not routed,not routed,10145,75.7,0.1,top_back_end.rst
top-b2,jtx_top,same as top-b1,cts (failed RSZ-0060),-170.5,,-132.3,not routed,not routed,,,,top_back_end.rst
top-b4,jtx_top,same as top-b1,cts (failed RSZ-0060),-250.2,,-134.1,not routed,not routed,,,,top_back_end.rst
top-b5,jtx_top,same as top-b1,place (failed DPL-0036),,,,not routed,not routed,,,,top_back_end.rst
lane-3,jtx_lane,d5d3ff6,detailed route at 12 threads (out of memory in pass 4),,,,0,2064 after pass 2; 988 at 60% of pass 4,,,,lane_back_end.rst
top-b6,jtx_top,e1ad69c with the middle region cut to 3 um,place,-19.8,-107.3,9.8,not routed,not routed,10145,75.7,0.1,top_back_end.rst
top-b7,jtx_top,fc2dffb RTL; lanes on the 0.432 um grid; lane views from its global route,place (failed DPL-0036),,,,not routed,not routed,,,,top_back_end.rst
top-b8,jtx_top,48ca0b5 floorplan (free band along the lanes),place,-15.4,-68.1,10.5,not routed,not routed,10153,75.7,0.2,top_back_end.rst
lane-4,jtx_lane,d5d3ff6,detailed route at 12 threads (0 violations; fill stopped on DPL-0050),,,,0,0 after 2 h 15 min,,,,lane_back_end.rst
top-b9,jtx_top,48ca0b5 floorplan; cts.tcl of 235abb7,cts,-151.7,-20298.1,-194.6,overflow (stopped at iteration 6 of 100),not routed,12477,76.3,1.1,top_back_end.rst
lane-5,jtx_lane,d5d3ff6,detailed route and final at 12 threads (extracted; cells and area with fill; signoff in lane_signoff.rst),-40.9,-232.9,-3.0,0,0,27885,95.7,2.0,lane_back_end.rst
top-b10,jtx_top,48ca0b5 with the top's pins within the spine (not kept),cts; global route probe 28724 overflow,-227.8,-15079.2,-114.0,28724 after two iterations,not routed,12463,76.3,1.1,top_back_end.rst
top-b11,jtx_top,fc2dffb; regions out before the tree; free port columns; pins within the spine,cts; global route stopped in setup repair,-253.7,-5463.0,-200.3,0 after two extra iterations,not routed,12504,76.3,1.0,top_back_end.rst
top-b12,jtx_top,top-b11 with an 80 um spine (not kept),cts; global route stopped in setup repair,-185.4,-6385.9,-158.4,0 after two extra iterations,not routed,12510,74.2,1.0,top_back_end.rst
top-b13,jtx_top,fc2dffb; top-b11 with the clock chains trimmed after legalisation,global route (no hold repair there),-301.2,-75886.7,-158.4,0 after two extra iterations,not yet routed,12509,76.3,2.2,top_back_end.rst
top-b13r,jtx_top,fc2dffb; top-b13 detailed route at 14 threads,final (extracted; cells and area with fill),-167.1,-3428.1,-183.4,0 (global route),0 after 7 iterations,108625,98.3,1.8,top_back_end.rst
lane-6,jtx_lane,734d84b with SETUP_MARGIN 40 and HOLD_MARGIN 20 at the tree and global route and repair_design slew and cap margins of 20% (trial; not kept),global route (stopped at the detailed route floor),-56.9,-1232.4,13.5,0,not routed,10754,50.8,4.5,lane_back_end.rst
lane-7,jtx_lane,d5d3ff6 (lane-5's); lane-5 routed database with the ECO stage (one round; every wire rerouted at 12 threads) and threshold swaps in the final stage,final (extracted; cells and area with fill),8.6,0.0,5.7,0 (global route),0 after 7 iterations,27885,95.7,2.0,lane_back_end.rst
lane-8,jtx_lane,d5d3ff6 (lane-5's); lane-5 routed database through the ECO stage of 4bafc93 (saves before it extracts) and the final hook's threshold swaps,final (extracted; cells and area with fill),8.6,0.0,5.7,0 (global route),0 after 7 iterations,27885,95.7,2.0,lane_back_end.rst
lane-9,jtx_lane,d5d3ff6 (lane-5's); lane-5 routed database through the ECO stage with the lane's hook of 91d4763 (scan_en and clock buffers) and the final hook of 2720b39 (setup and hold swaps),final (extracted; cells and area with fill; 44 slew pins over),17.1,0.0,4.6,0 (global route),0 after 7 iterations,27885,95.7,2.0,lane_back_end.rst
lane-10,jtx_lane,d5d3ff6 (lane-5's); lane-9's ECO database through the patch stage of 8dd1ed3 (3 buffers; 6 nets rerouted with the other wires kept),patch (detailed route not finished: DRT-1231 stops on untouched pins; one try killed out of memory; last try stopped by hand),,,,not routed,860 after iteration 1 and 707 after iteration 2 of the third try,,,,lane_back_end.rst
top-b14,jtx_top,fc2dffb; clock stage of 89f9830 (gate copies of 40; leaves of their own; chains above gates); grid of dd8148d; scan segments by lane column; lane-9's views,global route (no hold repair there),-126.8,-67656.2,-120.1,0,not yet routed,13036,76.4,2.6,top_back_end.rst
lane-11,jtx_lane,d5d3ff6 (lane-5's); lane-5 routed database through the ECO stage with ECO_SLEW_MARGIN 30 (6deb1a2) and the final hook's clock-path hold swaps,final (extracted; cells and area with fill),15.0,0.0,0.1,0 (global route),0 after 6 iterations,27885,95.7,2.1,lane_back_end.rst
top-b15,jtx_top,fc2dffb; B14 flow (5a56823) with lane-11 views at 12 threads,global route (no hold repair there),-154.1,-59836.0,-127.3,0,not yet routed,12853,76.3,2.5,top_back_end.rst
top-b15r,jtx_top,fc2dffb; top-b15 detailed route at 12 threads,final (extracted; cells and area with fill),-79.9,-5662.3,-115.5,0 (global route),0 after 9 iterations,108625,98.3,2.1,top_back_end.rst
top-b15s,jtx_top,fc2dffb; top-b15 routed database through the final stage with threshold swaps (flow/jtx_top/final.tcl) at 4 threads,final (extracted; cells and area with fill),-79.9,-2286.3,-112.3,0 (global route),0 after 9 iterations (top-b15),108625,98.3,2.1,top_back_end.rst
top-b15s-signoff,jtx_top,fc2dffb; top-b15s (de1cbbd final stage) through signoff --only slack and electrical,sign-off slack and electrical (extracted by sign-off),-79.9,-2277,-112.3,0 (global route),0 after 9 iterations (top-b15),108625,98.3,2.1,top_signoff.rst
top-b15-whole,jtx_top,fc2dffb; top-b15 (5a56823 flow) with lane-11; signoff run whole at commit 4fc6741,sign-off (whole run; SIGNOFF FAIL on record alone),-79.9,-5466,-115.5,0 (global route),DRC pass (890 of 4446 windows); routing pass,12853,76.3,2.1,top_signoff.rst
top-b15-hold-probe,jtx_top,fc2dffb; top-b15 ECO-stage database and SPEF through make probe-eco (426b364) with a routed clock rebalance and hold repair called again while it gains (6 threads),ECO probe (repair and legalisation only; changed nets on the global route estimate; not routed),-75.2,-4604,10.0,0 (global route),not routed,,,,top_back_end.rst
top-b16t,jtx_top,426b364 in a second checkout (not kept): top-b15 placement; clock hook from scripts/gate_drive_hook.py (ICGx5 SLVT gates of 24) with an SLVT trunk; clock-stage hold repair called until it stops gaining; 3 threads,global route (trial; not kept),-110.3,-75828.9,-39.2,0,not routed,13150,76.4,2.0,top_back_end.rst
top-b15e,jtx_top,fc2dffb; top-b15 routed database through the ECO stage of 5c591f6 (one round: scan enable repair; hold repair called until it stops gaining; incremental global route ended before the wire removal) at 12 threads,ECO round repaired (setup -79.9 ps; hold +10.0 ps; 27340 cells new or resized); detailed route stopped after its first iteration (87 minutes),-79.9,,10.0,not reported (incremental global route),43595 after iteration 0 (stopped),,,,top_back_end.rst
top-b17t,jtx_top,c6e2d75 in a second checkout (not kept): top-b16t's clock hook with MIN_CLOCK_ROUTING_LAYER M5; 8 threads,global route (trial; not kept),-239.8,-75809.7,-62.4,0,not routed,13179,76.4,1.9,top_back_end.rst
top-b18t,jtx_top,19fee60 in a second checkout (not kept): committed clock hook with gate skew (scripts/gate_skew.tcl) ahead of setup repair and hold repair called until it stops gaining; 6 threads,global route (trial; not kept),-47.2,-975.2,-35.0,0,not routed,14998,76.8,1.3,top_back_end.rst
top-b19-grid-probe,jtx_top,c1c2364; scratch top placed against views of the rebuilt lane's placement (timing-driven global placement off); make probe-ir with six M7 and mesh grids (flow IR estimate 5.27% to 3.05% on VDD),place (scratch; IR probes only),-13.6,-108.2,16.0,not routed,not routed,10035,75.7,0.1,top_back_end.rst
top-b19p,jtx_top,bf067b0 in a scratch folder: new station RTL; grid of 14e326e; hold repair to completion in the clock stage; views of the rebuilt lane's global route; 3 threads,global route (preview; not kept),-207.2,-75588.0,-39.5,0,not routed,14802,76.8,1.9,top_back_end.rst
lane-12,jtx_lane,c1c2364 (lane RTL of fc2dffb); committed lane flow rebuilt from an empty build folder at 12 threads; ECO stage with the driver lookup of 039fe96,detailed route (0 violations after 7 iterations); ECO round's repair done (extraction before it: setup -26.5 ps; hold -15.1 ps); its reroute running at the end of the session; power and IR on the route (SRAMs at 6 mW): 75.6 mW; 0.54% VDD; 0.46% VSS,-26.5,-288.3,-15.1,0 (global route),0 after 7 iterations,27885,95.7,2.2,lane_back_end.rst
top-b20p,jtx_top,6f05aa0 in a scratch folder with the global route hook's -resistance_aware -critical_nets_percentage 5; views of lane-13's global route; 3 threads,global route (preview; not kept),-42.3,-1152.5,-58.2,0,not routed,15661,77.0,1.6,top_back_end.rst
top-b20q,jtx_top,top-b20p's clock stage; global route hook that also keeps setup repair's buffers and repairs slew with scan_en freed; 3 threads,global route (preview; not kept),-35.2,-585.3,-37.7,0,not routed,15663,77.0,1.5,top_back_end.rst
top-b20,jtx_top,5662af3 (RTL of c1c2364); lane-13's final views before its leaf-buffer moves; 12 threads,global route (detailed route held at this commit),-25.8,-197.7,-40.7,0,not yet routed,14931,76.8,1.5,top_back_end.rst
lane-13,jtx_lane,5a96e21 (lane RTL of fc2dffb); lane rebuilt from an empty build folder at 12 threads with hold repair to completion (6f05aa0); ECO round with the leaf clock-buffer moves and the final stage's second hold pass,final (extracted; cells and area with fill); whole sign-off FAIL on clock slew alone (61.0 ps at TT against 60; 2 pins),15.3,0.0,0.7,0 (global route),0 after 7 iterations,27885,95.7,2.1,lane_back_end.rst
lane-14,jtx_lane,866c21c (lane RTL of fc2dffb); lane-13's route; ECO round with leaf clock-buffer moves and one split leaf (ECO_CLOCK_SLEW 60 ps); 12 threads,final (extracted; cells and area with fill); whole sign-off PASS with each SRAM at 6 mW,21.6,0.0,0.6,0 (global route),0 after 9 iterations,27885,95.7,2.1,lane_signoff.rst
top-b21,jtx_top,866c21c (top flow of 5662af3; RTL of c1c2364); lane-14's final views; 12 threads,final (setup and hold on the flow extraction after the final swaps; area and utilization and SLVT at global route where setup read -4.0 ps and hold -19.7 ps),-2.5,not noted,-31.6,0,0 after 13 iterations,14914,76.8,1.6,top_back_end.rst
top-b22p,jtx_top,93c96a8 with the global route hook of the next commit (hold repair to completion and a 30% slew margin) in a scratch folder; views of lane-15's global route; 3 threads,global route (preview; not kept),-23.8,-160.8,7.8,0,not routed,15400,76.9,1.8,top_back_end.rst
lane-15,jtx_lane,93c96a8 (lane RTL of fc2dffb); committed lane flow rebuilt from an empty build folder at 12 threads,final (extracted; cells and area with fill); sign-off electrical FAIL on 3 to 4 clock gate SE pins on scan_en; slack and clocks pass,17.0,0.0,0.2,0 (global route),0 after 7 iterations,27885,95.7,2.3,lane_back_end.rst
lane-16,jtx_lane,af013af (lane RTL of fc2dffb); lane-15's route; ECO round with scan_en freed for slew repair (1b79b6a); final stage with the typical corner loaded and the capturing flop in the hold swaps; 12 threads,final (extracted; cells and area with fill); whole sign-off PASS with each SRAM at 6 mW,15.4,0.0,0.3,0 (global route),0 after 8 iterations,27885,95.7,2.3,lane_signoff.rst
top-b22,jtx_top,1b79b6a (global route hook of 4d4f566; RTL of c1c2364) in a second checkout; lane-16's final views before its last three final-stage runs (flavor swaps only); 12 threads,global route (detailed route not started),-21.2,-109.7,1.7,0,not routed,15139,76.9,1.6,top_back_end.rst
top-b23,jtx_top,5d511ba (top flow of 4d4f566; RTL of c1c2364); lane-16's final views; 14 threads,final (setup and hold on the flow extraction after the final swaps; sign-off --only runs read the same; area and utilization and SLVT at global route),-37.0,-384.7,-37.6,0,0 after 17 iterations,15139,76.9,1.6,top_back_end.rst
lane-17,jtx_lane,b4eca37 (lane RTL of fc2dffb; lane flow of af013af); lane rebuilt from an empty build folder on a new machine at 12 threads,final (extracted; cell area from sign-off without fill); whole sign-off FAIL on electrical (3 slew pins at SS) and record (lane-16's figures); 27 checks pass,17.0,0.0,3.2,0 (global route),0 after 7 iterations (ECO round: 0 after 9),10227,not noted,not noted,lane_signoff.rst
top-b24,jtx_top,b4eca37 (top flow of 4d4f566; tag read behind the head); lane-17's final views; 10 threads,global route (detailed route not started),-23.9,-88.7,7.6,0,not routed,15278,76.9,1.6,top_back_end.rst
