// Complex multiply lane: a * b in two register stages, 32-bit I and Q, with
// a negated or b conjugated on request

module mi_lane (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        negate,
  input  logic        conjugate,
  output logic [63:0] product
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = operand_a[15:0];
  assign a_q = operand_a[31:16];
  assign b_i = operand_b[15:0];
  assign b_q = operand_b[31:16];

  // Partial products
  // Each 16x16 product is split on b into a signed high byte and an unsigned
  // low byte, so stage 1 holds 16x8 products and stage 2 only adds.
  logic signed [8:0] b_i_low;
  logic signed [8:0] b_q_low;
  logic signed [7:0] b_i_high;
  logic signed [7:0] b_q_high;

  assign b_i_low = {1'b0, b_i[7:0]};
  assign b_q_low = {1'b0, b_q[7:0]};
  assign b_i_high = b_i[15:8];
  assign b_q_high = b_q[15:8];

  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;

  always_ff @(posedge clk) begin
    ii_low <= 24'(a_i * b_i_low);
    ii_high <= 24'(a_i * b_i_high);
    qq_low <= 24'(a_q * b_q_low);
    qq_high <= 24'(a_q * b_q_high);
    iq_low <= 24'(a_i * b_q_low);
    iq_high <= 24'(a_i * b_q_high);
    qi_low <= 24'(a_q * b_i_low);
    qi_high <= 24'(a_q * b_i_high);
  end

  // Signs of the four products
  // Negating a flips every product, and conjugating b flips those with b_q.
  // Operands are within +-32767, so flipping a product equals negating its
  // operand and both results fit in 32 bits.
  logic flip_ii;
  logic flip_qq;
  logic flip_iq;
  logic flip_qi;

  always_ff @(posedge clk) begin
    flip_ii <= negate;
    flip_qq <= !(negate ^ conjugate);
    flip_iq <= negate ^ conjugate;
    flip_qi <= negate;
  end

  // Sums
  // A flipped product is added inverted, and its two ones come in the
  // constant term.
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  assign sum_i = (32'(ii_low) ^ {32{flip_ii}}) + ((32'(ii_high) <<< 8) ^ {32{flip_ii}})
               + (32'(qq_low) ^ {32{flip_qq}}) + ((32'(qq_high) <<< 8) ^ {32{flip_qq}})
               + {29'd0, flip_ii & flip_qq, flip_ii ^ flip_qq, 1'b0};
  assign sum_q = (32'(iq_low) ^ {32{flip_iq}}) + ((32'(iq_high) <<< 8) ^ {32{flip_iq}})
               + (32'(qi_low) ^ {32{flip_qi}}) + ((32'(qi_high) <<< 8) ^ {32{flip_qi}})
               + {29'd0, flip_iq & flip_qi, flip_iq ^ flip_qi, 1'b0};

  always_ff @(posedge clk)
    product <= {sum_q, sum_i};

endmodule
