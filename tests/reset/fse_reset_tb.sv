// ============================================================================
// fse_reset_tb.sv  Control outputs known after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module fse_reset_tb;

  localparam real CLK_HIGH   = 0.444;
  localparam real CLK_LOW    = 0.445;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE  = 3.217;
  localparam real POWER_UP   = 20.0;
  localparam int  OUTPUTS    = 10;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        apb_presetn = 1'b1;

  wire  [1:0]  tap_grp;
  wire  [11:0] dly_xi;
  wire  [11:0] dly_xq;
  wire  [11:0] dly_yi;
  wire  [11:0] dly_yq;
  wire         dly_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

  // Every input other than clocks and resets is held idle, with scan_en low.
  fse dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tap_valid       (1'b0),
    .tap_frame_start (1'b0),
    .tap_xk_i        (40'd0),
    .tap_xk_q        (40'd0),
    .tap_xm_i        (40'd0),
    .tap_xm_q        (40'd0),
    .tap_yk_i        (40'd0),
    .tap_yk_q        (40'd0),
    .tap_ym_i        (40'd0),
    .tap_ym_q        (40'd0),
    .tap_grp         (tap_grp),
    .dly_xi          (dly_xi),
    .dly_xq          (dly_xq),
    .dly_yi          (dly_yi),
    .dly_yq          (dly_yq),
    .dly_valid       (dly_valid),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk at 0.889 ns, apb_pclk at 10 ns with its first rising edge at
  // APB_PHASE, so that the two are not aligned
  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  string names [OUTPUTS] = '{"tap_grp", "dly_valid", "dly_xi", "dly_xq", "dly_yi",
                             "dly_yq", "apb_pready", "apb_pslverr", "apb_prdata",
                             "scan_out"};
  int    unknown    [OUTPUTS];
  real   first_time [OUTPUTS];
  string first_value [OUTPUTS];
  int    samples;
  logic  checking = 1'b0;

  function automatic void note(input int index, input logic is_unknown, input string value);
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_time[index]  = $realtime;
        first_value[index] = value;
      end
      unknown[index]++;
    end
  endfunction

  // SRAM clock pins, watched by a checker bound into every SRAM model
  int    sram_pins    = 0;
  int    sram_unknown = 0;
  real   sram_first_time;
  string sram_first;

  function automatic void note_sram(input string where);
    if (sram_unknown == 0) begin
      sram_first_time = $realtime;
      sram_first      = where;
    end
    sram_unknown++;
  endfunction

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic sample();
    samples++;
    note(0, $isunknown(tap_grp),     $sformatf("%b", tap_grp));
    note(1, $isunknown(dly_valid),   $sformatf("%b", dly_valid));
    note(2, $isunknown(dly_xi),      $sformatf("%h", dly_xi));
    note(3, $isunknown(dly_xq),      $sformatf("%h", dly_xq));
    note(4, $isunknown(dly_yi),      $sformatf("%h", dly_yi));
    note(5, $isunknown(dly_yq),      $sformatf("%h", dly_yq));
    note(6, $isunknown(apb_pready),  $sformatf("%b", apb_pready));
    note(7, $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    note(8, $isunknown(apb_prdata),  $sformatf("%h", apb_prdata));
    note(9, $isunknown(scan_out),    $sformatf("%h", scan_out));
  endtask

  // Outputs are sampled in the middle of each clock's cycle.
  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      sample();
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Every flop starts unknown. Both resets fall together after a time with
  // the clocks running, are held for the reset length and rise together. The
  // outputs are checked from that instant on, while the block stays idle.
  real  reset_ns = 30.0;
  real  idle_ns  = 200.0;
  int   failed;
  logic power_up_unknown;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_ns=%f", idle_ns));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    samples = 0;

    // The check means nothing unless the outputs start unknown.
    #(POWER_UP);
    power_up_unknown = $isunknown({tap_grp, dly_valid, dly_xi, dly_xq, dly_yi, dly_yq,
                                   apb_pready, apb_pslverr, apb_prdata, scan_out});
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #(reset_ns);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    $display("outputs unknown before reset: %s", power_up_unknown ? "yes" : "no");
    $display("both resets held %.3f ns, from %.3f to %.3f ns", reset_ns, POWER_UP, POWER_UP + reset_ns);

    #0.001;
    checking = 1'b1;
    sample();
    #(idle_ns);
    checking = 1'b0;

    failed = 0;
    $display("output       unknown samples  first unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %15d  %s", padded(names[index], 12), unknown[index],
               (unknown[index] == 0) ? "-" :
               $sformatf("%.3f ns, value %s", first_time[index], first_value[index]));
      if (unknown[index] != 0) begin
        failed++;
      end
    end
    $display("%0d samples over %.0f ns after reset", samples, idle_ns);
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    $display("SRAM clock pins: %0d watched, %0d unknown values after reset%s", sram_pins, sram_unknown,
             (sram_unknown == 0) ? "" : $sformatf(", first at %.3f ns in %s", sram_first_time, sram_first));
    if (!power_up_unknown) begin
      $error("reset: no output was unknown before reset, so the run did not start from unknown state");
    end else if (failed != 0) begin
      $error("reset: %0d of %0d outputs unknown after reset", failed, OUTPUTS);
    end else if (sram_pins == 0) begin
      $error("reset: no SRAM clock pin was watched");
    end else if (sram_unknown != 0) begin
      $error("reset: %0d unknown values on SRAM clock pins after reset", sram_unknown);
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
