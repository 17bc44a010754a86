// Operand crossbar. One register stage takes the two oldest tones, the
// factor working registers, the broadcast whitening factor or the estimate
// operand register to the a and b ports of each lane. Negate on a and
// conjugate on b go to the lane as flags, which applies them to its partial
// products. The estimate words of the next PRB collect in est_next.
// The first cycle of a PRB takes word 3 straight from the read data and
// moves all four words into est_current.

module mi_crossbar (
  input  logic         clk,

  // sources
  input  logic [105:0] fifo_head,
  input  logic [105:0] fifo_next,
  input  logic [127:0] factor_a,
  input  logic [127:0] factor_b,
  input  logic [31:0]  whiten_w,
  input  logic [127:0] read_data,

  // selects for this cycle
  input  logic [1:0]   mode,
  input  logic [3:0]   cov_enable,
  input  logic [3:0]   cov_tone,
  input  logic [7:0]   cov_antenna_a,
  input  logic [7:0]   cov_antenna_b,
  input  logic [3:0]   factor_enable,
  input  logic [3:0]   factor_negate,
  input  logic [3:0]   factor_conjugate,
  input  logic         factor_immediate_use,
  input  logic [15:0]  factor_immediate,
  input  logic [1:0]   whiten_antenna,
  input  logic         whiten_first,
  input  logic         est_load,
  input  logic [1:0]   est_word,

  output logic [127:0] operand_a,
  output logic [127:0] operand_b,
  output logic [3:0]   operand_negate,
  output logic [3:0]   operand_conjugate
);

  localparam logic [1:0] ModeCovariance = 2'd1;
  localparam logic [1:0] ModeFactor = 2'd2;
  localparam logic [1:0] ModeWhiten = 2'd3;

  // Estimate operand registers
  logic [127:0] est_next [3];
  logic [127:0] est_current [4];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++)
      if (est_load && est_word == 2'(word))
        est_next[word] <= read_data;
    if (whiten_first) begin
      for (int word = 0; word < 3; word++)
        est_current[word] <= est_next[word];
      est_current[3] <= read_data;
    end
  end

  // Tone samples, widened to 16 bits
  function automatic logic [31:0] tone_sample(input logic [105:0] entry, input logic [1:0] antenna);
    logic [23:0] pair;
    pair = entry[24*antenna +: 24];
    return {{4{pair[23]}}, pair[23:12], {4{pair[11]}}, pair[11:0]};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [105:0] tone;
    logic [31:0]  tone_a;
    logic [31:0]  tone_b;
    logic [127:0] est_word_now;
    logic [31:0]  est_sample;
    logic [31:0]  factor_b_lane;
    logic [31:0]  select_a;
    logic [31:0]  select_b;
    logic         do_negate;
    logic         do_conjugate;

    assign tone = cov_tone[lane] ? fifo_next : fifo_head;
    assign tone_a = tone_sample(tone, cov_antenna_a[2*lane +: 2]);
    assign tone_b = tone_sample(tone, cov_antenna_b[2*lane +: 2]);

    // Lane p takes port column p, antenna 0 in the first cycle of a PRB
    if (lane == 3) begin : g_bypass
      assign est_word_now = whiten_first ? read_data : est_current[3];
    end else begin : g_held
      assign est_word_now = whiten_first ? est_next[lane] : est_current[lane];
    end
    assign est_sample = est_word_now[32*whiten_antenna +: 32];

    if (lane == 0) begin : g_immediate
      assign factor_b_lane = factor_immediate_use ? {16'd0, factor_immediate} : factor_b[31:0];
    end else begin : g_register
      assign factor_b_lane = factor_b[32*lane +: 32];
    end

    always_comb begin
      select_a = '0;
      select_b = '0;
      do_negate = 1'b0;
      do_conjugate = 1'b0;
      case (mode)
        ModeCovariance: begin
          if (cov_enable[lane]) begin
            select_a = tone_a;
            select_b = tone_b;
            do_conjugate = 1'b1;
          end
        end
        ModeFactor: begin
          if (factor_enable[lane]) begin
            select_a = factor_a[32*lane +: 32];
            select_b = factor_b_lane;
            do_negate = factor_negate[lane];
            do_conjugate = factor_conjugate[lane];
          end
        end
        ModeWhiten: begin
          select_a = whiten_w;
          select_b = est_sample;
        end
        default: ;
      endcase
    end

    always_ff @(posedge clk) begin
      operand_a[32*lane +: 32] <= select_a;
      operand_b[32*lane +: 32] <= select_b;
      operand_negate[lane] <= do_negate;
      operand_conjugate[lane] <= do_conjugate;
    end
  end

endmodule
