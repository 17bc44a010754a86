// Estimate columns from the north link are widened to 16-bit I/Q and
// written into one of two estimate banks at the word their tags give, while
// the sequencer reads the other bank. The first column of a fill sets the
// bank's group of four subbands, est_last queues the bank for whitening, and
// a PRB is offered only if all four of its port columns arrived. The link
// fills and the sequencer reads the banks in the same alternating order.

module mi_est_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,

  // north link
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic [6:0]   est_subband,
  input  logic [3:0]   est_prb,
  input  logic [1:0]   est_port,
  input  logic         est_last,

  // sequencer
  output logic         bank_valid,
  output logic [4:0]   bank_group,
  output logic [63:0]  bank_mask,
  input  logic         bank_done,
  input  logic         read_req,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data,
  output logic         tag_error,

  // estimate banks
  output logic         ram0_ce,
  output logic         ram0_we,
  output logic [7:0]   ram0_addr,
  output logic [127:0] ram0_wdata,
  input  logic [127:0] ram0_rdata,
  output logic         ram1_ce,
  output logic         ram1_we,
  output logic [7:0]   ram1_addr,
  output logic [127:0] ram1_wdata,
  input  logic [127:0] ram1_rdata
);

  localparam logic [6:0] Subbands = 7'd72;

  // Bank state
  logic [1:0]  bank_full;
  logic [1:0]  bank_filling;
  logic        fill_bank;
  logic        offer_bank;
  logic [4:0]  group [2];
  logic [63:0] mask [2];
  logic [255:0] ports_seen;

  // Pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic [95:0] pin_data;
  logic [6:0]  pin_subband;
  logic [3:0]  pin_prb;
  logic [1:0]  pin_port;
  logic        pin_last;
  logic        ready;
  logic        column;

  assign est_ready = ready & ~rst;
  assign column = pin_valid & pin_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= est_valid;
      pin_ready <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= est_data;
    pin_subband <= est_subband;
    pin_prb <= est_prb;
    pin_port <= est_port;
    pin_last <= est_last;
  end

  // Tag check
  logic first;
  logic good;
  logic write;
  logic [7:0] write_addr;

  assign first = ~bank_filling[fill_bank];
  assign good = (pin_subband < Subbands) & (first | (pin_subband[6:2] == group[fill_bank]));
  assign write = column & good;
  assign write_addr = {pin_subband[1:0], pin_prb, pin_port};

  // Port completeness of the bank being filled
  logic [255:0] ports_now;
  logic [63:0]  complete;

  always_comb begin
    ports_now = ports_seen;
    if (write)
      ports_now[write_addr] = 1'b1;
  end

  for (genvar s = 0; s < 64; s++) begin : g_complete
    assign complete[s] = &ports_now[4 * s +: 4];
  end

  // Fill and release
  logic [1:0] full_next;
  logic       fill_next;
  logic       arriving_last;

  always_comb begin
    full_next = bank_full;
    fill_next = fill_bank;
    if (bank_done)
      full_next[offer_bank] = 1'b0;
    if (column && pin_last) begin
      full_next[fill_bank] = 1'b1;
      fill_next = ~fill_bank;
    end
  end

  // A last column at the pins this cycle moves the next fill to the other
  // bank, so est_ready must already look at that bank. This is the only
  // logic between the est_ pins and a register.
  assign arriving_last = est_valid & est_ready & est_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
      bank_filling <= '0;
      fill_bank <= 1'b0;
      offer_bank <= 1'b0;
      ports_seen <= '0;
      ready <= 1'b1;
      tag_error <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        group[b] <= '0;
        mask[b] <= '0;
      end
    end else begin
      bank_full <= full_next;
      fill_bank <= fill_next;
      ready <= arriving_last ? ~full_next[~fill_next] : ~full_next[fill_next];
      tag_error <= column & ~good;

      if (bank_done)
        offer_bank <= ~offer_bank;

      if (column) begin
        if (first)
          group[fill_bank] <= pin_subband[6:2];

        if (pin_last) begin
          bank_filling[fill_bank] <= 1'b0;
          mask[fill_bank] <= complete;
          ports_seen <= '0;
        end else begin
          bank_filling[fill_bank] <= 1'b1;
          ports_seen <= ports_now;
        end
      end
    end
  end

  assign bank_valid = bank_full[offer_bank];
  assign bank_group = group[offer_bank];
  assign bank_mask = mask[offer_bank];

  // Samples widened to 16 bits
  logic [127:0] widened;

  for (genvar a = 0; a < 4; a++) begin : g_widen
    assign widened[32 * a +: 16] = {{4{pin_data[24 * a + 11]}}, pin_data[24 * a +: 12]};
    assign widened[32 * a + 16 +: 16] = {{4{pin_data[24 * a + 23]}}, pin_data[24 * a + 12 +: 12]};
  end

  // Bank ports from flops. The link writes only the bank being filled and
  // the sequencer reads only the bank offered, so the two never meet.
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_rdata [2];
  logic [1:0]   returning;

  assign ram_rdata[0] = ram0_rdata;
  assign ram_rdata[1] = ram1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         wdata_clk;
    logic         rdata_clk;
    logic [127:0] wdata;
    logic [127:0] read_word;

    assign bank_write[b] = write & (fill_bank == 1'(b));
    assign bank_read[b] = read_req & (offer_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[b] <= 1'b0;
        ram_we[b] <= 1'b0;
        returning[b] <= 1'b0;
      end else begin
        ram_ce[b] <= bank_write[b] | bank_read[b];
        ram_we[b] <= bank_write[b];
        returning[b] <= ram_ce[b] & ~ram_we[b];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[b])
        ram_addr[b] <= write_addr;
      else if (bank_read[b])
        ram_addr[b] <= read_addr;
    end

    mi_clock_gate u_gate_wdata (
      .clk       (clk),
      .enable    (bank_write[b]),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk)
      wdata <= widened;

    // Read register at the macro pins
    mi_clock_gate u_gate_rdata (
      .clk       (clk),
      .enable    (returning[b]),
      .scan_en   (scan_en),
      .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk)
      read_word <= ram_rdata[b];
  end

  assign ram0_ce = ram_ce[0];
  assign ram0_we = ram_we[0];
  assign ram0_addr = ram_addr[0];
  assign ram0_wdata = g_bank[0].wdata;
  assign ram1_ce = ram_ce[1];
  assign ram1_we = ram_we[1];
  assign ram1_addr = ram_addr[1];
  assign ram1_wdata = g_bank[1].wdata;

  // Read data from the bank that returned last
  logic read_select;

  always_ff @(posedge clk) begin
    if (rst)
      read_select <= 1'b0;
    else if (returning[1])
      read_select <= 1'b1;
    else if (returning[0])
      read_select <= 1'b0;
  end

  assign read_data = read_select ? g_bank[1].read_word : g_bank[0].read_word;

  // Protocol checks, once the rst_n pin is high too, because rst can power
  // up low
  always @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(column && bank_full[fill_bank]));
      assert (!(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1]));
      assert (!bank_done || bank_valid);
    end
  end

endmodule
