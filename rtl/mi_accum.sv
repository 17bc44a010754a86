// Accumulators. Each carrier has a set of ten covariance entries, and entry e
// of a tone comes from lane e mod 4 or (e + 2) mod 4 as the tone started on
// lane 0 or lane 2. We read the entry in the R stage, beside the reduction,
// and write it in the A stage, which is safe because two updates of one entry
// are at least two cycles apart. The dot-product register takes the pair sums,
// and the four whitening rows take the lane outputs one stage earlier.

module mi_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // reduced products, valid in the A stage
  input  logic [255:0] lane_product,
  input  logic [65:0]  pair_low,
  input  logic [65:0]  pair_high,

  // lane outputs, for the whitening rows
  input  logic [255:0] lane_output,

  // tags: covariance and dot product in the R stage, rows in their A stage
  input  logic [3:0]   cov_valid,
  input  logic [7:0]   cov_carrier,
  input  logic [15:0]  cov_entry,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic         dot_valid,

  // set release after a close
  input  logic         clear_set,
  input  logic [1:0]   clear_carrier,

  // read port of mi_average
  input  logic [1:0]   acc_carrier,
  input  logic [3:0]   acc_index,
  output logic [63:0]  acc_data,

  output logic [255:0] row_data,
  output logic [69:0]  dot
);

  // Covariance entries
  // A diagonal entry (0, 2, 5, 9) keeps only its I half. Its Q products are
  // x.Q x.I - x.I x.Q = 0, and mi_average never reads that half, so it reads
  // as zero here.
  localparam logic [9:0] DIAGONAL = 10'b10_0010_0101;

  logic [63:0] sums [4][10];
  logic        fresh [4][10];

  // R stage: read the entry, or zero for the first product after a release
  logic [63:0] operand [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic [1:0]  carrier;
    logic [2:0]  pair;
    logic [63:0] stored;
    logic        first;
    logic [63:0] held;

    assign carrier = cov_carrier[2*lane +: 2];
    assign pair = cov_entry[4*lane+1 +: 3];

    // Even lanes only ever hold even entries, odd lanes odd ones
    always_comb begin
      stored = '0;
      first = 1'b0;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 5; k++)
          if (carrier == 2'(c) && pair == 3'(k)) begin
            stored = sums[c][2*k + (lane % 2)];
            first = fresh[c][2*k + (lane % 2)];
          end
    end

    always_ff @(posedge clk)
      if (cov_valid[lane])
        held <= first ? '0 : stored;

    assign operand[lane] = held;
  end

  // A stage: one 32-bit add for I and one for Q in each lane
  logic [63:0] lane_sum [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_add
    assign lane_sum[lane][31:0] = operand[lane][31:0] + lane_product[64*lane +: 32];
    assign lane_sum[lane][63:32] = operand[lane][63:32] + lane_product[64*lane+32 +: 32];
  end

  // Entry e takes lane e mod 4 or (e + 2) mod 4. The hits are decoded in the
  // R stage and registered, because each one selects 64 entry bits.
  logic [9:0] hit_first [4];
  logic [9:0] hit_second [4];
  logic [3:0] set_write;
  logic [9:0] next_first [4];
  logic [9:0] next_second [4];
  logic [3:0] next_write;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_write[c] = 1'b0;
      for (int e = 0; e < 10; e++) begin
        next_first[c][e] = cov_valid[e % 4] && cov_carrier[2*(e % 4) +: 2] == 2'(c)
                           && cov_entry[4*(e % 4) +: 4] == 4'(e);
        next_second[c][e] = cov_valid[(e + 2) % 4] && cov_carrier[2*((e + 2) % 4) +: 2] == 2'(c)
                            && cov_entry[4*((e + 2) % 4) +: 4] == 4'(e);
      end
      for (int lane = 0; lane < 4; lane++)
        if (cov_valid[lane] && cov_carrier[2*lane +: 2] == 2'(c))
          next_write[c] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_write <= '0;
      for (int c = 0; c < 4; c++) begin
        hit_first[c] <= '0;
        hit_second[c] <= '0;
      end
    end else begin
      set_write <= next_write;
      for (int c = 0; c < 4; c++) begin
        hit_first[c] <= next_first[c];
        hit_second[c] <= next_second[c];
      end
    end
  end

  // Each set runs on its own gated clock
  for (genvar c = 0; c < 4; c++) begin : g_set
    logic set_clk;

    mi_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_write[c]),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    for (genvar e = 0; e < 10; e++) begin : g_entry
      localparam int Width = DIAGONAL[e] ? 32 : 64;

      logic [Width-1:0] value;

      always_ff @(posedge set_clk)
        if (hit_first[c][e])
          value <= lane_sum[e % 4][Width-1:0];
        else if (hit_second[c][e])
          value <= lane_sum[(e + 2) % 4][Width-1:0];

      assign sums[c][e] = 64'(value);
    end
  end

  // Fresh bits
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      for (int e = 0; e < 10; e++)
        if (rst || (clear_set && clear_carrier == 2'(c)))
          fresh[c][e] <= 1'b1;
        else if (hit_first[c][e] || hit_second[c][e])
          fresh[c][e] <= 1'b0;
  end

  // Read port
  always_ff @(posedge clk) begin
    acc_data <= '0;
    for (int c = 0; c < 4; c++)
      for (int e = 0; e < 10; e++)
        if (acc_carrier == 2'(c) && acc_index == 4'(e))
          acc_data <= sums[c][e];
  end

  // Whitening rows
  logic dot_valid_a;

  always_ff @(posedge clk) begin
    if (rst)
      dot_valid_a <= 1'b0;
    else
      dot_valid_a <= dot_valid;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_row
    logic [31:0] row_i;
    logic [31:0] row_q;
    logic [31:0] base_i;
    logic [31:0] base_q;

    assign base_i = row_first ? '0 : row_i;
    assign base_q = row_first ? '0 : row_q;

    always_ff @(posedge clk)
      if (row_valid) begin
        row_i <= base_i + lane_output[64*lane +: 32];
        row_q <= base_q + lane_output[64*lane+32 +: 32];
      end

    assign row_data[64*lane +: 64] = {row_q, row_i};
  end

  // Dot product
  always_ff @(posedge clk)
    if (dot_valid_a) begin
      dot[34:0] <= 35'($signed(pair_low[32:0])) + 35'($signed(pair_high[32:0]));
      dot[69:35] <= 35'($signed(pair_low[65:33])) + 35'($signed(pair_high[65:33]));
    end

endmodule
