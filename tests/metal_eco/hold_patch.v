// Patch that misses hold at FF

// Spare flop fed straight from a phase register on the same hclk leaf
SDFHx1_ASAP7_75t_R test_copy (.CLK(clknet_leaf_2_hclk), .D(_04843_), .SE(1'b0), .SI(1'b0), .QN(test_copy_n));
