check,corner,figure,value,limit,verdict
core_clk_tree,SS,"insertion, largest of 5550 pins",294.7,<= 350,ok
core_clk_tree,SS,"insertion, mean",278.1,<= 350,ok
core_clk_tree,SS,"skew, SRAM pins included",31.2,<= 80,ok
core_clk_tree,SS,earliest of 6 SRAM pins ahead of the mean,14.6,<= 30,ok
forwarded_clock_tree,SS,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_a insertion, largest",105.3,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_a spread, worst lane",0.8,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_a spread across the half,5.7,<= 50,ok
forwarded_clock_tree,SS,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_b insertion, largest",104.2,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_b spread, worst lane",1.1,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_b spread across the half,3.9,<= 50,ok
cfg_clk_balance,SS,cfg_clk mean insertion less core_clk mean,12.8,within +-40,ok
lane_table,SS,"worst setup slack, PHY pins to capture",351.5,>= 0,ok
lane_table,SS,"worst hold slack, PHY pins to capture",53.9,>= 0,ok
lane_table,SS,lanes out of budget,0,0,ok
core_clk_tree,FF,"insertion, largest of 5550 pins",179.5,<= 350,ok
core_clk_tree,FF,"insertion, mean",161.3,<= 350,ok
core_clk_tree,FF,"skew, SRAM pins included",27.9,<= 80,ok
core_clk_tree,FF,earliest of 6 SRAM pins ahead of the mean,7.5,<= 30,ok
forwarded_clock_tree,FF,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_a insertion, largest",60.2,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_a spread, worst lane",0.9,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_a spread across the half,5.1,<= 50,ok
forwarded_clock_tree,FF,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_b insertion, largest",59.9,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_b spread, worst lane",1.2,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_b spread across the half,4.3,<= 50,ok
cfg_clk_balance,FF,cfg_clk mean insertion less core_clk mean,8.3,within +-40,ok
lane_table,FF,"worst setup slack, PHY pins to capture",379.5,>= 0,ok
lane_table,FF,"worst hold slack, PHY pins to capture",91.5,>= 0,ok
lane_table,FF,lanes out of budget,0,0,ok
slvt_share,,"placed: SLVT, 7169 of 52048 logic cells (%)",13.8,<= 32,ok
slvt_share,,"final: SLVT, 7746 of 55859 logic cells (%)",13.9,<= 32,ok
utilization,,"placed: cells, taps and macros, 14383 um2 (%)",56.7,reported,ok
utilization,,"starting: synthesized cells + 6,400 um2 (%)",52.9,planned 52,ok
