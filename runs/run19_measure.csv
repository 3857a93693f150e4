check,corner,figure,value,limit,verdict
core_clk_tree,SS,"insertion, largest of 5551 pins",289.1,<= 350,ok
core_clk_tree,SS,"insertion, mean",267.3,<= 350,ok
core_clk_tree,SS,"skew, SRAM pins included",34.8,<= 80,ok
core_clk_tree,SS,earliest of 6 SRAM pins ahead of the mean,13.0,<= 30,ok
forwarded_clock_tree,SS,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_a insertion, largest",107.8,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_a spread, worst lane",1.0,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_a spread across the half,6.6,<= 50,ok
forwarded_clock_tree,SS,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,SS,"rx_fclk_b insertion, largest",110.4,<= 120,ok
forwarded_clock_tree,SS,"rx_fclk_b spread, worst lane",1.2,<= 20,ok
forwarded_clock_tree,SS,rx_fclk_b spread across the half,4.7,<= 50,ok
cfg_clk_balance,SS,cfg_clk mean insertion less core_clk mean,24.1,within +-40,ok
lane_table,SS,"worst setup slack, PHY pins to capture",361.5,>= 0,ok
lane_table,SS,"worst hold slack, PHY pins to capture",46.2,>= 0,ok
lane_table,SS,lanes out of budget,0,0,ok
core_clk_tree,FF,"insertion, largest of 5551 pins",172.2,<= 350,ok
core_clk_tree,FF,"insertion, mean",155.7,<= 350,ok
core_clk_tree,FF,"skew, SRAM pins included",30.0,<= 80,ok
core_clk_tree,FF,earliest of 6 SRAM pins ahead of the mean,9.6,<= 30,ok
forwarded_clock_tree,FF,rx_fclk_a capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_a insertion, largest",62.1,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_a spread, worst lane",1.0,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_a spread across the half,6.3,<= 50,ok
forwarded_clock_tree,FF,rx_fclk_b capture flops found,161,161,ok
forwarded_clock_tree,FF,"rx_fclk_b insertion, largest",63.1,<= 120,ok
forwarded_clock_tree,FF,"rx_fclk_b spread, worst lane",1.4,<= 20,ok
forwarded_clock_tree,FF,rx_fclk_b spread across the half,4.9,<= 50,ok
cfg_clk_balance,FF,cfg_clk mean insertion less core_clk mean,14.3,within +-40,ok
lane_table,FF,"worst setup slack, PHY pins to capture",384.3,>= 0,ok
lane_table,FF,"worst hold slack, PHY pins to capture",87.3,>= 0,ok
lane_table,FF,lanes out of budget,0,0,ok
slvt_share,,"placed: SLVT, 8480 of 53073 logic cells (%)",16.0,<= 32,ok
slvt_share,,"final: SLVT, 9042 of 56516 logic cells (%)",16.0,<= 32,ok
utilization,,"placed: cells, taps and macros, 14491 um2 (%)",57.1,reported,ok
utilization,,"starting: synthesized cells + 6,400 um2 (%)",53.1,planned 52,ok
