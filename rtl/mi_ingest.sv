// FFT ingest and tone FIFO. Each RE is registered at the pins, split into
// PRB and subcarrier within the PRB, and checked against its carrier's
// occasion: the kept tones, and a close marker whenever the RE passes the end
// of the lowest open subband, are queued for the sequencer. The FIFO keeps its
// two oldest entries in registers of their own, so that the crossbar takes
// them straight from flops, and the rest in clock-gated ring entries.

module mi_ingest #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          apb_in_reset,

  input  logic          fft_valid,
  input  logic [1:0]    fft_carrier,
  input  logic [3:0]    fft_symbol,
  input  logic [11:0]   fft_subcarrier,
  input  logic [95:0]   fft_data,

  input  logic [3:0]    cfg_arm,
  input  logic [35:0]   cfg_width,
  input  logic [3:0]    cfg_pattern,
  input  logic [15:0]   cfg_symbol,
  input  logic [15:0]   cfg_offset,

  output logic [5:0]    fifo_count,
  output logic [105:0]  fifo_head,
  output logic [105:0]  fifo_next,
  input  logic [1:0]    fifo_pop,

  output logic          tone_kept,
  output logic          tone_dropped,
  output logic          occasion_cut
);

  localparam int RING       = FIFO_DEPTH - 2;
  localparam int RING_WIDTH = $clog2(RING);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SYMBOL = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;

  // ---------------------------------------------------------------------------
  // Port registers

  logic        port_valid;
  logic [1:0]  port_carrier;
  logic [3:0]  port_symbol;
  logic [11:0] port_subcarrier;
  logic [95:0] port_data;

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= fft_valid;
  end

  always_ff @(posedge clk) begin
    port_carrier    <= fft_carrier;
    port_symbol     <= fft_symbol;
    port_subcarrier <= fft_subcarrier;
    port_data       <= fft_data;
  end

  // ---------------------------------------------------------------------------
  // PRB and subcarrier within the PRB
  //
  // PRB = (k / 4) / 3, and (k / 4) * 683 / 2^11 is exact for k below 4096.
  // With x = k / 4 and q = x / 3, x - 3q is (x + q) mod 4, so k mod 12 needs
  // only the low bits of q.

  logic [9:0]  quarter;
  logic [8:0]  prb_of_port;
  logic [1:0]  third_rest;

  assign quarter     = port_subcarrier[11:2];
  assign prb_of_port = 9'((20'(quarter) * 20'd683) >> 11);
  assign third_rest  = quarter[1:0] + prb_of_port[1:0];

  logic        split_valid;
  logic [1:0]  split_carrier;
  logic        split_start_ok;
  logic        split_cfg_pattern;
  logic [3:0]  split_cfg_symbol;
  logic [3:0]  split_cfg_offset;
  logic [8:0]  split_cfg_width;
  logic [3:0]  split_symbol;
  logic        split_first;
  logic [8:0]  split_prb;
  logic [3:0]  split_position;
  logic [95:0] split_data;
  logic        split_gated_clk;

  always_ff @(posedge clk) begin
    if (rst)
      split_valid <= 1'b0;
    else
      split_valid <= port_valid;
  end

  mi_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (split_gated_clk)
  );

  always_ff @(posedge split_gated_clk) begin
    split_carrier  <= port_carrier;
    split_symbol   <= port_symbol;
    split_first    <= (port_subcarrier == 12'd0);
    split_prb      <= prb_of_port;
    split_position <= {third_rest, port_subcarrier[1:0]};
    split_data     <= port_data;
  end

  // The carrier's configuration, as an occasion starting at this RE takes it
  logic [3:0] port_cfg_symbol;
  logic [8:0] port_cfg_width;

  assign port_cfg_symbol = cfg_symbol[4*port_carrier +: 4];
  assign port_cfg_width  = cfg_width[9*port_carrier +: 9];

  always_ff @(posedge split_gated_clk) begin
    split_start_ok    <= cfg_arm[port_carrier] && port_cfg_width != 9'd0
                      && port_symbol == port_cfg_symbol && port_subcarrier == 12'd0;
    split_cfg_pattern <= cfg_pattern[port_carrier];
    split_cfg_symbol  <= port_cfg_symbol;
    split_cfg_offset  <= cfg_offset[4*port_carrier +: 4];
    split_cfg_width   <= port_cfg_width;
  end

  // ---------------------------------------------------------------------------
  // Occasion state of each carrier

  logic [1:0] phase     [4];
  logic       second    [4];
  logic       pattern   [4];
  logic [3:0] symbol    [4];
  logic [3:0] offset    [4];
  logic [8:0] width     [4];
  logic [4:0] band      [4];
  logic [8:0] remaining [4];
  logic [6:0] tones     [4];
  logic [3:0] dirty;

  // Free entries are counted against the FIFO and the entries on their way
  // into it, before this cycle's pops.
  logic [5:0] allocated;
  logic       room_marker;
  logic       room_tone;

  assign room_marker = allocated <= 6'(FIFO_DEPTH - 1);
  assign room_tone   = allocated <= 6'(FIFO_DEPTH - 5);

  // Decision for the RE
  logic [1:0] carrier;

  assign carrier = split_carrier;

  logic       re_valid;
  logic       ignore;
  logic       cut_symbol;
  logic       start;
  logic       start_second;
  logic       active;
  logic       use_second;
  logic       use_pattern;
  logic [3:0] use_symbol;
  logic [3:0] use_offset;
  logic [8:0] use_width;
  logic [4:0] use_band;
  logic [8:0] use_remaining;
  logic [6:0] use_tones;
  logic [4:0] split_band;
  logic       closes;
  logic       last_band;
  logic [4:0] close_prbs;
  logic [6:0] expected;
  logic [4:0] open_band;
  logic       position_match;
  logic       keeps;
  logic       push_marker;
  logic       push_clear;
  logic       marker_lost;
  logic       push_tone;

  assign re_valid   = split_valid && !apb_in_reset;
  assign split_band = split_prb[8:4];

  always_comb begin
    ignore       = 1'b0;
    cut_symbol   = 1'b0;
    start_second = 1'b0;

    // A 2x2 occasion between its symbols passes over the rest of symbol l0
    if (phase[carrier] == WAIT) begin
      if (split_symbol == symbol[carrier])
        ignore = 1'b1;
      else if (split_symbol == symbol[carrier] + 4'd1 && split_first)
        start_second = 1'b1;
      else
        cut_symbol = 1'b1;
    end

    if (phase[carrier] == SYMBOL && split_symbol != symbol[carrier] + 4'(second[carrier]))
      cut_symbol = 1'b1;

    // The RE that cuts an occasion may start the next one. When the carrier's
    // set still holds tones of a cut occasion, the start needs room for a
    // clear marker (n = 0), which has the set released before the new tones.
    start = (phase[carrier] == IDLE || cut_symbol) && split_start_ok
         && (!dirty[carrier] || room_marker);

    active = (phase[carrier] == SYMBOL && !cut_symbol) || start || start_second;

    use_second    = start_second || (!start && second[carrier]);
    use_pattern   = start ? split_cfg_pattern : pattern[carrier];
    use_symbol    = start ? split_cfg_symbol : symbol[carrier];
    use_offset    = start ? split_cfg_offset : offset[carrier];
    use_width     = start ? split_cfg_width : width[carrier];
    use_band      = (start || start_second) ? 5'd0 : band[carrier];
    use_remaining = start ? split_cfg_width : start_second ? width[carrier] : remaining[carrier];
    use_tones     = (start || start_second) ? 7'd0 : tones[carrier];

    // Close of the lowest open subband, then the tone against the next one
    closes     = active && (split_band > use_band || split_prb >= use_width);
    last_band  = use_remaining <= 9'd16;
    close_prbs = last_band ? 5'(use_remaining) : 5'd16;
    expected   = use_pattern ? {1'b0, close_prbs, 1'b0} : {close_prbs, 2'b00};
    open_band  = closes ? use_band + 5'd1 : use_band;

    if (use_pattern)
      position_match = split_position == use_offset
                    || {1'b0, split_position} == {1'b0, use_offset} + 5'd1;
    else
      position_match = split_position >= use_offset && {1'b0, split_position} <= {1'b0, use_offset} + 5'd3;

    keeps = active && split_prb < use_width && position_match
         && (closes ? split_band == use_band + 5'd1 : split_band == use_band);

    push_clear  = re_valid && start && dirty[carrier];
    push_marker = re_valid && closes && room_marker;
    marker_lost = re_valid && closes && !room_marker;
    push_tone   = re_valid && keeps && room_tone && !marker_lost;
  end

  // While the APB domain is in reset, REs are passed over and the occasions
  // are cut one carrier a cycle, so that each cut is counted.
  logic [3:0] open_mask;
  logic [1:0] reset_cut_carrier;
  logic       reset_cut;

  always_comb begin
    for (int c = 0; c < 4; c++)
      open_mask[c] = phase[c] != IDLE;
    reset_cut_carrier = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (open_mask[c])
        reset_cut_carrier = 2'(c);
    reset_cut = apb_in_reset && open_mask != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++)
        phase[c] <= IDLE;
    end else if (reset_cut) begin
      phase[reset_cut_carrier] <= IDLE;
    end else if (re_valid && !ignore) begin
      if (marker_lost || (cut_symbol && !start))
        phase[carrier] <= IDLE;
      else if (active && closes && last_band)
        phase[carrier] <= (use_pattern && !use_second) ? WAIT : IDLE;
      else if (active)
        phase[carrier] <= SYMBOL;
    end
  end

  // Tones in the carrier's set since its last marker
  always_ff @(posedge clk) begin
    if (rst)
      dirty <= '0;
    else if (push_tone)
      dirty[carrier] <= 1'b1;
    else if (push_marker || push_clear)
      dirty[carrier] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (re_valid && active) begin
      second[carrier]    <= use_second;
      pattern[carrier]   <= use_pattern;
      symbol[carrier]    <= use_symbol;
      offset[carrier]    <= use_offset;
      width[carrier]     <= use_width;
      band[carrier]      <= open_band;
      remaining[carrier] <= closes ? use_remaining - 9'd16 : use_remaining;
      if (closes)
        tones[carrier] <= 7'(push_tone);
      else if (push_tone && use_tones != 7'd127)
        tones[carrier] <= use_tones + 7'd1;
      else
        tones[carrier] <= use_tones;
    end
  end

  // Entries of the RE: the marker first, then the tone
  logic [6:0]   carrier_base;
  logic [105:0] marker_entry;
  logic [105:0] clear_entry;
  logic [105:0] tone_entry;

  always_comb begin
    case (carrier)
      2'd0:    carrier_base = 7'd0;
      2'd1:    carrier_base = 7'd18;
      2'd2:    carrier_base = 7'd36;
      default: carrier_base = 7'd54;
    endcase
    marker_entry = {1'b1, carrier, carrier_base + 7'(use_band), 88'd0,
                    use_tones == expected, use_second, use_pattern, close_prbs};
    clear_entry  = {1'b1, carrier, carrier_base, 96'd0};
    tone_entry   = {1'b0, carrier, carrier_base + 7'(split_band), split_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_kept    <= 1'b0;
      tone_dropped <= 1'b0;
      occasion_cut <= 1'b0;
    end else begin
      tone_kept    <= push_tone;
      tone_dropped <= re_valid && keeps && !push_tone;
      occasion_cut <= reset_cut || (re_valid && !ignore && (marker_lost || cut_symbol));
    end
  end

  // ---------------------------------------------------------------------------
  // Entries on their way into the FIFO

  // The sequencer pops at most one entry a cycle. The check waits for the
  // rst_n pin as well, because rst can power up low.
  logic pop;

  assign pop = fifo_pop[0];

  always_ff @(posedge clk)
    if (rst_n && !rst)
      assert (fifo_pop[1] == 1'b0 && 6'(pop) <= fifo_count);

  logic [1:0]   item_count;
  logic [105:0] item_first;
  logic [105:0] item_second;
  logic         item_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_count <= 2'd0;
      allocated  <= 6'd0;
    end else begin
      item_count <= 2'(push_marker || push_clear) + 2'(push_tone);
      allocated  <= allocated + 6'(push_marker || push_clear) + 6'(push_tone) - 6'(pop);
    end
  end

  mi_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (push_marker || push_clear || push_tone),
    .scan_en   (scan_en),
    .gated_clk (item_gated_clk)
  );

  always_ff @(posedge item_gated_clk) begin
    item_first  <= push_clear ? clear_entry : push_marker ? marker_entry : tone_entry;
    item_second <= tone_entry;
  end

  // ---------------------------------------------------------------------------
  // FIFO
  //
  // After p pops and k new entries the FIFO reads as old[p:] followed by the
  // new entries. The head and next registers take positions p and p + 1 of
  // that sequence, and new entries beyond them go to the ring.

  logic [105:0]          ring [RING];
  logic [RING_WIDTH-1:0] ring_read;
  logic [RING_WIDTH-1:0] ring_write;
  logic [RING_WIDTH-1:0] ring_write_second;

  function automatic logic [RING_WIDTH-1:0] ring_step(input logic [RING_WIDTH-1:0] index,
                                                      input logic [1:0] count);
    logic [RING_WIDTH:0] sum;
    sum = {1'b0, index} + (RING_WIDTH+1)'(count);
    if (sum >= (RING_WIDTH+1)'(RING))
      sum = sum - (RING_WIDTH+1)'(RING);
    return sum[RING_WIDTH-1:0];
  endfunction

  assign ring_write_second = ring_step(ring_write, 2'd1);

  logic [5:0]   count_after;
  logic [105:0] head_next;
  logic [105:0] next_next;
  logic         head_load;
  logic         next_load;
  logic         ring_taken;
  logic [1:0]   ring_added;
  logic [105:0] ring_first_item;


  always_comb begin
    count_after = fifo_count - 6'(pop) + 6'(item_count);

    // Head: position p
    if (6'(pop) < fifo_count)
      head_next = pop ? fifo_next : fifo_head;
    else
      head_next = item_first;

    // Next: position p + 1
    if (6'(pop) + 6'd1 < fifo_count)
      next_next = pop ? ring[ring_read] : fifo_next;
    else if (6'(pop) + 6'd1 == fifo_count)
      next_next = item_first;
    else
      next_next = item_second;

    head_load = pop || (fifo_count == 6'd0 && item_count != 2'd0);
    next_load = pop || (fifo_count <= 6'd1 && count_after >= 6'd2);

    // A ring entry moves up on a pop, and new entries beyond p + 1 stay in
    // the ring.
    ring_taken = pop && fifo_count > 6'd2;

    ring_added      = 2'd0;
    ring_first_item = item_second;
    if (item_count != 2'd0 && fifo_count >= 6'(pop) + 6'd2) begin
      ring_added      = item_count;
      ring_first_item = item_first;
    end else if (item_count == 2'd2 && fifo_count + 6'd1 >= 6'(pop) + 6'd2) begin
      ring_added = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 6'd0;
      ring_read  <= '0;
      ring_write <= '0;
    end else begin
      fifo_count <= count_after;
      ring_read  <= ring_step(ring_read, {1'b0, ring_taken});
      ring_write <= ring_step(ring_write, ring_added);
    end
  end

  logic head_gated_clk;
  logic next_gated_clk;

  mi_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_gated_clk)
  );

  mi_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_gated_clk)
  );

  always_ff @(posedge head_gated_clk)
    fifo_head <= head_next;

  always_ff @(posedge next_gated_clk)
    fifo_next <= next_next;

  // Ring entries are written only when they take a new entry, so each has a
  // clock gate of its own.
  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic         write_first;
    logic         write_second;
    logic         entry_gated_clk;
    logic [105:0] entry;

    assign write_first  = ring_added != 2'd0 && ring_write == RING_WIDTH'(e);
    assign write_second = ring_added == 2'd2 && ring_write_second == RING_WIDTH'(e);

    mi_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first || write_second),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk)
      entry <= write_first ? ring_first_item : item_second;

    assign ring[e] = entry;
  end

endmodule
