// Cell and macro models for the formal runs.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// Every read returns a free word. The miters tie the words of the two copies
// together and check the macro inputs instead.
module fakeram7_256x34 (
  output [33:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [33:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule
