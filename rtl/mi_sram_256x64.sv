// Single-port 256 x 64 SRAM macro on a gated clock, read data straight from the macro

module mi_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // The fakeram Liberty charges every clock edge whatever ce does, so the
  // macro clock runs only in cycles that read or write. ce_in stays wired,
  // and rd_out holds while the clock is stopped as it does with ce low.
  logic macro_clk;

  mi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
