// Reciprocal square root of a Cholesky pivot, about 2^17 / sqrt(p) for p in
// [16, 32767]. The pivot is scaled by 4^k into [2^14, 2^16), a table gives the
// seed, and one Newton step refines it before the scale is undone. Both
// products are summed as carry-save rows in one stage and added in the next.
// The pipeline takes a new value every cycle and answers LATENCY cycles later,
// at least 6.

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

  // Counter trees
  // Level by level, every group of three rows becomes a sum row and a carry
  // row, and the rows left over pass through, until two rows remain.
  function automatic int after_level(input int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int level_start(input int rows, input int level);
    int start;
    int count;
    start = 0;
    count = rows;
    for (int n = 0; n < level; n++) begin
      start += count;
      count = after_level(count);
    end
    return start;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = after_level(count);
      levels++;
    end
    return levels;
  endfunction

  // Stage 1: scale into [2^14, 2^16), seed and seed square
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

  // t1 depends only on the table index, so every index gets its own table
  // instance with a constant input. Synthesis folds these squares to
  // constants, and t1 is a lookup rather than a 15 x 15 multiply.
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

  logic [15:0] q1;
  logic [15:0] t1;
  logic [14:0] y0_1;
  logic [2:0]  scale1;

  always_ff @(posedge clk) begin
    q1     <= scaled;
    t1     <= seed_square[index];
    y0_1   <= seed[14:0];
    scale1 <= scale;
  end

  // Stage 2: q * t1 as two carry-save rows
  localparam int QtRows = 16;
  localparam int QtLevels = tree_levels(QtRows);
  localparam int QtLast = level_start(QtRows, QtLevels);

  logic [31:0] qt_node [QtLast+2] /* verilator split_var */;

  for (genvar k = 0; k < QtRows; k++) begin : g_qt_row
    assign qt_node[k] = t1[k] ? 32'(q1) << k : 32'd0;
  end

  for (genvar level = 0; level < QtLevels; level++) begin : g_qt_level
    localparam int First = level_start(QtRows, level);
    localparam int Next = level_start(QtRows, level + 1);
    localparam int Groups = (Next - First) / 3;

    for (genvar group = 0; group < Groups; group++) begin : g_counter
      localparam int In = First + 3 * group;
      localparam int Out = Next + 2 * group;

      assign qt_node[Out] = qt_node[In] ^ qt_node[In+1] ^ qt_node[In+2];
      assign qt_node[Out+1] = (qt_node[In] & qt_node[In+1] | qt_node[In] & qt_node[In+2]
                               | qt_node[In+1] & qt_node[In+2]) << 1;
    end

    for (genvar left = First + 3 * Groups; left < Next; left++) begin : g_pass
      assign qt_node[left + Next - First - Groups] = qt_node[left];
    end
  end

  logic [31:0] qt_sum;
  logic [31:0] qt_carry;
  logic [14:0] y0_2;
  logic [2:0]  scale2;

  always_ff @(posedge clk) begin
    qt_sum   <= qt_node[QtLast];
    qt_carry <= qt_node[QtLast+1];
    y0_2     <= y0_1;
    scale2   <= scale1;
  end

  // Stage 3: t3, and y0 shifted left by k
  // Scaling y0 by 2^k here lets the last stages take fixed bits:
  // rnd(rnd(y0 * t3, 15), 5 - k) equals (y0 * 2^k * t3 + 2^(14 + k) + 2^19) >> 20 for k < 5 and
  // (y0 * 2^5 * t3 + 2^19) >> 20 for k = 5, since both roundings act on
  // non-negative values.
  logic [15:0] t3;
  logic [19:0] y0_3;
  logic [2:0]  scale3;

  always_ff @(posedge clk) begin
    t3     <= 16'((T3_BIAS - qt_sum - qt_carry) >> 16);
    y0_3   <= 20'(y0_2) << scale2;
    scale3 <= scale2;
  end

  // Stage 4: y0 * 2^k * t3 and the rounding bias as two carry-save rows
  localparam int YtRows = 17;
  localparam int YtLevels = tree_levels(YtRows);
  localparam int YtLast = level_start(YtRows, YtLevels);

  logic [36:0] yt_node [YtLast+2] /* verilator split_var */;

  for (genvar k = 0; k < 16; k++) begin : g_yt_row
    assign yt_node[k] = t3[k] ? 37'(y0_3) << k : 37'd0;
  end

  assign yt_node[16] = scale3 == 3'd5 ? 37'd1 << 19 : 37'd1 << 19 | 37'd1 << (5'd14 + 5'(scale3));

  for (genvar level = 0; level < YtLevels; level++) begin : g_yt_level
    localparam int First = level_start(YtRows, level);
    localparam int Next = level_start(YtRows, level + 1);
    localparam int Groups = (Next - First) / 3;

    for (genvar group = 0; group < Groups; group++) begin : g_counter
      localparam int In = First + 3 * group;
      localparam int Out = Next + 2 * group;

      assign yt_node[Out] = yt_node[In] ^ yt_node[In+1] ^ yt_node[In+2];
      assign yt_node[Out+1] = (yt_node[In] & yt_node[In+1] | yt_node[In] & yt_node[In+2]
                               | yt_node[In+1] & yt_node[In+2]) << 1;
    end

    for (genvar left = First + 3 * Groups; left < Next; left++) begin : g_pass
      assign yt_node[left + Next - First - Groups] = yt_node[left];
    end
  end

  logic [36:0] yt_sum;
  logic [36:0] yt_carry;

  always_ff @(posedge clk) begin
    yt_sum   <= yt_node[YtLast];
    yt_carry <= yt_node[YtLast+1];
  end

  // Stage 5: low 24 bits, of which only the top four and the carry are kept
  logic [4:0]  low;
  logic [12:0] high_sum;
  logic [12:0] high_carry;
  logic [3:0]  low_bits;
  logic        low_carry;

  assign low = 5'((25'(yt_sum[23:0]) + 25'(yt_carry[23:0])) >> 20);

  always_ff @(posedge clk) begin
    high_sum   <= yt_sum[36:24];
    high_carry <= yt_carry[36:24];
    low_bits   <= low[3:0];
    low_carry  <= low[4];
  end

  // Stage 6: high bits and the clamp
  logic [16:0] result;
  logic [15:0] value6;

  assign result = {high_sum + high_carry + 13'(low_carry), low_bits};

  always_ff @(posedge clk)
    value6 <= result[16:15] != 2'd0 ? 16'd32767 : result[15:0];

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
