check,corner,figure,value,limit,verdict
core_clk_tree,SS,"insertion, largest of 5583 pins",294.9,<= 350,ok
core_clk_tree,SS,"insertion, mean",275.0,<= 350,ok
core_clk_tree,SS,"skew, SRAM pins included",30.7,<= 80,ok
core_clk_tree,SS,earliest of 6 SRAM pins ahead of the mean,10.0,<= 30,ok
forwarded_clock_tree,SS,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_a insertion, largest",109.2,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_a spread, worst lane",1.0,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_a spread across the half,6.0,<= 50,ok
forwarded_clock_tree,SS,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_b insertion, largest",110.5,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_b spread, worst lane",1.9,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_b spread across the half,5.9,<= 50,ok
cfg_clk_balance,SS,cfg_clk mean insertion less core_clk mean,18.7,within +-40,ok
lane_table,SS,"worst setup slack, PHY pins to capture",354.4,>= 0,ok
lane_table,SS,"worst hold slack, PHY pins to capture",48.9,>= 0,ok
lane_table,SS,lanes out of budget,0,0,ok
core_clk_tree,FF,"insertion, largest of 5583 pins",174.5,<= 350,ok
core_clk_tree,FF,"insertion, mean",160.2,<= 350,ok
core_clk_tree,FF,"skew, SRAM pins included",29.5,<= 80,ok
core_clk_tree,FF,earliest of 6 SRAM pins ahead of the mean,7.4,<= 30,ok
forwarded_clock_tree,FF,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_a insertion, largest",63.4,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_a spread, worst lane",1.0,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_a spread across the half,6.7,<= 50,ok
forwarded_clock_tree,FF,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_b insertion, largest",63.8,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_b spread, worst lane",2.1,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_b spread across the half,5.9,<= 50,ok
cfg_clk_balance,FF,cfg_clk mean insertion less core_clk mean,11.6,within +-40,ok
lane_table,FF,"worst setup slack, PHY pins to capture",380.1,>= 0,ok
lane_table,FF,"worst hold slack, PHY pins to capture",88.2,>= 0,ok
lane_table,FF,lanes out of budget,0,0,ok
slvt_share,,"placed: SLVT, 3215 of 54970 logic cells (%)",5.8,<= 32,ok
slvt_share,,"final: SLVT, 6138 of 58129 logic cells (%)",10.6,<= 32,ok
utilization,,"placed: cells, taps and macros, 14701 um2 (%)",57.9,reported,ok
utilization,,"starting: synthesized cells + 6,400 um2 (%)",53.3,planned 52,ok
