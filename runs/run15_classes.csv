stage,table,class,count
4_cts,cells,sequential,9252
4_cts,cells,combinational,43207
4_cts,cells,clock,861
4_cts,cells,hold,1831
4_cts,cells,eco,0
4_cts,cells,logic,55151
4_cts,cells,physical,2863
4_cts,cells,macro,6
4_cts,hold,scan,583
4_cts,hold,storage,20
4_cts,hold,sram,1135
4_cts,hold,port,0
4_cts,hold,other,93
4_cts,hold,unloaded,0
5_1_grt,cells,sequential,9252
5_1_grt,cells,combinational,43452
5_1_grt,cells,clock,861
5_1_grt,cells,hold,2277
5_1_grt,cells,eco,0
5_1_grt,cells,logic,55842
5_1_grt,cells,physical,2863
5_1_grt,cells,macro,6
5_1_grt,hold,scan,649
5_1_grt,hold,storage,63
5_1_grt,hold,sram,1396
5_1_grt,hold,port,0
5_1_grt,hold,other,169
5_1_grt,hold,unloaded,0
6_final,cells,sequential,9252
6_final,cells,combinational,43452
6_final,cells,clock,861
6_final,cells,hold,2277
6_final,cells,eco,2
6_final,cells,logic,55844
6_final,cells,physical,82490
6_final,cells,macro,6
6_final,hold,scan,649
6_final,hold,storage,63
6_final,hold,sram,1396
6_final,hold,port,0
6_final,hold,other,169
6_final,hold,unloaded,0
