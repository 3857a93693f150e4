run,commit/state,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,note
run1,492336e + uncommitted flow,4_1_cts (stopped),-136.0,-2661,-230.2,0 (placed),,25377,stock tree step; RSZ-0060 after 11436 hold buffers; port budgets read before the tree
