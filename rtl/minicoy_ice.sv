// Minicoy-ICE interference covariance engine

module minicoy_ice #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // FFT tones
  input  logic         fft_valid,
  input  logic [1:0]   fft_carrier,
  input  logic [3:0]   fft_symbol,
  input  logic [11:0]  fft_subcarrier,
  input  logic [95:0]  fft_data,

  // channel estimates
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [95:0]  est_data,
  input  logic [6:0]   est_subband,
  input  logic [3:0]   est_prb,
  input  logic [1:0]   est_port,
  input  logic         est_last,

  // whitened channels
  output logic         wht_valid,
  input  logic         wht_ready,
  output logic [95:0]  wht_data,
  output logic [6:0]   wht_subband,
  output logic [3:0]   wht_prb,
  output logic [1:0]   wht_port,
  output logic         wht_last,
  output logic         wht_epoch,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test, with the scan chains stitched after placement
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Whitening gives lane p port column p, so exactly four lanes are built.
  if (LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "minicoy_ice: LANES must be 4, one lane for each port column");
  end

  // Tone FIFO entries, and the count from which tones go first
  localparam int FifoDepth = 28;
  localparam int ToneThreshold = 4;

  assign scan_out = '0;

  // Crossings and registers
  logic         clk_rst;
  logic         apb_in_reset;
  logic [3:0]   cfg_arm;
  logic [35:0]  cfg_width;
  logic [3:0]   cfg_pattern;
  logic [15:0]  cfg_symbol;
  logic [15:0]  cfg_offset;
  logic [2:0]   cfg_shift;
  logic [7:0]   cfg_rho;
  logic [3:0]   cfg_gain;
  logic         mem_req;
  logic [1:0]   mem_bank;
  logic [7:0]   mem_addr;
  logic         mem_done;
  logic [63:0]  mem_rdata;
  logic [415:0] counters;
  logic         pclk_rst;
  logic         compute_in_reset;
  logic         cfg_write;
  logic [90:0]  cfg_set;
  logic         cfg_pending;
  logic         mem_start;
  logic [9:0]   mem_select;
  logic         mem_pending;
  logic [63:0]  mem_data;
  logic [415:0] counter_copies;
  logic [3:0]   counter_events;

  mi_cdc u_cdc (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .clk_rst          (clk_rst),
    .apb_in_reset     (apb_in_reset),
    .cfg_arm          (cfg_arm),
    .cfg_width        (cfg_width),
    .cfg_pattern      (cfg_pattern),
    .cfg_symbol       (cfg_symbol),
    .cfg_offset       (cfg_offset),
    .cfg_shift        (cfg_shift),
    .cfg_rho          (cfg_rho),
    .cfg_gain         (cfg_gain),
    .mem_req          (mem_req),
    .mem_bank         (mem_bank),
    .mem_addr         (mem_addr),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .counters         (counters),
    .pclk_rst         (pclk_rst),
    .compute_in_reset (compute_in_reset),
    .cfg_write        (cfg_write),
    .cfg_set          (cfg_set),
    .cfg_pending      (cfg_pending),
    .mem_start        (mem_start),
    .mem_select       (mem_select),
    .mem_pending      (mem_pending),
    .mem_data         (mem_data),
    .counter_copies   (counter_copies),
    .counter_events   (counter_events)
  );

  mi_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst              (pclk_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .compute_in_reset (compute_in_reset),
    .cfg_write        (cfg_write),
    .cfg_set          (cfg_set),
    .cfg_pending      (cfg_pending),
    .mem_start        (mem_start),
    .mem_select       (mem_select),
    .mem_pending      (mem_pending),
    .mem_data         (mem_data),
    .counter_copies   (counter_copies),
    .counter_events   (counter_events)
  );

  // Ingest and tone FIFO
  logic [5:0]   fifo_count;
  logic [105:0] fifo_head;
  logic [105:0] fifo_next;
  logic [1:0]   fifo_pop;
  logic         tone_kept;
  logic         tone_dropped;
  logic         occasion_cut;

  mi_ingest #(
    .FIFO_DEPTH (FifoDepth)
  ) u_ingest (
    .clk            (clk),
    .rst            (clk_rst),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .apb_in_reset   (apb_in_reset),
    .fft_valid      (fft_valid),
    .fft_carrier    (fft_carrier),
    .fft_symbol     (fft_symbol),
    .fft_subcarrier (fft_subcarrier),
    .fft_data       (fft_data),
    .cfg_arm        (cfg_arm),
    .cfg_width      (cfg_width),
    .cfg_pattern    (cfg_pattern),
    .cfg_symbol     (cfg_symbol),
    .cfg_offset     (cfg_offset),
    .fifo_count     (fifo_count),
    .fifo_head      (fifo_head),
    .fifo_next      (fifo_next),
    .fifo_pop       (fifo_pop),
    .tone_kept      (tone_kept),
    .tone_dropped   (tone_dropped),
    .occasion_cut   (occasion_cut)
  );

  // Estimate buffer and banks
  logic         bank_valid;
  logic [4:0]   bank_group;
  logic [63:0]  bank_mask;
  logic         bank_done;
  logic         read_req;
  logic [7:0]   read_addr;
  logic [127:0] read_data;
  logic         tag_error;
  logic         est_ram_ce [2];
  logic         est_ram_we [2];
  logic [7:0]   est_ram_addr [2];
  logic [127:0] est_ram_wdata [2];
  logic [127:0] est_ram_rdata [2];

  mi_est_buffer u_est_buffer (
    .clk         (clk),
    .rst         (clk_rst),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .est_subband (est_subband),
    .est_prb     (est_prb),
    .est_port    (est_port),
    .est_last    (est_last),
    .bank_valid  (bank_valid),
    .bank_group  (bank_group),
    .bank_mask   (bank_mask),
    .bank_done   (bank_done),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .tag_error   (tag_error),
    .ram0_ce     (est_ram_ce[0]),
    .ram0_we     (est_ram_we[0]),
    .ram0_addr   (est_ram_addr[0]),
    .ram0_wdata  (est_ram_wdata[0]),
    .ram0_rdata  (est_ram_rdata[0]),
    .ram1_ce     (est_ram_ce[1]),
    .ram1_we     (est_ram_we[1]),
    .ram1_addr   (est_ram_addr[1]),
    .ram1_wdata  (est_ram_wdata[1]),
    .ram1_rdata  (est_ram_rdata[1])
  );

  mi_sram_256x128 u_est_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ram_ce[0]),
    .we      (est_ram_we[0]),
    .addr    (est_ram_addr[0]),
    .wdata   (est_ram_wdata[0]),
    .rdata   (est_ram_rdata[0])
  );

  mi_sram_256x128 u_est_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (est_ram_ce[1]),
    .we      (est_ram_we[1]),
    .addr    (est_ram_addr[1]),
    .wdata   (est_ram_wdata[1]),
    .rdata   (est_ram_rdata[1])
  );

  // Average and covariance banks
  logic         close_valid;
  logic         close_ready;
  logic [1:0]   close_carrier;
  logic [6:0]   close_subband;
  logic [4:0]   close_prbs;
  logic         close_pattern;
  logic         close_second;
  logic         close_full;
  logic [1:0]   acc_carrier;
  logic [3:0]   acc_index;
  logic [63:0]  acc_data;
  logic         acc_release;
  logic         fac_valid;
  logic         fac_ready;
  logic [6:0]   fac_subband;
  logic [319:0] fac_matrix;
  logic [5:0]   fac_exponent;
  logic         dbg_req;
  logic         dbg_bank;
  logic [7:0]   dbg_addr;
  logic         dbg_done;
  logic [63:0]  dbg_rdata;
  logic         close_full_event;
  logic         close_short_event;
  logic         cov_ram_ce [2];
  logic         cov_ram_we [2];
  logic [7:0]   cov_ram_addr [2];
  logic [63:0]  cov_ram_wdata [2];
  logic [63:0]  cov_ram_rdata [2];

  mi_average u_average (
    .clk               (clk),
    .rst               (clk_rst),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close_carrier     (close_carrier),
    .close_subband     (close_subband),
    .close_prbs        (close_prbs),
    .close_pattern     (close_pattern),
    .close_second      (close_second),
    .close_full        (close_full),
    .acc_carrier       (acc_carrier),
    .acc_index         (acc_index),
    .acc_data          (acc_data),
    .acc_release       (acc_release),
    .cfg_shift         (cfg_shift),
    .cfg_rho           (cfg_rho),
    .fac_valid         (fac_valid),
    .fac_ready         (fac_ready),
    .fac_subband       (fac_subband),
    .fac_matrix        (fac_matrix),
    .fac_exponent      (fac_exponent),
    .dbg_req           (dbg_req),
    .dbg_bank          (dbg_bank),
    .dbg_addr          (dbg_addr),
    .dbg_done          (dbg_done),
    .dbg_rdata         (dbg_rdata),
    .close_full_event  (close_full_event),
    .close_short_event (close_short_event),
    .cov0_ce           (cov_ram_ce[0]),
    .cov0_we           (cov_ram_we[0]),
    .cov0_addr         (cov_ram_addr[0]),
    .cov0_wdata        (cov_ram_wdata[0]),
    .cov0_rdata        (cov_ram_rdata[0]),
    .cov1_ce           (cov_ram_ce[1]),
    .cov1_we           (cov_ram_we[1]),
    .cov1_addr         (cov_ram_addr[1]),
    .cov1_wdata        (cov_ram_wdata[1]),
    .cov1_rdata        (cov_ram_rdata[1])
  );

  mi_sram_256x64 u_cov_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cov_ram_ce[0]),
    .we      (cov_ram_we[0]),
    .addr    (cov_ram_addr[0]),
    .wdata   (cov_ram_wdata[0]),
    .rdata   (cov_ram_rdata[0])
  );

  mi_sram_256x64 u_cov_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cov_ram_ce[1]),
    .we      (cov_ram_we[1]),
    .addr    (cov_ram_addr[1]),
    .wdata   (cov_ram_wdata[1]),
    .rdata   (cov_ram_rdata[1])
  );

  // Lane datapath: crossbar, lanes, reduction, accumulators
  logic [1:0]   mode;
  logic [3:0]   cov_enable;
  logic [3:0]   cov_tone;
  logic [7:0]   cov_antenna_a;
  logic [7:0]   cov_antenna_b;
  logic [3:0]   factor_enable;
  logic [3:0]   factor_negate;
  logic [3:0]   factor_conjugate;
  logic         factor_immediate_use;
  logic [15:0]  factor_immediate;
  logic [1:0]   whiten_antenna;
  logic         whiten_first;
  logic         est_load;
  logic [1:0]   est_word;
  logic [127:0] factor_a;
  logic [127:0] factor_b;
  logic [31:0]  whiten_w;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [3:0]   operand_negate;
  logic [3:0]   operand_conjugate;
  logic [255:0] lane_output;
  logic [255:0] lane_product;
  logic [65:0]  pair_low;
  logic [65:0]  pair_high;

  mi_crossbar u_crossbar (
    .clk                  (clk),
    .fifo_head            (fifo_head),
    .fifo_next            (fifo_next),
    .factor_a             (factor_a),
    .factor_b             (factor_b),
    .whiten_w             (whiten_w),
    .read_data            (read_data),
    .mode                 (mode),
    .cov_enable           (cov_enable),
    .cov_tone             (cov_tone),
    .cov_antenna_a        (cov_antenna_a),
    .cov_antenna_b        (cov_antenna_b),
    .factor_enable        (factor_enable),
    .factor_negate        (factor_negate),
    .factor_conjugate     (factor_conjugate),
    .factor_immediate_use (factor_immediate_use),
    .factor_immediate     (factor_immediate),
    .whiten_antenna       (whiten_antenna),
    .whiten_first         (whiten_first),
    .est_load             (est_load),
    .est_word             (est_word),
    .operand_a            (operand_a),
    .operand_b            (operand_b),
    .operand_negate       (operand_negate),
    .operand_conjugate    (operand_conjugate)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mi_lane u_lane (
      .clk       (clk),
      .operand_a (operand_a[32*lane +: 32]),
      .operand_b (operand_b[32*lane +: 32]),
      .negate    (operand_negate[lane]),
      .conjugate (operand_conjugate[lane]),
      .product   (lane_output[64*lane +: 64])
    );
  end

  mi_reduce u_reduce (
    .clk          (clk),
    .product      (lane_output),
    .lane_product (lane_product),
    .pair_low     (pair_low),
    .pair_high    (pair_high)
  );

  logic [3:0]   cov_valid;
  logic [7:0]   cov_carrier;
  logic [15:0]  cov_entry;
  logic         row_accumulate;
  logic         row_first;
  logic         dot_valid;
  logic         clear_set;
  logic [1:0]   clear_carrier;
  logic [255:0] row_data;
  logic [69:0]  dot;

  mi_accum u_accum (
    .clk           (clk),
    .rst           (clk_rst),
    .scan_en       (scan_en),
    .lane_product  (lane_product),
    .pair_low      (pair_low),
    .pair_high     (pair_high),
    .lane_output   (lane_output),
    .cov_valid     (cov_valid),
    .cov_carrier   (cov_carrier),
    .cov_entry     (cov_entry),
    .row_valid     (row_accumulate),
    .row_first     (row_first),
    .dot_valid     (dot_valid),
    .clear_set     (clear_set),
    .clear_carrier (clear_carrier),
    .acc_carrier   (acc_carrier),
    .acc_index     (acc_index),
    .acc_data      (acc_data),
    .row_data      (row_data),
    .dot           (dot)
  );

  // Reciprocal square root
  logic        rsqrt_in_valid;
  logic [15:0] rsqrt_in_value;
  logic        rsqrt_out_valid;
  logic [15:0] rsqrt_out_value;

  mi_rsqrt u_rsqrt (
    .clk       (clk),
    .rst       (clk_rst),
    .in_valid  (rsqrt_in_valid),
    .in_value  (rsqrt_in_value),
    .out_valid (rsqrt_out_valid),
    .out_value (rsqrt_out_value)
  );

  // Factor registers and banks
  // The read slot comes as 28 kept copies, which cut its fanout for setup at
  // SS in the routed block.
  logic [55:0] read_slot_copies;
  logic [3:0]  select_a0;
  logic [1:0]  select_b0;
  logic [1:0]  select_a1;
  logic [1:0]  select_b1;
  logic        select_a2;
  logic [1:0]  select_b2;
  logic [1:0]  select_b3;
  logic        accept;
  logic [1:0]  accept_slot;
  logic [2:0]  narrow_code;
  logic [15:0] pivot;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic [3:0]  write_value;
  logic        pivot_write;
  logic [1:0]  pivot_slot;
  logic [1:0]  pivot_index;
  logic [15:0] pivot_value;
  logic        set_write;
  logic        set_index;
  logic [1:0]  set_word;
  logic        set_identity;
  logic        whiten_set;
  logic [3:0]  whiten_entry;
  logic [1:0]  command_enable;
  logic        command_write;
  logic [7:0]  command_address;
  logic [1:0]  command_slot;
  logic [1:0]  command_word;
  logic        command_identity;
  logic [12:0] command_meta;
  logic [1:0]  fac_ram_ce;
  logic        fac_ram_we;
  logic [7:0]  fac_ram_addr;
  logic [63:0] fac_ram_wdata [2];
  logic [63:0] fac_ram_rdata [2];
  logic [63:0] bank_read0;
  logic [63:0] bank_read1;

  mi_factor_regs u_factor_regs (
    .clk              (clk),
    .read_slot_copies (read_slot_copies),
    .select_a0        (select_a0),
    .select_b0        (select_b0),
    .select_a1        (select_a1),
    .select_b1        (select_b1),
    .select_a2        (select_a2),
    .select_b2        (select_b2),
    .select_b3        (select_b3),
    .factor_a         (factor_a),
    .factor_b         (factor_b),
    .accept           (accept),
    .accept_slot      (accept_slot),
    .matrix           (fac_matrix),
    .dot              (dot),
    .narrow_code      (narrow_code),
    .pivot            (pivot),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_value      (write_value),
    .pivot_write      (pivot_write),
    .pivot_slot       (pivot_slot),
    .pivot_index      (pivot_index),
    .pivot_value      (pivot_value),
    .set_write        (set_write),
    .set_index        (set_index),
    .set_word         (set_word),
    .set_identity     (set_identity),
    .whiten_set       (whiten_set),
    .whiten_entry     (whiten_entry),
    .whiten_w         (whiten_w),
    .command_enable   (command_enable),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_slot     (command_slot),
    .command_word     (command_word),
    .command_identity (command_identity),
    .command_meta     (command_meta),
    .ram_ce           (fac_ram_ce),
    .ram_we           (fac_ram_we),
    .ram_addr         (fac_ram_addr),
    .ram_wdata0       (fac_ram_wdata[0]),
    .ram_wdata1       (fac_ram_wdata[1]),
    .ram_rdata0       (fac_ram_rdata[0]),
    .ram_rdata1       (fac_ram_rdata[1]),
    .bank_read0       (bank_read0),
    .bank_read1       (bank_read1)
  );

  mi_sram_256x64 u_fac_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fac_ram_ce[0]),
    .we      (fac_ram_we),
    .addr    (fac_ram_addr),
    .wdata   (fac_ram_wdata[0]),
    .rdata   (fac_ram_rdata[0])
  );

  mi_sram_256x64 u_fac_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fac_ram_ce[1]),
    .we      (fac_ram_we),
    .addr    (fac_ram_addr),
    .wdata   (fac_ram_wdata[1]),
    .rdata   (fac_ram_rdata[1])
  );

  // Sequencer
  logic        room;
  logic        prb_start;
  logic        row_valid;
  logic [1:0]  row_index;
  logic [5:0]  row_shift;
  logic [6:0]  row_subband;
  logic [3:0]  row_prb;
  logic        row_epoch;
  logic        row_last;
  logic        dead_pivot;
  logic        zero_subband;
  logic        factor_written;
  logic        prb_whitened;
  logic        identity_prb;
  logic        cov_cycle;
  logic [15:0] loop_latency;
  logic [63:0] fac_diagonal;

  // I of entries 0, 2, 5, 9
  assign fac_diagonal = {fac_matrix[303:288], fac_matrix[175:160], fac_matrix[79:64], fac_matrix[15:0]};

  mi_sequencer #(
    .TONE_THRESHOLD (ToneThreshold)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (clk_rst),
    .rst_n                (rst_n),
    .fifo_count           (fifo_count),
    .head_tag             (fifo_head[105:96]),
    .head_payload         (fifo_head[7:0]),
    .next_tag             (fifo_next[105:96]),
    .next_payload         (fifo_next[7:0]),
    .fifo_pop             (fifo_pop),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_carrier        (close_carrier),
    .close_subband        (close_subband),
    .close_prbs           (close_prbs),
    .close_pattern        (close_pattern),
    .close_second         (close_second),
    .close_full           (close_full),
    .acc_release          (acc_release),
    .cov_valid            (cov_valid),
    .cov_carrier          (cov_carrier),
    .cov_entry            (cov_entry),
    .row_accumulate       (row_accumulate),
    .row_first            (row_first),
    .dot_valid            (dot_valid),
    .clear_set            (clear_set),
    .clear_carrier        (clear_carrier),
    .mode                 (mode),
    .cov_enable           (cov_enable),
    .cov_tone             (cov_tone),
    .cov_antenna_a        (cov_antenna_a),
    .cov_antenna_b        (cov_antenna_b),
    .factor_enable        (factor_enable),
    .factor_negate        (factor_negate),
    .factor_conjugate     (factor_conjugate),
    .factor_immediate_use (factor_immediate_use),
    .factor_immediate     (factor_immediate),
    .whiten_antenna       (whiten_antenna),
    .whiten_first         (whiten_first),
    .est_load             (est_load),
    .est_word             (est_word),
    .read_slot_copies     (read_slot_copies),
    .select_a0            (select_a0),
    .select_b0            (select_b0),
    .select_a1            (select_a1),
    .select_b1            (select_b1),
    .select_a2            (select_a2),
    .select_b2            (select_b2),
    .select_b3            (select_b3),
    .accept               (accept),
    .accept_slot          (accept_slot),
    .narrow_code          (narrow_code),
    .pivot                (pivot),
    .write_valid          (write_valid),
    .write_slot           (write_slot),
    .write_value          (write_value),
    .pivot_write          (pivot_write),
    .pivot_slot           (pivot_slot),
    .pivot_index          (pivot_index),
    .pivot_value          (pivot_value),
    .set_write            (set_write),
    .set_index            (set_index),
    .set_word             (set_word),
    .set_identity         (set_identity),
    .whiten_set           (whiten_set),
    .whiten_entry         (whiten_entry),
    .command_enable       (command_enable),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_slot         (command_slot),
    .command_word         (command_word),
    .command_identity     (command_identity),
    .command_meta         (command_meta),
    .bank_read0           (bank_read0),
    .bank_read1           (bank_read1),
    .fac_valid            (fac_valid),
    .fac_ready            (fac_ready),
    .fac_subband          (fac_subband),
    .fac_diagonal         (fac_diagonal),
    .fac_exponent         (fac_exponent),
    .cfg_gain             (cfg_gain),
    .rsqrt_in_valid       (rsqrt_in_valid),
    .rsqrt_in_value       (rsqrt_in_value),
    .rsqrt_out_valid      (rsqrt_out_valid),
    .rsqrt_out_value      (rsqrt_out_value),
    .bank_valid           (bank_valid),
    .bank_group           (bank_group),
    .bank_mask            (bank_mask),
    .bank_done            (bank_done),
    .read_req             (read_req),
    .read_addr            (read_addr),
    .room                 (room),
    .prb_start            (prb_start),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_shift            (row_shift),
    .row_subband          (row_subband),
    .row_prb              (row_prb),
    .row_epoch            (row_epoch),
    .row_last             (row_last),
    .mem_req              (mem_req),
    .mem_bank             (mem_bank),
    .mem_addr             (mem_addr),
    .mem_done             (mem_done),
    .mem_rdata            (mem_rdata),
    .dbg_req              (dbg_req),
    .dbg_bank             (dbg_bank),
    .dbg_addr             (dbg_addr),
    .dbg_done             (dbg_done),
    .dbg_rdata            (dbg_rdata),
    .dead_pivot           (dead_pivot),
    .zero_subband         (zero_subband),
    .factor_written       (factor_written),
    .prb_whitened         (prb_whitened),
    .identity_prb         (identity_prb),
    .cov_cycle            (cov_cycle),
    .loop_latency         (loop_latency)
  );

  // Whitened output
  mi_whiten_out u_whiten_out (
    .clk         (clk),
    .rst         (clk_rst),
    .rst_n       (rst_n),
    .prb_start   (prb_start),
    .room        (room),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_data    (row_data),
    .row_shift   (row_shift),
    .row_subband (row_subband),
    .row_prb     (row_prb),
    .row_epoch   (row_epoch),
    .row_last    (row_last),
    .wht_valid   (wht_valid),
    .wht_ready   (wht_ready),
    .wht_data    (wht_data),
    .wht_subband (wht_subband),
    .wht_prb     (wht_prb),
    .wht_port    (wht_port),
    .wht_last    (wht_last),
    .wht_epoch   (wht_epoch)
  );

  // Counters, in register map order
  mi_counters u_counters (
    .clk          (clk),
    .rst          (clk_rst),
    .events       ({cov_cycle, tag_error, identity_prb, prb_whitened, factor_written, zero_subband,
                    dead_pivot, occasion_cut, close_short_event, close_full_event, tone_dropped,
                    tone_kept}),
    .loop_latency (loop_latency),
    .counters     (counters)
  );

endmodule
