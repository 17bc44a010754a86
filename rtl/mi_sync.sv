// Two-flop synchronizer for WIDTH independent bits

module mi_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset here, so that the first stage sees nothing but the foreign
  // signal. Every user holds its end of a crossing in reset for longer than
  // two edges, which flushes the chain.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
