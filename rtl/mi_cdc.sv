// Every crossing between pclk and clk goes through this module. Both resets
// are synchronized here, and each domain's reset state is passed to the other
// so that either reset holds both ends of every handshake idle. The
// configuration, the memory read and the counter copies each use a four-phase
// request/acknowledge handshake through mi_sync, and the data they carry sits
// in a register that does not change while the handshake is busy.

module mi_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,

  // clk side
  output logic         clk_rst,
  output logic         apb_in_reset,
  output logic [3:0]   cfg_arm,
  output logic [35:0]  cfg_width,
  output logic [3:0]   cfg_pattern,
  output logic [15:0]  cfg_symbol,
  output logic [15:0]  cfg_offset,
  output logic [2:0]   cfg_shift,
  output logic [7:0]   cfg_rho,
  output logic [3:0]   cfg_gain,
  output logic         mem_req,
  output logic [1:0]   mem_bank,
  output logic [7:0]   mem_addr,
  input  logic         mem_done,
  input  logic [63:0]  mem_rdata,
  input  logic [415:0] counters,

  // pclk side
  output logic         pclk_rst,
  output logic         compute_in_reset,
  input  logic         cfg_write,
  input  logic [90:0]  cfg_set,
  output logic         cfg_pending,
  input  logic         mem_start,
  input  logic [9:0]   mem_select,
  output logic         mem_pending,
  output logic [63:0]  mem_data,
  output logic [415:0] counter_copies,
  output logic [3:0]   counter_events
);

  // Reset synchronizers
  logic clk_running;
  logic pclk_running;

  mi_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_running)
  );

  mi_sync u_sync_preset (
    .clk (pclk),
    .d   (presetn),
    .q   (pclk_running)
  );

  assign clk_rst = ~clk_running;
  assign pclk_rst = ~pclk_running;

  // Reset state of each domain seen in the other
  logic apb_running;
  logic compute_running;

  mi_sync u_sync_apb_state (
    .clk (clk),
    .d   (pclk_running),
    .q   (apb_running)
  );

  mi_sync u_sync_compute_state (
    .clk (pclk),
    .d   (clk_running),
    .q   (compute_running)
  );

  assign apb_in_reset = ~apb_running;
  assign compute_in_reset = ~compute_running;

  // Either reset holds both handshake ends idle
  logic clk_end_reset;
  logic pclk_end_reset;

  assign clk_end_reset = clk_rst | apb_in_reset;
  assign pclk_end_reset = pclk_rst | compute_in_reset;

  // Handshake signals
  logic cfg_req;
  logic cfg_req_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic mem_request;
  logic mem_request_sync;
  logic mem_served;
  logic mem_served_sync;
  logic count_req;
  logic count_req_sync;
  logic count_ack;
  logic count_ack_sync;

  mi_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  mi_sync u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  mi_sync u_sync_mem_req (
    .clk (clk),
    .d   (mem_request),
    .q   (mem_request_sync)
  );

  mi_sync u_sync_mem_ack (
    .clk (pclk),
    .d   (mem_served),
    .q   (mem_served_sync)
  );

  mi_sync u_sync_count_req (
    .clk (clk),
    .d   (count_req),
    .q   (count_req_sync)
  );

  mi_sync u_sync_count_ack (
    .clk (pclk),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  // Configuration, pclk end
  logic        cfg_dirty;
  logic        cfg_load;
  logic        cfg_hold_clk;
  logic [90:0] cfg_hold;

  assign cfg_load = cfg_dirty & ~cfg_req & ~cfg_ack_sync & ~pclk_end_reset;

  // A reset leaves the set marked dirty, which sends it again once both
  // domains are running.
  always_ff @(posedge pclk) begin
    if (pclk_end_reset) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_dirty <= cfg_write | (cfg_dirty & ~cfg_load);
      if (cfg_load)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
    end
  end

  assign cfg_pending = cfg_dirty | cfg_req;

  mi_clock_gate u_gate_cfg_hold (
    .clk       (pclk),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk)
    cfg_hold <= cfg_set;

  // Configuration, clk end
  logic        cfg_take;
  logic        cfg_clk;
  logic [90:0] cfg_current;

  assign cfg_take = cfg_req_sync & ~cfg_ack & ~clk_end_reset;

  always_ff @(posedge clk)
    cfg_ack <= cfg_req_sync & ~clk_end_reset;

  mi_clock_gate u_gate_cfg (
    .clk       (clk),
    .enable    (cfg_take | clk_end_reset),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (clk_end_reset)
      cfg_current <= '0;
    else
      cfg_current <= cfg_hold;
  end

  assign cfg_arm = cfg_current[3:0];
  assign cfg_width = cfg_current[39:4];
  assign cfg_pattern = cfg_current[43:40];
  assign cfg_symbol = cfg_current[59:44];
  assign cfg_offset = cfg_current[75:60];
  assign cfg_shift = cfg_current[78:76];
  assign cfg_rho = cfg_current[86:79];
  assign cfg_gain = cfg_current[90:87];

  // Memory read, pclk end
  logic       mem_accept;
  logic       mem_busy;
  logic       mem_capture;
  logic [9:0] mem_hold;

  assign mem_accept = mem_start & ~mem_busy & ~pclk_end_reset;
  assign mem_capture = mem_request & mem_served_sync & ~pclk_end_reset;

  // The pclk domain learns of a compute reset only through u_sync_compute_state,
  // so a read can be accepted after the compute domain has entered reset. A
  // compute reset therefore keeps a pending read (mem_busy and mem_hold) and
  // only drops its request while compute_in_reset is set; the request is
  // raised again once the reset has ended and the acknowledge is low, and
  // the clk end serves it then. An APB reset cancels the read.
  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      mem_busy <= 1'b0;
      mem_request <= 1'b0;
    end else begin
      if (mem_accept)
        mem_busy <= 1'b1;
      else if (mem_capture)
        mem_busy <= 1'b0;

      if (compute_in_reset | mem_served_sync)
        mem_request <= 1'b0;
      else if (mem_busy)
        mem_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk)
    if (mem_accept)
      mem_hold <= mem_select;

  assign mem_pending = mem_busy;

  // Memory read, clk end
  logic        mem_issue;
  logic        mem_wait;
  logic        mem_dropped;
  logic        mem_keep;
  logic        mem_word_clk;
  logic [63:0] mem_word;

  assign mem_issue = mem_request_sync & ~mem_served & ~mem_wait & ~clk_end_reset;
  assign mem_keep = mem_done & mem_wait & ~mem_dropped;

  // A read already handed to the core is never withdrawn, because the core
  // holds mem_bank and mem_addr until mem_done. An APB reset only marks it
  // dropped, and its word is thrown away.
  always_ff @(posedge clk) begin
    if (clk_rst) begin
      mem_wait <= 1'b0;
      mem_dropped <= 1'b0;
    end else if (mem_done) begin
      mem_wait <= 1'b0;
      mem_dropped <= 1'b0;
    end else begin
      if (mem_issue)
        mem_wait <= 1'b1;
      if (apb_in_reset & mem_wait)
        mem_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_end_reset)
      mem_served <= 1'b0;
    else if (mem_keep)
      mem_served <= 1'b1;
    else if (~mem_request_sync)
      mem_served <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clk_rst)
      mem_req <= 1'b0;
    else
      mem_req <= mem_issue;
  end

  always_ff @(posedge clk)
    if (mem_issue)
      {mem_bank, mem_addr} <= mem_hold;

  mi_clock_gate u_gate_mem_word (
    .clk       (clk),
    .enable    (mem_keep),
    .scan_en   (scan_en),
    .gated_clk (mem_word_clk)
  );

  always_ff @(posedge mem_word_clk)
    mem_word <= mem_rdata;

  // Memory data, pclk end
  logic mem_data_clk;

  mi_clock_gate u_gate_mem_data (
    .clk       (pclk),
    .enable    (mem_capture | pclk_rst),
    .scan_en   (scan_en),
    .gated_clk (mem_data_clk)
  );

  always_ff @(posedge mem_data_clk) begin
    if (pclk_rst)
      mem_data <= '0;
    else
      mem_data <= mem_word;
  end

  // Counter snapshot, clk end
  logic         count_take;
  logic         count_base_zero;
  logic         snapshot_clk;
  logic [3:0]   count_changed;
  logic [415:0] snapshot;
  logic [3:0]   snapshot_changed;

  assign count_take = count_req_sync & ~count_ack & ~clk_end_reset;

  always_ff @(posedge clk)
    count_ack <= count_req_sync & ~clk_end_reset;

  // After a reset of either end the pclk copies are 0, not the snapshot, so
  // changes are then taken against 0.
  always_ff @(posedge clk) begin
    if (clk_end_reset)
      count_base_zero <= 1'b1;
    else if (count_take)
      count_base_zero <= 1'b0;
  end

  // Counters behind IRQ_STATUS bits 0 to 3
  localparam logic [15:0] IrqCounter = {4'd4, 4'd5, 4'd10, 4'd1};

  for (genvar n = 0; n < 4; n++) begin : g_changed
    logic [31:0] count_now;
    logic [31:0] count_sent;

    assign count_now = counters[32 * IrqCounter[4 * n +: 4] +: 32];
    assign count_sent = snapshot[32 * IrqCounter[4 * n +: 4] +: 32];
    assign count_changed[n] = (count_now != '0) & (count_base_zero | (count_now != count_sent));
  end

  mi_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (count_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
    snapshot_changed <= count_changed;
  end

  // Counter copies, pclk end
  logic       count_capture;
  logic       copies_clk;
  logic       copies_fresh;
  logic [3:0] copies_changed;

  assign count_capture = count_req & count_ack_sync;

  always_ff @(posedge pclk) begin
    if (pclk_end_reset)
      count_req <= 1'b0;
    else if (~count_req & ~count_ack_sync)
      count_req <= 1'b1;
    else if (count_ack_sync)
      count_req <= 1'b0;
  end

  mi_clock_gate u_gate_copies (
    .clk       (pclk),
    .enable    (count_capture | pclk_end_reset),
    .scan_en   (scan_en),
    .gated_clk (copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (pclk_end_reset) begin
      counter_copies <= '0;
      copies_changed <= '0;
    end else begin
      counter_copies <= snapshot;
      copies_changed <= snapshot_changed;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_end_reset)
      copies_fresh <= 1'b0;
    else
      copies_fresh <= count_capture;
  end

  assign counter_events = copies_changed & {4{copies_fresh}};

endmodule
