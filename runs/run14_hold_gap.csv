# make hold-gap (scripts/hold_gap at 7a7bddc) on run14: 4_cts.odb, 5_3_eco_tree.odb and 5_4_eco_in.spef
table,row,figure,value
clock,SS routed,sinks,5550
clock,SS routed,mean_ps,274.3
clock,SS routed,skew_ps,70.7
clock,SS estimate,sinks,5550
clock,SS estimate,mean_ps,288.2
clock,SS estimate,skew_ps,52.4
clock,FF routed,sinks,5550
clock,FF routed,mean_ps,160.5
clock,FF routed,skew_ps,45.5
clock,FF estimate,sinks,5550
clock,FF estimate,mean_ps,178.8
clock,FF estimate,skew_ps,45.8
hold,all,count,13262
hold,all,mean_ps,-0.5
hold,all,p90_ps,5.8
hold,all,p95_ps,8.8
hold,all,p99_ps,29.5
hold,all,max_ps,42.7
hold,scan SI,count,8429
hold,scan SI,mean_ps,-0.3
hold,scan SI,p90_ps,0.7
hold,scan SI,p95_ps,1.3
hold,scan SI,p99_ps,3.3
hold,scan SI,max_ps,33.9
hold,elastic-buffer storage D,count,2912
hold,elastic-buffer storage D,mean_ps,3.5
hold,elastic-buffer storage D,p90_ps,10.0
hold,elastic-buffer storage D,p95_ps,11.7
hold,elastic-buffer storage D,p99_ps,15.7
hold,elastic-buffer storage D,max_ps,22.1
hold,SRAM inputs,count,464
hold,SRAM inputs,mean_ps,-32.2
hold,SRAM inputs,p90_ps,-12.9
hold,SRAM inputs,p95_ps,-9.7
hold,SRAM inputs,p99_ps,-2.2
hold,SRAM inputs,max_ps,5.0
hold,the rest,count,1457
hold,the rest,mean_ps,0.4
hold,the rest,p90_ps,28.2
hold,the rest,p95_ps,32.4
hold,the rest,p99_ps,35.0
hold,the rest,max_ps,42.7
hold,clear of the detoured subtrees,count,12137
hold,clear of the detoured subtrees,mean_ps,-0.5
hold,clear of the detoured subtrees,p90_ps,5.3
hold,clear of the detoured subtrees,p95_ps,7.8
hold,clear of the detoured subtrees,p99_ps,12.5
hold,clear of the detoured subtrees,max_ps,22.3
hold,below a detoured net,count,1125
hold,below a detoured net,mean_ps,-0.7
hold,below a detoured net,p90_ps,31.4
hold,below a detoured net,p95_ps,32.9
hold,below a detoured net,p99_ps,35.6
hold,below a detoured net,max_ps,42.7
margin,all,margin_ps,30
margin,clear of the detoured subtrees,margin_ps,13
routed hold,FF,worst_ps,-19.3
routed hold,FF,misses,228
detour,clknet_0_u_msg_out.bypass_clk,estimate_um,59.1
detour,clknet_0_u_msg_out.bypass_clk,routed_um,212.0
detour,clknet_0_u_msg_out.bypass_clk,over_um,152.9
detour,clknet_0_u_msg_out.bypass_clk,r_ohm_per_um,20.8
detour,clknet_0_u_msg_out.bypass_clk,c_ff_per_um,0.136
detour,clknet_1_1_0_u_window.hold_clk,estimate_um,13.4
detour,clknet_1_1_0_u_window.hold_clk,routed_um,108.8
detour,clknet_1_1_0_u_window.hold_clk,over_um,95.4
detour,clknet_1_1_0_u_window.hold_clk,r_ohm_per_um,26.8
detour,clknet_1_1_0_u_window.hold_clk,c_ff_per_um,0.172
detour,clknet_leaf_127_core_clk_regs,estimate_um,54.3
detour,clknet_leaf_127_core_clk_regs,routed_um,117.6
detour,clknet_leaf_127_core_clk_regs,over_um,63.3
detour,clknet_leaf_127_core_clk_regs,r_ohm_per_um,23.4
detour,clknet_leaf_127_core_clk_regs,c_ff_per_um,0.206
detour,clknet_leaf_194_core_clk_regs,estimate_um,36.8
detour,clknet_leaf_194_core_clk_regs,routed_um,90.3
detour,clknet_leaf_194_core_clk_regs,over_um,53.6
detour,clknet_leaf_194_core_clk_regs,r_ohm_per_um,26.5
detour,clknet_leaf_194_core_clk_regs,c_ff_per_um,0.198
detour,clknet_4_14_0_core_clk_regs,estimate_um,24.9
detour,clknet_4_14_0_core_clk_regs,routed_um,65.7
detour,clknet_4_14_0_core_clk_regs,over_um,40.8
detour,clknet_4_14_0_core_clk_regs,r_ohm_per_um,20.6
detour,clknet_4_14_0_core_clk_regs,c_ff_per_um,0.183
detour,clknet_5_29__leaf_core_clk_regs,estimate_um,78.0
detour,clknet_5_29__leaf_core_clk_regs,routed_um,109.7
detour,clknet_5_29__leaf_core_clk_regs,over_um,31.7
detour,clknet_5_29__leaf_core_clk_regs,r_ohm_per_um,27.9
detour,clknet_5_29__leaf_core_clk_regs,c_ff_per_um,0.156
detour,clknet_1_1_0_core_clk_regs,estimate_um,49.6
detour,clknet_1_1_0_core_clk_regs,routed_um,62.6
detour,clknet_1_1_0_core_clk_regs,over_um,13.0
detour,clknet_1_1_0_core_clk_regs,r_ohm_per_um,23.5
detour,clknet_1_1_0_core_clk_regs,c_ff_per_um,0.143
detour,u_eb_a.entry[6].gclk,estimate_um,102.9
detour,u_eb_a.entry[6].gclk,routed_um,114.9
detour,u_eb_a.entry[6].gclk,over_um,12.0
detour,u_eb_a.entry[6].gclk,r_ohm_per_um,19.8
detour,u_eb_a.entry[6].gclk,c_ff_per_um,0.163
detour,clknet_2_1__leaf_u_window.hold_clk,estimate_um,114.7
detour,clknet_2_1__leaf_u_window.hold_clk,routed_um,123.4
detour,clknet_2_1__leaf_u_window.hold_clk,over_um,8.7
detour,clknet_2_1__leaf_u_window.hold_clk,r_ohm_per_um,30.9
detour,clknet_2_1__leaf_u_window.hold_clk,c_ff_per_um,0.206
detour,clknet_u_eb_b_entry_1_leaf_0,estimate_um,62.1
detour,clknet_u_eb_b_entry_1_leaf_0,routed_um,66.8
detour,clknet_u_eb_b_entry_1_leaf_0,over_um,4.7
detour,clknet_u_eb_b_entry_1_leaf_0,r_ohm_per_um,56.8
detour,clknet_u_eb_b_entry_1_leaf_0,c_ff_per_um,0.182
