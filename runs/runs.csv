run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement_first,detailed placement,-0.142,-4.489,n/a,0.096,n/a,14199,die 138.24 x 221.13 um; no timing repair at placement
placement_repair,detailed placement,0.050,0.000,n/a,0.096,n/a,14386,setup repair after legalization; first grid drops 13.1 and 16.8 mV
placement_grid,detailed placement,0.042,0.000,n/a,0.096,n/a,14355,M5 straps 0.024 um at 1.344 um; drops 6.1 and 6.9 mV
placement_outputs,detailed placement,0.060,0.000,n/a,0.097,n/a,14215,link output strips 5 um wide; drops 5.8 and 6.4 mV
placement_gates,detailed placement,0.053,0.000,n/a,0.097,n/a,14276,clock gate test enables on scan_en; drops 7.0 and 7.6 mV
placement_final,detailed placement,0.041,0.000,n/a,0.095,n/a,14318,kit's thin xp cells barred from repair; drops 7.0 and 7.7 mV
route_first,final,0.029,0.000,0.003,0,0,15041,placement_gates; skew bound 25 ps; sign-off refused the DEF for its clock rule and read FF hold -0.6 ps
clock_skew_bound,clock tree,0.030,0.000,0.010,n/a,n/a,14762,placement_gates; skew bound 0 ps; registers' clocks over 80 ps at SS
route_macro_copy,final,0.009,0.000,0.008,0,0,14972,placement_final; memory clock buffers copied from the nearest leaf; one memory 97 ps late
route_macro_arrival,final,0.014,0.000,0.009,0,0,14957,placement_final; memory clock buffers by arrival; sign-off read 559 shift hold misses at FF
route_scenes,final,0.008,0.000,0.006,0,0,14946,placement_final; register clock delayed to the core clock; four scenes in repair
route_ct32,final,0.070,0.000,0.008,0,0,14109,32 entries; die 134.784 x 215.730 um; first whole sign-off run (signoff_first)
route_buffers,final,0.040,0.000,0.005,0,0,14198,port buffers; shift mode on one shift clock; second whole sign-off run (signoff_second)
route_credits,final,0.034,0.000,0.006,0,0,14203,block-side credit counts and the stop after a fatal error (55cf1aa); 53283 cells at synthesis; whole sign-off runs signoff_third to signoff_fifth
route_intake,final,0.050,0.000,0.004,0,0,14067,intake enable reset to 0 (c2f549f); 53263 cells at synthesis; whole sign-off run signoff_sixth
route_intake,final,0.050,0.000,0.004,0,0,14067,release 1.0: make signoff from a clean clone of 4c6022f rebuilt this layout exactly (run release_1_0)
route_intake,final,0.053,0.000,0.006,0,0,14067,flow extracts with OpenROAD on the stack's rules as sign-off does (9d9b798); same DEF as release 1.0; flow figures within 0.1 ps (hold) and 1 ps (functional setup) of sign-off
route_intake,final,0.053,0.000,0.006,0,0,14067,release 1.0.1: a clean clone rebuilt this layout exactly and make signoff passed on fb62463 with every corner on the derived rules (run release_1_0_1)
recovery_few_cells,clock tree,-0.153,-12.004,0.010,n/a,n/a,n/a,setup repair limited to the cells of failing paths at placement and after the tree; 357 ends short on clock gate enables after the tree; stopped
route_broken_stitch,final,0.064,0.000,0.010,0,0,13916,first layout of the 1.1 flow; sign-off rtl check failed on eight credit counter bits of link 1 because the second stitch moved a scan output buffer that functional loads shared; stopped
route_recovery,final,0.075,0.000,0.010,0,0,13892,release 1.1 flow: chains stitched again along the clock tree with the port drivers taking the chain ends; shared tie cells; planned scan_en tree; 62105 logic cells as placed; same die; final netlist equal to the RTL; partial sign-off so_recovery: rtl, slack (+69.7 ps setup, +9.8 ps hold) and electrical pass
route_recovery,final,0.075,0.000,0.010,0,0,13892,release 1.1: a clean clone rebuilt this layout exactly and make signoff passed on d6dd11a with lock, goals and record passing (whole run signoff_eighth; run release_1_1)
gates_planned,final,0.044,0.000,0.011,n/a,n/a,n/a,release 1.2 trial: clock gate copies by count, gate clocks planned at placement, setup repair on failing paths, three tree passes, regions kept; clk registers span 80.2 ps at SS; work tree, not committed
regions_removed,final,0.085,0.000,0.011,n/a,n/a,n/a,release 1.2 trial: placement regions end before the tree, 45 ps setup margin kept by hold repair; span 31.3 ps; 62848 logic cells; work tree
global_bars_kept,final,0.079,0.000,0.009,n/a,n/a,n/a,release 1.2 trial: DC clock gates barred from detailed placement on, memory clock feeds tried; span 28.0 ps; hold below the 9.8 ps floor; work tree
hold_margins,final,0.093,0.000,0.013,n/a,n/a,n/a,release 1.2 trial: hold margin 12 ps on the global routes, ECO to the release floors; 63344 logic cells; work tree
leaf_sinks,final,0.098,0.000,0.013,n/a,n/a,n/a,release 1.2 trial: leaves of at most 40 clock pins; 62417 logic cells; span 34.8 ps; work tree
placement_buffers,final,0.091,0.000,0.013,n/a,n/a,n/a,release 1.2 trial: buffers of global placement taken out before design repair; 61580 logic cells; work tree
gate_copies,final,0.083,0.000,0.013,n/a,n/a,n/a,release 1.2 trial with both: span 35.2 ps; 61677 logic cells; final netlist not proved equal to the RTL (copies); work tree
gates_apart,clock tree,-0.025,n/a,0.010,n/a,n/a,n/a,release 1.2 trial: gates with registers over 20 um apart copied too; clock gates' test enables short after repair at the tree stage; stopped
route_balanced,final,0.091,0.000,0.012,0,0,13809,release 1.2 flow: no gate copies, regions end before the tree, gate delays told to the tree, setup repair on failing paths; clk registers span 42.3 ps at SS; 61648 logic cells as placed; final netlist equal to the RTL
route_balanced,final,0.100,0.000,0.012,0,0,13809,release 1.2: a clean clone rebuilt this layout exactly and make signoff passed on 0d561f4 with lock, goals and record passing (whole run signoff_ninth; run release_1_2)
rtl13_first,final,0.057,0.000,0.013,n/a,n/a,n/a,release 1.3 trial on the first RTL change (b69fd64): tree stage 62.1 ps short on a clock gate's test enable and repaired at routing; read-only probes then found rows X1 to X4 so the RTL changed again
rtl13,final,0.079,0.000,0.013,0,0,14029,release 1.3: RTL of dc054d9 on the unchanged flow of 4a98e00; 63722 logic cells as placed; clk registers span 33.9 ps at SS; final netlist equal to the RTL
rtl13,final,0.077,0.000,0.013,0,0,14029,release 1.3: make signoff with --record on 0a2d4b7 from a clean clone rebuilt this layout exactly: SIGNOFF OPEN with every check passing and only the steady park goal open (0.502 against 1.0; pending); runs/signoff.csv rewritten (run release_1_3)
rtl14_first,final,0.056,0.000,0.013,0,0,n/a,release 1.4 trial: RTL of a6bfbcf (oldest-first hand-off) on the flow of 4a98e00; 65412 logic cells; a whole sign-off in the work tree passed all but the steady park goal and the record comparison; own mode change check failed (core reset register after a synchronizer source on chain 6) so the scan order changed
rtl14,final,0.081,0.000,0.013,0,0,14304,release 1.4: RTL of a6bfbcf on the flow of 1ade560 (scan order at the tree); 65300 logic cells as placed; clk registers span 30.2 ps at SS; final netlist equal to the RTL
rtl14,final,0.087,0.000,0.013,0,0,14304,release 1.4: make signoff with --record on 1ade560 from a clean clone rebuilt this layout exactly: SIGNOFF OPEN with every check passing and only the steady park goal open (0.502 against 1.0; pending); runs/signoff.csv rewritten (run release_1_4)
rtl14_ends,final,0.087,0.000,0.013,0,0,14304,release 1.4.1: the flow of 379eaff draws six M5 strap ends beside the waiter store on by 11 nm (V5.M5.EN.1); make signoff with --record on 4ed21bd from a clean clone: SIGNOFF OPEN with every check passing and only the steady park goal open; runs/signoff.csv unchanged; make check-vias passes (six faults on rtl14) (run release_1_4_1)
