// FFT ingest and tone FIFO
//
// Each RE from the west port is split into PRB and subcarrier within the
// PRB, then checked against its carrier's occasion state: a carrier that is
// armed starts an occasion at subcarrier 0 of its symbol, keeps the tones
// its pattern names, and closes a subband with a marker when its REs pass
// the subband's end. Tones and markers go into one FIFO, so the sequencer
// sees a close only after every tone of the subband.
module mi_ingest #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst,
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

  localparam int PointerWidth = $clog2(FIFO_DEPTH);

  typedef enum logic [1:0] {
    Idle,
    Active,
    Wait
  } occasion_t;

  // Port registers
  logic        port_valid;
  logic [1:0]  port_carrier;
  logic [3:0]  port_symbol;
  logic [11:0] port_subcarrier;
  logic [95:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_carrier <= fft_carrier;
    port_symbol <= fft_symbol;
    port_subcarrier <= fft_subcarrier;
    port_data <= fft_data;
  end

  // PRB from the subcarrier: 2731 / 2^15 is exact for bins below 4096
  logic        split_valid;
  logic [1:0]  split_carrier;
  logic [3:0]  split_symbol;
  logic [11:0] split_subcarrier;
  logic [95:0] split_data;
  logic [8:0]  split_prb;
  logic [8:0]  prb;

  assign prb = 9'((24'(port_subcarrier) * 24'd2731) >> 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_carrier <= port_carrier;
    split_symbol <= port_symbol;
    split_subcarrier <= port_subcarrier;
    split_data <= port_data;
    split_prb <= prb;
  end

  // Subcarrier within the PRB
  logic        tone_valid;
  logic [1:0]  tone_carrier;
  logic [3:0]  tone_symbol;
  logic [11:0] tone_subcarrier;
  logic [95:0] tone_data;
  logic [3:0]  tone_offset;
  logic [11:0] prb_base;

  assign prb_base = {split_prb, 3'b000} + {1'b0, split_prb, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone_carrier <= split_carrier;
    tone_symbol <= split_symbol;
    tone_subcarrier <= split_subcarrier;
    tone_data <= split_data;
    tone_offset <= 4'(split_subcarrier - prb_base);
  end

  // Occasion state of each carrier
  occasion_t   state [4];
  logic        step [4];
  logic        pattern [4];
  logic [3:0]  first_symbol [4];
  logic [3:0]  offset [4];
  logic [11:0] limit [4];
  logic [8:0]  width [4];
  logic [11:0] end_current [4];
  logic [11:0] end_next [4];
  logic [8:0]  remaining [4];
  logic [6:0]  subband [4];
  logic [6:0]  count [4];

  // Configuration of the RE's carrier, as an occasion start would take it
  logic [1:0]  carrier;
  logic        start_pattern;
  logic [3:0]  start_symbol;
  logic [3:0]  start_offset;
  logic [8:0]  start_width;
  logic [11:0] start_limit;

  assign carrier = tone_carrier;
  assign start_pattern = cfg_pattern[carrier];
  assign start_symbol = cfg_symbol[4*carrier +: 4];
  assign start_offset = cfg_offset[4*carrier +: 4];
  assign start_width = cfg_width[9*carrier +: 9];
  assign start_limit = {start_width, 3'b000} + {1'b0, start_width, 2'b00};

  // Decision for the RE
  logic        starts;
  logic        restarts;
  logic        active;
  logic        use_pattern;
  logic [3:0]  use_offset;
  logic [11:0] use_end_current;
  logic [11:0] use_end_next;
  logic [8:0]  use_remaining;
  logic [6:0]  use_subband;
  logic [6:0]  use_count;
  logic        use_step;
  logic        wrong_symbol;
  logic        closes;
  logic        last_subband;
  logic [11:0] open_end;
  logic        offset_match;
  logic        keeps;
  logic [4:0]  close_prbs;
  logic [6:0]  expected;
  logic [5:0]  free;
  logic        push_marker;
  logic        push_tone;
  logic        marker_lost;
  logic        cut;

  assign starts = tone_valid && !apb_in_reset && state[carrier] == Idle && cfg_arm[carrier]
                  && start_width != 9'd0 && tone_symbol == start_symbol && tone_subcarrier == 12'd0;
  assign restarts = tone_valid && !apb_in_reset && state[carrier] == Wait
                    && tone_symbol == first_symbol[carrier] + 4'd1 && tone_subcarrier == 12'd0;
  assign active = tone_valid && !apb_in_reset && (starts || restarts || state[carrier] == Active);

  assign use_pattern = starts ? start_pattern : pattern[carrier];
  assign use_offset = starts ? start_offset : offset[carrier];
  assign use_step = restarts ? 1'b1 : (starts ? 1'b0 : step[carrier]);

  always_comb begin
    if (starts) begin
      use_end_current = (start_limit < 12'd192) ? start_limit : 12'd192;
      use_end_next = (start_limit < 12'd384) ? start_limit : 12'd384;
      use_remaining = start_width;
      use_subband = 7'(carrier) * 7'd18;
      use_count = 7'd0;
    end else if (restarts) begin
      use_end_current = (limit[carrier] < 12'd192) ? limit[carrier] : 12'd192;
      use_end_next = (limit[carrier] < 12'd384) ? limit[carrier] : 12'd384;
      use_remaining = width[carrier];
      use_subband = 7'(carrier) * 7'd18;
      use_count = 7'd0;
    end else begin
      use_end_current = end_current[carrier];
      use_end_next = end_next[carrier];
      use_remaining = remaining[carrier];
      use_subband = subband[carrier];
      use_count = count[carrier];
    end
  end

  assign wrong_symbol = state[carrier] == Active && !restarts
                        && tone_symbol != first_symbol[carrier] + 4'(step[carrier]);
  assign closes = active && !wrong_symbol && tone_subcarrier >= use_end_current;
  assign last_subband = use_remaining <= 9'd16;
  assign open_end = closes ? use_end_next : use_end_current;

  always_comb begin
    if (use_pattern) begin
      offset_match = tone_offset == use_offset || tone_offset == use_offset + 4'd1;
    end else begin
      offset_match = tone_offset >= use_offset && {1'b0, tone_offset} <= {1'b0, use_offset} + 5'd3;
    end
  end

  assign keeps = active && !wrong_symbol && tone_subcarrier < open_end && offset_match;
  assign close_prbs = last_subband ? 5'(use_remaining) : 5'd16;
  assign expected = use_pattern ? {1'b0, close_prbs, 1'b0} : {close_prbs, 2'b00};
  assign free = 6'(FIFO_DEPTH) - fifo_count;
  assign push_marker = closes && free != 6'd0;
  assign marker_lost = closes && free == 6'd0;
  assign push_tone = keeps && free >= 6'd5 && !marker_lost;

  // A reset of the APB domain cuts every occasion in progress; it counts once.
  logic any_open;

  always_comb begin
    any_open = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (state[index] != Idle) begin
        any_open = 1'b1;
      end
    end
  end

  assign cut = apb_in_reset ? any_open : (tone_valid && (wrong_symbol || marker_lost
               || (state[carrier] == Wait && !restarts && tone_symbol != first_symbol[carrier])));

  // State update
  always_ff @(posedge clk) begin
    if (rst || apb_in_reset) begin
      for (int index = 0; index < 4; index++) begin
        state[index] <= Idle;
      end
    end else if (tone_valid) begin
      if (cut) begin
        state[carrier] <= Idle;
      end else if (closes && last_subband && use_pattern && !use_step) begin
        state[carrier] <= Wait;
      end else if (closes && last_subband) begin
        state[carrier] <= Idle;
      end else if (starts || restarts) begin
        state[carrier] <= Active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && !wrong_symbol) begin
      step[carrier] <= use_step;
      pattern[carrier] <= use_pattern;
      offset[carrier] <= use_offset;
      if (starts) begin
        first_symbol[carrier] <= start_symbol;
        limit[carrier] <= start_limit;
        width[carrier] <= start_width;
      end
      if (closes) begin
        end_current[carrier] <= use_end_next;
        end_next[carrier] <= (use_end_next + 12'd192 < limit[carrier]) ? use_end_next + 12'd192 : limit[carrier];
        remaining[carrier] <= use_remaining - 9'd16;
        subband[carrier] <= use_subband + 7'd1;
        count[carrier] <= push_tone ? 7'd1 : 7'd0;
      end else begin
        end_current[carrier] <= use_end_current;
        end_next[carrier] <= use_end_next;
        remaining[carrier] <= use_remaining;
        subband[carrier] <= use_subband;
        count[carrier] <= use_count + (push_tone ? 7'd1 : 7'd0);
      end
    end
  end

  // Entries: marker first, then the tone of the same RE
  logic [105:0] marker_entry;
  logic [105:0] tone_entry;
  logic [7:0]   marker_fields;

  assign marker_fields = {use_count == expected, use_step, use_pattern, close_prbs};
  assign marker_entry = {1'b1, carrier, use_subband, 88'd0, marker_fields};
  assign tone_entry = {1'b0, carrier, closes ? use_subband + 7'd1 : use_subband, tone_data};

  // Tone FIFO
  logic [105:0] entries [FIFO_DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] tone_slot;
  logic [1:0] pushes;

  function automatic logic [PointerWidth-1:0] advance(input logic [PointerWidth-1:0] pointer,
                                                      input logic [1:0] step_size);
    logic [PointerWidth:0] sum;
    sum = {1'b0, pointer} + (PointerWidth+1)'(step_size);
    if (sum >= (PointerWidth+1)'(FIFO_DEPTH)) begin
      sum = sum - (PointerWidth+1)'(FIFO_DEPTH);
    end
    return sum[PointerWidth-1:0];
  endfunction

  assign pushes = {1'b0, push_marker} + {1'b0, push_tone};
  assign tone_slot = push_marker ? advance(write_pointer, 2'd1) : write_pointer;

  always_ff @(posedge clk) begin
    if (push_marker) begin
      entries[write_pointer] <= marker_entry;
    end
    if (push_tone) begin
      entries[tone_slot] <= tone_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= 6'd0;
    end else begin
      write_pointer <= advance(write_pointer, pushes);
      read_pointer <= advance(read_pointer, fifo_pop);
      fifo_count <= fifo_count + 6'(pushes) - 6'(fifo_pop);
    end
  end

  assign fifo_head = entries[read_pointer];
  assign fifo_next = entries[advance(read_pointer, 2'd1)];

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_kept <= 1'b0;
      tone_dropped <= 1'b0;
      occasion_cut <= 1'b0;
    end else begin
      tone_kept <= push_tone;
      tone_dropped <= keeps && !push_tone;
      occasion_cut <= cut;
    end
  end

endmodule
