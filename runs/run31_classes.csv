stage,table,class,count
4_cts,cells,sequential,9395
4_cts,cells,combinational,46016
4_cts,cells,clock,763
4_cts,cells,hold,1417
4_cts,cells,eco,0
4_cts,cells,logic,57591
4_cts,cells,physical,2863
4_cts,cells,macro,6
4_cts,hold,scan,547
4_cts,hold,storage,15
4_cts,hold,sram,722
4_cts,hold,port,0
4_cts,hold,other,133
4_cts,hold,unloaded,0
5_1_grt,cells,sequential,9395
5_1_grt,cells,combinational,46308
5_1_grt,cells,clock,763
5_1_grt,cells,hold,1593
5_1_grt,cells,eco,0
5_1_grt,cells,logic,58059
5_1_grt,cells,physical,2863
5_1_grt,cells,macro,6
5_1_grt,hold,scan,615
5_1_grt,hold,storage,48
5_1_grt,hold,sram,765
5_1_grt,hold,port,0
5_1_grt,hold,other,165
5_1_grt,hold,unloaded,0
6_final,cells,sequential,9395
6_final,cells,combinational,46308
6_final,cells,clock,763
6_final,cells,hold,1593
6_final,cells,eco,70
6_final,cells,logic,58129
6_final,cells,physical,84618
6_final,cells,macro,6
6_final,hold,scan,615
6_final,hold,storage,48
6_final,hold,sram,765
6_final,hold,port,0
6_final,hold,other,165
6_final,hold,unloaded,0
