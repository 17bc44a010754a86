// FFT ingest and tone FIFO. Each RE is registered at the pins, split into its
// subband and subcarrier within the PRB, and checked against its carrier's
// occasion, and its kept tone and any close marker are queued for the
// sequencer. Every carrier decides on the RE from its own state and the RE's
// carrier picks one result late, so no state mux sits in front of the
// decision. The FIFO keeps its two oldest entries in registers of their own
// for the crossbar, and the rest in clock-gated ring entries.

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

  localparam int RING = FIFO_DEPTH - 2;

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
  logic [1:0]  third_rest;

  // Only the subband (PRB / 16) and PRB mod 4 go on
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]  prb_of_port;
  // verilator lint_on UNUSEDSIGNAL

  assign quarter     = port_subcarrier[11:2];
  assign prb_of_port = 9'((20'(quarter) * 20'd683) >> 11);
  assign third_rest  = quarter[1:0] + prb_of_port[1:0];

  logic        split_valid;
  logic [1:0]  split_carrier;
  logic [3:0]  split_select;
  logic        split_start_ok;
  logic        split_cfg_pattern;
  logic [3:0]  split_cfg_symbol;
  logic [3:0]  split_cfg_offset;
  logic [8:0]  split_cfg_width;
  logic [3:0]  split_symbol;
  logic [3:0]  split_symbol_before;
  logic        split_first;
  logic [4:0]  split_band;
  logic [3:0]  split_position;
  logic [95:0] split_data;
  logic [3:0]  split_beyond;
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
    split_carrier       <= port_carrier;
    split_select        <= 4'b0001 << port_carrier;
    split_symbol        <= port_symbol;
    split_symbol_before <= port_symbol - 4'd1;
    split_first         <= (port_subcarrier == 12'd0);
    split_band          <= prb_of_port[8:4];
    split_position      <= {third_rest, port_subcarrier[1:0]};
    split_data          <= port_data;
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
  // into it, before this cycle's pops. The room flags are registered beside
  // the count, from the count that each number of new entries would give.
  logic [5:0] allocated;
  logic       room_marker;
  logic       room_tone;

  logic re_valid;

  assign re_valid = split_valid && !apb_in_reset;

  function automatic logic position_in(input logic       pair,
                                       input logic [3:0] first,
                                       input logic [3:0] position);
    if (pair)
      return position == first || {1'b0, position} == {1'b0, first} + 5'd1;
    else
      return position >= first && {1'b0, position} <= {1'b0, first} + 5'd3;
  endfunction

  function automatic logic [4:0] close_size(input logic [8:0] left);
    return left <= 9'd16 ? 5'(left) : 5'd16;
  endfunction

  function automatic logic [6:0] carrier_base(input logic [1:0] carrier);
    return 7'd18 * 7'(carrier);
  endfunction

  function automatic logic [6:0] tones_expected(input logic pair, input logic [4:0] prbs);
    return pair ? {1'b0, prbs, 1'b0} : {prbs, 2'b00};
  endfunction

  // An occasion starts only at subcarrier 0 with a width above 0, and a 2x2
  // occasion takes its second symbol at subcarrier 0 too, so neither of those
  // REs closes a subband. Each keeps its tone when k0 is 0.
  logic keeps_on_start;

  assign keeps_on_start = position_in(split_cfg_pattern, split_cfg_offset, 4'd0);

  // Decision of each carrier
  logic [3:0] ignore;
  logic [3:0] cut_symbol;
  logic [3:0] start;
  logic [3:0] start_second;
  logic [3:0] carry_on;
  logic [3:0] active;
  logic [3:0] closes;
  logic [3:0] keeps;
  logic [3:0] push_clear_of;
  logic [3:0] push_marker_of;
  logic [3:0] marker_lost_of;
  logic [3:0] push_tone_of;
  logic [1:0] phase_after     [4];
  logic [4:0] band_after      [4];
  logic [8:0] remaining_after [4];
  logic [6:0] tones_after     [4];
  logic [7:0] marker_low_of   [4];
  logic [6:0] marker_band_of  [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic       same_symbol;
      logic       next_symbol;
      logic       in_position;
      logic [4:0] band_next;
      logic [6:0] tones_next;
      logic [4:0] prbs;
      logic       full;

      // Symbol of the RE against the occasion
      same_symbol = split_symbol == symbol[c];
      next_symbol = split_symbol_before == symbol[c];

      ignore[c]       = phase[c] == WAIT && same_symbol;
      start_second[c] = phase[c] == WAIT && !same_symbol && next_symbol && split_first;
      cut_symbol[c]   = (phase[c] == WAIT && !same_symbol && !(next_symbol && split_first))
                     || (phase[c] == SYMBOL && !(second[c] ? next_symbol : same_symbol));

      // The RE that cuts an occasion may start the next one. When the
      // carrier's set still holds tones of a cut occasion, the start needs
      // room for a clear marker (n = 0), which has the set released before
      // the new tones.
      start[c]    = (phase[c] == IDLE || cut_symbol[c]) && split_start_ok
                 && (!dirty[c] || room_marker);
      carry_on[c] = phase[c] == SYMBOL && !cut_symbol[c];
      active[c]   = carry_on[c] || start[c] || start_second[c];

      // Close of the lowest open subband, then the tone against the next one
      band_next   = band[c] + 5'd1;
      in_position = position_in(pattern[c], offset[c], split_position);

      closes[c] = carry_on[c] && (split_band > band[c] || split_beyond[c]);
      keeps[c]  = (start[c] && keeps_on_start) || (start_second[c] && in_position)
               || (carry_on[c] && !split_beyond[c] && in_position
                   && (split_band == band[c] || {1'b0, split_band} == {1'b0, band[c]} + 6'd1));

      push_clear_of[c]  = start[c] && dirty[c];
      push_marker_of[c] = closes[c] && room_marker;
      marker_lost_of[c] = closes[c] && !room_marker;
      push_tone_of[c]   = keeps[c] && room_tone && !marker_lost_of[c];

      // Occasion after the RE
      if (marker_lost_of[c] || (cut_symbol[c] && !start[c]))
        phase_after[c] = IDLE;
      else if (closes[c] && remaining[c] <= 9'd16)
        phase_after[c] = (pattern[c] && !second[c]) ? WAIT : IDLE;
      else if (active[c])
        phase_after[c] = SYMBOL;
      else
        phase_after[c] = phase[c];

      if (start[c] || start_second[c])
        band_after[c] = 5'd0;
      else
        band_after[c] = closes[c] ? band_next : band[c];

      if (start[c])
        remaining_after[c] = split_cfg_width;
      else if (start_second[c])
        remaining_after[c] = width[c];
      else
        remaining_after[c] = closes[c] ? remaining[c] - 9'd16 : remaining[c];

      // A new occasion and every close restart the count at this RE's tone
      tones_next = tones[c] == 7'd127 ? tones[c] : tones[c] + 7'd1;
      if (start[c] || start_second[c] || closes[c])
        tones_after[c] = 7'(push_tone_of[c]);
      else
        tones_after[c] = push_tone_of[c] ? tones_next : tones[c];

      // Marker of the close, or the clear marker of a start
      prbs = close_size(remaining[c]);
      full = tones_expected(pattern[c], prbs) == tones[c];

      if (start[c]) begin
        marker_low_of[c]  = 8'd0;
        marker_band_of[c] = carrier_base(2'(c));
      end else begin
        marker_low_of[c]  = {full, second[c], pattern[c], prbs};
        marker_band_of[c] = carrier_base(2'(c)) + 7'(band[c]);
      end
    end
  end

  // Result for the RE's own carrier
  logic [3:0] take;
  logic       push_clear;
  logic       push_marker;
  logic       push_first;
  logic       push_tone;
  logic       tone_lost;
  logic       cut;

  always_comb begin
    take        = re_valid ? split_select : 4'd0;
    push_clear  = (take & push_clear_of) != 4'd0;
    push_marker = (take & push_marker_of) != 4'd0;
    push_first  = push_clear || push_marker;
    push_tone   = (take & push_tone_of) != 4'd0;
    tone_lost   = (take & keeps & ~push_tone_of) != 4'd0;
    cut         = (take & ~ignore & (marker_lost_of | cut_symbol)) != 4'd0;
  end

  // Width check of the RE behind, one stage early. The RE is beyond the width
  // when its subcarrier reaches 12 bins a PRB times the width. A start in this
  // cycle gives its carrier the width of the starting RE.
  logic [3:0] port_beyond;
  logic       port_beyond_start;

  always_comb begin
    for (int c = 0; c < 4; c++)
      port_beyond[c] = {1'b0, port_subcarrier} >= 13'(width[c]) * 13'd12;
    port_beyond_start = {1'b0, port_subcarrier} >= 13'(split_cfg_width) * 13'd12;
  end

  always_ff @(posedge split_gated_clk)
    for (int c = 0; c < 4; c++)
      split_beyond[c] <= (take[c] && start[c]) ? port_beyond_start : port_beyond[c];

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
    end else begin
      for (int c = 0; c < 4; c++)
        if (take[c] && !ignore[c])
          phase[c] <= phase_after[c];
    end
  end

  // Tones in the carrier's set since its last marker
  always_ff @(posedge clk) begin
    if (rst) begin
      dirty <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        if (take[c] && push_tone_of[c])
          dirty[c] <= 1'b1;
        else if (take[c] && (push_marker_of[c] || push_clear_of[c]))
          dirty[c] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (take[c] && start[c]) begin
        second[c]  <= 1'b0;
        pattern[c] <= split_cfg_pattern;
        symbol[c]  <= split_cfg_symbol;
        offset[c]  <= split_cfg_offset;
        width[c]   <= split_cfg_width;
      end else if (take[c] && start_second[c]) begin
        second[c] <= 1'b1;
      end
      if (take[c] && active[c]) begin
        band[c]      <= band_after[c];
        remaining[c] <= remaining_after[c];
        tones[c]     <= tones_after[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_kept    <= 1'b0;
      tone_dropped <= 1'b0;
      occasion_cut <= 1'b0;
    end else begin
      tone_kept    <= push_tone;
      tone_dropped <= tone_lost;
      occasion_cut <= reset_cut || cut;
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

  // Count and room for each number of new entries
  logic [5:0] allocated_for [3];
  logic       room_marker_for [3];
  logic       room_tone_for [3];
  logic [1:0] added;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      allocated_for[k]   = allocated + 6'(k) - 6'(pop);
      room_marker_for[k] = allocated_for[k] <= 6'(FIFO_DEPTH - 1);
      room_tone_for[k]   = allocated_for[k] <= 6'(FIFO_DEPTH - 5);
    end
    added = 2'(push_first) + 2'(push_tone);
  end

  logic [1:0] item_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_count  <= 2'd0;
      allocated   <= 6'd0;
      room_marker <= 1'b1;
      room_tone   <= 1'b1;
    end else begin
      item_count  <= added;
      allocated   <= allocated_for[added];
      room_marker <= room_marker_for[added];
      room_tone   <= room_tone_for[added];
    end
  end

  // The entries are kept as fields and put together after the register, so
  // that the late push decisions only pick the first entry's kind.
  logic         item_marker_first;
  logic [1:0]   item_carrier;
  logic [6:0]   item_marker_band;
  logic [7:0]   item_marker_low;
  logic [6:0]   item_tone_band;
  logic [95:0]  item_data;
  logic         marker_gated_clk;
  logic         tone_gated_clk;

  always_ff @(posedge clk) begin
    item_marker_first <= push_first;
    item_carrier      <= split_carrier;
  end

  mi_clock_gate u_marker_gate (
    .clk       (clk),
    .enable    (push_first),
    .scan_en   (scan_en),
    .gated_clk (marker_gated_clk)
  );

  always_ff @(posedge marker_gated_clk) begin
    item_marker_band <= marker_band_of[split_carrier];
    item_marker_low  <= marker_low_of[split_carrier];
  end

  mi_clock_gate u_tone_gate (
    .clk       (clk),
    .enable    (push_tone),
    .scan_en   (scan_en),
    .gated_clk (tone_gated_clk)
  );

  always_ff @(posedge tone_gated_clk) begin
    item_tone_band <= carrier_base(split_carrier) + 7'(split_band);
    item_data      <= split_data;
  end

  logic [105:0] item_marker;
  logic [105:0] item_first;
  logic [105:0] item_second;

  assign item_marker = {1'b1, item_carrier, item_marker_band, 88'd0, item_marker_low};
  assign item_second = {1'b0, item_carrier, item_tone_band, item_data};
  assign item_first  = item_marker_first ? item_marker : item_second;

  // ---------------------------------------------------------------------------
  // FIFO
  //
  // After p pops and k new entries the FIFO reads as old[p:] followed by the
  // new entries, and the head and next registers take positions p and p + 1
  // of that sequence. Queue position i from 2 on lives in ring slot
  // read_slot + i - 2. A new entry is written to the slot of its position
  // before the pop, so the write pointer moves by the new entries alone and
  // no ring select or enable waits for the pop. The slots of positions 0 and
  // 1 are never read, and the FIFO and the entry registers together hold at
  // most FIFO_DEPTH entries, so FIFO_DEPTH - 2 slots never wrap onto a live
  // one.

  logic [RING-1:0] read_slot;
  logic [RING-1:0] write_slot;
  logic [RING-1:0] write_slot_second;
  logic [RING-1:0] write_slot_third;

  assign write_slot_second = {write_slot[RING-2:0], write_slot[RING-1]};
  assign write_slot_third  = {write_slot[RING-3:0], write_slot[RING-1:RING-2]};

  // One-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot  <= RING'(1) << 2;
      write_slot <= RING'(1);
    end else begin
      if (pop)
        read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
      if (item_count == 2'd1)
        write_slot <= write_slot_second;
      else if (item_count == 2'd2)
        write_slot <= write_slot_third;
    end
  end

  // Head, next and ring steer on flags of their own rather than on
  // fifo_count. Synthesis otherwise shares the count decode with the
  // sequencer, whose paths then carry the 106-bit selects.
  logic [5:0] count_in;
  logic       holds_one;
  logic       holds_two;
  logic       holds_three;

  assign count_in = fifo_count + 6'(item_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count  <= 6'd0;
      holds_one   <= 1'b0;
      holds_two   <= 1'b0;
      holds_three <= 1'b0;
    end else begin
      fifo_count  <= count_in - 6'(pop);
      holds_one   <= pop ? count_in >= 6'd2 : count_in >= 6'd1;
      holds_two   <= pop ? count_in >= 6'd3 : count_in >= 6'd2;
      holds_three <= pop ? count_in >= 6'd4 : count_in >= 6'd3;
    end
  end

  // Ring read, position 2
  logic [105:0] ring [RING];
  logic [105:0] ring_out;

  always_comb begin
    ring_out = '0;
    for (int e = 0; e < RING; e++)
      ring_out = ring_out | ({106{read_slot[e]}} & ring[e]);
  end

  // Head and next
  logic         head_load;
  logic         next_load;
  logic         next_takes_first;
  logic [105:0] head_next;
  logic [105:0] next_next;

  always_comb begin
    head_load = pop || (!holds_one && item_count != 2'd0);
    next_load = pop || (!holds_two && count_in >= 6'd2);

    head_next = holds_two ? fifo_next : item_first;

    // With one entry and a pop, next takes the second new entry, as the
    // sequence above gives, even when there is none.
    next_takes_first = (holds_two && !holds_three) || (holds_one && !holds_two && !pop);
    if (holds_three)
      next_next = ring_out;
    else if (next_takes_first)
      next_next = item_first;
    else
      next_next = item_second;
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

  // Ring entries
  //
  // A new entry is written to its slot unless it goes to head or next
  // whatever the pop. When a pop moves it into next instead, the write is
  // wasted on a slot that the read pointer then passes.
  logic first_to_ring;
  logic second_to_ring;

  assign first_to_ring  = item_count != 2'd0 && holds_two;
  assign second_to_ring = item_count == 2'd2 && holds_one;

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic         write_first;
    logic         write_second;
    logic         take_marker;
    logic         entry_gated_clk;
    logic [105:0] entry;

    assign write_first  = write_slot[e] && first_to_ring;
    assign write_second = write_slot_second[e] && second_to_ring;
    assign take_marker  = write_slot[e] && item_marker_first;

    mi_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first || write_second),
      .scan_en   (scan_en),
      .gated_clk (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk)
      entry <= take_marker ? item_marker : item_second;

    assign ring[e] = entry;
  end

endmodule
