// Reset pin rule of the interface for one clock domain, as formal assumptions.
module reset_rule #(
  parameter bit ONCE = 1'b0   // held high for good after the first reset
) (
  input logic clk,
  input logic rst_pin_n,
  input logic released        // first reset over
);

  logic [2:0] low_edges = 3'd0;   // rising edges that sampled the pin low

  always_ff @(posedge clk) begin
    if (rst_pin_n) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd4) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // A later pulse lasts at least four edges.
  always_comb begin
    if (!released || (low_edges != 3'd0 && low_edges != 3'd4)) begin
      assume (!rst_pin_n);
    end
    if (ONCE && released) begin
      assume (rst_pin_n);
    end
  end

endmodule
