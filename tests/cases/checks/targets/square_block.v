// Port registers of every interface on a square die, most cells SLVT
module minicoy_ice (clk, pclk, scan_en, test_mode, fft_valid, est_valid, est_ready, wht_ready, wht_valid, apb_psel, apb_pready);
  input clk;
  input pclk;
  input scan_en;
  input test_mode;
  input fft_valid;
  input est_valid;
  output est_ready;
  input wht_ready;
  output wht_valid;
  input apb_psel;
  output apb_pready;
  wire clk_leaf;
  wire fft_q;
  wire est_q;
  wire wht_q;
  wire apb_q;
  BUFx2_ASAP7_75t_SL clk_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_SL fft_reg (.CLK(clk_leaf), .D(fft_valid), .QN(fft_q));
  DFFHQNx1_ASAP7_75t_SL est_reg (.CLK(clk_leaf), .D(est_valid), .QN(est_q));
  DFFHQNx1_ASAP7_75t_SL wht_reg (.CLK(clk_leaf), .D(wht_ready), .QN(wht_q));
  DFFHQNx1_ASAP7_75t_L apb_reg (.CLK(pclk), .D(apb_psel), .QN(apb_q));
  INVx2_ASAP7_75t_SL est_out (.A(est_q), .Y(est_ready));
  INVx2_ASAP7_75t_SL wht_out (.A(wht_q), .Y(wht_valid));
  INVx2_ASAP7_75t_L apb_out (.A(apb_q), .Y(apb_pready));
endmodule
