// Three flops and a bank: spare_count[0] toggles and feeds only itself
module dead_one (clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output data_out;
  wire low;
  wire stage_n;
  wire enable_n;
  wire enable;
  wire spare_n;
  wire spare;
  wire [63:0] bank_read;
  TIELOx1_ASAP7_75t_L tie (.L(low));

  // to the output port
  DFFHQNx1_ASAP7_75t_L \stage[0]$_DFF_P_  (.CLK(clk), .D(data_in[0]), .QN(stage_n));
  INVx1_ASAP7_75t_L stage_inverter (.A(stage_n), .Y(data_out));

  // to the bank's chip enable only
  DFFHQNx1_ASAP7_75t_L \enable$_DFF_P_  (.CLK(clk), .D(data_in[1]), .QN(enable_n));
  INVx1_ASAP7_75t_L enable_inverter (.A(enable_n), .Y(enable));
  fakeram_256x64 \u_ram.u_macro  (
    .addr_in({ low, low, low, low, low, low, low, low }),
    .ce_in(enable),
    .clk(clk),
    .rd_out(bank_read),
    .wd_in(64'h0000000000000000),
    .we_in(low)
  );

  // to itself
  DFFHQNx1_ASAP7_75t_L \spare_count[0]$_DFF_P_  (.CLK(clk), .D(spare), .QN(spare_n));
  INVx1_ASAP7_75t_L spare_inverter (.A(spare_n), .Y(spare));
endmodule
