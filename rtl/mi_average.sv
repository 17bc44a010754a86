// Close of a subband: scales the frozen accumulator set, averages it with the
// stored covariance, normalizes it to 16-bit mantissas and one exponent, and
// writes it back to the covariance banks. A close that yields a factor is then
// read back, shrunk and offered to factorization. The datapath handles one real
// component a cycle (16 per close, the diagonal Q being zero), and closes move
// through three 16-cycle slots in lockstep, so every bank access of the
// pipeline has a fixed cycle and reads for the factor offer and for the debug
// port fill the cycles left free. Wide sums are kept as carry-save words and
// resolved in short parts, one a cycle, from the bottom up.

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
  // Multipliers
  //
  // Radix-4 Booth digits of an unsigned multiplier of up to 17 bits. The
  // multipliers are fixed for a whole close or offer, so the digits are
  // decoded once, when they are loaded.

  typedef struct packed {
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] negative;
  } booth_t;

  typedef struct packed {
    logic [44:0] carry;
    logic [44:0] sum;
  } carry_save_t;

  function automatic booth_t booth_digits(input logic [16:0] multiplier);
    logic [19:0] bits;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  negative;

    bits = {2'b00, multiplier, 1'b0};
    for (int i = 0; i < 9; i++) begin
      one[i]      = bits[2*i+1] ^ bits[2*i];
      two[i]      = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i])
                 || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      negative[i] = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
    end
    return {one, two, negative};
  endfunction

  function automatic carry_save_t compress(input logic [44:0] a, input logic [44:0] b,
                                           input logic [44:0] c);
    carry_save_t out;

    out.sum   = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  // Multiplicand times the Booth digits plus an addend, modulo 2^45, as a sum
  // and a carry word. No carry is propagated here.
  function automatic carry_save_t product_terms(input logic [31:0] multiplicand,
                                                input booth_t digits,
                                                input logic [44:0] addend);
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  negative;
    logic [44:0] single;
    logic [44:0] double;
    logic [44:0] rows [9];
    logic [44:0] negatives;
    carry_save_t first_a;
    carry_save_t first_b;
    carry_save_t first_c;
    carry_save_t second_a;
    carry_save_t second_b;
    carry_save_t third_a;
    carry_save_t third_b;
    carry_save_t fourth;

    one       = digits.one;
    two       = digits.two;
    negative  = digits.negative;
    single    = {{13{multiplicand[31]}}, multiplicand};
    double    = single << 1;
    negatives = '0;
    for (int i = 0; i < 9; i++) begin
      rows[i] = one[i] ? single : (two[i] ? double : 45'd0);
      rows[i] = (rows[i] ^ {45{negative[i]}}) << (2 * i);
      negatives = negatives | (45'(negative[i]) << (2 * i));
    end

    // 11 rows to 2 in five levels
    first_a  = compress(rows[0], rows[1], rows[2]);
    first_b  = compress(rows[3], rows[4], rows[5]);
    first_c  = compress(rows[6], rows[7], rows[8]);
    second_a = compress(first_a.sum, first_a.carry, first_b.sum);
    second_b = compress(first_b.carry, first_c.sum, first_c.carry);
    third_a  = compress(second_a.sum, second_a.carry, second_b.sum);
    third_b  = compress(second_b.carry, negatives, addend);
    fourth   = compress(third_a.sum, third_a.carry, third_b.sum);
    return compress(fourth.sum, fourth.carry, third_b.carry);
  endfunction

  // ---------------------------------------------------------------------------
  // Close request register
  //
  // A close waits here for one cycle before it can be taken, while the state
  // of its subband is looked up and registered, so that the decision to take
  // it and the bank accesses that follow start from flops.

  logic        request_valid;
  logic        request_checked;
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
    if (rst) begin
      request_valid   <= 1'b0;
      request_checked <= 1'b0;
    end else begin
      if (close_valid && close_ready)
        request_valid <= 1'b1;
      else if (take)
        request_valid <= 1'b0;
      request_checked <= request_valid && !take;
    end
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

  logic        request_old_valid;
  logic        request_clear;
  logic        request_discard;
  logic        request_factor;
  logic        request_use_old;
  logic        request_subtract_old;
  logic        request_drop_old;
  logic        request_no_weight;
  logic [7:0]  request_base;
  logic [16:0] request_scale;

  logic        old_valid;
  logic        old_step;
  logic        old_first;

  assign old_valid = average_valid[request_subband];
  assign old_step  = step_set[request_subband];
  assign old_first = first_averaged[request_subband];

  // Only a take changes the state, and nothing but this request can be
  // taken, so the flags registered in the cycle after it arrives stay right
  // until it leaves.
  always_ff @(posedge clk) begin
    request_old_valid    <= old_valid;
    // A marker with n = 0 only clears the set of a cut occasion
    request_clear        <= request_prbs == 5'd0;
    request_discard      <= request_prbs == 5'd0 || !request_full
                         || (request_pattern && request_second && !old_step);
    request_factor       <= !request_pattern || request_second;
    request_use_old      <= (request_pattern && request_second) || old_valid;
    request_subtract_old <= !request_pattern && old_valid;
    request_drop_old     <= request_pattern && !request_second && old_valid;
    request_no_weight    <= !((request_pattern && request_second) || old_valid)
                         || (request_pattern && request_second && !old_first);
    request_base         <= 8'({request_subband, 1'b0} + {1'b0, request_subband});
  end

  // K[n] = floor(2^16 / n + 1/2)
  always_ff @(posedge clk) begin
    case (request_prbs)
      5'd1:    request_scale <= 17'd65536;
      5'd2:    request_scale <= 17'd32768;
      5'd3:    request_scale <= 17'd21845;
      5'd4:    request_scale <= 17'd16384;
      5'd5:    request_scale <= 17'd13107;
      5'd6:    request_scale <= 17'd10923;
      5'd7:    request_scale <= 17'd9362;
      5'd8:    request_scale <= 17'd8192;
      5'd9:    request_scale <= 17'd7282;
      5'd10:   request_scale <= 17'd6554;
      5'd11:   request_scale <= 17'd5958;
      5'd12:   request_scale <= 17'd5461;
      5'd13:   request_scale <= 17'd5041;
      5'd14:   request_scale <= 17'd4681;
      5'd15:   request_scale <= 17'd4369;
      default: request_scale <= 17'd4096;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Slots and acceptance
  //
  // A close spends cycles 0-15 in slot a, 16-31 in b and 32-47 in c, where
  // cycle 0 follows the one that takes it. tick is the cycle within the slot.

  logic [3:0] tick;

  logic        a_valid;
  logic [6:0]  a_subband;
  logic [7:0]  a_base;
  logic [16:0] a_scale;
  logic [2:0]  a_shift;
  logic [7:0]  a_rho;
  logic        a_factor;
  logic        a_use_old;
  logic        a_subtract_old;
  logic        a_drop_old;
  logic        a_no_weight;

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
  logic request_in_use;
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
  // overwrites it before the offer has read it. The flag is registered, which
  // is safe because only a take can put the subband back in use.
  always_comb begin
    subband_in_use = (a_valid && a_subband == request_subband)
                  || (b_valid && b_subband == request_subband)
                  || (c_valid && c_subband == request_subband)
                  || (offer_busy && offer_subband == request_subband);
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (3'(i) < queue_count && queue_subband[i] == request_subband)
        subband_in_use = 1'b1;
  end

  always_ff @(posedge clk)
    request_in_use <= subband_in_use;

  // Every factor close in flight must find room in the offer queue. A close
  // in slot c joins the queue in its cycle 13.
  always_comb begin
    factors_pending = queue_count;
    if (a_valid && a_factor)
      factors_pending = factors_pending + 3'd1;
    if (b_valid && b_factor)
      factors_pending = factors_pending + 3'd1;
    if (c_valid && c_factor && tick <= 4'd13)
      factors_pending = factors_pending + 3'd1;
  end

  assign full_ok     = (!busy || boundary) && !request_in_use
                    && (!request_factor || factors_pending < 3'(QUEUE_DEPTH));
  assign discard_ok  = !(a_valid && tick <= 4'd8);
  assign take         = request_checked && (request_discard ? discard_ok : full_ok);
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
      a_base         <= request_base;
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
        first_averaged[request_subband] <= request_old_valid;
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
  // the average buffer at the end of cycle p + 9. With Y = N - O or N, the
  // sum Y + 2^(w-1) - 1 is formed in carry-save form with S * K and resolved
  // in three parts. Its quotient by 2^w is rnd(Y, w), except that it is one
  // less for Y >= 0 with the low w bits of the sum all ones, so the sign of Y
  // is needed only as the carry into the bottom part of R.

  // rnd(x, s) - (x >>> s) for s > 0, the round-up bit of a right shift
  function automatic logic round_up(input logic [39:0] value, input logic [5:0] shift);
    logic [39:0] below;

    below = ~({40{1'b1}} << (shift - 6'd1));
    return shift != 6'd0 && value[shift-6'd1] && (!value[39] || |(value & below));
  endfunction

  typedef struct packed {
    logic       valid;
    logic [3:0] p;
    logic [2:0] weight_shift;
  } component_tag_t;

  logic        issue_valid;
  logic [3:0]  issue_p;
  booth_t      issue_digits;
  logic [5:0]  issue_bias;
  logic [2:0]  issue_shift;
  logic [2:0]  issue_weight_shift;
  logic        issue_use_old;
  logic        issue_subtract_old;
  logic        issue_drop_old;
  logic [2:0]  start_weight_shift;

  assign start_weight_shift = a_no_weight ? 3'd0 : a_shift;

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

  // The bias 2^(w-1) - 1 of Y is added at the 8 fraction bits of S * K
  always_ff @(posedge clk) begin
    if (a_valid && tick == 4'd1) begin
      issue_digits       <= booth_digits(a_scale);
      issue_bias         <= ~(6'h3F << (start_weight_shift - 3'd1))
                          & {6{start_weight_shift != 3'd0}};
      issue_shift        <= a_shift;
      issue_weight_shift <= start_weight_shift;
      issue_use_old      <= a_use_old;
      issue_subtract_old <= a_subtract_old;
      issue_drop_old     <= a_drop_old;
    end
  end

  component_tag_t issue_tag;

  assign issue_tag = {issue_valid, issue_p, issue_weight_shift};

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

  // The component is picked a cycle ahead, straight from the accumulator
  // for the first two and from the scaling buffer for the rest.
  logic [31:0] sum_in;

  always_ff @(posedge clk)
    if ((a_valid && tick == 4'd1) || (issue_valid && issue_p == 4'd0))
      sum_in <= acc_data[31:0];
    else
      sum_in <= scale_buffer[3'(issue_p + 4'd1)];

  // Stage 1: S * K with the rounding constants in carry-save form; O and -O
  carry_save_t    product;
  logic [39:0]    old1;
  logic [40:0]    old_negated;
  logic           product_subtract_old;
  logic           product_use_old;
  logic           product_drop_old;
  logic [2:0]     product_shift;
  component_tag_t tag_product;
  logic [44:0]    addend;

  // N = rnd(S * K, 4) needs 8 - 1 for S < 0 and 8 otherwise
  assign addend = {35'd0, issue_bias, sum_in[31] ? 4'b0111 : 4'b1000};

  always_ff @(posedge clk) begin
    product              <= product_terms(sum_in, issue_digits, addend);
    old1                 <= old_value;
    old_negated          <= issue_subtract_old ? ~{old_value[39], old_value} : 41'd0;
    product_subtract_old <= issue_subtract_old;
    product_use_old      <= issue_use_old;
    product_drop_old     <= issue_drop_old;
    product_shift        <= issue_shift;
  end

  // Stage 2: Y + 2^(w-1) - 1 = (S * K + constants) / 16 - O, bits 8:0; X and
  // the terms of X - rnd(Z, w)
  logic [40:0]    partial_sum;
  logic [40:0]    partial_carry;
  logic [8:0]     biased_low;
  logic           biased_carry13;
  logic [40:9]    rest_sum;
  logic [40:9]    rest_carry;
  logic [39:0]    kept2;
  logic [39:0]    dropped_inverted2;
  logic           retained_carry_in2;
  component_tag_t tag_low;
  logic [39:0]    old_dropped;

  // The +1 of -O goes into the free bottom bit of the carry word
  assign partial_sum   = product.sum[44:4] ^ product.carry[44:4] ^ old_negated;
  assign partial_carry = {40'((product.sum[44:4] & product.carry[44:4])
                            | (product.sum[44:4] & old_negated)
                            | (product.carry[44:4] & old_negated)),
                          product_subtract_old};
  assign old_dropped   = product_drop_old ? 40'($signed(old1) >>> product_shift) : 40'd0;

  // Bits 3:0 of S * K only carry into bit 4
  always_ff @(posedge clk) begin
    {biased_carry13, biased_low} <= 10'(({1'b0, partial_sum[8:0], product.sum[3:0]}
                                       + {1'b0, partial_carry[8:0], product.carry[3:0]}) >> 4);
    rest_sum           <= partial_sum[40:9];
    rest_carry         <= partial_carry[40:9];
    kept2              <= product_use_old ? old1 : 40'd0;
    dropped_inverted2  <= ~old_dropped;
    retained_carry_in2 <= !(product_drop_old && round_up(old1, {3'd0, product_shift}));
  end

  // Stage 3: bits 24:9; X - rnd(Z, w), bits 13:0; the round-up test
  logic [16:0]    second_part;
  logic [14:0]    retained_first;
  logic [15:0]    biased_middle;
  logic           biased_carry29;
  logic [8:0]     biased_low3;
  logic [40:25]   rest_sum3;
  logic [40:25]   rest_carry3;
  logic [13:0]    retained_low;
  logic           retained_carry14;
  logic [39:14]   kept3;
  logic [39:14]   dropped_inverted3;
  logic           tie3;
  component_tag_t tag_middle;

  assign second_part    = {1'b0, rest_sum[24:9]} + {1'b0, rest_carry[24:9]} + 17'(biased_carry13);
  assign retained_first = {1'b0, kept2[13:0]} + {1'b0, dropped_inverted2[13:0]}
                        + 15'(retained_carry_in2);

  always_ff @(posedge clk) begin
    biased_middle     <= second_part[15:0];
    biased_carry29    <= second_part[16];
    biased_low3       <= biased_low;
    rest_sum3         <= rest_sum[40:25];
    rest_carry3       <= rest_carry[40:25];
    retained_low      <= retained_first[13:0];
    retained_carry14  <= retained_first[14];
    kept3             <= kept2[39:14];
    dropped_inverted3 <= dropped_inverted2[39:14];
    // Low w bits all ones
    tie3              <= tag_low.weight_shift != 3'd0
                      && &(biased_low[6:0] | (7'h7F << tag_low.weight_shift));
  end

  // Stage 4: bits 40:25; X - rnd(Z, w), bits 27:14; quotient bits 13:0
  logic [24:0]    biased_lower;
  logic [14:0]    retained_second;
  logic [15:0]    biased_high;
  logic [10:0]    biased_upper_middle;
  logic [13:0]    quotient_low;
  logic [13:0]    retained_low4;
  logic [13:0]    retained_middle;
  logic           retained_carry28;
  logic [39:28]   kept4;
  logic [39:28]   dropped_inverted4;
  logic           tie4;
  component_tag_t tag_high;

  assign biased_lower    = {biased_middle, biased_low3};
  assign retained_second = {1'b0, kept3[27:14]} + {1'b0, dropped_inverted3[27:14]}
                         + 15'(retained_carry14);

  always_ff @(posedge clk) begin
    biased_high         <= rest_sum3 + rest_carry3 + 16'(biased_carry29);
    biased_upper_middle <= biased_middle[15:5];
    quotient_low        <= 14'(biased_lower >> tag_middle.weight_shift);
    retained_low4       <= retained_low;
    retained_middle     <= retained_second[13:0];
    retained_carry28    <= retained_second[14];
    kept4               <= kept3[39:28];
    dropped_inverted4   <= dropped_inverted3[39:28];
    tie4                <= tie3;
  end

  // Stage 5: R bits 13:0 with the round-up of rnd(Y, w) as carry in;
  // X - rnd(Z, w), bits 39:28; quotient bits 39:14
  logic [26:0]    biased_upper;
  logic [14:0]    average_first;
  logic [13:0]    average_low;
  logic           average_carry14;
  logic [13:0]    retained_middle5;
  logic [11:0]    retained_high;
  logic [13:0]    quotient_middle;
  logic [11:0]    quotient_high;

  assign biased_upper  = {biased_high, biased_upper_middle};
  assign average_first = {1'b0, retained_low4} + {1'b0, quotient_low}
                       + 15'(tie4 && !biased_high[15]);

  always_ff @(posedge clk) begin
    average_low      <= average_first[13:0];
    average_carry14  <= average_first[14];
    retained_middle5 <= retained_middle;
    retained_high    <= kept4 + dropped_inverted4 + 12'(retained_carry28);
    quotient_middle  <= 14'($signed(biased_upper) >>> tag_high.weight_shift);
    quotient_high    <= 12'($signed(biased_high[15:3]) >>> tag_high.weight_shift);
  end

  // Stage 6: R bits 27:14
  logic [14:0]    average_second;
  logic [13:0]    average_low6;
  logic [13:0]    average_middle;
  logic           average_carry28;
  logic [11:0]    retained_high6;
  logic [11:0]    quotient_high6;

  assign average_second = {1'b0, retained_middle5} + {1'b0, quotient_middle}
                        + 15'(average_carry14);

  always_ff @(posedge clk) begin
    average_low6    <= average_low;
    average_middle  <= average_second[13:0];
    average_carry28 <= average_second[14];
    retained_high6  <= retained_high;
    quotient_high6  <= quotient_high;
  end

  // Stage 7: R bits 39:28
  logic [39:0]    new_average;

  always_ff @(posedge clk)
    new_average <= {retained_high6 + quotient_high6 + 12'(average_carry28),
                    average_middle, average_low6};

  // Component tags. The last three stages only need the position.
  logic [7:5] late_valid;
  logic [3:0] late_p [7:5];
  logic       new_average_valid;
  logic [3:0] new_average_p;

  assign new_average_valid = late_valid[7];
  assign new_average_p     = late_p[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_product.valid <= 1'b0;
      tag_low.valid     <= 1'b0;
      tag_middle.valid  <= 1'b0;
      tag_high.valid    <= 1'b0;
      late_valid        <= '0;
    end else begin
      tag_product.valid <= issue_tag.valid;
      tag_low.valid     <= tag_product.valid;
      tag_middle.valid  <= tag_low.valid;
      tag_high.valid    <= tag_middle.valid;
      late_valid        <= {late_valid[6:5], tag_high.valid};
    end
  end

  localparam int TAG_DATA = $bits(component_tag_t) - 1;

  always_ff @(posedge clk) begin
    tag_product[TAG_DATA-1:0] <= issue_tag[TAG_DATA-1:0];
    tag_low[TAG_DATA-1:0]     <= tag_product[TAG_DATA-1:0];
    tag_middle[TAG_DATA-1:0]  <= tag_low[TAG_DATA-1:0];
    tag_high[TAG_DATA-1:0]    <= tag_middle[TAG_DATA-1:0];
    late_p[5]                 <= tag_high.p;
    late_p[6]                 <= late_p[5];
    late_p[7]                 <= late_p[6];
  end

  // Stage 8: R into the average buffer, and the OR of R or ~R updated for the
  // bit length of the largest magnitude
  logic [39:0] average_buffer [16];
  logic [39:0] magnitude_or;

  always_ff @(posedge clk)
    if (new_average_valid)
      average_buffer[new_average_p] <= new_average;

  always_ff @(posedge clk)
    if (new_average_valid)
      magnitude_or <= ((new_average_p == 4'd0) ? 40'd0 : magnitude_or)
                    | (new_average ^ {40{new_average[39]}});

  // ---------------------------------------------------------------------------
  // Block normalization
  //
  // Starts the cycle after the last average is written (cycle 25 of the
  // close). Component p is read from the buffer in cycle 25 + p, just before
  // the next close overwrites it. The exponent takes two cycles, so it is
  // ready for component 0 in its third stage.

  // Highest set bit of a group of five, from its top four bits
  function automatic logic [2:0] highest_in_group(input logic [4:1] bits);
    if (bits[4])
      return 3'd4;
    else if (bits[3])
      return 3'd3;
    else if (bits[2])
      return 3'd2;
    else if (bits[1])
      return 3'd1;
    else
      return 3'd0;
  endfunction

  logic       norm_valid;
  logic [3:0] norm_p;
  logic [7:0] norm_base_held;
  logic [7:0] norm_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
      norm_p     <= 4'd0;
    end else if (new_average_valid && new_average_p == 4'd15) begin
      norm_valid <= 1'b1;
      norm_p     <= 4'd0;
    end else if (norm_valid) begin
      norm_valid <= (norm_p != 4'd15);
      norm_p     <= norm_p + 4'd1;
    end
  end

  assign norm_base = (norm_p == 4'd0) ? b_base : norm_base_held;

  always_ff @(posedge clk)
    if (norm_valid && norm_p == 4'd0)
      norm_base_held <= b_base;

  typedef struct packed {
    logic       valid;
    logic [3:0] p;
    logic [5:0] exponent;
    logic [7:0] base;
  } norm_tag_t;

  logic       norm_valid1;
  logic [3:0] norm_p1;
  logic [7:0] norm_base1;
  norm_tag_t  ntag2;
  norm_tag_t  ntag3;
  norm_tag_t  ntag4;
  norm_tag_t  ntag5;

  // Stage 1: read the buffer; bit lengths of the OR in groups of five
  // (bits 15 to 39), the highest set bit of each group
  logic signed [39:0] norm_value1;
  logic [4:0]         group_any;
  logic [2:0]         group_top [5];

  always_ff @(posedge clk)
    norm_value1 <= average_buffer[norm_p];

  always_ff @(posedge clk)
    if (norm_valid && norm_p == 4'd0)
      for (int group = 0; group < 5; group++) begin
        group_any[group] <= |magnitude_or[15 + 5*group +: 5];
        group_top[group] <= highest_in_group(magnitude_or[16 + 5*group +: 4]);
      end

  // Stage 2: block exponent e = max(0, len - 15) from the highest group
  logic signed [39:0] norm_value2;
  logic [5:0]         block_exponent;
  logic [5:0]         norm_exponent_held;
  logic [5:0]         norm_exponent;

  always_comb begin
    block_exponent = 6'd0;
    for (int group = 0; group < 5; group++)
      if (group_any[group])
        block_exponent = 6'(5 * group + 1) + 6'(group_top[group]);
  end

  assign norm_exponent = (norm_p1 == 4'd0) ? block_exponent : norm_exponent_held;

  always_ff @(posedge clk) begin
    norm_value2 <= norm_value1;
    if (norm_valid1 && norm_p1 == 4'd0)
      norm_exponent_held <= block_exponent;
  end

  // Stage 3: rnd(x, e) as the shifted value and its round-up bit
  logic signed [16:0] norm_shifted3;
  logic               norm_round3;

  always_ff @(posedge clk) begin
    norm_shifted3 <= 17'(norm_value2 >>> ntag2.exponent);
    norm_round3   <= round_up(norm_value2, ntag2.exponent);
  end

  // Stage 4: round-up added
  logic signed [16:0] norm_sum4;

  always_ff @(posedge clk)
    norm_sum4 <= norm_shifted3 + 17'(norm_round3);

  // Stage 5: saturate to 16 bits. The sum lies in [-2^15, 2^15] because of
  // the way e is chosen.
  logic [15:0] mantissa;
  logic        above;
  logic        below;

  assign above = !norm_sum4[16] && norm_sum4[15];
  assign below = norm_sum4[16] && (!norm_sum4[15] || norm_sum4[14:0] == 15'd0);

  always_ff @(posedge clk) begin
    if (above)
      mantissa <= 16'd32767;
    else if (below)
      mantissa <= 16'h8001;
    else
      mantissa <= norm_sum4[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid1 <= 1'b0;
      ntag2.valid <= 1'b0;
      ntag3.valid <= 1'b0;
      ntag4.valid <= 1'b0;
      ntag5.valid <= 1'b0;
    end else begin
      norm_valid1 <= norm_valid;
      ntag2.valid <= norm_valid1;
      ntag3.valid <= ntag2.valid;
      ntag4.valid <= ntag3.valid;
      ntag5.valid <= ntag4.valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_p1        <= norm_p;
    norm_base1     <= norm_base;
    ntag2.p        <= norm_p1;
    ntag2.exponent <= norm_exponent;
    ntag2.base     <= norm_base1;
    ntag3[$bits(norm_tag_t)-2:0] <= ntag2[$bits(norm_tag_t)-2:0];
    ntag4[$bits(norm_tag_t)-2:0] <= ntag3[$bits(norm_tag_t)-2:0];
    ntag5[$bits(norm_tag_t)-2:0] <= ntag4[$bits(norm_tag_t)-2:0];
  end

  // Stage 6: words are gathered field by field, and a word goes to its bank's
  // write register with its last field. Diagonal Q fields stay zero.
  logic [47:0] word_gather;
  logic [63:0] word_next;
  logic        word_first;

  always_comb begin
    word_first = (ntag5.p == 4'd0) || (ntag5.p == 4'd3) || (ntag5.p == 4'd6)
              || (ntag5.p == 4'd9) || (ntag5.p == 4'd13);
    word_next  = word_first ? 64'd0 : {16'd0, word_gather};
    // A case rather than a part-select at a variable offset, for the same
    // Yosys fault as the output register below
    case (field_of(ntag5.p))
      2'd0: word_next[15:0] = mantissa;
      2'd1: word_next[31:16] = mantissa;
      2'd2: word_next[47:32] = mantissa;
      default: word_next[63:48] = mantissa;
    endcase
  end

  always_ff @(posedge clk)
    if (ntag5.valid)
      word_gather <= word_next[47:0];

  // ---------------------------------------------------------------------------
  // Bank schedule
  //
  // Fixed accesses, as cycles of the close:
  //   bank 0: reads of the old average at 0, 3 and 6, writes at 33, 36, 40
  //   bank 1: reads at 0 (exponent), 9 and 13, writes at 31 (exponent), 43, 46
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
      fixed0_addr = request_base;
      fixed1      = 1'b1;
      fixed1_addr = request_base + 8'd2;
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
    if (ntag5.valid) begin
      if (ntag5.p == 4'd2 || ntag5.p == 4'd5 || ntag5.p == 4'd9) begin
        fixed0       = 1'b1;
        fixed0_write = 1'b1;
        fixed0_addr  = ntag5.base + ((ntag5.p == 4'd2) ? 8'd0 : (ntag5.p == 4'd5) ? 8'd1 : 8'd2);
      end
      if (ntag5.p == 4'd0 || ntag5.p == 4'd12 || ntag5.p == 4'd15) begin
        fixed1       = 1'b1;
        fixed1_write = 1'b1;
        fixed1_addr  = ntag5.base + ((ntag5.p == 4'd0) ? 8'd2 : (ntag5.p == 4'd12) ? 8'd0 : 8'd1);
      end
    end

    gather_to_word0   = ntag5.valid && (ntag5.p == 4'd2 || ntag5.p == 4'd5 || ntag5.p == 4'd8);
    gather_to_word1   = ntag5.valid && (ntag5.p == 4'd12 || ntag5.p == 4'd15);
    exponent_to_word1 = ntag5.valid && ntag5.p == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (gather_to_word0)
      cov0_wdata <= word_next;
    if (gather_to_word1)
      cov1_wdata <= word_next;
    else if (exponent_to_word1)
      cov1_wdata <= {58'd0, ntag5.exponent};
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
  // (cycle 45). The offer reads the six words straight into the output
  // register, shrinks the six off-diagonal entries in place and raises
  // fac_valid.

  logic queue_push;
  logic queue_pop;

  assign queue_push = ntag5.valid && ntag5.p == 4'd15 && c_valid && c_factor;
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

  logic [4:0] offer_one;
  logic [4:0] offer_two;
  logic [4:0] offer_negative;
  logic [5:0] offer_landed;
  logic [5:0] offer_shrunk;
  logic [2:0] shrink_index;
  logic       shrink_issue;
  logic       shrink_valid1;
  logic       shrink_valid2;
  logic       shrink_valid3;
  logic       shrink_valid4;
  logic [3:0] shrink_entry1;
  logic [3:0] shrink_entry2;
  logic [3:0] shrink_entry3;
  logic [3:0] shrink_entry4;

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
      shrink_valid4 <= 1'b0;
      fac_valid     <= 1'b0;
    end else begin
      shrink_valid1 <= shrink_issue;
      shrink_valid2 <= shrink_valid1;
      shrink_valid3 <= shrink_valid2;
      shrink_valid4 <= shrink_valid3;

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
            && !shrink_valid3 && !shrink_valid4) begin
          offer_busy <= 1'b0;
          fac_valid  <= 1'b1;
        end
      end

      if (fac_valid && fac_ready)
        fac_valid <= 1'b0;
    end
  end

  booth_t offer_weight_digits;

  assign offer_weight_digits = booth_digits(17'(9'd256 - 9'(queue_rho[0])));

  always_ff @(posedge clk)
    if (queue_pop) begin
      offer_subband  <= queue_subband[0];
      offer_base     <= 8'({queue_subband[0], 1'b0} + {1'b0, queue_subband[0]});
      offer_one      <= offer_weight_digits.one[4:0];
      offer_two      <= offer_weight_digits.two[4:0];
      offer_negative <= offer_weight_digits.negative[4:0];
    end

  // Shrink: two multipliers take the I and Q of one entry a cycle. The
  // weight 256 - rho is at least 1, so the product has the sign of the
  // mantissa and the rounding constant of rnd(x, 8) is known before it.
  booth_t      shrink_digits;
  logic [31:0] shrink_in;
  logic [23:0] shrink_sum_i;
  logic [23:0] shrink_carry_i;
  logic [23:0] shrink_sum_q;
  logic [23:0] shrink_carry_q;
  logic [4:0]  shrink_low_i;
  logic [4:0]  shrink_low_q;
  logic [23:12] shrink_high_sum_i;
  logic [23:12] shrink_high_carry_i;
  logic [23:12] shrink_high_sum_q;
  logic [23:12] shrink_high_carry_q;
  logic [11:0] shrunk_high_i;
  logic [11:0] shrunk_high_q;
  logic [15:0] shrunk_i;
  logic [15:0] shrunk_q;
  carry_save_t shrink_terms_i;
  carry_save_t shrink_terms_q;

  assign shrink_digits = {4'd0, offer_one, 4'd0, offer_two, 4'd0, offer_negative};

  assign shrink_terms_i = product_terms(32'($signed(shrink_in[15:0])), shrink_digits,
                                        shrink_in[15] ? 45'd127 : 45'd128);
  assign shrink_terms_q = product_terms(32'($signed(shrink_in[31:16])), shrink_digits,
                                        shrink_in[31] ? 45'd127 : 45'd128);
  assign shrunk_high_i  = shrink_high_sum_i + shrink_high_carry_i + 12'(shrink_low_i[4]);
  assign shrunk_high_q  = shrink_high_sum_q + shrink_high_carry_q + 12'(shrink_low_q[4]);

  always_ff @(posedge clk) begin
    shrink_in           <= fac_matrix[32*shrink_entry_of(shrink_index) +: 32];
    shrink_entry1       <= shrink_entry_of(shrink_index);
    shrink_sum_i        <= shrink_terms_i.sum[23:0];
    shrink_carry_i      <= shrink_terms_i.carry[23:0];
    shrink_sum_q        <= shrink_terms_q.sum[23:0];
    shrink_carry_q      <= shrink_terms_q.carry[23:0];
    shrink_entry2       <= shrink_entry1;
    shrink_low_i        <= 5'(({1'b0, shrink_sum_i[11:0]} + {1'b0, shrink_carry_i[11:0]}) >> 8);
    shrink_low_q        <= 5'(({1'b0, shrink_sum_q[11:0]} + {1'b0, shrink_carry_q[11:0]}) >> 8);
    shrink_high_sum_i   <= shrink_sum_i[23:12];
    shrink_high_carry_i <= shrink_carry_i[23:12];
    shrink_high_sum_q   <= shrink_sum_q[23:12];
    shrink_high_carry_q <= shrink_carry_q[23:12];
    shrink_entry3       <= shrink_entry2;
    shrunk_i            <= {shrunk_high_i, shrink_low_i[3:0]};
    shrunk_q            <= {shrunk_high_q, shrink_low_q[3:0]};
    shrink_entry4       <= shrink_entry3;
  end

  // Output register: raw words as they land, shrunk entries written back.
  // The word and entry selects are compared against constants, because
  // Yosys dropped the upper words of a part-select written at a variable
  // offset here. A diagonal entry keeps only its I half, because neither the
  // shrink nor the factor registers read its Q.
  for (genvar entry = 0; entry < 10; entry++) begin : g_matrix
    localparam int Width = OFF_DIAGONAL[entry] ? 32 : 16;
    localparam int Word = entry / 2;

    logic             load;
    logic [Width-1:0] landed;
    logic [Width-1:0] held;

    if (Word < 3) begin : g_bank0
      assign load = kind0_data == READ_OFFER && offer_word0_data == 2'(Word);
      assign landed = cov0_rdata[32*(entry % 2) +: Width];
    end else begin : g_bank1
      assign load = kind1_data == READ_OFFER && offer_word1_data == 2'(Word - 3);
      assign landed = cov1_rdata[32*(entry % 2) +: Width];
    end

    always_ff @(posedge clk)
      if (shrink_valid4 && shrink_entry4 == 4'(entry))
        held <= Width'({shrunk_q, shrunk_i});
      else if (load)
        held <= landed;

    assign fac_matrix[32*entry +: 32] = 32'(held);
  end

  always_ff @(posedge clk) begin
    if (kind1_data == READ_OFFER && offer_word1_data == 2'd2)
      fac_exponent <= cov1_rdata[5:0];
    if (queue_pop)
      fac_subband <= queue_subband[0];
  end

endmodule
