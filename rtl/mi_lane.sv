// Complex multiply lane: a * b in two register stages, 32-bit I and Q, with
// a negated or b conjugated on request. Stage 1 Booth-encodes b, gives each
// of the four products its sign in its Booth digits, and reduces the partial
// products of each result with 3:2 counters to four rows, so that no carry
// runs through it. Stage 2 reduces the four rows to two and adds them.

module mi_lane (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        negate,
  input  logic        conjugate,
  output logic [63:0] product
);

  localparam int Rows = 17;
  localparam int Kept = 4;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = operand_a[15:0];
  assign a_q = operand_a[31:16];
  assign b_i = operand_b[15:0];
  assign b_q = operand_b[31:16];

  // Signs of the four products
  // Negating a flips every product, and conjugating b flips those with b_q.
  // Operands are within +-32767, so flipping a product equals negating its
  // operand and both results fit in 32 bits. I is a_i b_i - a_q b_q, so
  // a_q b_q is flipped when neither or both requests are made.
  logic flip_ii;
  logic flip_qq;
  logic flip_iq;
  logic flip_qi;

  assign flip_ii = negate;
  assign flip_qq = !(negate ^ conjugate);
  assign flip_iq = negate ^ conjugate;
  assign flip_qi = negate;

  // Counter tree
  // Level by level, every group of three rows becomes a sum row and a carry
  // row, and the rows left over pass through, until Kept rows remain.
  function automatic int after_level(input int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int level_start(input int level);
    int start;
    int count;
    start = 0;
    count = Rows;
    for (int n = 0; n < level; n++) begin
      start += count;
      count = after_level(count);
    end
    return start;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while (count > Kept) begin
      count = after_level(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int Levels = tree_levels(Rows);
  localparam int Last = level_start(Levels);

  logic [31:0] node [2][Last+Kept] /* verilator split_var */;

  // Booth rows
  // Digit j of b (bits 2j+1, 2j and 2j-1) selects 0, a or 2a, which is
  // inverted when the digit is negative or its product is flipped, but not
  // both. The +1 that completes an inversion is placed in the free bit 2j-2
  // of the next row. Each row keeps 17 bits with its sign bit inverted
  // instead of a sign extension. That adds 2^16 at the weight of every row,
  // and the 16 rows of a result together are corrected by the constant
  // 0x5556_0000 modulo 2^32, which row 16 carries with the +1 of both last
  // digits.
  function automatic logic [31:0] booth_row(input logic [15:0] a, input logic [2:0] bits, input logic invert);
    logic        one;
    logic        two;
    logic [16:0] value;

    one = bits[1] ^ bits[0];
    two = bits[2] & !bits[1] & !bits[0] | !bits[2] & bits[1] & bits[0];
    value = one ? {a[15], a} : two ? {a, 1'b0} : 17'd0;
    value = value ^ {17{invert}};
    return 32'({~value[16], value[15:0]});
  endfunction

  logic [16:0] digits_i;
  logic [16:0] digits_q;
  logic [7:0]  invert_ii;
  logic [7:0]  invert_qq;
  logic [7:0]  invert_iq;
  logic [7:0]  invert_qi;

  assign digits_i = {b_i, 1'b0};
  assign digits_q = {b_q, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    assign invert_ii[j] = b_i[2*j+1] ^ flip_ii;
    assign invert_qq[j] = b_q[2*j+1] ^ flip_qq;
    assign invert_iq[j] = b_q[2*j+1] ^ flip_iq;
    assign invert_qi[j] = b_i[2*j+1] ^ flip_qi;

    if (j == 0) begin : g_first
      assign node[0][j] = booth_row(a_i, digits_i[2:0], invert_ii[j]);
      assign node[0][8+j] = booth_row(a_q, digits_q[2:0], invert_qq[j]);
      assign node[1][j] = booth_row(a_i, digits_q[2:0], invert_iq[j]);
      assign node[1][8+j] = booth_row(a_q, digits_i[2:0], invert_qi[j]);
    end else begin : g_next
      assign node[0][j] = booth_row(a_i, digits_i[2*j +: 3], invert_ii[j]) << (2 * j)
                          | 32'(invert_ii[j-1]) << (2 * j - 2);
      assign node[0][8+j] = booth_row(a_q, digits_q[2*j +: 3], invert_qq[j]) << (2 * j)
                            | 32'(invert_qq[j-1]) << (2 * j - 2);
      assign node[1][j] = booth_row(a_i, digits_q[2*j +: 3], invert_iq[j]) << (2 * j)
                          | 32'(invert_iq[j-1]) << (2 * j - 2);
      assign node[1][8+j] = booth_row(a_q, digits_i[2*j +: 3], invert_qi[j]) << (2 * j)
                            | 32'(invert_qi[j-1]) << (2 * j - 2);
    end
  end

  assign node[0][16] = 32'h5556_0000 | 32'(2'(invert_ii[7]) + 2'(invert_qq[7])) << 14;
  assign node[1][16] = 32'h5556_0000 | 32'(2'(invert_iq[7]) + 2'(invert_qi[7])) << 14;

  // Stage 1 counters
  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level < Levels; level++) begin : g_level
      localparam int First = level_start(level);
      localparam int Next = level_start(level + 1);
      localparam int Groups = (Next - First) / 3;

      for (genvar group = 0; group < Groups; group++) begin : g_counter
        localparam int In = First + 3 * group;
        localparam int Out = Next + 2 * group;

        assign node[part][Out] = node[part][In] ^ node[part][In+1] ^ node[part][In+2];
        assign node[part][Out+1] = (node[part][In] & node[part][In+1] | node[part][In] & node[part][In+2]
                                    | node[part][In+1] & node[part][In+2]) << 1;
      end

      for (genvar left = First + 3 * Groups; left < Next; left++) begin : g_pass
        assign node[part][left + Next - First - Groups] = node[part][left];
      end
    end
  end

  logic [31:0] kept [2][Kept];

  for (genvar part = 0; part < 2; part++) begin : g_stage
    for (genvar n = 0; n < Kept; n++) begin : g_row
      always_ff @(posedge clk)
        kept[part][n] <= node[part][Last+n];
    end
  end

  // Sums
  // Two more counter levels leave two rows, which are added in 8-bit blocks
  // with a carry select. The block sums are kept as wires so that synthesis
  // maps every block on its own, because area recovery otherwise turns the
  // 32-bit add into one ripple chain.
  for (genvar part = 0; part < 2; part++) begin : g_sum
    logic [31:0] first;
    logic [31:0] first_carry;
    logic [31:0] second;
    logic [31:0] second_carry;
    logic [3:1]  block_carry;
    logic [31:0] total;

    assign first = kept[part][0] ^ kept[part][1] ^ kept[part][2];
    assign first_carry = (kept[part][0] & kept[part][1] | kept[part][0] & kept[part][2]
                          | kept[part][1] & kept[part][2]) << 1;
    assign second = first ^ first_carry ^ kept[part][3];
    assign second_carry = (first & first_carry | first & kept[part][3] | first_carry & kept[part][3]) << 1;

    for (genvar block = 0; block < 4; block++) begin : g_block
      localparam int Bits = block < 3 ? 9 : 8;

      (* keep *) logic [Bits-1:0] without_carry;

      assign without_carry = Bits'(second[8*block +: 8]) + Bits'(second_carry[8*block +: 8]);

      if (block == 0) begin : g_first
        assign total[7:0] = without_carry[7:0];
        assign block_carry[1] = without_carry[8];
      end else begin : g_next
        (* keep *) logic [Bits-1:0] with_carry;

        assign with_carry = Bits'(second[8*block +: 8]) + Bits'(second_carry[8*block +: 8]) + Bits'(1);
        assign total[8*block +: 8] = block_carry[block] ? with_carry[7:0] : without_carry[7:0];
        if (block < 3) begin : g_carry
          assign block_carry[block+1] = block_carry[block] ? with_carry[8] : without_carry[8];
        end
      end
    end

    always_ff @(posedge clk)
      product[32*part +: 32] <= total;
  end

endmodule
