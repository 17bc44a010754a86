// Scan shift of the final netlist at 100 MHz

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  scan_harness dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Each falling edge records scan_out as the last rising edge left it, then
  // applies the bit that the next rising edge shifts in.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR: +pattern=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      $display("SHIFT %0d %02h %02h", n, pattern[n], scan_out);
      scan_in = pattern[n];
    end

    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
