module mje_clock_gate (clk, enable, test_en, gclk);
  input clk;
  input enable;
  input test_en;
  output gclk;

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gclk));
endmodule
