stage,table,class,count
4_cts,cells,sequential,9252
4_cts,cells,combinational,43207
4_cts,cells,clock,852
4_cts,cells,hold,1880
4_cts,cells,eco,0
4_cts,cells,logic,55191
4_cts,cells,physical,2863
4_cts,cells,macro,6
4_cts,hold,scan,598
4_cts,hold,storage,236
4_cts,hold,sram,956
4_cts,hold,port,0
4_cts,hold,other,90
4_cts,hold,unloaded,0
5_1_grt,cells,sequential,9252
5_1_grt,cells,combinational,43435
5_1_grt,cells,clock,852
5_1_grt,cells,hold,2317
5_1_grt,cells,eco,0
5_1_grt,cells,logic,55856
5_1_grt,cells,physical,2863
5_1_grt,cells,macro,6
5_1_grt,hold,scan,664
5_1_grt,hold,storage,294
5_1_grt,hold,sram,1213
5_1_grt,hold,port,0
5_1_grt,hold,other,146
5_1_grt,hold,unloaded,0
6_final,cells,sequential,9252
6_final,cells,combinational,43435
6_final,cells,clock,852
6_final,cells,hold,2317
6_final,cells,eco,3
6_final,cells,logic,55859
6_final,cells,physical,82259
6_final,cells,macro,6
6_final,hold,scan,664
6_final,hold,storage,294
6_final,hold,sram,1213
6_final,hold,port,0
6_final,hold,other,146
6_final,hold,unloaded,0
