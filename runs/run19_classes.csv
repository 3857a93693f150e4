stage,table,class,count
4_cts,cells,sequential,9253
4_cts,cells,combinational,44229
4_cts,cells,clock,770
4_cts,cells,hold,1538
4_cts,cells,eco,0
4_cts,cells,logic,55790
4_cts,cells,physical,2863
4_cts,cells,macro,6
4_cts,hold,scan,604
4_cts,hold,storage,24
4_cts,hold,sram,788
4_cts,hold,port,0
4_cts,hold,other,122
4_cts,hold,unloaded,0
5_1_grt,cells,sequential,9253
5_1_grt,cells,combinational,44464
5_1_grt,cells,clock,770
5_1_grt,cells,hold,2009
5_1_grt,cells,eco,0
5_1_grt,cells,logic,56496
5_1_grt,cells,physical,2863
5_1_grt,cells,macro,6
5_1_grt,hold,scan,674
5_1_grt,hold,storage,58
5_1_grt,hold,sram,1052
5_1_grt,hold,port,0
5_1_grt,hold,other,225
5_1_grt,hold,unloaded,0
6_final,cells,sequential,9253
6_final,cells,combinational,44464
6_final,cells,clock,770
6_final,cells,hold,2009
6_final,cells,eco,20
6_final,cells,logic,56516
6_final,cells,physical,83588
6_final,cells,macro,6
6_final,hold,scan,674
6_final,hold,storage,58
6_final,hold,sram,1052
6_final,hold,port,0
6_final,hold,other,225
6_final,hold,unloaded,0
