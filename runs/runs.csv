run,commit/state,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,note
run1,492336e + uncommitted flow,4_1_cts (stopped),-136.0,-2661,-230.2,0 (placed),,25377,stock tree step; RSZ-0060 after 11436 hold buffers; port budgets read before the tree
place1,between f64e780 and 950b347,3_place,-53.7,-91.8,,0,,25377,first placement of the full RTL; 55553 instances
run2-place,950b347,3_place,0.0,0.0,,,,25377,54104 placed instances; early sign-off partial pass
