// Eight short scan chains of SDFH flops, chain 5 cut at its third stage
module minicoy_ice (clk, pclk, rst_n, presetn, scan_en, test_mode, scan_in, scan_out, irq);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  output irq;
  wire low;
  wire gated_clk;
  wire gated_pclk;
  TIELOx1_ASAP7_75t_L tie (.L(low));
  BUFx2_ASAP7_75t_L irq_buffer (.A(low), .Y(irq));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  ICGx2_ASAP7_75t_SL pclk_gate (.CLK(pclk), .ENA(low), .SE(scan_en), .GCLK(gated_pclk));
  TAPCELL_ASAP7_75t_L tap ();
  // chain 0
  wire chain0_0;
  wire chain0_1;
  wire chain0_2;
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  BUFx2_ASAP7_75t_L chain0_out (.A(chain0_2), .Y(scan_out[0]));
  // chain 1
  wire chain1_0;
  wire chain1_1;
  wire chain1_2;
  wire chain1_3;
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_1), .QN(chain1_2));
  SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_2), .QN(chain1_3));
  BUFx2_ASAP7_75t_L chain1_out (.A(chain1_3), .Y(scan_out[1]));
  // chain 2
  wire chain2_0;
  wire chain2_1;
  wire chain2_2;
  wire chain2_3;
  wire chain2_4;
  SDFHx1_ASAP7_75t_SL chain2_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
  SDFHx1_ASAP7_75t_SL chain2_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_0), .QN(chain2_1));
  SDFHx1_ASAP7_75t_SL chain2_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_1), .QN(chain2_2));
  SDFHx1_ASAP7_75t_SL chain2_flop3 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_2), .QN(chain2_3));
  SDFHx1_ASAP7_75t_SL chain2_flop4 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_3), .QN(chain2_4));
  BUFx2_ASAP7_75t_L chain2_out (.A(chain2_4), .Y(scan_out[2]));
  // chain 3
  wire chain3_0;
  wire chain3_1;
  wire chain3_2;
  wire chain3_3;
  wire chain3_4;
  wire chain3_5;
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_0), .QN(chain3_1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_1), .QN(chain3_2));
  SDFHx1_ASAP7_75t_L chain3_flop3 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_2), .QN(chain3_3));
  SDFHx1_ASAP7_75t_L chain3_flop4 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_3), .QN(chain3_4));
  SDFHx1_ASAP7_75t_L chain3_flop5 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain3_4), .QN(chain3_5));
  BUFx2_ASAP7_75t_L chain3_out (.A(chain3_5), .Y(scan_out[3]));
  // chain 4
  wire chain4_0;
  wire chain4_1;
  wire chain4_2;
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain4_0), .QN(chain4_1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain4_1), .QN(chain4_2));
  BUFx2_ASAP7_75t_L chain4_out (.A(chain4_2), .Y(scan_out[4]));
  // chain 5
  wire chain5_0;
  wire chain5_1;
  wire chain5_2;
  wire chain5_3;
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain5_0), .QN(chain5_1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(low), .QN(chain5_2));
  SDFHx1_ASAP7_75t_L chain5_flop3 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain5_2), .QN(chain5_3));
  BUFx2_ASAP7_75t_L chain5_out (.A(chain5_3), .Y(scan_out[5]));
  // chain 6
  wire chain6_0;
  wire chain6_1;
  wire chain6_2;
  wire chain6_3;
  wire chain6_4;
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain6_0), .QN(chain6_1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain6_1), .QN(chain6_2));
  SDFHx1_ASAP7_75t_L chain6_flop3 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain6_2), .QN(chain6_3));
  SDFHx1_ASAP7_75t_L chain6_flop4 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain6_3), .QN(chain6_4));
  BUFx2_ASAP7_75t_L chain6_out (.A(chain6_4), .Y(scan_out[6]));
  // chain 7
  wire chain7_0;
  wire chain7_1;
  wire chain7_2;
  wire chain7_3;
  wire chain7_4;
  wire chain7_5;
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(chain7_0), .QN(chain7_1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(chain7_1), .QN(chain7_2));
  SDFHx1_ASAP7_75t_L chain7_flop3 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(chain7_2), .QN(chain7_3));
  SDFHx1_ASAP7_75t_L chain7_flop4 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(chain7_3), .QN(chain7_4));
  SDFHx1_ASAP7_75t_L chain7_flop5 (.CLK(gated_pclk), .D(low), .SE(scan_en), .SI(chain7_4), .QN(chain7_5));
  BUFx2_ASAP7_75t_L chain7_out (.A(chain7_5), .Y(scan_out[7]));
endmodule
