check,corner,figure,value,limit,verdict
core_clk_tree,SS,"insertion, largest of 5550 pins",298.2,<= 350,ok
core_clk_tree,SS,"insertion, mean",274.0,<= 350,ok
core_clk_tree,SS,"skew, SRAM pins included",35.7,<= 80,ok
core_clk_tree,SS,earliest of 6 SRAM pins ahead of the mean,11.5,<= 30,ok
forwarded_clock_tree,SS,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_a insertion, largest",107.9,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_a spread, worst lane",1.4,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_a spread across the half,4.8,<= 50,ok
forwarded_clock_tree,SS,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_b insertion, largest",105.0,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_b spread, worst lane",0.9,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_b spread across the half,3.9,<= 50,ok
cfg_clk_balance,SS,cfg_clk mean insertion less core_clk mean,16.3,within +-40,ok
lane_table,SS,"worst setup slack, PHY pins to capture",353.8,>= 0,ok
lane_table,SS,"worst hold slack, PHY pins to capture",51.0,>= 0,ok
lane_table,SS,lanes out of budget,0,0,ok
core_clk_tree,FF,"insertion, largest of 5550 pins",177.4,<= 350,ok
core_clk_tree,FF,"insertion, mean",159.1,<= 350,ok
core_clk_tree,FF,"skew, SRAM pins included",26.9,<= 80,ok
core_clk_tree,FF,earliest of 6 SRAM pins ahead of the mean,6.0,<= 30,ok
forwarded_clock_tree,FF,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_a insertion, largest",61.6,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_a spread, worst lane",1.6,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_a spread across the half,4.7,<= 50,ok
forwarded_clock_tree,FF,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_b insertion, largest",59.9,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_b spread, worst lane",1.1,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_b spread across the half,4.0,<= 50,ok
cfg_clk_balance,FF,cfg_clk mean insertion less core_clk mean,10.2,within +-40,ok
lane_table,FF,"worst setup slack, PHY pins to capture",380.8,>= 0,ok
lane_table,FF,"worst hold slack, PHY pins to capture",90.1,>= 0,ok
lane_table,FF,lanes out of budget,0,0,ok
slvt_share,,"placed: SLVT, 7169 of 52048 logic cells (%)",13.8,<= 32,ok
slvt_share,,"final: SLVT, 7857 of 55844 logic cells (%)",14.1,<= 32,ok
utilization,,"placed: cells, taps and macros, 14383 um2 (%)",56.7,reported,ok
utilization,,"starting: synthesized cells + 6,400 um2 (%)",52.9,planned 52,ok
