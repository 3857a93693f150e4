# make hold-gap (scripts/hold_gap at 64167f0) on run9: 4_cts.odb, 5_2_route.odb and 5_4_eco_in.spef
table,row,figure,value
clock,SS routed,sinks,5550
clock,SS routed,mean_ps,276.8
clock,SS routed,skew_ps,101.2
clock,SS estimate,sinks,5550
clock,SS estimate,mean_ps,287.7
clock,SS estimate,skew_ps,55.8
clock,FF routed,sinks,5550
clock,FF routed,mean_ps,162.3
clock,FF routed,skew_ps,89.6
clock,FF estimate,sinks,5550
clock,FF estimate,mean_ps,178.3
clock,FF estimate,skew_ps,48.8
hold,all,count,11103
hold,all,mean_ps,-1.1
hold,all,p90_ps,1.3
hold,all,p95_ps,3.1
hold,all,p99_ps,8.5
hold,all,max_ps,25.8
hold,scan SI,count,8415
hold,scan SI,mean_ps,-0.2
hold,scan SI,p90_ps,0.6
hold,scan SI,p95_ps,1.2
hold,scan SI,p99_ps,2.9
hold,scan SI,max_ps,22.6
hold,elastic-buffer storage D,count,776
hold,elastic-buffer storage D,mean_ps,1.2
hold,elastic-buffer storage D,p90_ps,8.2
hold,elastic-buffer storage D,p95_ps,10.1
hold,elastic-buffer storage D,p99_ps,13.8
hold,elastic-buffer storage D,max_ps,25.8
hold,SRAM inputs,count,410
hold,SRAM inputs,mean_ps,-22.3
hold,SRAM inputs,p90_ps,-9.9
hold,SRAM inputs,p95_ps,-6.2
hold,SRAM inputs,p99_ps,0.0
hold,SRAM inputs,max_ps,11.3
hold,the rest,count,1502
hold,the rest,mean_ps,-1.5
hold,the rest,p90_ps,3.9
hold,the rest,p95_ps,5.4
hold,the rest,p99_ps,11.3
hold,the rest,max_ps,16.5
hold,clear of the detoured subtrees,count,10617
hold,clear of the detoured subtrees,mean_ps,-0.9
hold,clear of the detoured subtrees,p90_ps,1.3
hold,clear of the detoured subtrees,p95_ps,3.1
hold,clear of the detoured subtrees,p99_ps,8.5
hold,clear of the detoured subtrees,max_ps,25.8
hold,below a detoured net,count,486
hold,below a detoured net,mean_ps,-5.3
hold,below a detoured net,p90_ps,0.7
hold,below a detoured net,p95_ps,2.9
hold,below a detoured net,p99_ps,7.6
hold,below a detoured net,max_ps,11.3
margin,all,margin_ps,9
margin,clear of the detoured subtrees,margin_ps,9
routed hold,FF,worst_ps,1.8
routed hold,FF,misses,0
detour,clknet_2_3__leaf_u_window.hold_clk,estimate_um,103.2
detour,clknet_2_3__leaf_u_window.hold_clk,routed_um,214.7
detour,clknet_2_3__leaf_u_window.hold_clk,over_um,111.5
detour,clknet_2_3__leaf_u_window.hold_clk,r_ohm_per_um,23.5
detour,clknet_2_3__leaf_u_window.hold_clk,c_ff_per_um,0.193
detour,clknet_4_14_0_core_clk_regs,estimate_um,97.3
detour,clknet_4_14_0_core_clk_regs,routed_um,178.7
detour,clknet_4_14_0_core_clk_regs,over_um,81.4
detour,clknet_4_14_0_core_clk_regs,r_ohm_per_um,20.4
detour,clknet_4_14_0_core_clk_regs,c_ff_per_um,0.186
detour,clknet_2_3_0_u_msg_out.bypass_clk,estimate_um,77.5
detour,clknet_2_3_0_u_msg_out.bypass_clk,routed_um,146.7
detour,clknet_2_3_0_u_msg_out.bypass_clk,over_um,69.3
detour,clknet_2_3_0_u_msg_out.bypass_clk,r_ohm_per_um,24.0
detour,clknet_2_3_0_u_msg_out.bypass_clk,c_ff_per_um,0.21
detour,clknet_5_29__leaf_core_clk_regs,estimate_um,78.8
detour,clknet_5_29__leaf_core_clk_regs,routed_um,133.7
detour,clknet_5_29__leaf_core_clk_regs,over_um,54.8
detour,clknet_5_29__leaf_core_clk_regs,r_ohm_per_um,24.3
detour,clknet_5_29__leaf_core_clk_regs,c_ff_per_um,0.201
detour,clknet_leaf_127_core_clk_regs,estimate_um,54.3
detour,clknet_leaf_127_core_clk_regs,routed_um,105.1
detour,clknet_leaf_127_core_clk_regs,over_um,50.8
detour,clknet_leaf_127_core_clk_regs,r_ohm_per_um,21.5
detour,clknet_leaf_127_core_clk_regs,c_ff_per_um,0.211
detour,clknet_2_2__leaf_u_window.hold_clk,estimate_um,99.4
detour,clknet_2_2__leaf_u_window.hold_clk,routed_um,147.2
detour,clknet_2_2__leaf_u_window.hold_clk,over_um,47.8
detour,clknet_2_2__leaf_u_window.hold_clk,r_ohm_per_um,25.1
detour,clknet_2_2__leaf_u_window.hold_clk,c_ff_per_um,0.199
detour,clknet_storage_b_other,estimate_um,141.8
detour,clknet_storage_b_other,routed_um,167.5
detour,clknet_storage_b_other,over_um,25.7
detour,clknet_storage_b_other,r_ohm_per_um,17.5
detour,clknet_storage_b_other,c_ff_per_um,0.135
detour,clknet_0_core_clk_regs,estimate_um,71.0
detour,clknet_0_core_clk_regs,routed_um,90.5
detour,clknet_0_core_clk_regs,over_um,19.5
detour,clknet_0_core_clk_regs,r_ohm_per_um,17.2
detour,clknet_0_core_clk_regs,c_ff_per_um,0.154
detour,clknet_leaf_194_core_clk_regs,estimate_um,36.8
detour,clknet_leaf_194_core_clk_regs,routed_um,46.5
detour,clknet_leaf_194_core_clk_regs,over_um,9.7
detour,clknet_leaf_194_core_clk_regs,r_ohm_per_um,25.2
detour,clknet_leaf_194_core_clk_regs,c_ff_per_um,0.231
detour,clknet_u_eb_a_entry_5_leaf_1,estimate_um,65.0
detour,clknet_u_eb_a_entry_5_leaf_1,routed_um,70.3
detour,clknet_u_eb_a_entry_5_leaf_1,over_um,5.4
detour,clknet_u_eb_a_entry_5_leaf_1,r_ohm_per_um,57.0
detour,clknet_u_eb_a_entry_5_leaf_1,c_ff_per_um,0.184
