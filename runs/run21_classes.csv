stage,table,class,count
4_cts,cells,sequential,9374
4_cts,cells,combinational,45680
4_cts,cells,clock,880
4_cts,cells,hold,1599
4_cts,cells,eco,0
4_cts,cells,logic,57533
4_cts,cells,physical,2863
4_cts,cells,macro,6
4_cts,hold,scan,594
4_cts,hold,storage,32
4_cts,hold,sram,865
4_cts,hold,port,0
4_cts,hold,other,108
4_cts,hold,unloaded,0
5_1_grt,cells,sequential,9374
5_1_grt,cells,combinational,46117
5_1_grt,cells,clock,880
5_1_grt,cells,hold,1821
5_1_grt,cells,eco,0
5_1_grt,cells,logic,58192
5_1_grt,cells,physical,2863
5_1_grt,cells,macro,6
5_1_grt,hold,scan,673
5_1_grt,hold,storage,51
5_1_grt,hold,sram,955
5_1_grt,hold,port,0
5_1_grt,hold,other,142
5_1_grt,hold,unloaded,0
6_final,cells,sequential,9374
6_final,cells,combinational,46117
6_final,cells,clock,880
6_final,cells,hold,1821
6_final,cells,eco,3
6_final,cells,logic,58195
6_final,cells,physical,84627
6_final,cells,macro,6
6_final,hold,scan,673
6_final,hold,storage,51
6_final,hold,sram,955
6_final,hold,port,0
6_final,hold,other,142
6_final,hold,unloaded,0
