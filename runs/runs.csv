run,commit/state,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,note
run1,492336e + uncommitted flow,4_1_cts (stopped),-136.0,-2661,-230.2,0 (placed),,25377,stock tree step; RSZ-0060 after 11436 hold buffers; port budgets read before the tree
place1,between f64e780 and 950b347,3_place,-53.7,-91.8,,0,,25377,first placement of the full RTL; 55553 instances
run2-place,950b347,3_place,0.0,0.0,,,,25377,54104 placed instances; early sign-off partial pass
run2-cts,950b347 + flow hooks,4_cts,4.5,0,4.9,,,25377,project trees; 4227 hold buffers; core skew 56 ps SS est.
run2-grt,950b347 + flow hooks,5_1_grt,0.6,0,3.7,0,,25377,overflow cleared in 21 extra iterations; 889 more hold buffers
run2-final,950b347 + flow hooks,6_final (GDS),-47.5,-352,-6.3,0,0,25377,router and antenna clean; core_clk 373 ps / 126 ps skew over limit; 162 clock nets renamed clknet_* before the final stage
run3-cts,27a0b29 (flow aab159b),4_cts,20.2,0,11.8,,,25377,hold margin 12 ps: 7008 hold buffers for 7277 endpoints; other forwarded registers clustered within 20 um
run3-grt,27a0b29 (flow aab159b),5_1_grt,20.2,0,-3.2,0,,25377,clock nets on M5 to M7; 155 slew and 1159 hold buffers in repair
run3-route,27a0b29 (flow aab159b),5_route,-31.8,-87.1,0.1,0,0,25377,own extraction; detailed route 7 iterations to 0 violations; CRC residue cone misses setup again
run3-eco,27a0b29 (flow baea6cf),6_final (GDS),6.5,0,2.0,0,,25377,33 Vt swaps applied with odb alone; sign-off slack met in both modes; see runs/run3.rst
run4-cts,27a0b29 (flow 2963247),4_cts,20.0,0,11.9,,,25377,core balance 88 -> 60 ps est. skew (platform RC); 8921 hold buffers; forwarded other registers on a delayed branch
run4-grt,27a0b29 (flow 2963247),5_1_grt,0.2,,11.5,0,,25377,global route 935 s
run4-route,27a0b29 (flow 2963247),5_route,-40.5,,-0.3,0,0,25377,own extraction; detailed route 8 iterations to 0; routed core skew 113.8 ps SS
run4-eco,27a0b29 (flow b968282),6_final (GDS),5.1,0,3.6,0,,25377,239 clock Vt swaps (skew 79.7 ps) + 150 data-path swaps; sign-off FAIL: electrical slew 14 pins (2 nets) and clock slew 161 ps on 2 pins; see runs/run4.rst
run5-cts,27a0b29 (flow 93c5b3c),4_cts,,,,,,25377,leaves split at the widest gap; balance 87.5 -> 59.5 ps est. skew; 8914 hold buffers
run5-grt,27a0b29 (flow 93c5b3c),5_1_grt,22.1,,11.8,0,,25377,global route 833 s
run5-route,27a0b29 (flow 93c5b3c),5_route,-23.9,,-10.2,0,0,25377,own extraction; detailed route 5 iterations to 0; routed core skew 111.7 ps SS
run5-eco,27a0b29 (flow 93c5b3c),6_final (GDS),4.7,0,2.3,0,0,25377,306 clock Vt swaps (skew 64.0 ps) + 85 data-path swaps + one slew buffer rerouted; SIGNOFF PASS (28 checks); see runs/run5.rst
run6,97ec952 (clean checkout; flow as 93c5b3c),6_final (GDS),4.7,0,2.3,0,0,25377,make signoff from an empty build folder; every database through the tree step and every sign-off figure equal to run5's; SIGNOFF PASS (29 checks with record compared); see runs/run6.rst
gate-order-cts,f93a965 + scan_stitch by clock gate (not kept),4_cts,20.0,,5.3,,,25377,chains stitched by clock gate at global placement; 5073 hold buffers
run7-cts,27a0b29 (flow 7bd489c),4_cts,19.1,,11.5,,,25377,scan chains regrouped by clock leaf after the tree; 4506 hold buffers (first-visit order: 4195)
run7-grt,27a0b29 (flow 7bd489c),5_1_grt,7.4,,12.0,0,,25377,global route 920 s; 301 hold buffers
run7-route,27a0b29 (flow 7bd489c),5_route,-28.1,,3.8,0,0,25377,own extraction; detailed route 8 iterations to 0; routed core skew 86.8 ps SS
run7-eco,27a0b29 (flow 64a986a),6_final (GDS),5.5,0,5.3,0,0,25377,224 clock Vt swaps (skew 43.6 ps); hold target 5 ps; 58090 placed cells; SIGNOFF FAIL: equiv/rtl/gatesim (reorder moved shared scan-out buffers); see runs/run7.rst
run8-cts,27a0b29 (flow 0d2d27a),4_cts,19.1,,11.5,,,25377,fixed scan reorder by clock leaf from run5's placement; 4514 hold buffers (scan 1107 / storage 456 / SRAM 2752 / other 199)
run8-grt,27a0b29 (flow 0d2d27a),5_1_grt (stopped in detailed route),-27.8,,11.0,0,,25377,4893 hold buffers; stopped with the session; see runs/run9.rst
exp-delay-cells,27a0b29 (flow 01f592b),4_cts,20.0,,-21.1,,,25377,run8 with HB4xp67 delay cells for hold repair; 2388 delay cells; setup repair then removed one from a scan input
exp-keep-buffers,27a0b29 (flow 117478b),4_cts,20.0,,-4.9,,,25377,as above with setup repair barred from removing buffers (an SRAM clock lead step in this flow moved no SRAM); 2388 delay cells (scan 734 / storage 177 / SRAM 1361 / other 116)
exp-band,27a0b29 (flow 05e096c),4_cts,21.4,,10.5,,,25377,elastic-buffer bands from the floorplan on; 2063 delay cells (scan 679 / storage 256 / SRAM 1025 / other 103)
exp-grt-balance,27a0b29 (flow 1592cc1),4_cts,-62.7,,9.3,,,25377,balance and repair on global-route parasitics without bands; skew 92.8 to 62.2 ps SS; 1464 delay cells; setup on global routes
exp-band-grt-balance,27a0b29 (flow 54501d9),4_cts (stopped),,,,,,25377,bands and balance on global routes: skew 49.2 to 122.8 ps SS over three rounds; stopped
run9-cts,27a0b29 (flow 4496726),4_cts,21.4,,10.3,,,25377,make signoff from a clean checkout; bands; scan reorder; 1880 delay cells (scan 598 / storage 236 / SRAM 956 / other 90); 11 ps margin
run9-grt,27a0b29 (flow 4496726),5_1_grt,10.3,,10.9,0,,25377,450 hold buffers at global route; 55856 logic cells
run9-route,27a0b29 (flow 4496726),5_route,-28.3,,1.8,0,1,25377,own extraction; detailed route 64 iterations with one M3 marker at u_pay2's edge; routed core skew 101.2 ps SS
run9-final,27a0b29 (flow b2a66ff),6_final (GDS),5.5,0,6.1,0,0,25377,sign-off figures; 228 clock Vt swaps (skew 68.3 ps); marker rerouted by eco_reroute.tcl; 55858 logic cells; see runs/run9.rst
run12-tree,27a0b29 (flow cae70d3; stages to route from run9),5_3_eco_tree,-28.2,,0.4,0,1,25377,ECO tree session: 4 core_clk trunk drivers moved (3 into the u_pay2-u_pay3 channel) and 1 leaf driver added; routed core skew 57.5 ps SS before the Vt balance (run9 101.2); worst clock-pin slew 48.5 ps TT
run12-final,27a0b29 (flow cae70d3),6_final (GDS),5.1,0,4.6,0,0,25377,ECO figures after the buffer session; FF hold 4.6 ps under the 5 ps hand-off margin; not signed off
run13-final,27a0b29 (flow c836d10),6_final (GDS),5.0,0,5.7,0,0,25377,sign-off figures; final-stage hold pass swapped 6 cells; port skew 18.2 ps FF; clock slew 48.5 ps TT; 55859 logic cells; see runs/run13.rst
run13-release,27a0b29 (flow c836d10; commit a22edf1),6_final (GDS),5.0,0,5.7,0,0,25377,make signoff SIGNOFF_ARGS=--release in a clean clone on a copy of run13: SIGNOFF PASS (30 checks); own checks pass; tag v1.0
probes14,2cbb0ae with knobs (scratch clone),4_cts (x11),21.4,0,10.3,,,25377,storage-branch variants of capture_tree.tcl at the tree step on run9's placement; SLVT root/gates/leaves took storage hold cells 236 -> 20 and the FF storage-capture gap 29.5 -> 21.3 ps (estimated); gate copies per column and gates on the clock pin were slower or broke the 120 ps capture insertion; see runs/run14.rst
run14-grt1,2cbb0ae,5_1_grt (stopped),17.8,0,-13.4,0,,25377,global route turned back: u_pay3's SRAM clock fed round u_pay2 (110.5 ps at its buffer at FF); the tree step now feeds it up the channel (68c22b5)
run14,27a0b29 (flow 56a6826; stages to placement from run9),6_final (GDS),5.4,0,1.5,0,0,25377,sign-off figures (signoff run --record: SIGNOFF PASS 29 checks); FF hold +1.5 ps under the 5 ps hand-off margin; storage hold cells 294 -> 63; 90 final-stage delay cells on bypass_slots writes; 55935 logic cells; see runs/run14.rst
probes15,4be82ff (scratch clone),5_1_grt / 5_route (x9),,,,,,25377,incremental global route of clknet_0_u_msg_out.bypass_clk after the ECO tree session's driver move: 124.8 um of guides on the global-route database; on the routed database 278.9 um with the tree's double-spacing rule (round the macro) and 139.6 um without it (straight over u_pay2 on M6); clock layers from M4 or M2 and a move to the channel mouth did not help; see runs/run15.rst
run15,27a0b29 (flow 7df4adb; empty build folder),6_final (GDS),5.1,0,5.6,0,0,25377,first run from an empty build folder since run9; run14's figures through routing; ECO tree session routes its nets without the tree's double-spacing rule: bypass feed 114.7 um (run14 212.0); sign-off figures (signoff run --record: SIGNOFF PASS 29 checks); FF hold +5.6 ps in both modes and SS setup +5.1 ps: hand-off margins met; no final-stage delay cell; 55844 logic cells; see runs/run15.rst
run16,859f230 + an x20 mend without the overrun guard (uncommitted),5_4_eco (stopped),20.7,,11.0,0,0,25377,global-route slack; stopped in its ECO once the bench failed test=realign seed 8 with that mend; see runs/run17.rst
run17,d80a45c (flow 859f230; empty build folder),6_1 final delay cells (stopped),-10.0,,-11.4,0,0,25377,tree balance raised core_clk skew 89.8 -> 151.2 ps (late leaves hung on a clock gate's output); ECO after: SS setup -10.0 ps and FF hold -11.4 ps (func); stopped in the final stage; see runs/run17.rst
run18,8ba4eb5 (placement copied from run17),ECO (machine shut down),16.6,,11.0,0,0,25377,global-route slack; tree at 89.8 ps (round 1 taken back whole); detailed route 0 violations; build folder lost with the machine; see runs/run17.rst
run19,d80a45c (flow 8ba4eb5 to routing; ECO at 3cdd133; final at 35e97c2; empty build folder),6_final (GDS),5.1,0,6.7,0,0,25377,sign-off figures (signoff run --record: SIGNOFF PASS 29 checks); FF hold +6.7 ps in both modes and SS setup +5.1 ps: 6 ps hand-off margin met; tree step 89.8 ps (balance round taken back whole); ECO clock balance keeps setup (9 swaps kept back); final stage 15 delay cells; core_clk skew 34.8 ps SS; 56516 logic cells; see runs/run19.rst
run20,8ba4eb5 + the balance review of runs/run19_unapplied.patch (run19's build copied through placement),5_2_route (killed by the kernel for memory),17.4,,11.0,0,,25377,global-route slack; tree-step balance with each buffer reviewed: 55.2 ps at the tree step against run19's 89.8; 1950 hold buffers at the tree step; its router was stopped when it and run19's ECO filled the 47 GB; see runs/run19.rst
run28,6b0eeee (flow as run21; empty build folder),5_1_grt (turned back),-61.4,,11.0,0,,25377,global-route slack; check folded from the flit register; the flow's 50 ps gate stopped it ahead of detailed routing; see runs/run28.rst
run28b,f2fdb40 (empty build folder),4_1_cts (stopped),-129.6,-6182,,0 (placed),,25377,placement slack on asm_port through the FEC's stage-A syndromes into checking; see runs/run28.rst
run28c,52e77dc (clone of c7b87d8 with the RTL copied in; empty build folder),6_1 final stage (stopped on setup),-5.9,-5.9,3.1,0,0,25377,after the ECO: one endpoint (u_fec.c_corrected) at -5.9 ps SS setup; global route +12.1 ps; detailed route 0 violations in 36.5 min (25.2 GB); final stage 68 delay cells then stopped; not signed off; see runs/run28.rst
run31,52e77dc RTL; flow e70db9e (clean clone of 8328f55 brought to e70db9e during placement; empty build folder),6_final (signed off),5.1,,3.0,0,0,25377,"SIGNOFF PASS, 29 checks (--record); ECO setup session resized one AND4 on u_fec.c_corrected (-5.9 to +5.1 ps SS setup); FF hold +6.5, SS hold +3.0; detailed route 0 violations in 40.4 min (25.1 GB); see runs/run31.rst"
run34,5f35077 RTL; flow 84911ef (clean clone of 84911ef; empty build folder),5_6 ECO (stopped before the final stage),-19.5,,-4.1,0,,25377,"global route +2.6 ps setup after the second repair (-86.5 after the stock one), +10.4 hold; detailed route 0 violations in 87.6 min (24.9 GB) on a slower machine; routed -75.7 ps SS setup, -13.2 after 490 Vt swaps, -13.5 after the setup session's repair and -19.5 after its routing (u_credit.tl_crd_count[2], port budget path); stopped before the final stage; not signed off; see runs/run34.rst"
