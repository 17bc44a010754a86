// Four-state RTL run that looks for unknown control outputs after reset

`timescale 1ns / 1fs

module four_state_tb;

  localparam realtime CLK_PERIOD = 1.01725;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime RESET_LENGTH = 20.0;
  localparam int PCLK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        est_ready;
  logic        wht_valid;
  logic        wht_last;
  logic [95:0] wht_data;
  logic [6:0]  wht_subband;
  logic [3:0]  wht_prb;
  logic [1:0]  wht_port;
  logic        wht_epoch;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  minicoy_ice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .fft_valid      (1'b0),
    .fft_carrier    (2'd0),
    .fft_symbol     (4'd0),
    .fft_subcarrier (12'd0),
    .fft_data       (96'd0),
    .est_valid      (1'b0),
    .est_ready      (est_ready),
    .est_data       (96'd0),
    .est_subband    (7'd0),
    .est_prb        (4'd0),
    .est_port       (2'd0),
    .est_last       (1'b0),
    .wht_valid      (wht_valid),
    .wht_ready      (1'b0),
    .wht_data       (wht_data),
    .wht_subband    (wht_subband),
    .wht_prb        (wht_prb),
    .wht_port       (wht_port),
    .wht_last       (wht_last),
    .wht_epoch      (wht_epoch),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // outputs under check
  localparam int OUTPUTS = 7;
  string names [OUTPUTS];
  string domains [OUTPUTS];

  logic [OUTPUTS-1:0] unknown;
  assign unknown[0] = $isunknown(est_ready);
  assign unknown[1] = $isunknown(wht_valid);
  assign unknown[2] = $isunknown(wht_last);
  assign unknown[3] = $isunknown(apb_pready);
  assign unknown[4] = $isunknown(apb_pslverr);
  assign unknown[5] = $isunknown(irq);
  assign unknown[6] = $isunknown(scan_out);

  // A domain leaves reset at the second rising edge of its clock after its
  // reset pin rises.
  realtime clk_ready = -1;
  realtime pclk_ready = -1;
  logic [OUTPUTS-1:0] watched = '0;
  realtime first_unknown [OUTPUTS];
  realtime checked_from [OUTPUTS];
  int samples [OUTPUTS];
  int unknown_samples [OUTPUTS];

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  initial begin
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    clk_ready = $realtime;
    #0.001;
    watched[2:0] = '1;
  end

  initial begin
    @(posedge presetn);
    repeat (2) @(posedge pclk);
    pclk_ready = $realtime;
    #0.001;
    watched[5:3] = '1;
  end

  initial begin
    wait (clk_ready >= 0 && pclk_ready >= 0);
    #0.001;
    watched[6] = 1'b1;
  end

  initial begin
    names = '{"est_ready", "wht_valid", "wht_last", "apb_pready", "apb_pslverr", "irq", "scan_out"};
    domains = '{"clk", "clk", "clk", "pclk", "pclk", "pclk", "both"};
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      checked_from[i] = -1;
      samples[i] = 0;
      unknown_samples[i] = 0;
    end
  end

  // Outputs are sampled at every clock edge and at every change.
  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++)
      if (watched[i]) begin
        samples[i]++;
        if (checked_from[i] < 0)
          checked_from[i] = $realtime;
        if (unknown[i]) begin
          unknown_samples[i]++;
          if (first_unknown[i] < 0)
            first_unknown[i] = $realtime;
        end
      end
  endtask

  always @(clk or pclk or unknown or watched)
    sample();

  initial begin
    int failed;
    wait (pclk_ready >= 0 && clk_ready >= 0);
    repeat (PCLK_CYCLES) @(posedge pclk);
    #0.001;
    failed = 0;
    $display("reset released at %0.3f ns, clk domain out of reset at %0.3f ns, pclk domain at %0.3f ns",
             RESET_LENGTH, clk_ready, pclk_ready);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0 || unknown_samples[i] != 0)
        failed++;
      if (unknown_samples[i] != 0)
        $display("FOUR_STATE %-11s %-4s checked from %9.3f ns, %6d samples, %6d unknown, first at %0.3f ns  FAIL",
                 names[i], domains[i], checked_from[i], samples[i], unknown_samples[i], first_unknown[i]);
      else
        $display("FOUR_STATE %-11s %-4s checked from %9.3f ns, %6d samples, %6d unknown  %s",
                 names[i], domains[i], checked_from[i], samples[i], unknown_samples[i], samples[i] ? "pass" : "FAIL");
    end
    $display("FOUR_STATE END %0d", failed);
    $finish;
  end

endmodule
