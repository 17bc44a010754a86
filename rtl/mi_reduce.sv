// Reduction stage: each lane product registered on its own, and the two
// pair sums of the factor dot product

module mi_reduce (
  input  logic         clk,
  input  logic [255:0] product,
  output logic [255:0] lane_product,
  output logic [65:0]  pair_low,
  output logic [65:0]  pair_high
);

  // Lanes 0 and 1, lanes 2 and 3
  logic signed [32:0] low_i;
  logic signed [32:0] low_q;
  logic signed [32:0] high_i;
  logic signed [32:0] high_q;

  assign low_i = 33'($signed(product[31:0])) + 33'($signed(product[95:64]));
  assign low_q = 33'($signed(product[63:32])) + 33'($signed(product[127:96]));
  assign high_i = 33'($signed(product[159:128])) + 33'($signed(product[223:192]));
  assign high_q = 33'($signed(product[191:160])) + 33'($signed(product[255:224]));

  always_ff @(posedge clk) begin
    lane_product <= product;
    pair_low <= {low_q, low_i};
    pair_high <= {high_q, high_i};
  end

endmodule
