// Factor program. Up to four subbands are factorized at once, one per slot.
// A slot runs the 35 steps of the program in order. Each step is one lane
// cycle, a dot product of up to four terms, and issues once the steps it
// reads have written back, so the slots fill each other's waits. The first
// ten steps align the shrunk matrix in place, the rest follow the columns of
// the inverse Cholesky factor, and a finished slot goes to the factor banks.

module mi_factor_program (
  input  logic         clk,
  input  logic         rst,

  // shrunk matrices from mi_average
  input  logic         fac_valid,
  output logic         fac_ready,
  input  logic [6:0]   fac_subband,
  input  logic [63:0]  fac_diagonal,
  input  logic [5:0]   fac_exponent,
  input  logic [3:0]   cfg_gain,
  output logic         accept,
  output logic [1:0]   accept_slot,

  // lane arbitration
  output logic         step_ready,
  output logic         urgent,
  input  logic         issue,

  // issue registers, read in the crossbar cycle
  output logic [55:0]  read_slot_copies,
  output logic [3:0]   select_a0,
  output logic [1:0]   select_b0,
  output logic [1:0]   select_a1,
  output logic [1:0]   select_b1,
  output logic         select_a2,
  output logic [1:0]   select_b2,
  output logic [1:0]   select_b3,
  output logic [3:0]   lane_enable,
  output logic [3:0]   lane_negate,
  output logic [3:0]   lane_conjugate,
  output logic         immediate_use,
  output logic [15:0]  immediate,

  // pipeline: R stage, N stage, W stage
  output logic         dot_valid,
  output logic [2:0]   narrow_code,
  input  logic [15:0]  pivot_read,
  output logic         write_valid,
  output logic [1:0]   write_slot,
  output logic [3:0]   write_value,

  // reciprocal square root
  output logic         rsqrt_valid,
  output logic [15:0]  rsqrt_value,
  input  logic         rsqrt_out_valid,
  input  logic [15:0]  rsqrt_out_value,
  output logic         pivot_write,
  output logic [1:0]   pivot_slot,
  output logic [1:0]   pivot_index,
  output logic [15:0]  pivot_value,

  // factor bank writes
  output logic         store_request,
  output logic [1:0]   store_slot,
  output logic [6:0]   store_subband,
  output logic         store_identity,
  output logic [12:0]  store_meta,
  input  logic         store_grant,
  input  logic         store_done,

  output logic         dead_pivot,
  output logic         zero_subband
);

  localparam int Steps = 35;
  localparam logic [9:0] AgeLimit = 10'd1023;
  localparam logic [15:0] One = 16'd16384;
  localparam logic [5:0] IdentityShift = 6'd10;

  // Narrowing codes: shift 0, 1, 2 (alignment), 10, 14
  localparam logic [1:0] NarrowAlign = 2'd0;
  localparam logic [1:0] NarrowTen = 2'd1;
  localparam logic [1:0] NarrowFourteen = 2'd2;

  // The part of a step that is registered at issue
  typedef struct packed {
    logic              l0_enable;
    logic [3:0]        l0_a;
    logic              l0_immediate;
    logic [1:0]        l0_b;
    logic              l0_negate;
    logic              l1_enable;
    logic [1:0]        l1_a;
    logic [1:0]        l1_b;
    logic              l2_enable;
    logic              l2_a;
    logic [1:0]        l2_b;
    logic              l3_enable;
    logic [1:0]        l3_b;
    logic              conjugate;
    logic [1:0]        narrow;
    logic              pivot;
    logic [3:0]        target;
  } issue_t;

  typedef struct packed {
    issue_t            issue;
    logic              l0_align;
    logic [Steps-1:0]  needs;
  } step_t;

  // Needed steps are ORed in as masks, because Icarus cannot write a variable
  // bit of a struct member.
  function automatic logic [Steps-1:0] step_bit(input int n);
    return Steps'(1) << n;
  endfunction

  // Values are numbered as in mi_factor_regs.
  // Lanes 1 to 3 hold the terms of L columns 0 to 2. In the pivot and L
  // column sums they are -l * conj(l), in the W column sums l * W.
  function automatic step_t program_step(input logic [5:0] step);
    step_t s;
    s = '0;
    case (step)
      // alignment of D0 L10 L20 L30 D1 L21 L31 D2 L32 D3
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_immediate = 1'b1;
        s.l0_align = 1'b1;
        case (step)
          6'd0: s.issue.target = 4'd0;
          6'd1: s.issue.target = 4'd4;
          6'd2: s.issue.target = 4'd5;
          6'd3: s.issue.target = 4'd6;
          6'd4: s.issue.target = 4'd1;
          6'd5: s.issue.target = 4'd7;
          6'd6: s.issue.target = 4'd8;
          6'd7: s.issue.target = 4'd2;
          6'd8: s.issue.target = 4'd9;
          default: s.issue.target = 4'd3;
        endcase
        s.issue.l0_a = s.issue.target;
        s.issue.narrow = NarrowAlign;
      end
      // pivot 0
      6'd10: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd0;
        s.issue.l0_immediate = 1'b1;
        s.issue.pivot = 1'b1;
        s.issue.target = 4'd0;
        s.issue.narrow = NarrowFourteen;
        s.needs[0] = 1'b1;
      end
      // column 0 of L: a_i0 * v0
      6'd11, 6'd12, 6'd13: begin
        s.issue.l0_enable = 1'b1;
        s.issue.target = step == 6'd11 ? 4'd4 : step == 6'd12 ? 4'd5 : 4'd6;
        s.issue.l0_a = s.issue.target;
        s.issue.l0_b = 2'd0;
        s.issue.narrow = NarrowTen;
        s.needs[10] = 1'b1;
        s.needs |= step_bit(int'(step) - 10);
      end
      // pivot 1
      6'd14: begin
        s.issue.conjugate = 1'b1;
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd1;
        s.issue.l0_immediate = 1'b1;
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd0;
        s.issue.l1_b = 2'd0;
        s.issue.pivot = 1'b1;
        s.issue.target = 4'd1;
        s.issue.narrow = NarrowFourteen;
        s.needs[4] = 1'b1;
        s.needs[11] = 1'b1;
      end
      // u21, u31
      6'd15, 6'd16: begin
        s.issue.conjugate = 1'b1;
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = step == 6'd15 ? 4'd7 : 4'd8;
        s.issue.l0_immediate = 1'b1;
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = step == 6'd15 ? 2'd1 : 2'd2;
        s.issue.l1_b = 2'd0;
        s.issue.target = s.issue.l0_a;
        s.issue.narrow = NarrowFourteen;
        s.needs |= step_bit(step == 6'd15 ? 5 : 6);
        s.needs[11] = 1'b1;
        s.needs |= step_bit(step == 6'd15 ? 12 : 13);
      end
      // l10 * W00
      6'd17: begin
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd0;
        s.issue.l1_b = 2'd3;
        s.issue.target = 4'd10;
        s.issue.narrow = NarrowFourteen;
        s.needs[11] = 1'b1;
      end
      // column 1 of L: u_i1 * v1
      6'd18, 6'd19: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = step == 6'd18 ? 4'd7 : 4'd8;
        s.issue.l0_b = 2'd1;
        s.issue.target = s.issue.l0_a;
        s.issue.narrow = NarrowTen;
        s.needs |= step_bit(step == 6'd18 ? 15 : 16);
        s.needs[14] = 1'b1;
      end
      // W10
      6'd20: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd10;
        s.issue.l0_b = 2'd1;
        s.issue.l0_negate = 1'b1;
        s.issue.target = 4'd10;
        s.issue.narrow = NarrowTen;
        s.needs[17] = 1'b1;
        s.needs[14] = 1'b1;
      end
      // pivot 2
      6'd21: begin
        s.issue.conjugate = 1'b1;
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd2;
        s.issue.l0_immediate = 1'b1;
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd1;
        s.issue.l1_b = 2'd1;
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b0;
        s.issue.l2_b = 2'd0;
        s.issue.pivot = 1'b1;
        s.issue.target = 4'd2;
        s.issue.narrow = NarrowFourteen;
        s.needs[7] = 1'b1;
        s.needs[12] = 1'b1;
        s.needs[18] = 1'b1;
      end
      // u32
      6'd22: begin
        s.issue.conjugate = 1'b1;
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd9;
        s.issue.l0_immediate = 1'b1;
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd2;
        s.issue.l1_b = 2'd1;
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b1;
        s.issue.l2_b = 2'd0;
        s.issue.target = 4'd9;
        s.issue.narrow = NarrowFourteen;
        s.needs[8] = 1'b1;
        s.needs[12] = 1'b1;
        s.needs[13] = 1'b1;
        s.needs[18] = 1'b1;
        s.needs[19] = 1'b1;
      end
      // l20 * W00 + l21 * W10
      6'd23: begin
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd1;
        s.issue.l1_b = 2'd3;
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b0;
        s.issue.l2_b = 2'd2;
        s.issue.target = 4'd11;
        s.issue.narrow = NarrowFourteen;
        s.needs[12] = 1'b1;
        s.needs[18] = 1'b1;
        s.needs[20] = 1'b1;
      end
      // l21 * W11
      6'd24: begin
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b0;
        s.issue.l2_b = 2'd3;
        s.issue.target = 4'd13;
        s.issue.narrow = NarrowFourteen;
        s.needs[18] = 1'b1;
      end
      // l32 = u32 * v2
      6'd25: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd9;
        s.issue.l0_b = 2'd2;
        s.issue.target = 4'd9;
        s.issue.narrow = NarrowTen;
        s.needs[22] = 1'b1;
        s.needs[21] = 1'b1;
      end
      // W20, W21
      6'd26, 6'd27: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = step == 6'd26 ? 4'd11 : 4'd13;
        s.issue.l0_b = 2'd2;
        s.issue.l0_negate = 1'b1;
        s.issue.target = s.issue.l0_a;
        s.issue.narrow = NarrowTen;
        s.needs |= step_bit(step == 6'd26 ? 23 : 24);
        s.needs[21] = 1'b1;
      end
      // pivot 3
      6'd28: begin
        s.issue.conjugate = 1'b1;
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = 4'd3;
        s.issue.l0_immediate = 1'b1;
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd2;
        s.issue.l1_b = 2'd2;
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b1;
        s.issue.l2_b = 2'd1;
        s.issue.l3_enable = 1'b1;
        s.issue.l3_b = 2'd0;
        s.issue.pivot = 1'b1;
        s.issue.target = 4'd3;
        s.issue.narrow = NarrowFourteen;
        s.needs[9] = 1'b1;
        s.needs[13] = 1'b1;
        s.needs[19] = 1'b1;
        s.needs[25] = 1'b1;
      end
      // l30 * W00 + l31 * W10 + l32 * W20
      6'd29: begin
        s.issue.l1_enable = 1'b1;
        s.issue.l1_a = 2'd2;
        s.issue.l1_b = 2'd3;
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b1;
        s.issue.l2_b = 2'd2;
        s.issue.l3_enable = 1'b1;
        s.issue.l3_b = 2'd1;
        s.issue.target = 4'd12;
        s.issue.narrow = NarrowFourteen;
        s.needs[13] = 1'b1;
        s.needs[19] = 1'b1;
        s.needs[20] = 1'b1;
        s.needs[25] = 1'b1;
        s.needs[26] = 1'b1;
      end
      // l31 * W11 + l32 * W21
      6'd30: begin
        s.issue.l2_enable = 1'b1;
        s.issue.l2_a = 1'b1;
        s.issue.l2_b = 2'd3;
        s.issue.l3_enable = 1'b1;
        s.issue.l3_b = 2'd2;
        s.issue.target = 4'd14;
        s.issue.narrow = NarrowFourteen;
        s.needs[19] = 1'b1;
        s.needs[25] = 1'b1;
        s.needs[27] = 1'b1;
      end
      // l32 * W22
      6'd31: begin
        s.issue.l3_enable = 1'b1;
        s.issue.l3_b = 2'd3;
        s.issue.target = 4'd15;
        s.issue.narrow = NarrowFourteen;
        s.needs[25] = 1'b1;
      end
      // W30, W31, W32
      default: begin
        s.issue.l0_enable = 1'b1;
        s.issue.l0_a = step == 6'd32 ? 4'd12 : step == 6'd33 ? 4'd14 : 4'd15;
        s.issue.l0_b = 2'd3;
        s.issue.l0_negate = 1'b1;
        s.issue.target = s.issue.l0_a;
        s.issue.narrow = NarrowTen;
        s.needs |= step_bit(step == 6'd32 ? 29 : step == 6'd33 ? 30 : 31);
        s.needs[28] = 1'b1;
      end
    endcase
    return s;
  endfunction

  // Pivot steps, by column
  function automatic logic [5:0] pivot_step(input logic [1:0] column);
    case (column)
      2'd0: return 6'd10;
      2'd1: return 6'd14;
      2'd2: return 6'd21;
      default: return 6'd28;
    endcase
  endfunction

  // Slot state
  typedef enum logic [2:0] {
    SlotFree,
    SlotAlign,
    SlotRun,
    SlotStore,
    SlotStoring
  } slot_state_t;

  slot_state_t      state [4];
  logic [5:0]       step [4];
  logic [Steps-1:0] done [4];
  logic [6:0]       subband [4];
  logic signed [4:0] align [4];
  logic [5:0]       shift [4];
  logic [6:0]       floor_value [4];
  logic [15:0]      align_one [4];
  logic [3:0]       dead [4];
  logic             zero [4];

  // Intake: one matrix at a time through a four-cycle shift computation
  logic [3:0]  free;
  logic [1:0]  free_slot;
  logic [3:0]  intake;
  logic [1:0]  intake_slot;
  logic [63:0] intake_diagonal;
  logic [5:0]  intake_exponent;
  logic [3:0]  intake_gain;
  logic signed [15:0] largest_pair [2];
  logic signed [15:0] largest;
  logic signed [4:0]  intake_align;
  logic [5:0]  intake_shift;
  logic        intake_zero;

  always_comb begin
    free_slot = '0;
    for (int n = 3; n >= 0; n--) begin
      free[n] = state[n] == SlotFree;
      if (free[n])
        free_slot = 2'(n);
    end
  end

  assign fac_ready = free != '0 && intake == '0;
  assign accept = fac_valid && fac_ready;
  assign accept_slot = free_slot;

  // Factorization is urgent when every slot is taken and another matrix
  // waits, or when a slot has run for AgeLimit cycles. The second rule keeps
  // factors moving while whitening holds the lanes for long.
  logic [9:0] age [4];
  logic [3:0] aged;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++)
      if (state[n] != SlotRun)
        age[n] <= '0;
      else if (age[n] != AgeLimit)
        age[n] <= age[n] + 10'd1;
  end

  always_comb
    for (int n = 0; n < 4; n++)
      aged[n] = age[n] == AgeLimit;

  assign urgent = (fac_valid && free == '0) || aged != '0;

  // bit length of a positive 16-bit value
  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = '0;
    for (int b = 0; b < 16; b++)
      if (value[b])
        length = 5'(b + 1);
    return length;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      intake <= '0;
    else
      intake <= {intake[2:0], accept};
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_slot <= free_slot;
      intake_diagonal <= fac_diagonal;
      intake_exponent <= fac_exponent;
      intake_gain <= cfg_gain;
    end

    // largest diagonal, over two cycles
    if (intake[0]) begin
      largest_pair[0] <= $signed(intake_diagonal[15:0]) > $signed(intake_diagonal[31:16])
                         ? intake_diagonal[15:0] : intake_diagonal[31:16];
      largest_pair[1] <= $signed(intake_diagonal[47:32]) > $signed(intake_diagonal[63:48])
                         ? intake_diagonal[47:32] : intake_diagonal[63:48];
    end
    if (intake[1])
      largest <= largest_pair[0] > largest_pair[1] ? largest_pair[0] : largest_pair[1];

    // alignment shift s
    if (intake[2]) begin
      intake_zero <= largest <= 16'sd0;
      intake_align <= align_shift(largest, intake_exponent[0]);
    end
  end

  // The whitening shift sh is formed from the registered s in the cycle in
  // which the slot takes it, since the bit length and the sums of sh do not
  // fit in one cycle together.
  assign intake_shift = whitening_shift(intake_align, intake_exponent, intake_gain);

  // s0 = 14 - len, less one when 6 + e - s0 is odd
  function automatic logic signed [4:0] align_shift(input logic signed [15:0] value, input logic exponent_odd);
    logic signed [5:0] s0;
    s0 = 6'sd14 - $signed({1'b0, bit_length(value)});
    if (exponent_odd ^ s0[0])
      s0 = s0 - 6'sd1;
    return 5'(s0);
  endfunction

  // sh = clamp(10 + t / 2 - G, 0, 63) with t = 6 + e - s
  function automatic logic [5:0] whitening_shift(input logic signed [4:0] s, input logic [5:0] exponent,
                                                  input logic [3:0] gain);
    logic signed [8:0] t;
    logic signed [8:0] value;
    t = 9'sd6 + $signed({3'b0, exponent}) - 9'(s);
    value = 9'sd10 + (t >>> 1) - $signed({5'b0, gain});
    if (value < 9'sd0)
      return 6'd0;
    else if (value > 9'sd63)
      return 6'd63;
    else
      return value[5:0];
  endfunction

  // pivot floor: the aligned largest diagonal, shifted down by 8
  function automatic logic [6:0] floor_of(input logic signed [15:0] value, input logic signed [4:0] s);
    logic [22:0] aligned;
    logic [16:0] rounded;
    rounded = s == -5'sd1 ? (17'(value) + 17'd1) >> 1 : (17'(value) + 17'd2) >> 2;
    if (s >= 5'sd0)
      aligned = 23'(value[14:0]) << s[3:0];
    else
      aligned = 23'(rounded);
    return 7'(aligned >> 8);
  endfunction

  // Issue: round robin over slots whose next step has its inputs. Each slot
  // keeps the code of its next step in flops, loaded when the step moves,
  // so that the table lookup stays off the issue decision.
  // The code is held as the three fields of step_t, because Icarus cannot
  // select a member of an array element.
  issue_t           code_issue [4];
  logic             code_align [4];
  logic [Steps-1:0] code_needs [4];
  logic [3:0]       ready;
  logic [1:0]       last_slot;
  logic [1:0]       pick;
  logic [3:0]       steps_left;

  always_comb begin
    for (int n = 0; n < 4; n++)
      ready[n] = state[n] == SlotRun && steps_left[n] && (code_needs[n] & ~done[n]) == '0;
    pick = last_slot;
    for (int n = 4; n >= 1; n--)
      if (ready[2'(last_slot + 2'(n))])
        pick = 2'(last_slot + 2'(n));
  end

  assign step_ready = ready != '0;

  issue_t     issued;
  logic       issued_valid;
  logic [5:0] issued_step;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      last_slot <= '0;
    end else begin
      issued_valid <= issue;
      if (issue)
        last_slot <= pick;
    end
  end

  always_ff @(posedge clk)
    if (issue) begin
      issued <= code_issue[pick];
      issued_step <= step[pick];
      read_slot <= pick;
      immediate <= !code_align[pick] ? One : align_one[pick];
    end

  // Kept copies of read_slot, one for each 16 bits of operand, cut the
  // select's fanout, which set the worst setup paths at SS in the routed
  // block. Without keep, synthesis merges them back into one register.
  for (genvar copy = 0; copy < 28; copy++) begin : g_read_copy
    logic [1:0] slot;

    (* keep *)
    always_ff @(posedge clk)
      if (issue)
        slot <= pick;

    assign read_slot_copies[2*copy +: 2] = slot;
  end

  assign select_a0 = issued.l0_a;
  assign select_b0 = issued.l0_b;
  assign select_a1 = issued.l1_a;
  assign select_b1 = issued.l1_b;
  assign select_a2 = issued.l2_a;
  assign select_b2 = issued.l2_b;
  assign select_b3 = issued.l3_b;
  assign lane_enable = {issued.l3_enable, issued.l2_enable, issued.l1_enable, issued.l0_enable};
  assign lane_negate = {issued.l3_enable & issued.conjugate, issued.l2_enable & issued.conjugate,
                        issued.l1_enable & issued.conjugate, issued.l0_negate};
  assign lane_conjugate = {issued.l3_enable & issued.conjugate, issued.l2_enable & issued.conjugate,
                           issued.l1_enable & issued.conjugate, 1'b0};
  assign immediate_use = issued.l0_immediate;

  // Tags down the pipeline: X, M1, M2, R, A, N, W
  logic       tag_valid [1:6];
  logic [1:0] tag_slot [1:6];
  logic [5:0] tag_step [1:6];
  logic [2:0] tag_code [1:6];
  logic       tag_pivot [1:6];
  logic [3:0] tag_target [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 1; n <= 6; n++)
        tag_valid[n] <= 1'b0;
    end else begin
      tag_valid[1] <= issued_valid;
      for (int n = 2; n <= 6; n++)
        tag_valid[n] <= tag_valid[n-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[1] <= read_slot;
    tag_step[1] <= issued_step;
    tag_code[1] <= issued.narrow == NarrowTen ? 3'd3
                   : issued.narrow == NarrowFourteen ? 3'd4
                   : align[read_slot] >= 5'sd0 ? 3'd0 : 3'(-align[read_slot]);
    tag_pivot[1] <= issued.pivot;
    tag_target[1] <= issued.target;
    for (int n = 2; n <= 6; n++) begin
      tag_slot[n] <= tag_slot[n-1];
      tag_step[n] <= tag_step[n-1];
      tag_code[n] <= tag_code[n-1];
      tag_pivot[n] <= tag_pivot[n-1];
      tag_target[n] <= tag_target[n-1];
    end
  end

  assign dot_valid = tag_valid[3];
  assign narrow_code = tag_code[5];

  // W stage
  logic pivot_dead;

  assign write_valid = tag_valid[6] && !tag_pivot[6];
  assign write_slot = tag_slot[6];
  assign write_value = tag_target[6];
  assign pivot_dead = $signed(pivot_read) < $signed({9'd0, floor_value[tag_slot[6]]});
  assign rsqrt_valid = tag_valid[6] && tag_pivot[6];

  // A dead pivot enters mi_rsqrt as it is and its answer is replaced by 0 on
  // return, which keeps the floor compare off the rsqrt input.
  assign rsqrt_value = pivot_read;
  assign dead_pivot = rsqrt_valid && pivot_dead;

  // Pivots in flight, at most one per slot
  logic [4:0] pending [4];
  logic [2:0] pending_count;
  logic [4:0] returned;

  assign returned = pending[0];
  assign pivot_write = rsqrt_out_valid;
  assign pivot_slot = returned[4:3];
  assign pivot_index = returned[2:1];
  assign pivot_value = returned[0] ? 16'd0 : rsqrt_out_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + 3'(rsqrt_valid) - 3'(rsqrt_out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rsqrt_out_valid)
      for (int n = 0; n < 3; n++)
        pending[n] <= pending[n+1];
    if (rsqrt_valid)
      pending[2'(pending_count - 3'(rsqrt_out_valid))] <= {tag_slot[6], tag_target[6][1:0], pivot_dead};
  end

  // Slot updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 4; n++)
        state[n] <= SlotFree;
    end else begin
      for (int n = 0; n < 4; n++) begin
        case (state[n])
          SlotFree:
            if (accept && free_slot == 2'(n))
              state[n] <= SlotAlign;
          SlotAlign:
            if (intake[3] && intake_slot == 2'(n)) begin
              if (intake_zero)
                state[n] <= SlotStore;
              else
                state[n] <= SlotRun;
            end
          SlotRun:
            if (done[n] == '1)
              state[n] <= SlotStore;
          SlotStore:
            if (store_grant && store_slot == 2'(n))
              state[n] <= SlotStoring;
          default:
            if (store_done)
              state[n] <= SlotFree;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (accept && free_slot == 2'(n)) begin
        step[n] <= '0;
        {code_issue[n], code_align[n], code_needs[n]} <= program_step(6'd0);
        steps_left[n] <= 1'b1;
        done[n] <= '0;
        dead[n] <= '0;
        subband[n] <= fac_subband;
      end else begin
        if (issue && pick == 2'(n)) begin
          step[n] <= step[n] + 6'd1;
          {code_issue[n], code_align[n], code_needs[n]} <= program_step(step[n] + 6'd1);
          steps_left[n] <= step[n] != 6'(Steps - 1);
        end
        if (write_valid && write_slot == 2'(n))
          done[n][tag_step[6]] <= 1'b1;
        if (pivot_write && pivot_slot == 2'(n))
          done[n][pivot_step(pivot_index)] <= 1'b1;
        if (dead_pivot && tag_slot[6] == 2'(n))
          dead[n][tag_target[6][1:0]] <= 1'b1;
      end
      if (intake[3] && intake_slot == 2'(n)) begin
        zero[n] <= intake_zero;
        align[n] <= intake_align;
        align_one[n] <= intake_align >= 5'sd0 ? 16'd1 << intake_align[3:0] : 16'd1;
        shift[n] <= intake_zero ? IdentityShift : intake_shift;
        floor_value[n] <= floor_of(largest, intake_align);
      end
    end
  end

  assign zero_subband = intake[3] && intake_zero;

  // Order of factor writes. older[n][m] is set when slot n takes a matrix
  // while slot m holds an earlier one, and cleared when slot m goes free. A
  // finished slot waits while an older slot holds the same subband, so the
  // factors of one subband reach the banks in the order their matrices were
  // accepted, an all-zero subband's identity included.
  logic [3:0] older [4];
  logic [3:0] leaving;
  logic [3:0] held;

  always_comb
    for (int m = 0; m < 4; m++)
      leaving[m] = state[m] == SlotStoring && store_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 4; n++)
        older[n] <= '0;
    end else begin
      for (int n = 0; n < 4; n++)
        for (int m = 0; m < 4; m++)
          if (accept && free_slot == 2'(n))
            older[n][m] <= m != n && state[m] != SlotFree && !leaving[m];
          else if (leaving[m])
            older[n][m] <= 1'b0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held[n] = 1'b0;
      for (int m = 0; m < 4; m++)
        if (older[n][m] && subband[m] == subband[n])
          held[n] = 1'b1;
    end
  end

  // Finished slots go to the factor banks, lowest first among those that
  // no older slot of the same subband holds back
  always_comb begin
    store_request = 1'b0;
    store_slot = '0;
    for (int n = 3; n >= 0; n--)
      if (state[n] == SlotStore && !held[n]) begin
        store_request = 1'b1;
        store_slot = 2'(n);
      end
  end

  assign store_subband = subband[store_slot];
  assign store_identity = zero[store_slot];
  assign store_meta = {zero[store_slot], dead[store_slot], 2'b00, shift[store_slot]};

endmodule
