module onager_dte (core_clk, hclk, scan_clk0, scan_clk1, scan_clk2, scan_clk3);
 input core_clk;
 input hclk;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
endmodule
