// Reciprocal square root of a Cholesky pivot, about 2^17 / sqrt(p) for p in
// [16, 32767]. The pivot is scaled by 4^k into [2^14, 2^16), a table gives the
// seed, and one Newton step refines it before the scale is undone. The pipeline
// takes a new value every cycle and answers LATENCY cycles later, at least 6.

module mi_rsqrt #(
  parameter int LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_value,
  output logic        out_valid,
  output logic [15:0] out_value
);

  localparam int STAGES = 6;

  // 3 * 2^14 scaled by 2^16, with the rounding of t2 folded in, so that
  // t3 = 3 * 2^14 - rnd(q * t1, 16) is a single subtraction.
  localparam logic [31:0] T3_BIAS = 32'hC000_7FFF;

  logic [STAGES:1] valid;

  // Stage 1: scale into [2^14, 2^16) and look up the seed
  logic [2:0]  scale;
  logic [15:0] scaled;
  logic [5:0]  index;

  always_comb begin
    if (in_value[14])
      scale = 3'd0;
    else if (in_value[13:12] != 2'd0)
      scale = 3'd1;
    else if (in_value[11:10] != 2'd0)
      scale = 3'd2;
    else if (in_value[9:8] != 2'd0)
      scale = 3'd3;
    else if (in_value[7:6] != 2'd0)
      scale = 3'd4;
    else
      scale = 3'd5;
    scaled = in_value << {scale, 1'b0};
    index  = scaled[15:10];
  end

  // Every seed is below 2^15, so its top bit is never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] seed;
  /* verilator lint_on UNUSEDSIGNAL */

  mi_rsqrt_table u_table (
    .index (index),
    .value (seed)
  );

  logic [15:0] q1;
  logic [14:0] y0_1;
  logic [5:0]  index1;
  logic [2:0]  shift1;

  always_ff @(posedge clk) begin
    q1     <= scaled;
    y0_1   <= seed[14:0];
    index1 <= index;
    shift1 <= 3'd5 - scale;
  end

  // Seed squares
  // t1 depends only on the table index, so every index gets its own table
  // instance with a constant input. Synthesis folds these squares to
  // constants, and stage 2 is a lookup rather than a 15 x 15 multiply.
  logic [15:0] seed_square [64];

  for (genvar i = 0; i < 64; i++) begin : g_square
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [29:0] square;

    mi_rsqrt_table u_entry (
      .index (6'(i)),
      .value (entry)
    );

    assign square = entry[14:0] * entry[14:0];
    assign seed_square[i] = 16'((square + 30'd8192) >> 14);
  end

  // Stage 2: t1 = rnd(y0^2, 14)
  logic [15:0] t1;
  logic [15:0] q2;
  logic [14:0] y0_2;
  logic [2:0]  shift2;

  always_ff @(posedge clk) begin
    t1     <= seed_square[index1];
    q2     <= q1;
    y0_2   <= y0_1;
    shift2 <= shift1;
  end

  // Stage 3: q * t1 in two halves
  logic [23:0] qt_low;
  logic [23:0] qt_high;
  logic [14:0] y0_3;
  logic [2:0]  shift3;

  always_ff @(posedge clk) begin
    qt_low  <= q2 * t1[7:0];
    qt_high <= q2 * t1[15:8];
    y0_3    <= y0_2;
    shift3  <= shift2;
  end

  // Stage 4: t3
  logic [31:0] qt;
  logic [15:0] t3;
  logic [14:0] y0_4;
  logic [2:0]  shift4;

  assign qt = {qt_high, 8'd0} + {8'd0, qt_low};

  always_ff @(posedge clk) begin
    t3     <= 16'((T3_BIAS - qt) >> 16);
    y0_4   <= y0_3;
    shift4 <= shift3;
  end

  // Stage 5: y0 * t3 in two halves
  logic [22:0] yt_low;
  logic [22:0] yt_high;
  logic [2:0]  shift5;

  always_ff @(posedge clk) begin
    yt_low  <= y0_4 * t3[7:0];
    yt_high <= y0_4 * t3[15:8];
    shift5  <= shift4;
  end

  // Stage 6: y1 = rnd(y0 * t3, 15), then rnd(y1, 5 - k) and the clamp.
  // Both roundings act on non-negative values, so they merge into one
  // addition and one shift by 15 + (5 - k).
  logic [31:0] round_bias;
  logic [31:0] yt;
  logic [16:0] result;
  logic [15:0] result_clamped;

  always_comb begin
    round_bias = 32'd1 << 14;
    if (shift5 != 3'd0)
      round_bias = round_bias + (32'd1 << (5'd14 + 5'(shift5)));
    yt     = {1'b0, yt_high, 8'd0} + {9'd0, yt_low} + round_bias;
    result = 17'(yt >> (5'd15 + 5'(shift5)));
    result_clamped = (result[16:15] != 2'd0) ? 16'd32767 : result[15:0];
  end

  logic [15:0] value6;

  always_ff @(posedge clk)
    value6 <= result_clamped;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], in_valid};
  end

  // Output delay beyond the arithmetic stages
  localparam int EXTRA = LATENCY - STAGES;

  logic        valid_line [EXTRA+1];
  logic [15:0] value_line [EXTRA+1];

  assign valid_line[0] = valid[STAGES];
  assign value_line[0] = value6;

  for (genvar i = 1; i <= EXTRA; i++) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst)
        valid_line[i] <= 1'b0;
      else
        valid_line[i] <= valid_line[i-1];
    end

    always_ff @(posedge clk)
      value_line[i] <= value_line[i-1];
  end

  assign out_valid = valid_line[EXTRA];
  assign out_value = value_line[EXTRA];

endmodule
