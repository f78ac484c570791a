// Four-state check of the control outputs after each reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam real PIX_HALF = 3.606;
  localparam real REG_HALF = 10.0;
  localparam real TEST_HALF = 20.0;

  // Cycles after a reset's release before its outputs must be known
  localparam int SETTLE = 8;

  localparam int BURST = 24;

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_test = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_test_n = 1'b0;

  always #(PIX_HALF) clk_pix = !clk_pix;
  always #(REG_HALF) clk_reg = !clk_reg;
  always #(TEST_HALF) clk_test = !clk_test;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] status_curves_valid;
  logic [3:0] status_overrun;
  logic [3:0] status_scene_cut;
  logic status_busy;
  logic status_bist_done;
  logic status_bist_fail;

  logic [3:0] pix_in_valid = '0;
  logic [3:0] pix_in_sof = '0;
  logic [3:0] pix_in_eol = '0;
  logic [3:0][11:0] pix_in_r = '0;
  logic [3:0][11:0] pix_in_g = '0;
  logic [3:0][11:0] pix_in_b = '0;
  logic [3:0] pix_out_valid;
  logic [3:0] pix_out_sof;
  logic [3:0] pix_out_eol;
  logic [3:0][11:0] pix_out_r;
  logic [3:0][11:0] pix_out_g;
  logic [3:0][11:0] pix_out_b;

  bignay_ltm dut (
    .clk_pix(clk_pix),
    .clk_reg(clk_reg),
    .clk_test(clk_test),
    .rst_pix_n(rst_pix_n),
    .rst_reg_n(rst_reg_n),
    .rst_test_n(rst_test_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .status_curves_valid(status_curves_valid),
    .status_overrun(status_overrun),
    .status_scene_cut(status_scene_cut),
    .status_busy(status_busy),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail),
    .pix_in0_valid(pix_in_valid[0]),
    .pix_in0_sof(pix_in_sof[0]),
    .pix_in0_eol(pix_in_eol[0]),
    .pix_in0_r(pix_in_r[0]),
    .pix_in0_g(pix_in_g[0]),
    .pix_in0_b(pix_in_b[0]),
    .pix_in1_valid(pix_in_valid[1]),
    .pix_in1_sof(pix_in_sof[1]),
    .pix_in1_eol(pix_in_eol[1]),
    .pix_in1_r(pix_in_r[1]),
    .pix_in1_g(pix_in_g[1]),
    .pix_in1_b(pix_in_b[1]),
    .pix_in2_valid(pix_in_valid[2]),
    .pix_in2_sof(pix_in_sof[2]),
    .pix_in2_eol(pix_in_eol[2]),
    .pix_in2_r(pix_in_r[2]),
    .pix_in2_g(pix_in_g[2]),
    .pix_in2_b(pix_in_b[2]),
    .pix_in3_valid(pix_in_valid[3]),
    .pix_in3_sof(pix_in_sof[3]),
    .pix_in3_eol(pix_in_eol[3]),
    .pix_in3_r(pix_in_r[3]),
    .pix_in3_g(pix_in_g[3]),
    .pix_in3_b(pix_in_b[3]),
    .pix_out0_valid(pix_out_valid[0]),
    .pix_out0_sof(pix_out_sof[0]),
    .pix_out0_eol(pix_out_eol[0]),
    .pix_out0_r(pix_out_r[0]),
    .pix_out0_g(pix_out_g[0]),
    .pix_out0_b(pix_out_b[0]),
    .pix_out1_valid(pix_out_valid[1]),
    .pix_out1_sof(pix_out_sof[1]),
    .pix_out1_eol(pix_out_eol[1]),
    .pix_out1_r(pix_out_r[1]),
    .pix_out1_g(pix_out_g[1]),
    .pix_out1_b(pix_out_b[1]),
    .pix_out2_valid(pix_out_valid[2]),
    .pix_out2_sof(pix_out_sof[2]),
    .pix_out2_eol(pix_out_eol[2]),
    .pix_out2_r(pix_out_r[2]),
    .pix_out2_g(pix_out_g[2]),
    .pix_out2_b(pix_out_b[2]),
    .pix_out3_valid(pix_out_valid[3]),
    .pix_out3_sof(pix_out_sof[3]),
    .pix_out3_eol(pix_out_eol[3]),
    .pix_out3_r(pix_out_r[3]),
    .pix_out3_g(pix_out_g[3]),
    .pix_out3_b(pix_out_b[3])
  );

  // Cycles since each release
  int pix_settled = 0;
  int reg_settled = 0;
  int test_settled = 0;

  always @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) pix_settled <= 0;
    else if (pix_settled < SETTLE) pix_settled <= pix_settled + 1;
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) reg_settled <= 0;
    else if (reg_settled < SETTLE) reg_settled <= reg_settled + 1;
  end

  always @(posedge clk_test or negedge rst_test_n) begin
    if (!rst_test_n) test_settled <= 0;
    else if (test_settled < SETTLE) test_settled <= test_settled + 1;
  end

  wire pix_armed = rst_pix_n && pix_settled == SETTLE;
  wire reg_armed = rst_reg_n && reg_settled == SETTLE;
  wire test_armed = rst_test_n && test_settled == SETTLE;

  // The BIST sequencer restarts with either the pixel or the test reset
  wire bist_armed = pix_armed && test_armed;
  wire all_armed = pix_armed && reg_armed && test_armed;

  int unknown_count = 0;

  function automatic void note_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20) $display("FOUR-STATE %t: %s = %s", $realtime, name, value);
  endfunction

  `define KNOWN(signal, armed) \
    always @(signal, armed) if (armed && $isunknown(signal)) note_unknown(`"signal`", $sformatf("%b", signal));

  `KNOWN(pix_out_valid, pix_armed)
  `KNOWN(pix_out_sof, pix_armed)
  `KNOWN(pix_out_eol, pix_armed)
  `KNOWN(status_curves_valid, pix_armed)
  `KNOWN(status_overrun, pix_armed)
  `KNOWN(status_scene_cut, pix_armed)
  `KNOWN(status_busy, pix_armed)
  `KNOWN(status_bist_done, bist_armed)
  `KNOWN(status_bist_fail, bist_armed)
  `KNOWN(reg_ack, reg_armed)
  `KNOWN(tdo, test_armed)
  `KNOWN(scan_out, all_armed)

  // Every armed period must have been sampled
  int pix_samples = 0;
  int reg_samples = 0;
  int test_samples = 0;

  always @(posedge clk_pix) if (pix_armed) pix_samples++;
  always @(posedge clk_reg) if (reg_armed) reg_samples++;
  always @(posedge clk_test) if (test_armed) test_samples++;

  // Pixels in and out
  int pixels_sent [4] = '{0, 0, 0, 0};
  int pixels_seen [4] = '{0, 0, 0, 0};

  always @(posedge clk_pix) begin
    for (int n = 0; n < 4; n++) begin
      if (pix_out_valid[n] === 1'b1) pixels_seen[n]++;
    end
  end

  // A damaged run drives one valid input unknown for a cycle
  bit damage = 1'b0;

  task automatic pixel_burst();
    @(negedge clk_pix);
    for (int i = 0; i < BURST; i++) begin
      for (int n = 0; n < 4; n++) begin
        pix_in_valid[n] = 1'b1;
        pix_in_sof[n] = (i == 0);
        pix_in_eol[n] = (i == BURST - 1);
        pix_in_r[n] = 12'(i * 170 + n);
        pix_in_g[n] = 12'(4095 - i * 150);
        pix_in_b[n] = 12'(i * 97 + 3 * n);
        pixels_sent[n]++;
      end
      if (damage && i == BURST / 2) begin
        pix_in_valid[1] = 1'bx;
        damage = 1'b0;
      end
      @(negedge clk_pix);
    end
    pix_in_valid = '0;
    pix_in_sof = '0;
    pix_in_eol = '0;
    repeat (40) @(negedge clk_pix);
  endtask

  int reg_reads = 0;

  task automatic register_read(input logic [7:0] address);
    int wait_cycles;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 100) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) $display("FOUR-STATE %t: no reg_ack for address %h", $realtime, address);
    else reg_reads++;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 100) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
  endtask

  // IDCODE from Test-Logic-Reset, so that tdo shifts
  task automatic tap_idcode();
    logic [5:0] path = 6'b000100;
    @(negedge clk_test);
    tms = 1'b1;
    repeat (5) @(negedge clk_test);
    for (int i = 5; i >= 0; i--) begin
      tms = path[i];
      @(negedge clk_test);
    end
    tms = 1'b0;
    repeat (31) @(negedge clk_test);
    tms = 1'b1;
    repeat (2) @(negedge clk_test);
    tms = 1'b0;
    @(negedge clk_test);
    tms = 1'b1;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    damage = $test$plusargs("damage");

    // Power-up: releases staggered across the three domains
    quiet(12);
    rst_test_n = 1'b1;
    quiet(17);
    rst_reg_n = 1'b1;
    quiet(23);
    rst_pix_n = 1'b1;
    quiet(400);
    pixel_burst();
    register_read(8'h00);
    tap_idcode();

    // Pixel domain alone
    @(negedge clk_pix);
    rst_pix_n = 1'b0;
    quiet(6);
    rst_pix_n = 1'b1;
    quiet(400);
    pixel_burst();
    register_read(8'h10);

    // Register domain alone
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    quiet(100);
    pixel_burst();
    register_read(8'h01);

    // Test domain alone
    @(negedge clk_test);
    rst_test_n = 1'b0;
    repeat (3) @(negedge clk_test);
    rst_test_n = 1'b1;
    quiet(100);
    pixel_burst();
    tap_idcode();
    quiet(20);

    for (int n = 0; n < 4; n++) begin
      if (pixels_seen[n] != pixels_sent[n]) begin
        $display("FOUR-STATE channel %0d: %0d pixels out for %0d in", n, pixels_seen[n], pixels_sent[n]);
        unknown_count++;
      end
    end
    if (reg_reads != 3) begin
      $display("FOUR-STATE %0d of 3 register reads acknowledged", reg_reads);
      unknown_count++;
    end
    if (pix_samples == 0 || reg_samples == 0 || test_samples == 0) begin
      $display("FOUR-STATE a domain was never armed");
      unknown_count++;
    end

    $display("FOUR-STATE samples: clk_pix %0d, clk_reg %0d, clk_test %0d", pix_samples, reg_samples, test_samples);
    if (unknown_count == 0) $display("FOUR-STATE RESULT PASS");
    else $display("FOUR-STATE RESULT FAIL (%0d findings)", unknown_count);
    $finish;
  end

  initial begin
    #2ms;
    $display("FOUR-STATE RESULT FAIL (time-out)");
    $finish;
  end

endmodule
