// Close of a subband: scales the frozen accumulator set, averages it with the
// stored covariance, normalizes it to 16-bit mantissas and one exponent, and
// writes it back to the covariance banks. A close that yields a factor is then
// read back, shrunk and offered to factorization. The datapath handles one real
// component a cycle (16 per close, the diagonal Q being zero), and closes move
// through three 16-cycle slots in lockstep, so every bank access of the
// pipeline has a fixed cycle and reads for the factor offer and for the debug
// port fill the cycles left free.

module mi_average (
  input  logic         clk,
  input  logic         rst,

  // Close requests
  input  logic         close_valid,
  output logic         close_ready,
  input  logic [1:0]   close_carrier,
  input  logic [6:0]   close_subband,
  input  logic [4:0]   close_prbs,
  input  logic         close_pattern,
  input  logic         close_second,
  input  logic         close_full,
  input  logic [2:0]   cfg_shift,
  input  logic [7:0]   cfg_rho,

  // Accumulator set
  output logic [1:0]   acc_carrier,
  output logic [3:0]   acc_index,
  input  logic [63:0]  acc_data,
  output logic         acc_release,

  // Factorization input
  output logic         fac_valid,
  input  logic         fac_ready,
  output logic [6:0]   fac_subband,
  output logic [319:0] fac_matrix,
  output logic [5:0]   fac_exponent,

  // Debug reads of the covariance banks
  input  logic         dbg_req,
  input  logic         dbg_bank,
  input  logic [7:0]   dbg_addr,
  output logic         dbg_done,
  output logic [63:0]  dbg_rdata,

  output logic         close_full_event,
  output logic         close_short_event,

  // Covariance banks
  output logic         cov0_ce,
  output logic         cov0_we,
  output logic [7:0]   cov0_addr,
  output logic [63:0]  cov0_wdata,
  input  logic [63:0]  cov0_rdata,
  output logic         cov1_ce,
  output logic         cov1_we,
  output logic [7:0]   cov1_addr,
  output logic [63:0]  cov1_wdata,
  input  logic [63:0]  cov1_rdata
);

  localparam int SUBBANDS    = 72;
  localparam int QUEUE_DEPTH = 4;

  // Component order: entries in row order, I then Q, diagonal Q left out.
  // Position p of a component gives its 16-bit field in the covariance word
  // (entry 2k and 2k+1 of word k) and its place in the scaling buffer.
  // The tables are case statements, which every simulator and Yosys read alike.
  function automatic logic [1:0] field_of(input logic [3:0] p);
    case (p)
      0: return 2'd0;
      1: return 2'd2;
      2: return 2'd3;
      3: return 2'd0;
      4: return 2'd2;
      5: return 2'd3;
      6: return 2'd0;
      7: return 2'd1;
      8: return 2'd2;
      9: return 2'd0;
      10: return 2'd1;
      11: return 2'd2;
      12: return 2'd3;
      13: return 2'd0;
      14: return 2'd1;
      15: return 2'd2;
      default: return '0;
    endcase
  endfunction

  // Accumulator entry k is read in cycle k of its slot and lands one cycle
  // later; its I and Q go to scaling buffer places (position mod 8).
  function automatic logic [2:0] place_i(input logic [3:0] k);
    case (k)
      0: return 3'd0;
      1: return 3'd1;
      2: return 3'd3;
      3: return 3'd4;
      4: return 3'd6;
      5: return 3'd0;
      6: return 3'd1;
      7: return 3'd3;
      8: return 3'd5;
      9: return 3'd7;
      default: return '0;
    endcase
  endfunction

  function automatic logic [2:0] place_q(input logic [3:0] k);
    case (k)
      0: return 3'd0;
      1: return 3'd2;
      2: return 3'd0;
      3: return 3'd5;
      4: return 3'd7;
      5: return 3'd0;
      6: return 3'd2;
      7: return 3'd4;
      8: return 3'd6;
      9: return 3'd0;
      default: return '0;
    endcase
  endfunction

  localparam logic [9:0] OFF_DIAGONAL = 10'b01_1101_1010;

  // Shrunk entries of the factor offer, in the order their words arrive
  function automatic logic [3:0] shrink_entry_of(input logic [2:0] n);
    case (n)
      0: return 4'd1;
      1: return 4'd3;
      2: return 4'd4;
      3: return 4'd6;
      4: return 4'd7;
      5: return 4'd8;
      default: return '0;
    endcase
  endfunction

  function automatic logic [2:0] shrink_word_of(input logic [2:0] n);
    case (n)
      0: return 3'd0;
      1: return 3'd1;
      2: return 3'd2;
      3: return 3'd3;
      4: return 3'd3;
      5: return 3'd4;
      default: return '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Close request register, so that the decision to take a close starts from
  // flops

  logic        request_valid;
  logic [1:0]  request_carrier;
  logic [6:0]  request_subband;
  logic [4:0]  request_prbs;
  logic        request_pattern;
  logic        request_second;
  logic        request_full;
  logic [2:0]  request_shift;
  logic [7:0]  request_rho;
  logic        take;

  assign close_ready = !request_valid;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else if (close_valid && close_ready)
      request_valid <= 1'b1;
    else if (take)
      request_valid <= 1'b0;
  end

  always_ff @(posedge clk)
    if (close_valid && close_ready) begin
      request_carrier <= close_carrier;
      request_subband <= close_subband;
      request_prbs    <= close_prbs;
      request_pattern <= close_pattern;
      request_second  <= close_second;
      request_full    <= close_full;
      request_shift   <= cfg_shift;
      request_rho     <= cfg_rho;
    end

  // ---------------------------------------------------------------------------
  // Per-subband state

  logic [SUBBANDS-1:0] average_valid;
  logic [SUBBANDS-1:0] step_set;
  logic [SUBBANDS-1:0] first_averaged;

  logic request_discard;
  logic request_clear;
  logic request_factor;
  logic request_use_old;
  logic request_subtract_old;
  logic request_drop_old;
  logic request_no_weight;

  always_comb begin
    logic old_valid;
    logic old_step;
    logic old_first;

    old_valid = average_valid[request_subband];
    old_step  = step_set[request_subband];
    old_first = first_averaged[request_subband];

    // A marker with n = 0 only clears the set of a cut occasion
    request_clear        = request_prbs == 5'd0;
    request_discard      = request_clear || !request_full
                        || (request_pattern && request_second && !old_step);
    request_factor       = !request_pattern || request_second;
    request_use_old      = (request_pattern && request_second) || old_valid;
    request_subtract_old = !request_pattern && old_valid;
    request_drop_old     = request_pattern && !request_second && old_valid;
    request_no_weight    = !request_use_old || (request_pattern && request_second && !old_first);
  end

  // K[n] = floor(2^16 / n + 1/2)
  logic [16:0] request_scale;

  always_comb begin
    case (request_prbs)
      5'd1:    request_scale = 17'd65536;
      5'd2:    request_scale = 17'd32768;
      5'd3:    request_scale = 17'd21845;
      5'd4:    request_scale = 17'd16384;
      5'd5:    request_scale = 17'd13107;
      5'd6:    request_scale = 17'd10923;
      5'd7:    request_scale = 17'd9362;
      5'd8:    request_scale = 17'd8192;
      5'd9:    request_scale = 17'd7282;
      5'd10:   request_scale = 17'd6554;
      5'd11:   request_scale = 17'd5958;
      5'd12:   request_scale = 17'd5461;
      5'd13:   request_scale = 17'd5041;
      5'd14:   request_scale = 17'd4681;
      5'd15:   request_scale = 17'd4369;
      default: request_scale = 17'd4096;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Slots and acceptance
  //
  // A close spends cycles 0-15 in slot a, 16-31 in b and 32-47 in c, where
  // cycle 0 follows the one that takes it. tick is the cycle within the slot.

  logic [3:0] tick;

  logic       a_valid;
  logic [6:0] a_subband;
  logic [7:0] a_base;
  logic [16:0] a_scale;
  logic [2:0] a_shift;
  logic [7:0] a_rho;
  logic       a_factor;
  logic       a_use_old;
  logic       a_subtract_old;
  logic       a_drop_old;
  logic       a_no_weight;

  logic       b_valid;
  logic [6:0] b_subband;
  logic [7:0] b_base;
  logic [7:0] b_rho;
  logic       b_factor;

  logic       c_valid;
  logic [6:0] c_subband;
  logic [7:0] c_rho;
  logic       c_factor;

  logic [6:0] queue_subband [QUEUE_DEPTH];
  logic [7:0] queue_rho     [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic       offer_busy;
  logic [6:0] offer_subband;

  logic busy;
  logic boundary;
  logic subband_in_use;
  logic [2:0] factors_pending;
  logic full_ok;
  logic discard_ok;
  logic take_full;
  logic take_discard;
  logic shift_slots;

  assign busy     = a_valid || b_valid || c_valid;
  assign boundary = (tick == 4'd15);

  // A close of a subband still in the pipeline or waiting for its offer must
  // wait, so that it neither reads the average before it is written nor
  // overwrites it before the offer has read it.
  always_comb begin
    subband_in_use = (a_valid && a_subband == request_subband)
                  || (b_valid && b_subband == request_subband)
                  || (c_valid && c_subband == request_subband)
                  || (offer_busy && offer_subband == request_subband);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (3'(i) < queue_count && queue_subband[i] == request_subband)
        subband_in_use = 1'b1;
  end

  // Every factor close in flight must find room in the offer queue.
  always_comb begin
    factors_pending = queue_count;
    if (a_valid && a_factor)
      factors_pending = factors_pending + 3'd1;
    if (b_valid && b_factor)
      factors_pending = factors_pending + 3'd1;
    if (c_valid && c_factor && tick <= 4'd6)
      factors_pending = factors_pending + 3'd1;
  end

  assign full_ok     = (!busy || boundary) && !subband_in_use
                    && (!request_factor || factors_pending < 3'(QUEUE_DEPTH));
  assign discard_ok  = !(a_valid && tick <= 4'd8);
  assign take         = request_valid && (request_discard ? discard_ok : full_ok);
  assign take_full    = take && !request_discard;
  assign take_discard = take && request_discard;
  assign shift_slots  = take_full || (busy && boundary);

  always_ff @(posedge clk) begin
    if (rst) begin
      tick    <= 4'd15;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      if (shift_slots)
        tick <= 4'd0;
      else if (busy)
        tick <= tick + 4'd1;

      if (shift_slots) begin
        a_valid <= take_full;
        b_valid <= a_valid;
        c_valid <= b_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_slots) begin
      a_subband      <= request_subband;
      a_base         <= 8'({request_subband, 1'b0} + {1'b0, request_subband});
      a_scale        <= request_scale;
      a_shift        <= request_shift;
      a_rho          <= request_rho;
      a_factor       <= request_factor;
      a_use_old      <= request_use_old;
      a_subtract_old <= request_subtract_old;
      a_drop_old     <= request_drop_old;
      a_no_weight    <= request_no_weight;

      b_subband <= a_subband;
      b_base    <= a_base;
      b_rho     <= a_rho;
      b_factor  <= a_factor;

      c_subband <= b_subband;
      c_rho     <= b_rho;
      c_factor  <= b_factor;
    end
  end

  // State changes when the close is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      average_valid  <= '0;
      step_set       <= '0;
      first_averaged <= '0;
    end else if (take && !request_clear) begin
      if (request_discard) begin
        if (request_pattern)
          step_set[request_subband] <= 1'b0;
      end else if (!request_pattern || request_second) begin
        average_valid[request_subband] <= 1'b1;
        step_set[request_subband]      <= 1'b0;
      end else begin
        step_set[request_subband]       <= 1'b1;
        first_averaged[request_subband] <= average_valid[request_subband];
        average_valid[request_subband]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_full_event  <= 1'b0;
      close_short_event <= 1'b0;
    end else begin
      close_full_event  <= take_full;
      close_short_event <= take_discard && !request_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator reads
  //
  // Entry k is presented in cycle k of slot a. The set is released with the
  // read of entry 9, and a discarded close releases it at once, which is why a
  // discard is not taken while slot a is reading.

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_carrier <= 2'd0;
      acc_index   <= 4'd0;
      acc_release <= 1'b0;
    end else begin
      acc_release <= take_discard || (a_valid && tick == 4'd8);
      if (take) begin
        acc_carrier <= request_carrier;
        acc_index   <= 4'd0;
      end else if (a_valid && tick <= 4'd8) begin
        acc_index <= tick + 4'd1;
      end
    end
  end

  logic [31:0] scale_buffer [8];
  logic [3:0]  landing_entry;

  assign landing_entry = tick - 4'd1;

  always_ff @(posedge clk) begin
    if (a_valid && tick >= 4'd1 && tick <= 4'd10) begin
      scale_buffer[place_i(landing_entry)] <= acc_data[31:0];
      if (OFF_DIAGONAL[landing_entry])
        scale_buffer[place_q(landing_entry)] <= acc_data[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling and averaging, one component a cycle
  //
  // Component p enters in cycle p + 2 of its close and its average lands in
  // the average buffer at the end of cycle p + 5.

  logic        issue_valid;
  logic [3:0]  issue_p;
  logic [16:0] issue_scale;
  logic [2:0]  issue_shift;
  logic        issue_use_old;
  logic        issue_subtract_old;
  logic        issue_drop_old;
  logic        issue_no_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_p     <= 4'd0;
    end else if (a_valid && tick == 4'd1) begin
      issue_valid <= 1'b1;
      issue_p     <= 4'd0;
    end else if (issue_valid) begin
      issue_valid <= (issue_p != 4'd15);
      issue_p     <= issue_p + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && tick == 4'd1) begin
      issue_scale        <= a_scale;
      issue_shift        <= a_shift;
      issue_use_old      <= a_use_old;
      issue_subtract_old <= a_subtract_old;
      issue_drop_old     <= a_drop_old;
      issue_no_weight    <= a_no_weight;
    end
  end

  // Stored average, widened to O = m * 2^e
  logic [63:0] old_word0;
  logic [63:0] old_word1;
  logic [5:0]  old_exponent_held;
  logic [5:0]  old_exponent;
  logic [63:0] old_word;
  logic [15:0] old_mantissa;
  logic [39:0] old_value;

  assign old_exponent = (issue_p == 4'd0) ? old_word1[5:0] : old_exponent_held;
  assign old_word     = (issue_p >= 4'd9) ? old_word1 : old_word0;
  assign old_mantissa = old_word[16*field_of(issue_p) +: 16];
  assign old_value    = 40'($signed(old_mantissa)) << old_exponent;

  always_ff @(posedge clk)
    if (issue_valid && issue_p == 4'd0)
      old_exponent_held <= old_word1[5:0];

  // Stage 1: S * K in two parts, O
  logic [31:0]        sum_in;
  logic signed [41:0] product_high;
  logic signed [40:0] product_low;
  logic               sum_negative;
  logic [39:0]        old1;

  typedef struct packed {
    logic       valid;
    logic [3:0] p;
    logic [2:0] shift;
    logic       use_old;
    logic       subtract_old;
    logic       drop_old;
    logic       no_weight;
  } close_tag_t;

  close_tag_t tag1;
  logic       tag2_valid;
  logic [3:0] tag2_p;
  logic [2:0] tag2_shift;
  logic       tag3_valid;
  logic [3:0] tag3_p;

  // The component is picked a cycle ahead, straight from the accumulator
  // for the first two and from the scaling buffer for the rest.
  always_ff @(posedge clk)
    if ((a_valid && tick == 4'd1) || (issue_valid && issue_p == 4'd0))
      sum_in <= acc_data[31:0];
    else
      sum_in <= scale_buffer[3'(issue_p + 4'd1)];

  always_ff @(posedge clk) begin
    product_high <= $signed(sum_in) * $signed({1'b0, issue_scale[16:8]});
    product_low  <= $signed(sum_in) * $signed({1'b0, issue_scale[7:0]});
    sum_negative <= sum_in[31];
    old1         <= old_value;
  end

  // Stage 2: Y = N - O or N, with N = rnd(S * K, 4); rnd(O, w); X = O
  logic signed [49:0] scaled_sum;
  logic signed [40:0] y2;
  logic signed [39:0] rounded_old2;
  logic signed [39:0] old2;

  function automatic logic signed [41:0] round_shift(input logic signed [41:0] value,
                                                     input logic [2:0] shift);
    logic signed [41:0] bias;
    if (shift == 3'd0)
      return value;
    bias = (42'sd1 <<< (shift - 3'd1)) - 42'(value[41]);
    return (value + bias) >>> shift;
  endfunction

  always_comb begin
    scaled_sum = (50'(product_high) <<< 8) + 50'(product_low)
               + (sum_negative ? 50'sd7 : 50'sd8);
    if (tag1.subtract_old)
      scaled_sum = scaled_sum - (50'($signed(old1)) <<< 4);
  end

  always_ff @(posedge clk) begin
    y2           <= 41'(scaled_sum >>> 4);
    rounded_old2 <= tag1.drop_old ? 40'(round_shift(42'($signed(old1)), tag1.shift)) : 40'sd0;
    old2         <= tag1.use_old ? $signed(old1) : 40'sd0;
  end

  // Stage 3: rnd(Y, w)
  logic signed [40:0] rounded_y3;
  logic signed [39:0] rounded_old3;
  logic signed [39:0] old3;

  always_ff @(posedge clk) begin
    rounded_y3   <= 41'(round_shift(42'(y2), tag2_shift));
    rounded_old3 <= rounded_old2;
    old3         <= old2;
  end

  // Stage 4: R = X - rnd(O, w) + rnd(Y, w), into the average buffer
  logic signed [39:0] average4;
  logic signed [39:0] average_buffer [16];
  logic [39:0]        magnitude_or;

  assign average4 = 40'(42'(old3) - 42'(rounded_old3) + 42'(rounded_y3));

  always_ff @(posedge clk)
    if (tag3_valid)
      average_buffer[tag3_p] <= average4;

  // Bit length of the largest magnitude, as an OR of x or ~x
  always_ff @(posedge clk)
    if (tag3_valid)
      magnitude_or <= ((tag3_p == 4'd0) ? 40'd0 : magnitude_or)
                    | (average4 ^ {40{average4[39]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1.valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      tag1.valid <= issue_valid;
      tag2_valid <= tag1.valid;
      tag3_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1.p            <= issue_p;
    tag1.shift        <= issue_shift;
    tag1.use_old      <= issue_use_old;
    tag1.subtract_old <= issue_subtract_old;
    tag1.drop_old     <= issue_drop_old;
    tag1.no_weight    <= issue_no_weight;
    tag2_p     <= tag1.p;
    tag2_shift <= tag1.no_weight ? 3'd0 : tag1.shift;
    tag3_p     <= tag2_p;
  end

  // ---------------------------------------------------------------------------
  // Block normalization
  //
  // Starts the cycle after the last average is written (cycle 21 of the
  // close). Component p is read from the buffer in cycle 21 + p, just before
  // the next close overwrites it.

  logic [5:0] block_exponent;

  always_comb begin
    block_exponent = 6'd0;
    for (int bit_index = 15; bit_index < 40; bit_index++)
      if (magnitude_or[bit_index])
        block_exponent = 6'(bit_index - 14);
  end

  logic       norm_valid;
  logic [3:0] norm_p;
  logic [5:0] norm_exponent_held;
  logic [7:0] norm_base_held;
  logic [5:0] norm_exponent;
  logic [7:0] norm_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
      norm_p     <= 4'd0;
    end else if (tag3_valid && tag3_p == 4'd15) begin
      norm_valid <= 1'b1;
      norm_p     <= 4'd0;
    end else if (norm_valid) begin
      norm_valid <= (norm_p != 4'd15);
      norm_p     <= norm_p + 4'd1;
    end
  end

  assign norm_exponent = (norm_p == 4'd0) ? block_exponent : norm_exponent_held;
  assign norm_base     = (norm_p == 4'd0) ? b_base : norm_base_held;

  always_ff @(posedge clk)
    if (norm_valid && norm_p == 4'd0) begin
      norm_exponent_held <= block_exponent;
      norm_base_held     <= b_base;
    end

  typedef struct packed {
    logic       valid;
    logic [3:0] p;
    logic [5:0] exponent;
    logic [7:0] base;
  } norm_tag_t;

  norm_tag_t ntag1;
  norm_tag_t ntag2;

  // Stage 1: read the buffer, and decode both rounding biases of rnd(x, e)
  // from the exponent, so that stage 2 only picks one by the sign
  logic signed [39:0] norm_value1;
  logic signed [40:0] norm_bias_positive1;
  logic signed [40:0] norm_bias_negative1;

  always_ff @(posedge clk) begin
    norm_value1 <= average_buffer[norm_p];
    if (norm_exponent == 6'd0) begin
      norm_bias_positive1 <= 41'sd0;
      norm_bias_negative1 <= 41'sd0;
    end else begin
      norm_bias_positive1 <= 41'sd1 <<< (norm_exponent - 6'd1);
      norm_bias_negative1 <= (41'sd1 <<< (norm_exponent - 6'd1)) - 41'sd1;
    end
  end

  // Stage 2: add the rounding bias
  logic signed [40:0] norm_sum2;

  always_ff @(posedge clk)
    norm_sum2 <= 41'(norm_value1) + (norm_value1[39] ? norm_bias_negative1 : norm_bias_positive1);

  // Stage 3: shift and saturate to 16 bits. The shifted value lies in
  // [-2^15, 2^15] because of the way e is chosen.
  logic signed [16:0] norm_shifted;
  logic [15:0]        mantissa;

  assign norm_shifted = 17'(norm_sum2 >>> ntag2.exponent);

  always_comb begin
    if (norm_shifted > 17'sd32767)
      mantissa = 16'd32767;
    else if (norm_shifted < -17'sd32767)
      mantissa = 16'h8001;
    else
      mantissa = norm_shifted[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ntag1.valid <= 1'b0;
      ntag2.valid <= 1'b0;
    end else begin
      ntag1.valid <= norm_valid;
      ntag2.valid <= ntag1.valid;
    end
  end

  always_ff @(posedge clk) begin
    ntag1.p        <= norm_p;
    ntag1.exponent <= norm_exponent;
    ntag1.base     <= norm_base;
    ntag2[$bits(norm_tag_t)-2:0] <= ntag1[$bits(norm_tag_t)-2:0];
  end

  // Words are gathered field by field, and a word goes to its bank's write
  // register with its last field. Diagonal Q fields stay zero.
  logic [47:0] word_gather;
  logic [63:0] word_next;
  logic        word_first;

  always_comb begin
    word_first = (ntag2.p == 4'd0) || (ntag2.p == 4'd3) || (ntag2.p == 4'd6)
              || (ntag2.p == 4'd9) || (ntag2.p == 4'd13);
    word_next  = word_first ? 64'd0 : {16'd0, word_gather};
    // A case rather than a part-select at a variable offset, for the same
    // Yosys fault as the output register below
    case (field_of(ntag2.p))
      2'd0: word_next[15:0] = mantissa;
      2'd1: word_next[31:16] = mantissa;
      2'd2: word_next[47:32] = mantissa;
      default: word_next[63:48] = mantissa;
    endcase
  end

  always_ff @(posedge clk)
    if (ntag2.valid)
      word_gather <= word_next[47:0];

  // ---------------------------------------------------------------------------
  // Bank schedule
  //
  // Fixed accesses, as cycles of the close:
  //   bank 0: reads of the old average at 0, 3 and 6, writes at 26, 29, 33
  //   bank 1: reads at 0 (exponent), 9 and 13, writes at 24 (exponent), 36, 39
  // Modulo 16 they never meet, so closes 16 cycles apart share the banks.
  // Each access is decided one cycle ahead, since the bank inputs are flops.

  logic       fixed0;
  logic       fixed0_write;
  logic [7:0] fixed0_addr;
  logic       fixed1;
  logic       fixed1_write;
  logic [7:0] fixed1_addr;
  logic       gather_to_word0;
  logic       gather_to_word1;
  logic       exponent_to_word1;

  always_comb begin
    fixed0       = 1'b0;
    fixed0_write = 1'b0;
    fixed0_addr  = 8'd0;
    fixed1       = 1'b0;
    fixed1_write = 1'b0;
    fixed1_addr  = 8'd0;

    // Reads of the old average for the close in slot a
    if (take_full && request_use_old) begin
      fixed0      = 1'b1;
      fixed0_addr = 8'({request_subband, 1'b0} + {1'b0, request_subband});
      fixed1      = 1'b1;
      fixed1_addr = 8'({request_subband, 1'b0} + {1'b0, request_subband}) + 8'd2;
    end
    if (a_valid && a_use_old) begin
      if (tick == 4'd2 || tick == 4'd5) begin
        fixed0      = 1'b1;
        fixed0_addr = a_base + ((tick == 4'd2) ? 8'd1 : 8'd2);
      end
      if (tick == 4'd8 || tick == 4'd12) begin
        fixed1      = 1'b1;
        fixed1_addr = a_base + ((tick == 4'd8) ? 8'd0 : 8'd1);
      end
    end

    // Writes of the new average
    if (ntag2.valid) begin
      if (ntag2.p == 4'd2 || ntag2.p == 4'd5 || ntag2.p == 4'd9) begin
        fixed0       = 1'b1;
        fixed0_write = 1'b1;
        fixed0_addr  = ntag2.base + ((ntag2.p == 4'd2) ? 8'd0 : (ntag2.p == 4'd5) ? 8'd1 : 8'd2);
      end
      if (ntag2.p == 4'd0 || ntag2.p == 4'd12 || ntag2.p == 4'd15) begin
        fixed1       = 1'b1;
        fixed1_write = 1'b1;
        fixed1_addr  = ntag2.base + ((ntag2.p == 4'd0) ? 8'd2 : (ntag2.p == 4'd12) ? 8'd0 : 8'd1);
      end
    end

    gather_to_word0   = ntag2.valid && (ntag2.p == 4'd2 || ntag2.p == 4'd5 || ntag2.p == 4'd8);
    gather_to_word1   = ntag2.valid && (ntag2.p == 4'd12 || ntag2.p == 4'd15);
    exponent_to_word1 = ntag2.valid && ntag2.p == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (gather_to_word0)
      cov0_wdata <= word_next;
    if (gather_to_word1)
      cov1_wdata <= word_next;
    else if (exponent_to_word1)
      cov1_wdata <= {58'd0, ntag2.exponent};
  end

  // Factor offer and debug reads take the cycles left free, offer first
  logic [7:0] offer_base;
  logic [1:0] offer_next0;
  logic [1:0] offer_next1;
  logic       offer_want0;
  logic       offer_want1;
  logic [7:0] offer_addr0;
  logic [7:0] offer_addr1;
  logic       offer_grant0;
  logic       offer_grant1;
  logic       dbg_pending;
  logic       dbg_pending_bank;
  logic [7:0] dbg_pending_addr;
  logic       dbg_grant0;
  logic       dbg_grant1;

  assign offer_grant0 = offer_want0 && !fixed0;
  assign offer_grant1 = offer_want1 && !fixed1;
  assign dbg_grant0   = dbg_pending && !dbg_pending_bank && !fixed0 && !offer_want0;
  assign dbg_grant1   = dbg_pending && dbg_pending_bank && !fixed1 && !offer_want1;

  // Read kinds, following each access to the cycle its data appears
  localparam logic [1:0] READ_NONE  = 2'd0;
  localparam logic [1:0] READ_OLD   = 2'd1;
  localparam logic [1:0] READ_OFFER = 2'd2;
  localparam logic [1:0] READ_DEBUG = 2'd3;

  logic [1:0] kind0_access;
  logic [1:0] kind1_access;
  logic [1:0] kind0_data;
  logic [1:0] kind1_data;
  logic [1:0] offer_word0_access;
  logic [1:0] offer_word1_access;
  logic [1:0] offer_word0_data;
  logic [1:0] offer_word1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      cov0_ce      <= 1'b0;
      cov0_we      <= 1'b0;
      cov1_ce      <= 1'b0;
      cov1_we      <= 1'b0;
      kind0_access <= READ_NONE;
      kind1_access <= READ_NONE;
      kind0_data   <= READ_NONE;
      kind1_data   <= READ_NONE;
    end else begin
      cov0_ce <= fixed0 || offer_grant0 || dbg_grant0;
      cov0_we <= fixed0_write;
      cov1_ce <= fixed1 || offer_grant1 || dbg_grant1;
      cov1_we <= fixed1_write;

      kind0_access <= (fixed0 && !fixed0_write) ? READ_OLD
                    : offer_grant0 ? READ_OFFER
                    : dbg_grant0 ? READ_DEBUG : READ_NONE;
      kind1_access <= (fixed1 && !fixed1_write) ? READ_OLD
                    : offer_grant1 ? READ_OFFER
                    : dbg_grant1 ? READ_DEBUG : READ_NONE;
      kind0_data   <= kind0_access;
      kind1_data   <= kind1_access;
    end
  end

  always_ff @(posedge clk) begin
    cov0_addr <= fixed0 ? fixed0_addr : offer_grant0 ? offer_addr0 : dbg_pending_addr;
    cov1_addr <= fixed1 ? fixed1_addr : offer_grant1 ? offer_addr1 : dbg_pending_addr;
    offer_word0_access <= offer_next0;
    offer_word1_access <= offer_next1;
    offer_word0_data   <= offer_word0_access;
    offer_word1_data   <= offer_word1_access;
  end

  // Read data is registered in the cycle it leaves the macro
  always_ff @(posedge clk) begin
    if (kind0_data == READ_OLD)
      old_word0 <= cov0_rdata;
    if (kind1_data == READ_OLD)
      old_word1 <= cov1_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dbg_done <= 1'b0;
    else
      dbg_done <= (kind0_data == READ_DEBUG) || (kind1_data == READ_DEBUG);
  end

  always_ff @(posedge clk) begin
    if (kind0_data == READ_DEBUG)
      dbg_rdata <= cov0_rdata;
    else if (kind1_data == READ_DEBUG)
      dbg_rdata <= cov1_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_pending <= 1'b0;
    end else if (dbg_req) begin
      dbg_pending <= 1'b1;
    end else if (dbg_grant0 || dbg_grant1) begin
      dbg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (dbg_req) begin
      dbg_pending_bank <= dbg_bank;
      dbg_pending_addr <= dbg_addr;
    end

  // ---------------------------------------------------------------------------
  // Factor offer
  //
  // A factor close queues its subband and rho once its last word is written
  // (cycle 38). The offer reads the six words straight into the output
  // register, shrinks the six off-diagonal entries in place and raises
  // fac_valid.

  logic queue_push;
  logic queue_pop;

  assign queue_push = ntag2.valid && ntag2.p == 4'd15 && c_valid && c_factor;
  assign queue_pop  = !offer_busy && (!fac_valid || fac_ready) && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_subband[i] <= queue_subband[i+1];
        queue_rho[i]     <= queue_rho[i+1];
      end
    end
    if (queue_push) begin
      queue_subband[2'(queue_count - 3'(queue_pop))] <= c_subband;
      queue_rho[2'(queue_count - 3'(queue_pop))]     <= c_rho;
    end
  end

  logic [8:0] offer_weight;
  logic [5:0] offer_landed;
  logic [5:0] offer_shrunk;
  logic [2:0] shrink_index;
  logic       shrink_issue;
  logic       shrink_valid1;
  logic       shrink_valid2;
  logic       shrink_valid3;
  logic [3:0] shrink_entry1;
  logic [3:0] shrink_entry2;
  logic [3:0] shrink_entry3;

  assign offer_want0 = offer_busy && offer_next0 != 2'd3;
  assign offer_want1 = offer_busy && offer_next1 != 2'd3;
  assign offer_addr0 = offer_base + 8'(offer_next0);
  assign offer_addr1 = offer_base + 8'(offer_next1);

  always_comb begin
    shrink_issue = 1'b0;
    shrink_index = 3'd0;
    for (int i = 5; i >= 0; i--)
      if (offer_landed[shrink_word_of(3'(i))] && !offer_shrunk[i]) begin
        shrink_issue = offer_busy;
        shrink_index = 3'(i);
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_busy    <= 1'b0;
      offer_next0   <= 2'd0;
      offer_next1   <= 2'd0;
      offer_landed  <= '0;
      offer_shrunk  <= '0;
      shrink_valid1 <= 1'b0;
      shrink_valid2 <= 1'b0;
      shrink_valid3 <= 1'b0;
      fac_valid     <= 1'b0;
    end else begin
      shrink_valid1 <= shrink_issue;
      shrink_valid2 <= shrink_valid1;
      shrink_valid3 <= shrink_valid2;

      if (queue_pop) begin
        offer_busy   <= 1'b1;
        offer_next0  <= 2'd0;
        offer_next1  <= 2'd0;
        offer_landed <= '0;
        offer_shrunk <= '0;
      end else begin
        if (offer_grant0)
          offer_next0 <= offer_next0 + 2'd1;
        if (offer_grant1)
          offer_next1 <= offer_next1 + 2'd1;
        if (kind0_data == READ_OFFER)
          offer_landed[3'(offer_word0_data)] <= 1'b1;
        if (kind1_data == READ_OFFER)
          offer_landed[3'd3 + 3'(offer_word1_data)] <= 1'b1;
        if (shrink_issue)
          offer_shrunk[shrink_index] <= 1'b1;
        if (offer_busy && &offer_shrunk && &offer_landed && !shrink_valid1 && !shrink_valid2
            && !shrink_valid3) begin
          offer_busy <= 1'b0;
          fac_valid  <= 1'b1;
        end
      end

      if (fac_valid && fac_ready)
        fac_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (queue_pop) begin
      offer_subband <= queue_subband[0];
      offer_base    <= 8'({queue_subband[0], 1'b0} + {1'b0, queue_subband[0]});
      offer_weight  <= 9'd256 - 9'(queue_rho[0]);
    end

  // Shrink: two multipliers take the I and Q of one entry a cycle
  logic [31:0]        shrink_in;
  logic signed [25:0] shrink_product_i;
  logic signed [25:0] shrink_product_q;
  logic [15:0]        shrunk_i;
  logic [15:0]        shrunk_q;

  always_ff @(posedge clk) begin
    shrink_in        <= fac_matrix[32*shrink_entry_of(shrink_index) +: 32];
    shrink_entry1    <= shrink_entry_of(shrink_index);
    shrink_product_i <= $signed(shrink_in[15:0]) * $signed({1'b0, offer_weight});
    shrink_product_q <= $signed(shrink_in[31:16]) * $signed({1'b0, offer_weight});
    shrink_entry2    <= shrink_entry1;
    shrink_entry3    <= shrink_entry2;
    shrunk_i <= 16'((shrink_product_i + (shrink_product_i[25] ? 26'sd127 : 26'sd128)) >>> 8);
    shrunk_q <= 16'((shrink_product_q + (shrink_product_q[25] ? 26'sd127 : 26'sd128)) >>> 8);
  end

  // Output register: raw words as they land, shrunk entries written back.
  // The word and entry selects are compared against constants, because
  // Yosys dropped the upper words of a part-select written at a variable
  // offset here.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (kind0_data == READ_OFFER && offer_word0_data == 2'(word))
        fac_matrix[64*word +: 64] <= cov0_rdata;
    end
    if (kind1_data == READ_OFFER && offer_word1_data == 2'd2)
      fac_exponent <= cov1_rdata[5:0];
    for (int word = 0; word < 2; word++) begin
      if (kind1_data == READ_OFFER && offer_word1_data == 2'(word))
        fac_matrix[192 + 64*word +: 64] <= cov1_rdata;
    end
    for (int entry = 0; entry < 10; entry++) begin
      if (shrink_valid3 && shrink_entry3 == 4'(entry))
        fac_matrix[32*entry +: 32] <= {shrunk_q, shrunk_i};
    end
    if (queue_pop)
      fac_subband <= queue_subband[0];
  end

endmodule
