// A netlist cut off inside an instance, as a failed write leaves it
module minicoy_ice (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire hop;
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(scan_in), .SE(scan_in), .SI(scan_in), .QN(hop));
  BUFx2_ASAP7_75t_L hold1 (.A(hop),
    .Y(
