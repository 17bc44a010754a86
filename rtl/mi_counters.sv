// Event counters of the register map, in address order from TONES_KEPT.
// Word 11 is LOOP_LATENCY, which is a measurement and not a count.

module mi_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  events,
  input  logic [15:0]  loop_latency,
  output logic [415:0] counters
);

  // The events come from deep logic in the units, so they are registered
  // here and the 32-bit increments start from flops.
  logic [11:0] events_held;

  always_ff @(posedge clk)
    if (rst)
      events_held <= '0;
    else
      events_held <= events;

  for (genvar n = 0; n < 13; n++) begin : g_word
    if (n == 11) begin : g_loop
      assign counters[32*n +: 32] = {16'd0, loop_latency};
    end else begin : g_count
      localparam int Event = n < 11 ? n : n - 1;
      logic [31:0] count;

      always_ff @(posedge clk)
        if (rst)
          count <= '0;
        else if (events_held[Event])
          count <= count + 32'd1;

      assign counters[32*n +: 32] = count;
    end
  end

endmodule
