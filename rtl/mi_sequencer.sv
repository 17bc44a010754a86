// Sequencer. Every cycle it gives the four lanes to the two oldest tones
// (covariance), to a factor program step or to a whitening PRB, which holds
// them for ten cycles once committed. Tones go first once the FIFO holds
// TONE_THRESHOLD entries, then an urgent factor step, then whitening, then
// any tone and any factor step. Lane selects are registered here for the
// crossbar, and the tags of each operation follow its data down the lanes.

module mi_sequencer #(
  parameter int TONE_THRESHOLD = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  // tone FIFO
  input  logic [5:0]   fifo_count,
  input  logic [9:0]   head_tag,
  input  logic [7:0]   head_payload,
  input  logic [9:0]   next_tag,
  input  logic [7:0]   next_payload,
  output logic [1:0]   fifo_pop,

  // closes
  output logic         close_valid,
  input  logic         close_ready,
  output logic [1:0]   close_carrier,
  output logic [6:0]   close_subband,
  output logic [4:0]   close_prbs,
  output logic         close_pattern,
  output logic         close_second,
  output logic         close_full,
  input  logic         acc_release,

  // accumulator tags: covariance and dot product in the R stage, rows in
  // their A stage
  output logic [3:0]   cov_valid,
  output logic [7:0]   cov_carrier,
  output logic [15:0]  cov_entry,
  output logic         row_accumulate,
  output logic         row_first,
  output logic         dot_valid,
  output logic         clear_set,
  output logic [1:0]   clear_carrier,

  // crossbar selects, X stage
  output logic [1:0]   mode,
  output logic [3:0]   cov_enable,
  output logic [3:0]   cov_tone,
  output logic [7:0]   cov_antenna_a,
  output logic [7:0]   cov_antenna_b,
  output logic [3:0]   factor_enable,
  output logic [3:0]   factor_negate,
  output logic [3:0]   factor_conjugate,
  output logic         factor_immediate_use,
  output logic [15:0]  factor_immediate,
  output logic [1:0]   whiten_antenna,
  output logic         whiten_first,
  output logic         est_load,
  output logic [1:0]   est_word,

  // mi_factor_regs
  output logic [55:0]  read_slot_copies,
  output logic [3:0]   select_a0,
  output logic [1:0]   select_b0,
  output logic [1:0]   select_a1,
  output logic [1:0]   select_b1,
  output logic         select_a2,
  output logic [1:0]   select_b2,
  output logic [1:0]   select_b3,
  output logic         accept,
  output logic [1:0]   accept_slot,
  output logic [2:0]   narrow_code,
  input  logic [15:0]  pivot,
  output logic         write_valid,
  output logic [1:0]   write_slot,
  output logic [3:0]   write_value,
  output logic         pivot_write,
  output logic [1:0]   pivot_slot,
  output logic [1:0]   pivot_index,
  output logic [15:0]  pivot_value,
  output logic         set_write,
  output logic         set_index,
  output logic [1:0]   set_word,
  output logic         set_identity,
  output logic         whiten_set,
  output logic [3:0]   whiten_entry,
  output logic [1:0]   command_enable,
  output logic         command_write,
  output logic [7:0]   command_address,
  output logic [1:0]   command_slot,
  output logic [1:0]   command_word,
  output logic         command_identity,
  output logic [12:0]  command_meta,
  input  logic [63:0]  bank_read0,
  input  logic [63:0]  bank_read1,

  // shrunk matrices
  input  logic         fac_valid,
  output logic         fac_ready,
  input  logic [6:0]   fac_subband,
  input  logic [63:0]  fac_diagonal,
  input  logic [5:0]   fac_exponent,
  input  logic [3:0]   cfg_gain,

  // reciprocal square root
  output logic         rsqrt_in_valid,
  output logic [15:0]  rsqrt_in_value,
  input  logic         rsqrt_out_valid,
  input  logic [15:0]  rsqrt_out_value,

  // estimate buffer
  input  logic         bank_valid,
  input  logic [4:0]   bank_group,
  input  logic [63:0]  bank_mask,
  output logic         bank_done,
  output logic         read_req,
  output logic [7:0]   read_addr,

  // output formatter
  input  logic         room,
  output logic         prb_start,
  output logic         row_valid,
  output logic [1:0]   row_index,
  output logic [5:0]   row_shift,
  output logic [6:0]   row_subband,
  output logic [3:0]   row_prb,
  output logic         row_epoch,
  output logic         row_last,

  // memory debug reads
  input  logic         mem_req,
  input  logic [1:0]   mem_bank,
  input  logic [7:0]   mem_addr,
  output logic         mem_done,
  output logic [63:0]  mem_rdata,
  output logic         dbg_req,
  output logic         dbg_bank,
  output logic [7:0]   dbg_addr,
  input  logic         dbg_done,
  input  logic [63:0]  dbg_rdata,

  // events
  output logic         dead_pivot,
  output logic         zero_subband,
  output logic         factor_written,
  output logic         prb_whitened,
  output logic         identity_prb,
  output logic         cov_cycle,
  output logic [15:0]  loop_latency
);

  localparam logic [1:0] ModeIdle = 2'd0;
  localparam logic [1:0] ModeCovariance = 2'd1;
  localparam logic [1:0] ModeFactor = 2'd2;
  localparam logic [1:0] ModeWhiten = 2'd3;
  localparam logic [2:0] Drain = 3'd4;
  localparam logic [7:0] LoopBound = 8'd10;

  // Covariance phases of the head tone: not started, started on lane 0 with
  // 4 or 8 products issued, started on lane 2 with 2 or 6 issued
  localparam logic [2:0] PhaseNew = 3'd0;
  localparam logic [2:0] PhaseZeroFour = 3'd1;
  localparam logic [2:0] PhaseZeroEight = 3'd2;
  localparam logic [2:0] PhaseTwoTwo = 3'd3;
  localparam logic [2:0] PhaseTwoSix = 3'd4;

  // Antennas (i, j) of entry e, lower triangle in row order
  function automatic logic [1:0] entry_row(input logic [3:0] e);
    case (e)
      4'd0:             return 2'd0;
      4'd1, 4'd2:       return 2'd1;
      4'd3, 4'd4, 4'd5: return 2'd2;
      default:          return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] entry_column(input logic [3:0] e);
    case (e)
      4'd0, 4'd1, 4'd3, 4'd6: return 2'd0;
      4'd2, 4'd4, 4'd7:       return 2'd1;
      4'd5, 4'd8:             return 2'd2;
      default:                return 2'd3;
    endcase
  endfunction

  // Effective FIFO view: a pop registered last cycle is applied at the end
  // of this one, so decisions look past it.
  logic        pop_pending;
  logic [5:0]  live_count;
  logic [9:0]  head;
  logic [7:0]  payload;
  logic        head_present;
  logic        head_marker;
  logic [1:0]  head_carrier;
  logic        next_present;
  logic        next_is_tone;

  logic [2:0]  phase;
  logic [3:0]  frozen;

  assign live_count = fifo_count - 6'(pop_pending);
  assign head = pop_pending ? next_tag : head_tag;
  assign payload = pop_pending ? next_payload : head_payload;
  assign head_present = live_count != '0;
  assign head_marker = head[9];
  assign head_carrier = head[8:7];
  assign next_present = !pop_pending && fifo_count > 6'd1;
  assign next_is_tone = next_present && !next_tag[9] && !frozen[next_tag[8:7]];

  // A marker is also taken from the second entry when the head is not a
  // tone of its carrier, so that its close is queued while the head waits.
  // Such a marker is flagged and later popped without effect. The flags
  // follow the physical FIFO positions, which move on each applied pop.
  logic head_flag;
  logic next_flag;
  logic head_done;
  logic cov_possible;
  logic head_marker_ready;
  logic next_marker_ready;
  logic marker_ready;
  logic marker_skip;
  logic [1:0] marker_carrier;
  logic [8:0] marker_tag;
  logic [7:0] marker_payload;
  logic tone_urgent;

  assign head_done = pop_pending ? next_flag : head_flag;
  assign cov_possible = phase != PhaseNew || (head_present && !head_marker && !frozen[head_carrier]);
  assign head_marker_ready = phase == PhaseNew && head_present && head_marker && !head_done && !frozen[head_carrier];
  assign marker_skip = phase == PhaseNew && head_present && head_marker && head_done;
  assign next_marker_ready = !head_marker_ready && next_present && next_tag[9] && !next_flag
                             && !frozen[next_tag[8:7]] && !(!head_marker && head_carrier == next_tag[8:7]);
  assign marker_ready = head_marker_ready || next_marker_ready;
  assign marker_tag = head_marker_ready ? head[8:0] : next_tag[8:0];
  assign marker_payload = head_marker_ready ? payload : next_payload;
  assign marker_carrier = marker_tag[8:7];
  assign tone_urgent = live_count >= 6'(TONE_THRESHOLD);

  // Lane arbitration
  logic whiten_force;
  logic step_ready;
  logic factor_urgent;
  logic grant_cov;
  logic grant_factor;
  logic allow_commit;

  assign grant_cov = !whiten_force && cov_possible && (tone_urgent || !(factor_urgent && step_ready));
  assign grant_factor = !whiten_force && !grant_cov && step_ready;
  assign cov_cycle = grant_cov;

  // An urgent factor step holds back PRB commits while it is ready, so it
  // takes the free lane decisions between PRB windows.
  logic urgent_step;

  assign urgent_step = factor_urgent && step_ready;
  assign allow_commit = !tone_urgent && !urgent_step;

  // Covariance issue
  logic [3:0] lane_valid;
  logic [3:0] lane_tone;
  logic [3:0] lane_entry [4];
  logic       pop;
  logic [2:0] phase_next;

  always_comb begin
    lane_valid = 4'b1111;
    lane_tone = 4'b0000;
    pop = 1'b0;
    phase_next = phase;
    for (int lane = 0; lane < 4; lane++)
      lane_entry[lane] = 4'(lane);
    case (phase)
      PhaseZeroFour: begin
        for (int lane = 0; lane < 4; lane++)
          lane_entry[lane] = 4'(lane + 4);
        phase_next = PhaseZeroEight;
      end
      PhaseZeroEight: begin
        lane_entry[0] = 4'd8;
        lane_entry[1] = 4'd9;
        lane_entry[2] = 4'd0;
        lane_entry[3] = 4'd1;
        lane_tone = 4'b1100;
        lane_valid = next_is_tone ? 4'b1111 : 4'b0011;
        pop = 1'b1;
        phase_next = next_is_tone ? PhaseTwoTwo : PhaseNew;
      end
      PhaseTwoTwo: begin
        for (int lane = 0; lane < 4; lane++)
          lane_entry[lane] = 4'(lane + 2);
        phase_next = PhaseTwoSix;
      end
      PhaseTwoSix: begin
        for (int lane = 0; lane < 4; lane++)
          lane_entry[lane] = 4'(lane + 6);
        pop = 1'b1;
        phase_next = PhaseNew;
      end
      default:
        phase_next = PhaseZeroFour;
    endcase
  end

  // Markers, frozen sets and closes. Carriers wait for mi_average in the
  // order they froze. A close is offered only after the pipeline has
  // drained the carrier's last products into its set.
  logic [1:0] queue [4];
  logic [2:0] queue_count;
  logic [2:0] offered;
  logic [2:0] drain [4];
  logic [6:0] info_subband [4];
  logic [7:0] info_payload [4];
  logic       take;
  logic [1:0] offer;

  assign offer = queue[2'(offered)];
  assign close_valid = offered < queue_count && drain[offer] == '0;
  assign take = close_valid && close_ready;
  assign close_carrier = offer;
  assign close_subband = info_subband[offer];
  assign close_prbs = info_payload[offer][4:0];
  assign close_pattern = info_payload[offer][5];
  assign close_second = info_payload[offer][6];
  assign close_full = info_payload[offer][7];
  assign clear_set = acc_release;
  assign clear_carrier = queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PhaseNew;
      pop_pending <= 1'b0;
      head_flag <= 1'b0;
      next_flag <= 1'b0;
      frozen <= '0;
      queue_count <= '0;
      offered <= '0;
      for (int c = 0; c < 4; c++)
        drain[c] <= '0;
    end else begin
      pop_pending <= (grant_cov && pop) || head_marker_ready || marker_skip;
      if (pop_pending) begin
        head_flag <= next_flag;
        next_flag <= 1'b0;
      end
      if (next_marker_ready)
        next_flag <= 1'b1;
      if (grant_cov)
        phase <= phase_next;

      for (int c = 0; c < 4; c++)
        if (drain[c] != '0)
          drain[c] <= drain[c] - 3'd1;

      if (marker_ready) begin
        frozen[marker_carrier] <= 1'b1;
        drain[marker_carrier] <= Drain;
      end
      if (acc_release)
        frozen[queue[0]] <= 1'b0;

      queue_count <= queue_count + 3'(marker_ready) - 3'(acc_release);
      offered <= offered + 3'(take) - 3'(acc_release);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_release)
      for (int n = 0; n < 3; n++)
        queue[n] <= queue[n+1];
    if (marker_ready) begin
      queue[2'(queue_count - 3'(acc_release))] <= marker_carrier;
      info_subband[marker_carrier] <= marker_tag[6:0];
      info_payload[marker_carrier] <= marker_payload;
    end
  end

  assign fifo_pop = {1'b0, pop_pending};

  // Issue registers (X stage)
  logic [3:0]  whiten_entry_now;
  logic        whiten_set_now;
  logic [18:0] whiten_meta_now;
  logic [31:0] whiten_tokens_now;
  logic        grant_whiten;

  assign grant_whiten = whiten_force;

  always_ff @(posedge clk) begin
    if (rst)
      mode <= ModeIdle;
    else if (grant_whiten)
      mode <= ModeWhiten;
    else if (grant_cov)
      mode <= ModeCovariance;
    else if (grant_factor)
      mode <= ModeFactor;
    else
      mode <= ModeIdle;
  end

  logic [18:0] meta_x;
  logic [31:0] tokens_x;

  always_ff @(posedge clk) begin
    if (grant_cov) begin
      cov_enable <= lane_valid;
      cov_tone <= lane_tone;
      for (int lane = 0; lane < 4; lane++) begin
        cov_antenna_a[2*lane +: 2] <= entry_row(lane_entry[lane]);
        cov_antenna_b[2*lane +: 2] <= entry_column(lane_entry[lane]);
      end
    end
    if (grant_whiten) begin
      whiten_entry <= whiten_entry_now;
      whiten_set <= whiten_set_now;
      whiten_antenna <= entry_column(whiten_entry_now);
      meta_x <= whiten_meta_now;
      tokens_x <= whiten_tokens_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      whiten_first <= 1'b0;
    else
      whiten_first <= grant_whiten && whiten_entry_now == 4'd0;
  end

  // Covariance tags: X, M1, M2, R
  logic [3:0]  cov_valid_pipe [0:3];
  logic [2:0][7:0]  cov_carrier_pipe;
  logic [2:0][15:0] cov_entry_pipe;
  logic [7:0]  lane_carrier;
  logic [15:0] lane_entries;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_carrier[2*lane +: 2] = lane_tone[lane] ? next_tag[8:7] : head_carrier;
      lane_entries[4*lane +: 4] = lane_entry[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 4; n++)
        cov_valid_pipe[n] <= '0;
    end else begin
      cov_valid_pipe[0] <= grant_cov ? lane_valid : 4'b0000;
      for (int n = 1; n < 4; n++)
        cov_valid_pipe[n] <= cov_valid_pipe[n-1];
    end
  end

  always_ff @(posedge clk) begin
    cov_carrier_pipe[0] <= lane_carrier;
    cov_entry_pipe[0] <= lane_entries;
    for (int n = 1; n < 3; n++) begin
      cov_carrier_pipe[n] <= cov_carrier_pipe[n-1];
      cov_entry_pipe[n] <= cov_entry_pipe[n-1];
    end
  end

  assign cov_valid = cov_valid_pipe[3];

  // R-stage tags, kept apart for each lane. Lanes 0 and 1, and lanes 2 and
  // 3, carry equal carriers and entry pairs, and the merged registers fed
  // both lanes' entry selects, which cut the setup slack at SS in the routed
  // block. Without keep, synthesis merges them again. The pipe is packed
  // because synthesis makes an unpacked one a memory and takes the kept
  // stage into its read port.
  for (genvar lane = 0; lane < 4; lane++) begin : g_cov_tag
    logic [1:0] carrier;
    logic [2:0] pair;
    logic       odd;

    (* keep *)
    always_ff @(posedge clk) begin
      carrier <= cov_carrier_pipe[2][2*lane +: 2];
      pair <= cov_entry_pipe[2][4*lane+1 +: 3];
    end

    always_ff @(posedge clk)
      odd <= cov_entry_pipe[2][4*lane];

    assign cov_carrier[2*lane +: 2] = carrier;
    assign cov_entry[4*lane +: 4] = {pair, odd};
  end

  // Whitening tags: M1, M2, A, N. Whitening products skip the reduction
  // register and go straight from the lanes to the row accumulators,
  // because the four estimate reads of a PRB already take three cycles of
  // the ten-cycle operand loop.
  logic        row_pipe_valid [1:4];
  logic [3:0]  row_pipe_entry [1:4];
  logic [18:0] row_pipe_meta [1:4];
  logic [31:0] token_pipe [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 1; n <= 4; n++)
        row_pipe_valid[n] <= 1'b0;
    end else begin
      row_pipe_valid[1] <= mode == ModeWhiten;
      for (int n = 2; n <= 4; n++)
        row_pipe_valid[n] <= row_pipe_valid[n-1];
    end
  end

  always_ff @(posedge clk) begin
    row_pipe_entry[1] <= whiten_entry;
    row_pipe_meta[1] <= meta_x;
    token_pipe[1] <= tokens_x;
    for (int n = 2; n <= 4; n++) begin
      row_pipe_entry[n] <= row_pipe_entry[n-1];
      row_pipe_meta[n] <= row_pipe_meta[n-1];
    end
    for (int n = 2; n <= 3; n++)
      token_pipe[n] <= token_pipe[n-1];
  end

  // A row starts at entries 0, 1, 3, 6 and ends at 0, 2, 5, 9
  function automatic logic row_starts(input logic [3:0] e);
    return e == 4'd0 || e == 4'd1 || e == 4'd3 || e == 4'd6;
  endfunction

  function automatic logic row_ends(input logic [3:0] e);
    return e == 4'd0 || e == 4'd2 || e == 4'd5 || e == 4'd9;
  endfunction

  // row_first selects the zero base of all 256 row adder bits, so it is
  // decoded a stage early and leaves a flop.
  logic row_first_held;

  always_ff @(posedge clk)
    row_first_held <= row_starts(row_pipe_entry[2]);

  assign row_accumulate = row_pipe_valid[3];
  assign row_first = row_first_held;

  assign row_valid = row_pipe_valid[4] && row_ends(row_pipe_entry[4]);
  assign row_index = entry_row(row_pipe_entry[4]);
  assign row_subband = row_pipe_meta[4][6:0];
  assign row_prb = row_pipe_meta[4][10:7];
  assign row_epoch = row_pipe_meta[4][11];
  assign row_shift = row_pipe_meta[4][17:12];
  assign row_last = row_pipe_meta[4][18];

  // Operand loop: each estimate read carries its issue time, and the loop
  // ends when row 0, which uses all four reads, is accumulated. The
  // measurement itself is spread over three cycles.
  logic [7:0] time_now;
  logic [7:0] loop_word [4];
  logic [7:0] loop_pair [2];
  logic [7:0] loop_last;
  logic [7:0] loop_largest;
  logic [1:0] loop_step;
  logic       loop_start;

  assign loop_start = row_pipe_valid[3] && row_pipe_entry[3] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      loop_step <= '0;
    else
      loop_step <= {loop_step[0], loop_start};
  end

  always_ff @(posedge clk) begin
    if (loop_start)
      for (int word = 0; word < 4; word++)
        loop_word[word] <= time_now - token_pipe[3][8*word +: 8] + 8'd1;
    if (loop_step[0]) begin
      loop_pair[0] <= loop_word[0] > loop_word[1] ? loop_word[0] : loop_word[1];
      loop_pair[1] <= loop_word[2] > loop_word[3] ? loop_word[2] : loop_word[3];
    end
  end

  logic [7:0] loop_prb;

  assign loop_prb = loop_pair[0] > loop_pair[1] ? loop_pair[0] : loop_pair[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= '0;
      loop_last <= '0;
      loop_largest <= '0;
    end else begin
      time_now <= time_now + 8'd1;
      if (loop_step[1]) begin
        loop_last <= loop_prb;
        if (loop_prb > loop_largest)
          loop_largest <= loop_prb;
      end
    end
  end

  assign loop_latency = {loop_largest, loop_last};

  // The check also waits for the rst_n pin, because rst comes from
  // synchronizer flops that can power up low. With the pin held for its
  // minimum, rst has cleared the loop pipeline by the time both allow it.
  always_ff @(posedge clk)
    if (rst_n && !rst && loop_step[0])
      for (int word = 0; word < 4; word++)
        assert (loop_word[word] <= LoopBound);

  // Memory debug reads: covariance through mi_average, factor words here
  logic debug_waiting;
  logic debug_grant;
  logic debug_done;
  logic debug_bank_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_req <= 1'b0;
      debug_waiting <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      dbg_req <= mem_req && !mem_bank[1];
      if (mem_req && mem_bank[1])
        debug_waiting <= 1'b1;
      else if (debug_grant)
        debug_waiting <= 1'b0;
      mem_done <= dbg_done || debug_done;
    end
  end

  assign dbg_bank = mem_bank[0];
  assign dbg_addr = mem_addr;

  always_ff @(posedge clk)
    if (dbg_done)
      mem_rdata <= dbg_rdata;
    else if (debug_done)
      mem_rdata <= debug_bank_done ? bank_read1 : bank_read0;

  // Units
  logic        load_request;
  logic [6:0]  load_subband;
  logic        load_set;
  logic        load_grant;
  logic        load_identity;
  logic        load_epoch;
  logic        shift_valid;
  logic [5:0]  shift_value;
  logic        store_request;
  logic [1:0]  store_slot;
  logic [6:0]  store_subband;
  logic        store_identity;
  logic [12:0] store_meta;
  logic        store_grant;
  logic        store_done;

  mi_factor_program u_program (
    .clk             (clk),
    .rst             (rst),
    .fac_valid       (fac_valid),
    .fac_ready       (fac_ready),
    .fac_subband     (fac_subband),
    .fac_diagonal    (fac_diagonal),
    .fac_exponent    (fac_exponent),
    .cfg_gain        (cfg_gain),
    .accept          (accept),
    .accept_slot     (accept_slot),
    .step_ready      (step_ready),
    .urgent          (factor_urgent),
    .issue           (grant_factor),
    .read_slot_copies (read_slot_copies),
    .select_a0       (select_a0),
    .select_b0       (select_b0),
    .select_a1       (select_a1),
    .select_b1       (select_b1),
    .select_a2       (select_a2),
    .select_b2       (select_b2),
    .select_b3       (select_b3),
    .lane_enable     (factor_enable),
    .lane_negate     (factor_negate),
    .lane_conjugate  (factor_conjugate),
    .immediate_use   (factor_immediate_use),
    .immediate       (factor_immediate),
    .dot_valid       (dot_valid),
    .narrow_code     (narrow_code),
    .pivot_read      (pivot),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_value     (write_value),
    .rsqrt_valid     (rsqrt_in_valid),
    .rsqrt_value     (rsqrt_in_value),
    .rsqrt_out_valid (rsqrt_out_valid),
    .rsqrt_out_value (rsqrt_out_value),
    .pivot_write     (pivot_write),
    .pivot_slot      (pivot_slot),
    .pivot_index     (pivot_index),
    .pivot_value     (pivot_value),
    .store_request   (store_request),
    .store_slot      (store_slot),
    .store_subband   (store_subband),
    .store_identity  (store_identity),
    .store_meta      (store_meta),
    .store_grant     (store_grant),
    .store_done      (store_done),
    .dead_pivot      (dead_pivot),
    .zero_subband    (zero_subband)
  );

  mi_whiten_control u_whiten (
    .clk           (clk),
    .rst           (rst),
    .bank_valid    (bank_valid),
    .bank_group    (bank_group),
    .bank_mask     (bank_mask),
    .bank_done     (bank_done),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .room          (room),
    .prb_start     (prb_start),
    .allow_commit  (allow_commit),
    .load_request  (load_request),
    .load_subband  (load_subband),
    .load_set      (load_set),
    .load_grant    (load_grant),
    .load_identity (load_identity),
    .load_epoch    (load_epoch),
    .shift_valid   (shift_valid),
    .shift_value   (shift_value),
    .force_lanes   (whiten_force),
    .entry         (whiten_entry_now),
    .entry_set     (whiten_set_now),
    .meta          (whiten_meta_now),
    .tokens        (whiten_tokens_now),
    .time_now      (time_now),
    .est_load      (est_load),
    .est_word      (est_word),
    .whitened      (prb_whitened),
    .identity_used (identity_prb)
  );

  mi_factor_port u_port (
    .clk              (clk),
    .rst              (rst),
    .load_request     (load_request),
    .load_subband     (load_subband),
    .load_set         (load_set),
    .load_grant       (load_grant),
    .load_identity    (load_identity),
    .load_epoch       (load_epoch),
    .shift_valid      (shift_valid),
    .shift_value      (shift_value),
    .write_request    (store_request),
    .write_slot       (store_slot),
    .write_subband    (store_subband),
    .write_identity   (store_identity),
    .write_meta       (store_meta),
    .write_grant      (store_grant),
    .write_done       (store_done),
    .debug_request    (debug_waiting),
    .debug_bank       (mem_bank[0]),
    .debug_address    (mem_addr),
    .debug_grant      (debug_grant),
    .debug_done       (debug_done),
    .debug_bank_done  (debug_bank_done),
    .shift_read       (bank_read1[5:0]),
    .command_enable   (command_enable),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_slot     (command_slot),
    .command_word     (command_word),
    .command_identity (command_identity),
    .command_meta     (command_meta),
    .set_write        (set_write),
    .set_index        (set_index),
    .set_word         (set_word),
    .set_identity     (set_identity),
    .factor_written   (factor_written)
  );

endmodule
