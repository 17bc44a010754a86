// Stand-in top whose interrupt register has no reset and whose wht_last is not driven

module minicoy_ice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        fft_valid,
  input  logic [1:0]  fft_carrier,
  input  logic [3:0]  fft_symbol,
  input  logic [11:0] fft_subcarrier,
  input  logic [95:0] fft_data,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic [95:0] est_data,
  input  logic [6:0]  est_subband,
  input  logic [3:0]  est_prb,
  input  logic [1:0]  est_port,
  input  logic        est_last,
  output logic        wht_valid,
  input  logic        wht_ready,
  output logic [95:0] wht_data,
  output logic [6:0]  wht_subband,
  output logic [3:0]  wht_prb,
  output logic [1:0]  wht_port,
  output logic        wht_last,
  output logic        wht_epoch,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [1:0] clk_reset;
  logic [1:0] pclk_reset;
  logic       irq_pending;

  always_ff @(posedge clk)
    clk_reset <= {clk_reset[0], rst_n};

  always_ff @(posedge pclk)
    pclk_reset <= {pclk_reset[0], presetn};

  always_ff @(posedge clk)
    if (!clk_reset[1]) begin
      est_ready <= 1'b0;
      wht_valid <= 1'b0;
    end else begin
      est_ready <= 1'b1;
      wht_valid <= wht_valid & ~wht_ready;
    end

  always_ff @(posedge pclk) begin
    if (!pclk_reset[1])
      apb_pslverr <= 1'b0;
    else
      apb_pslverr <= apb_psel & apb_penable & apb_paddr[11];
    irq_pending <= irq_pending | (apb_psel & apb_pwrite);
  end

  assign irq = irq_pending;
  assign apb_pready = 1'b1;
  assign apb_prdata = '0;
  assign wht_data = '0;
  assign wht_subband = '0;
  assign wht_prb = '0;
  assign wht_port = '0;
  assign wht_epoch = 1'b0;
  assign scan_out = '0;

endmodule
