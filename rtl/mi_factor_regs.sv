// Factor registers. Four working slots hold the subbands in factorization
// (diagonal D, the lower entries of L, the lower entries of W, updated in
// place by the program), and two whitening sets hold the factor of the PRB
// being whitened and of the next one. The module also holds the command and
// read registers of the factor banks and the narrowing stage of the dot
// products.

module mi_factor_regs (
  input  logic         clk,

  // crossbar operands
  input  logic [55:0]  read_slot_copies,
  input  logic [3:0]   select_a0,
  input  logic [1:0]   select_b0,
  input  logic [1:0]   select_a1,
  input  logic [1:0]   select_b1,
  input  logic         select_a2,
  input  logic [1:0]   select_b2,
  input  logic [1:0]   select_b3,
  output logic [127:0] factor_a,
  output logic [127:0] factor_b,

  // shrunk matrix taken into a slot, without the diagonal's Q, which is zero
  input  logic         accept,
  input  logic [1:0]   accept_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [319:0] matrix,
  // verilator lint_on UNUSEDSIGNAL

  // narrowing (N stage) and write back (W stage)
  input  logic [69:0]  dot,
  input  logic [2:0]   narrow_code,
  output logic [15:0]  pivot,
  input  logic         write_valid,
  input  logic [1:0]   write_slot,
  input  logic [3:0]   write_value,
  input  logic         pivot_write,
  input  logic [1:0]   pivot_slot,
  input  logic [1:0]   pivot_index,
  input  logic [15:0]  pivot_value,

  // whitening sets
  input  logic         set_write,
  input  logic         set_index,
  input  logic [1:0]   set_word,
  input  logic         set_identity,
  input  logic         whiten_set,
  input  logic [3:0]   whiten_entry,
  output logic [31:0]  whiten_w,

  // factor bank commands, registered here before the macro pins
  input  logic [1:0]   command_enable,
  input  logic         command_write,
  input  logic [7:0]   command_address,
  input  logic [1:0]   command_slot,
  input  logic [1:0]   command_word,
  input  logic         command_identity,
  input  logic [12:0]  command_meta,
  output logic [1:0]   ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata0,
  output logic [63:0]  ram_wdata1,
  input  logic [63:0]  ram_rdata0,
  input  logic [63:0]  ram_rdata1,
  output logic [63:0]  bank_read0,
  output logic [63:0]  bank_read1
);

  localparam logic [15:0] IdentityGain = 16'd1024;

  // Working slots. Values are numbered 0 to 3 for D0..D3, 4 to 9 for
  // L10 L20 L30 L21 L31 L32 and 10 to 15 for W10 W20 W30 W21 W31 W32.
  logic [15:0] diagonal [4][4];
  logic [31:0] lower [4][6];
  logic [31:0] inverse [4][6];

  // Narrowing: rnd to the code's shift, then sat16
  //
  // We shift first and add the round-up bit after, so that the carry runs
  // over 16 bits rather than 35. The up bit is the first dropped bit, and
  // for a negative value the bits below it must not all be zero, since ties
  // go away from zero. A shifted value outside 16 bits, or at -32768 or
  // 32767, saturates whatever the up bit.
  function automatic logic [15:0] narrow(input logic [34:0] value, input logic [2:0] code);
    logic [34:0] shifted;
    logic        half;
    logic        rest;
    logic        up;
    logic        clamp;

    case (code)
      3'd1: begin
        shifted = 35'($signed(value) >>> 1);
        half = value[0];
        rest = 1'b0;
      end
      3'd2: begin
        shifted = 35'($signed(value) >>> 2);
        half = value[1];
        rest = value[0];
      end
      3'd3: begin
        shifted = 35'($signed(value) >>> 10);
        half = value[9];
        rest = value[8:0] != '0;
      end
      3'd4: begin
        shifted = 35'($signed(value) >>> 14);
        half = value[13];
        rest = value[12:0] != '0;
      end
      default: begin
        shifted = value;
        half = 1'b0;
        rest = 1'b0;
      end
    endcase

    up = half && (!value[34] || rest);
    clamp = shifted[34:15] != {20{shifted[34]}} || shifted[14:0] == {15{!shifted[15]}};
    if (clamp)
      return value[34] ? 16'h8001 : 16'h7FFF;
    return shifted[15:0] + 16'(up);
  endfunction

  logic [31:0] narrowed;

  always_ff @(posedge clk)
    narrowed <= {narrow(dot[69:35], narrow_code), narrow(dot[34:0], narrow_code)};

  assign pivot = narrowed[15:0];

  // Slot writes: a new matrix, a step result, an inverse pivot
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar j = 0; j < 4; j++) begin : g_diagonal
      localparam int Entry = j * (j + 3) / 2;

      always_ff @(posedge clk)
        if (accept && accept_slot == 2'(slot))
          diagonal[slot][j] <= matrix[32*Entry +: 16];
        else if (write_valid && write_slot == 2'(slot) && write_value == 4'(j))
          diagonal[slot][j] <= narrowed[15:0];
        else if (pivot_write && pivot_slot == 2'(slot) && pivot_index == 2'(j))
          diagonal[slot][j] <= pivot_value;
    end

    // L10 L20 L30 L21 L31 L32 are matrix entries 1 3 6 4 7 8
    for (genvar n = 0; n < 6; n++) begin : g_lower
      localparam int Entry = n == 0 ? 1 : n == 1 ? 3 : n == 2 ? 6 : n == 3 ? 4 : n == 4 ? 7 : 8;

      always_ff @(posedge clk)
        if (accept && accept_slot == 2'(slot))
          lower[slot][n] <= matrix[32*Entry +: 32];
        else if (write_valid && write_slot == 2'(slot) && write_value == 4'(4 + n))
          lower[slot][n] <= narrowed;
    end

    for (genvar n = 0; n < 6; n++) begin : g_inverse
      always_ff @(posedge clk)
        if (write_valid && write_slot == 2'(slot) && write_value == 4'(10 + n))
          inverse[slot][n] <= narrowed;
    end
  end

  // Crossbar operands of the selected slot
  //
  // Every 16 bits of operand take the slot from a copy of read_slot of their
  // own, which cuts the select's fanout for setup at SS in the routed block.
  // Copies 0 to 3 serve D0..D3, 4 to 15 the I and Q halves of L10..L32 and
  // 16 to 27 those of W10..W32. The slots are compared rather than used as
  // indices, so that synthesis builds no memory read port, whose address
  // register would replace the copies.
  logic [1:0]  slot_of [28];
  logic [15:0] read_diagonal [4];
  logic [31:0] read_lower [6];
  logic [31:0] read_inverse [6];
  logic [31:0] value_a0;

  always_comb begin
    for (int copy = 0; copy < 28; copy++)
      slot_of[copy] = read_slot_copies[2*copy +: 2];
    for (int j = 0; j < 4; j++) begin
      read_diagonal[j] = '0;
      for (int slot = 0; slot < 4; slot++)
        if (slot_of[j] == 2'(slot))
          read_diagonal[j] = diagonal[slot][j];
    end
    for (int n = 0; n < 6; n++) begin
      read_lower[n] = '0;
      read_inverse[n] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_of[4 + 2*n] == 2'(slot))
          read_lower[n][15:0] = lower[slot][n][15:0];
        if (slot_of[5 + 2*n] == 2'(slot))
          read_lower[n][31:16] = lower[slot][n][31:16];
        if (slot_of[16 + 2*n] == 2'(slot))
          read_inverse[n][15:0] = inverse[slot][n][15:0];
        if (slot_of[17 + 2*n] == 2'(slot))
          read_inverse[n][31:16] = inverse[slot][n][31:16];
      end
    end

    if (select_a0 < 4'd4)
      value_a0 = {16'd0, read_diagonal[select_a0[1:0]]};
    else if (select_a0 < 4'd10)
      value_a0 = read_lower[3'(select_a0 - 4'd4)];
    else
      value_a0 = read_inverse[3'(select_a0 - 4'd10)];

    factor_a[31:0] = value_a0;
    factor_b[31:0] = {16'd0, read_diagonal[select_b0]};

    // lane 1 holds column 0 of L
    factor_a[63:32] = read_lower[select_a1 == 2'd0 ? 0 : select_a1 == 2'd1 ? 1 : 2];
    case (select_b1)
      2'd0: factor_b[63:32] = read_lower[0];
      2'd1: factor_b[63:32] = read_lower[1];
      2'd2: factor_b[63:32] = read_lower[2];
      default: factor_b[63:32] = {16'd0, read_diagonal[0]};
    endcase

    // lane 2 holds column 1
    factor_a[95:64] = select_a2 ? read_lower[4] : read_lower[3];
    case (select_b2)
      2'd0: factor_b[95:64] = read_lower[3];
      2'd1: factor_b[95:64] = read_lower[4];
      2'd2: factor_b[95:64] = read_inverse[0];
      default: factor_b[95:64] = {16'd0, read_diagonal[1]};
    endcase

    // lane 3 holds column 2
    factor_a[127:96] = read_lower[5];
    case (select_b3)
      2'd0: factor_b[127:96] = read_lower[5];
      2'd1: factor_b[127:96] = read_inverse[1];
      2'd2: factor_b[127:96] = read_inverse[3];
      default: factor_b[127:96] = {16'd0, read_diagonal[2]};
    endcase
  end

  // Whitening sets, diagonal I only
  logic [15:0] set_diagonal [2][4];
  logic [31:0] set_lower [2][6];
  logic [63:0] load0;
  logic [63:0] load1;

  assign load0 = !set_identity ? bank_read0 : set_word == 2'd2 ? {16'd0, IdentityGain, 32'd0} : 64'(IdentityGain);
  assign load1 = !set_identity ? bank_read1 : set_word == 2'd1 ? {16'd0, IdentityGain, 32'd0} : 64'd0;

  // word 0: entries 0 1 | 6 7, word 1: 2 3 | 8 9, word 2: 4 5 | meta
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk)
      if (set_write && set_index == 1'(set))
        case (set_word)
          2'd0: begin
            set_diagonal[set][0] <= load0[15:0];
            set_lower[set][0] <= load0[63:32];
            set_lower[set][3] <= load1[31:0];
            set_lower[set][4] <= load1[63:32];
          end
          2'd1: begin
            set_diagonal[set][1] <= load0[15:0];
            set_lower[set][1] <= load0[63:32];
            set_lower[set][5] <= load1[31:0];
            set_diagonal[set][3] <= load1[47:32];
          end
          default: begin
            set_lower[set][2] <= load0[31:0];
            set_diagonal[set][2] <= load0[47:32];
          end
        endcase
  end

  // set_lower holds W10 W20 W21 W30 W31 W32
  always_comb begin
    case (whiten_entry)
      4'd0: whiten_w = {16'd0, set_diagonal[whiten_set][0]};
      4'd1: whiten_w = set_lower[whiten_set][0];
      4'd2: whiten_w = {16'd0, set_diagonal[whiten_set][1]};
      4'd3: whiten_w = set_lower[whiten_set][1];
      4'd4: whiten_w = set_lower[whiten_set][2];
      4'd5: whiten_w = {16'd0, set_diagonal[whiten_set][2]};
      4'd6: whiten_w = set_lower[whiten_set][3];
      4'd7: whiten_w = set_lower[whiten_set][4];
      4'd8: whiten_w = set_lower[whiten_set][5];
      default: whiten_w = {16'd0, set_diagonal[whiten_set][3]};
    endcase
  end

  // Factor words of a slot: W in row order, then the meta word
  logic [31:0] entry_word [10];

  always_comb begin
    for (int e = 0; e < 10; e++)
      entry_word[e] = '0;
    if (command_identity) begin
      entry_word[0] = 32'(IdentityGain);
      entry_word[2] = 32'(IdentityGain);
      entry_word[5] = 32'(IdentityGain);
      entry_word[9] = 32'(IdentityGain);
    end else begin
      entry_word[0] = {16'd0, diagonal[command_slot][0]};
      entry_word[1] = inverse[command_slot][0];
      entry_word[2] = {16'd0, diagonal[command_slot][1]};
      entry_word[3] = inverse[command_slot][1];
      entry_word[4] = inverse[command_slot][3];
      entry_word[5] = {16'd0, diagonal[command_slot][2]};
      entry_word[6] = inverse[command_slot][2];
      entry_word[7] = inverse[command_slot][4];
      entry_word[8] = inverse[command_slot][5];
      entry_word[9] = {16'd0, diagonal[command_slot][3]};
    end
  end

  // Bank commands
  logic [1:0] read_arrives;

  always_ff @(posedge clk) begin
    ram_ce <= command_enable;
    ram_we <= command_write;
    ram_addr <= command_address;
    case (command_word)
      2'd0: begin
        ram_wdata0 <= {entry_word[1], entry_word[0]};
        ram_wdata1 <= {entry_word[7], entry_word[6]};
      end
      2'd1: begin
        ram_wdata0 <= {entry_word[3], entry_word[2]};
        ram_wdata1 <= {entry_word[9], entry_word[8]};
      end
      default: begin
        ram_wdata0 <= {entry_word[5], entry_word[4]};
        ram_wdata1 <= {51'd0, command_meta};
      end
    endcase
  end

  // Read registers at the macro pins
  always_ff @(posedge clk)
    read_arrives <= ram_ce & {2{~ram_we}};

  always_ff @(posedge clk) begin
    if (read_arrives[0])
      bank_read0 <= ram_rdata0;
    if (read_arrives[1])
      bank_read1 <= ram_rdata1;
  end

endmodule
