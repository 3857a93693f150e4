check,corner,figure,value,limit,verdict
core_clk_tree,SS,"insertion, largest of 5562 pins",299.9,<= 350,ok
core_clk_tree,SS,"insertion, mean",272.7,<= 350,ok
core_clk_tree,SS,"skew, SRAM pins included",43.5,<= 80,ok
core_clk_tree,SS,earliest of 6 SRAM pins ahead of the mean,15.1,<= 30,ok
forwarded_clock_tree,SS,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_a insertion, largest",104.9,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_a spread, worst lane",1.3,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_a spread across the half,4.8,<= 50,ok
forwarded_clock_tree,SS,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_b insertion, largest",109.1,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_b spread, worst lane",1.2,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_b spread across the half,6.5,<= 50,ok
cfg_clk_balance,SS,cfg_clk mean insertion less core_clk mean,18.6,within +-40,ok
lane_table,SS,"worst setup slack, PHY pins to capture",335.4,>= 0,ok
lane_table,SS,"worst hold slack, PHY pins to capture",47.6,>= 0,ok
lane_table,SS,lanes out of budget,0,0,ok
core_clk_tree,FF,"insertion, largest of 5562 pins",178.6,<= 350,ok
core_clk_tree,FF,"insertion, mean",158.2,<= 350,ok
core_clk_tree,FF,"skew, SRAM pins included",32.8,<= 80,ok
core_clk_tree,FF,earliest of 6 SRAM pins ahead of the mean,8.4,<= 30,ok
forwarded_clock_tree,FF,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_a insertion, largest",60.9,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_a spread, worst lane",1.5,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_a spread across the half,5.2,<= 50,ok
forwarded_clock_tree,FF,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_b insertion, largest",64.0,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_b spread, worst lane",1.3,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_b spread across the half,7.7,<= 50,ok
cfg_clk_balance,FF,cfg_clk mean insertion less core_clk mean,12.0,within +-40,ok
lane_table,FF,"worst setup slack, PHY pins to capture",371.3,>= 0,ok
lane_table,FF,"worst hold slack, PHY pins to capture",86.8,>= 0,ok
lane_table,FF,lanes out of budget,0,0,ok
slvt_share,,"placed: SLVT, 3873 of 54578 logic cells (%)",7.1,<= 32,ok
slvt_share,,"final: SLVT, 5780 of 58195 logic cells (%)",9.9,<= 32,ok
utilization,,"placed: cells, taps and macros, 14643 um2 (%)",57.7,reported,ok
utilization,,"starting: synthesized cells + 6,400 um2 (%)",53.2,planned 52,ok
