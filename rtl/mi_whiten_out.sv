// Whitened output formatter. Each PRB is given a slot of four port columns
// when the sequencer starts it, so the lanes never wait for wht_ready. Row i
// of the PRB is rounded to 12 bits in the two cycles after it arrives and
// written into antenna slot i of all four columns, and the columns of a
// complete slot leave through the port register in order. Column 0 goes
// straight to the port register with row 3 when the port is free, which
// returns the slot a cycle earlier.

module mi_whiten_out #(
  parameter int PRB_SLOTS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic         prb_start,
  output logic         room,

  input  logic         row_valid,
  input  logic [1:0]   row_index,
  input  logic [255:0] row_data,
  input  logic [5:0]   row_shift,
  input  logic [6:0]   row_subband,
  input  logic [3:0]   row_prb,
  input  logic         row_epoch,
  input  logic         row_last,

  output logic         wht_valid,
  input  logic         wht_ready,
  output logic [95:0]  wht_data,
  output logic [6:0]   wht_subband,
  output logic [3:0]   wht_prb,
  output logic [1:0]   wht_port,
  output logic         wht_last,
  output logic         wht_epoch
);

  localparam int SLOT_WIDTH = (PRB_SLOTS > 1) ? $clog2(PRB_SLOTS) : 1;

  // ---------------------------------------------------------------------------
  // sat12(rnd(x, sh)) of the eight I and Q sums of a row
  //
  // The first stage shifts the sum and finds the round-up bit, which is set
  // where the dropped bits are half or more (more than half for a negative
  // sum, since ties go away from zero). Every shift above 32 gives the same
  // result as 33. The second stage adds the bit and saturates. The row and its
  // tags are registered between the two, and everything below works on the
  // registered row.

  function automatic logic [32:0] shift_round(input logic signed [31:0] value,
                                              input logic [5:0] shift);
    logic [5:0]         amount;
    logic signed [33:0] wide;
    logic signed [31:0] shifted;
    logic [33:0]        below;
    logic               half;
    logic               rest;

    amount  = (shift > 6'd33) ? 6'd33 : shift;
    wide    = 34'(value);
    shifted = 32'(wide >>> amount);
    half    = (amount != 6'd0) && wide[amount - 6'd1];
    below   = (amount > 6'd1) ? (34'd1 << (amount - 6'd1)) - 34'd1 : 34'd0;
    rest    = (wide & below) != 34'd0;
    return {half && (!value[31] || rest), shifted};
  endfunction

  function automatic logic [11:0] saturate(input logic [32:0] staged);
    logic signed [32:0] rounded;

    rounded = 33'($signed(staged[31:0])) + 33'(staged[32]);
    if (rounded > 33'sd2047)
      return 12'h7FF;
    if (rounded < -33'sd2048)
      return 12'h800;
    return rounded[11:0];
  endfunction

  logic [32:0] row_staged [8];
  logic        staged_valid;
  logic [1:0]  staged_index;
  logic [6:0]  staged_subband;
  logic [3:0]  staged_prb;
  logic        staged_epoch;
  logic        staged_last;

  always_ff @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else
      staged_valid <= row_valid;
  end

  always_ff @(posedge clk)
    if (row_valid) begin
      for (int part = 0; part < 8; part++)
        row_staged[part] <= shift_round(row_data[32*part +: 32], row_shift);
      staged_index   <= row_index;
      staged_subband <= row_subband;
      staged_prb     <= row_prb;
      staged_epoch   <= row_epoch;
      staged_last    <= row_last;
    end

  logic [23:0] row_rounded [4];

  always_comb
    for (int port = 0; port < 4; port++)
      row_rounded[port] = {saturate(row_staged[2*port+1]), saturate(row_staged[2*port])};

  // ---------------------------------------------------------------------------
  // Slots

  logic [PRB_SLOTS-1:0]  slot_busy;
  logic [PRB_SLOTS-1:0]  slot_ready;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic [SLOT_WIDTH-1:0] fill_slot;
  logic [SLOT_WIDTH-1:0] send_slot;
  logic [1:0]            send_column;

  logic [95:0] slot_column  [PRB_SLOTS][4];
  logic [6:0]  slot_subband [PRB_SLOTS];
  logic [3:0]  slot_prb     [PRB_SLOTS];
  logic        slot_epoch   [PRB_SLOTS];
  logic        slot_last    [PRB_SLOTS];

  function automatic logic [SLOT_WIDTH-1:0] next_slot(input logic [SLOT_WIDTH-1:0] slot);
    return (slot == SLOT_WIDTH'(PRB_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      for (int port = 0; port < 4; port++)
        for (int row = 0; row < 4; row++)
          if (staged_index == 2'(row))
            slot_column[fill_slot][port][24*row +: 24] <= row_rounded[port];
      if (staged_index == 2'd0) begin
        slot_subband[fill_slot] <= staged_subband;
        slot_prb[fill_slot]     <= staged_prb;
        slot_epoch[fill_slot]   <= staged_epoch;
        slot_last[fill_slot]    <= staged_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port register

  logic        port_valid;
  logic        port_free;
  logic        row_last_arrives;
  logic        bypass;
  logic        send;
  logic        send_done;
  logic [95:0] bypass_column;

  assign port_free        = !port_valid || wht_ready;
  assign row_last_arrives = staged_valid && staged_index == 2'd3;

  // Column 0 of a PRB whose row 3 arrives now, when that PRB is next to go
  assign bypass = row_last_arrives && fill_slot == send_slot && !slot_ready[send_slot] && port_free;
  assign send   = slot_ready[send_slot] && port_free;

  assign send_done     = send && send_column == 2'd3;
  assign bypass_column = {row_rounded[0], slot_column[send_slot][0][71:0]};

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (port_free)
      port_valid <= bypass || send;
  end

  always_ff @(posedge clk) begin
    if (bypass || send) begin
      wht_data    <= bypass ? bypass_column : slot_column[send_slot][send_column];
      wht_subband <= slot_subband[send_slot];
      wht_prb     <= slot_prb[send_slot];
      wht_port    <= bypass ? 2'd0 : send_column;
      wht_epoch   <= slot_epoch[send_slot];
    end
  end

  // wht_last is reset because it is a control output and must not be unknown
  // before the first column.
  always_ff @(posedge clk) begin
    if (rst)
      wht_last <= 1'b0;
    else if (bypass || send)
      wht_last <= slot_last[send_slot] && !bypass && send_column == 2'd3;
  end

  // Quiet from the second edge of a compute reset, before the flops clear
  assign wht_valid = port_valid && !rst;

  // ---------------------------------------------------------------------------
  // Slot bookkeeping

  logic [PRB_SLOTS-1:0] busy_next;

  always_comb begin
    busy_next = slot_busy;
    if (prb_start)
      busy_next[alloc_slot] = 1'b1;
    if (send_done)
      busy_next[send_slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy   <= '0;
      slot_ready  <= '0;
      alloc_slot  <= '0;
      fill_slot   <= '0;
      send_slot   <= '0;
      send_column <= 2'd0;
      room        <= 1'b0;
    end else begin
      slot_busy <= busy_next;
      room      <= !busy_next[prb_start ? next_slot(alloc_slot) : alloc_slot];

      if (prb_start)
        alloc_slot <= next_slot(alloc_slot);

      if (row_last_arrives) begin
        fill_slot             <= next_slot(fill_slot);
        slot_ready[fill_slot] <= 1'b1;
      end

      if (bypass) begin
        send_column <= 2'd1;
      end else if (send) begin
        send_column <= send_column + 2'd1;
        if (send_done) begin
          slot_ready[send_slot] <= 1'b0;
          send_slot             <= next_slot(send_slot);
        end
      end
    end
  end

  // Checked only once the rst_n pin is high too, because rst can power up low
  always_ff @(posedge clk)
    if (rst_n && !rst)
      assert (!(prb_start && !room) && !(staged_valid && !slot_busy[fill_slot]));

endmodule
