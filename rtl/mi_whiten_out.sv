// Whitened output formatter
//
// The lanes finish a PRB one row at a time, each row holding output i of
// all four port columns. We round each row to 12 bits, keep rows 0 to 2,
// and when row 3 arrives we write the four port columns into an
// eight-column FIFO that feeds the east port. The sequencer reserves four
// columns with prb_start, so the lanes never wait on wht_ready.
module mi_whiten_out (
  input  logic         clk,
  input  logic         rst,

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

  localparam int Depth = 8;
  localparam int TagWidth = 7 + 4 + 1 + 1;
  localparam int EntryWidth = 96 + TagWidth + 2;

  // Stage 1: add the rounding constant
  logic        biased_valid;
  logic [1:0]  biased_index;
  logic [5:0]  biased_shift;
  logic [TagWidth-1:0] biased_tag;
  logic signed [33:0] biased [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      biased_valid <= 1'b0;
    end else begin
      biased_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      biased_index <= row_index;
      biased_shift <= row_shift;
      biased_tag <= {row_subband, row_prb, row_epoch, row_last};
    end
  end

  // Ties round away from zero: x + 2^(s-1) - 1 for negative x, then an
  // arithmetic shift, gives the same result as rounding the magnitude.
  for (genvar value = 0; value < 8; value++) begin : g_bias
    logic signed [31:0] component;
    logic signed [33:0] half;
    logic signed [33:0] nudge;

    assign component = row_data[32*value +: 32];
    assign half = (row_shift == 6'd0 || row_shift > 6'd32) ? 34'sd0 : (34'sd1 <<< (row_shift - 6'd1));
    assign nudge = (row_shift != 6'd0 && component[31]) ? 34'sd1 : 34'sd0;

    always_ff @(posedge clk) begin
      if (row_valid) begin
        biased[value] <= 34'(component) + half - nudge;
      end
    end
  end

  // Stage 2: shift and saturate to 12 bits
  logic        rounded_valid;
  logic [1:0]  rounded_index;
  logic [TagWidth-1:0] rounded_tag;
  logic [11:0] rounded [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= biased_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (biased_valid) begin
      rounded_index <= biased_index;
      rounded_tag <= biased_tag;
    end
  end

  for (genvar value = 0; value < 8; value++) begin : g_round
    logic signed [33:0] shifted;

    // Any 32-bit sum rounds to 0 at a shift above 32
    assign shifted = (biased_shift > 6'd32) ? 34'sd0 : (biased[value] >>> biased_shift);

    always_ff @(posedge clk) begin
      if (biased_valid) begin
        if (shifted > 34'sd2047) begin
          rounded[value] <= 12'sd2047;
        end else if (shifted < -34'sd2048) begin
          rounded[value] <= -12'sd2048;
        end else begin
          rounded[value] <= shifted[11:0];
        end
      end
    end
  end

  // Rows 0 to 2 wait for row 3
  logic [23:0] held [3][4];

  always_ff @(posedge clk) begin
    if (rounded_valid && rounded_index != 2'd3) begin
      for (int port = 0; port < 4; port++) begin
        held[rounded_index][port] <= {rounded[2*port+1], rounded[2*port]};
      end
    end
  end

  // Row to column turn
  logic               push;
  logic [EntryWidth-1:0] column [4];

  assign push = rounded_valid && rounded_index == 2'd3;

  for (genvar port = 0; port < 4; port++) begin : g_column
    logic [95:0] samples;
    logic        last;

    assign samples = {rounded[2*port+1], rounded[2*port], held[2][port], held[1][port], held[0][port]};
    assign last = rounded_tag[0] && port == 3;
    assign column[port] = {samples, rounded_tag[TagWidth-1:2], rounded_tag[1], last, 2'(port)};
  end

  // Column FIFO
  logic [EntryWidth-1:0] entries [Depth];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       pop;

  always_ff @(posedge clk) begin
    if (push) begin
      for (int port = 0; port < 4; port++) begin
        entries[write_pointer + 3'(port)] <= column[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd4;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + (push ? 4'd4 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  // Reservations for PRBs in flight
  logic [3:0] reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + (prb_start ? 4'd4 : 4'd0) - (push ? 4'd4 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= 6'(Depth) - 6'(count) - 6'(reserved) - (prb_start ? 6'd4 : 6'd0) + (pop ? 6'd1 : 6'd0) >= 6'd4;
    end
  end

  // Port register
  logic                  port_valid;
  logic [EntryWidth-1:0] port_entry;

  assign pop = count != 4'd0 && (!port_valid || wht_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (!port_valid || wht_ready) begin
      port_valid <= count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      port_entry <= entries[read_pointer];
    end
  end

  // Quiet from the second edge of a compute reset, before the flops clear
  assign wht_valid = port_valid && !rst;
  assign wht_data = port_entry[EntryWidth-1 -: 96];
  assign wht_subband = port_entry[14:8];
  assign wht_prb = port_entry[7:4];
  assign wht_epoch = port_entry[3];
  assign wht_last = port_entry[2];
  assign wht_port = port_entry[1:0];

endmodule
