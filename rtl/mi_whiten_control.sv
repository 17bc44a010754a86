// Whitening control. It walks the complete PRB slots of the offered
// estimate bank in order, loads each PRB's factor into the free whitening
// set, and commits a PRB when the lanes may take it. A commit in cycle K
// reads the four estimate words in K+1 to K+4 (their data returns three
// cycles later) and takes the lanes for the ten decisions K+6 to K+15, so
// the next PRB can commit at K+10 and PRBs run back to back. Each estimate
// read carries its issue time down the pipeline to measure the operand loop.

module mi_whiten_control (
  input  logic        clk,
  input  logic        rst,

  // estimate buffer
  input  logic        bank_valid,
  input  logic [4:0]  bank_group,
  input  logic [63:0] bank_mask,
  output logic        bank_done,
  output logic        read_req,
  output logic [7:0]  read_addr,

  // output formatter
  input  logic        room,
  output logic        prb_start,

  input  logic        allow_commit,

  // factor loads
  output logic        load_request,
  output logic [6:0]  load_subband,
  output logic        load_set,
  input  logic        load_grant,
  input  logic        load_identity,
  input  logic        load_epoch,
  input  logic        shift_valid,
  input  logic [5:0]  shift_value,

  // lane decisions
  output logic        force_lanes,
  output logic [3:0]  entry,
  output logic        entry_set,
  output logic [18:0] meta,
  output logic [31:0] tokens,
  input  logic [7:0]  time_now,

  // estimate words for the crossbar, aligned with read_data
  output logic        est_load,
  output logic [1:0]  est_word,

  output logic        whitened,
  output logic        identity_used
);

  localparam logic [3:0] CommitGap = 4'd10;
  localparam logic [3:0] SetHold = 4'd9;

  // Slot search
  logic [6:0]  pointer;
  logic        walking;
  logic [63:0] remaining;
  logic [5:0]  found;
  logic        found_any;

  always_comb begin
    remaining = '0;
    for (int s = 0; s < 64; s++)
      remaining[s] = bank_mask[s] && 7'(s) >= pointer;
    found = '0;
    found_any = 1'b0;
    for (int s = 63; s >= 0; s--)
      if (remaining[s]) begin
        found = 6'(s);
        found_any = 1'b1;
      end
  end

  // Candidate PRB
  logic       candidate;
  logic [5:0] candidate_slot;
  logic       candidate_last;
  logic [63:0] beyond;
  logic       candidate_loaded;
  logic       candidate_set;
  logic       next_set;
  logic [1:0] set_free;
  logic [3:0] hold [2];
  logic       search;
  logic       commit;

  assign search = walking && bank_valid && !candidate;

  // the candidate is the bank's last PRB when no complete slot follows it
  always_comb
    for (int s = 0; s < 64; s++)
      beyond[s] = bank_mask[s] && 6'(s) > candidate_slot;

  assign candidate_last = beyond == '0;
  assign load_request = candidate && !candidate_loaded && set_free[next_set];
  assign load_subband = {bank_group, candidate_slot[5:4]};
  assign load_set = next_set;

  // Whitening set meta, from the load
  logic [6:0] set_subband [2];
  logic [3:0] set_prb [2];
  logic       set_last [2];
  logic       set_epoch [2];
  logic       set_identity [2];
  logic [5:0] set_shift [2];
  logic       shift_set;

  always_ff @(posedge clk) begin
    if (load_grant) begin
      set_subband[next_set] <= load_subband;
      set_prb[next_set] <= candidate_slot[3:0];
      set_last[next_set] <= candidate_last;
      set_epoch[next_set] <= load_epoch;
      set_identity[next_set] <= load_identity;
      shift_set <= next_set;
    end
    if (shift_valid)
      set_shift[shift_set] <= shift_value;
  end

  // Commit
  logic [3:0] since_commit;
  logic       committed_once;
  logic [2:0] reading;
  logic [1:0] read_word;
  logic [5:0] start_delay;
  logic       start_set;
  logic       bank_finished;

  assign commit = candidate && candidate_loaded && room && allow_commit
                  && (!committed_once || since_commit >= CommitGap);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      walking <= 1'b0;
      candidate <= 1'b0;
      candidate_loaded <= 1'b0;
      next_set <= 1'b0;
      set_free <= 2'b11;
      hold[0] <= '0;
      hold[1] <= '0;
      since_commit <= '0;
      committed_once <= 1'b0;
      reading <= '0;
      read_word <= '0;
      start_delay <= '0;
    end else begin
      // A new bank. The offered bank changes at the end of the bank_done
      // cycle, while walking is still set.
      if (!walking && bank_valid) begin
        walking <= 1'b1;
        pointer <= '0;
      end

      if (search && found_any) begin
        candidate <= 1'b1;
        candidate_slot <= found;
      end

      if (load_grant) begin
        candidate_loaded <= 1'b1;
        candidate_set <= next_set;
        next_set <= ~next_set;
        set_free[next_set] <= 1'b0;
      end

      // The set is loaded again only after its PRB has read the words that
      // the new load overwrites first.
      for (int s = 0; s < 2; s++)
        if (hold[s] != '0) begin
          hold[s] <= hold[s] - 4'd1;
          if (hold[s] == 4'd1)
            set_free[s] <= 1'b1;
        end

      if (since_commit != 4'hF)
        since_commit <= since_commit + 4'd1;

      if (commit) begin
        candidate <= 1'b0;
        candidate_loaded <= 1'b0;
        pointer <= 7'(candidate_slot) + 7'd1;
        since_commit <= 4'd1;
        committed_once <= 1'b1;
        reading <= 3'd4;
        read_word <= '0;
        start_delay <= 6'b000001;
        start_set <= candidate_set;
        hold[candidate_set] <= SetHold;
      end else begin
        start_delay <= {start_delay[4:0], 1'b0};
      end

      if (reading != '0) begin
        reading <= reading - 3'd1;
        read_word <= read_word + 2'd1;
      end

      if (bank_done)
        walking <= 1'b0;
    end
  end

  assign bank_finished = walking && bank_valid && !candidate && !found_any;
  assign bank_done = bank_finished && reading == '0;
  assign prb_start = commit;
  assign whitened = commit;
  assign identity_used = commit && set_identity[candidate_set];

  // Estimate reads
  logic [5:0] read_slot;
  logic [7:0] read_time [4];
  logic [2:0] read_pipe_valid;
  logic [1:0] read_pipe_word [3];

  always_ff @(posedge clk)
    if (commit)
      read_slot <= candidate_slot;

  assign read_req = reading != '0;
  assign read_addr = {read_slot, read_word};

  always_ff @(posedge clk)
    if (read_req)
      read_time[read_word] <= time_now;

  always_ff @(posedge clk) begin
    if (rst)
      read_pipe_valid <= '0;
    else
      read_pipe_valid <= {read_pipe_valid[1:0], read_req};
  end

  always_ff @(posedge clk) begin
    read_pipe_word[0] <= read_word;
    read_pipe_word[1] <= read_pipe_word[0];
    read_pipe_word[2] <= read_pipe_word[1];
  end

  assign est_load = read_pipe_valid[2];
  assign est_word = read_pipe_word[2];

  // Lane window of the running PRB
  logic       running;
  logic [3:0] running_entry;
  logic       running_set;
  logic [18:0] running_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      running_entry <= '0;
    end else if (start_delay[5]) begin
      running <= 1'b1;
      running_entry <= '0;
    end else if (running) begin
      running_entry <= running_entry + 4'd1;
      if (running_entry == 4'd9)
        running <= 1'b0;
    end
  end

  // meta: [6:0] subband, [10:7] PRB, [11] epoch, [17:12] shift, [18] last
  always_ff @(posedge clk)
    if (start_delay[5]) begin
      running_set <= start_set;
      running_meta <= {set_last[start_set], set_shift[start_set], set_epoch[start_set],
                       set_prb[start_set], set_subband[start_set]};
    end

  // The decision for entry 0 comes from the start pulse itself
  assign force_lanes = start_delay[5] || (running && running_entry != 4'd9) ;
  assign entry = start_delay[5] ? 4'd0 : running_entry + 4'd1;
  assign entry_set = start_delay[5] ? start_set : running_set;
  assign meta = start_delay[5]
                ? {set_last[start_set], set_shift[start_set], set_epoch[start_set],
                   set_prb[start_set], set_subband[start_set]}
                : running_meta;
  assign tokens = {read_time[3], read_time[2], read_time[1], read_time[0]};

endmodule
