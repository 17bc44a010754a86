// Factor bank port. Whitening loads, factor writes and memory debug reads
// share the single port of both factor banks, one whole operation at a
// time, so a load and a write of one subband never interleave. The module
// also keeps the factor valid and epoch bits of every subband.

module mi_factor_port (
  input  logic        clk,
  input  logic        rst,

  // whitening loads
  input  logic        load_request,
  input  logic [6:0]  load_subband,
  input  logic        load_set,
  output logic        load_grant,
  output logic        load_identity,
  output logic        load_epoch,
  output logic        shift_valid,
  output logic [5:0]  shift_value,

  // factor writes
  input  logic        write_request,
  input  logic [1:0]  write_slot,
  input  logic [6:0]  write_subband,
  input  logic        write_identity,
  input  logic [12:0] write_meta,
  output logic        write_grant,
  output logic        write_done,

  // memory debug reads
  input  logic        debug_request,
  input  logic        debug_bank,
  input  logic [7:0]  debug_address,
  output logic        debug_grant,
  output logic        debug_done,
  output logic        debug_bank_done,

  input  logic [5:0]  shift_read,

  // to mi_factor_regs
  output logic [1:0]  command_enable,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [1:0]  command_slot,
  output logic [1:0]  command_word,
  output logic        command_identity,
  output logic [12:0] command_meta,
  output logic        set_write,
  output logic        set_index,
  output logic [1:0]  set_word,
  output logic        set_identity,

  output logic        factor_written
);

  localparam int Subbands = 72;
  localparam logic [5:0] IdentityShift = 6'd10;

  typedef enum logic [1:0] {
    OpIdle,
    OpLoad,
    OpWrite,
    OpDebug
  } op_t;

  // Per-subband state
  logic [Subbands-1:0] factor_valid;
  logic [Subbands-1:0] epoch;

  // Grant, in order load, write, debug
  op_t        op;
  logic [1:0] count;

  assign load_grant = op == OpIdle && load_request;
  assign write_grant = op == OpIdle && !load_request && write_request;
  assign debug_grant = op == OpIdle && !load_request && !write_request && debug_request;

  assign load_identity = !factor_valid[load_subband];
  assign load_epoch = epoch[load_subband];
  assign factor_written = write_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= '0;
      epoch <= '0;
    end else if (write_grant) begin
      factor_valid[write_subband] <= 1'b1;
      epoch[write_subband] <= ~epoch[write_subband];
    end
  end

  // Operation registers
  logic [6:0]  op_subband;
  logic        op_set;
  logic        op_identity;
  logic [1:0]  op_slot;
  logic [12:0] op_meta;
  logic        op_bank;
  logic [7:0]  op_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      op <= OpIdle;
      count <= '0;
    end else if (load_grant) begin
      op <= OpLoad;
      count <= '0;
    end else if (write_grant) begin
      op <= OpWrite;
      count <= '0;
    end else if (debug_grant) begin
      op <= OpDebug;
      count <= '0;
    end else if (op == OpDebug || count == 2'd2) begin
      op <= OpIdle;
    end else if (op != OpIdle) begin
      count <= count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant) begin
      op_subband <= load_subband;
      op_set <= load_set;
      op_identity <= load_identity;
    end else if (write_grant) begin
      op_subband <= write_subband;
      op_slot <= write_slot;
      op_identity <= write_identity;
      op_meta <= write_meta;
    end
    if (debug_grant) begin
      op_bank <= debug_bank;
      op_address <= debug_address;
    end
  end

  // Commands. A load reads word 2 first, so that the shift is known before
  // the PRB's first lane cycle.
  logic [1:0] word;
  logic [7:0] base;

  assign word = op == OpLoad ? (count == 2'd0 ? 2'd2 : count - 2'd1) : count;
  assign base = 8'(op_subband) * 8'd3;

  always_comb begin
    command_enable = '0;
    command_write = 1'b0;
    command_address = base + 8'(word);
    command_slot = op_slot;
    command_word = word;
    command_identity = op_identity;
    command_meta = op_meta;
    case (op)
      OpLoad: command_enable = op_identity ? 2'b00 : 2'b11;
      OpWrite: begin
        command_enable = 2'b11;
        command_write = 1'b1;
      end
      OpDebug: begin
        command_enable = op_bank ? 2'b10 : 2'b01;
        command_address = op_address;
      end
      default: ;
    endcase
  end

  assign write_done = op == OpWrite && count == 2'd2;

  // Read data reaches the bank read registers three cycles after the command
  logic [2:0] load_delay;
  logic [1:0] word_delay [3];
  logic [2:0] set_delay;
  logic [2:0] identity_delay;
  logic [2:0] debug_delay;
  logic [2:0] bank_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= '0;
      debug_delay <= '0;
    end else begin
      load_delay <= {load_delay[1:0], op == OpLoad};
      debug_delay <= {debug_delay[1:0], op == OpDebug};
    end
  end

  always_ff @(posedge clk) begin
    word_delay[0] <= word;
    word_delay[1] <= word_delay[0];
    word_delay[2] <= word_delay[1];
    set_delay <= {set_delay[1:0], op_set};
    identity_delay <= {identity_delay[1:0], op_identity};
    bank_delay <= {bank_delay[1:0], op_bank};
  end

  assign set_write = load_delay[2];
  assign set_word = word_delay[2];
  assign set_index = set_delay[2];
  assign set_identity = identity_delay[2];
  assign shift_valid = load_delay[2] && word_delay[2] == 2'd2;
  assign shift_value = identity_delay[2] ? IdentityShift : shift_read;
  assign debug_done = debug_delay[2];
  assign debug_bank_done = bank_delay[2];

endmodule
