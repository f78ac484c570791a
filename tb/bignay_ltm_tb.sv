`timescale 1ns/1ps
// Self-checking top-level testbench of bignay_ltm against ltm_model_pkg
module bignay_ltm_tb;
  import ltm_model_pkg::*;

  localparam int LATENCY = 16;
  localparam int RESET_HOLD_EDGES = 2;
  localparam int CHANNELS = 4;
  localparam int VERTICAL_BLANKING_LIMIT = 64480;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h02;
  localparam logic [7:0] ADDR_TILE_SIZE = 8'h03;
  localparam logic [7:0] ADDR_TILE_STEP = 8'h04;
  localparam logic [7:0] ADDR_GEOM_COMMIT = 8'h05;
  localparam logic [7:0] ADDR_CLIP_LIMIT = 8'h06;
  localparam logic [7:0] ADDR_SLOPE_MAX = 8'h07;
  localparam logic [7:0] ADDR_ALPHA = 8'h08;
  localparam logic [7:0] ADDR_CUT_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h11;
  localparam logic [7:0] ADDR_CUT_COUNT = 8'h12;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h13;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_MEM_ACCESS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Stream patterns
  localparam int PATTERN_NOISE = 0;
  localparam int PATTERN_FLAT = 1;
  localparam int PATTERN_TILE_NOISE = 2;
  localparam int PATTERN_ROWS = 3;
  localparam int PATTERN_RAMP = 4;
  localparam int PATTERN_DARK_HEAVY = 5;
  localparam int PATTERN_SAME_BIN = 6;
  localparam int PATTERN_RANGE = 7;

  // Clocks
  real pix_period = 7.212;
  logic clk_pix = 0;
  logic clk_reg = 0;
  logic clk_test = 0;

  logic rst_pix_n = 0;
  logic rst_reg_n = 0;
  logic rst_test_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic mbist_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic tms = 1;
  logic tdi = 0;
  logic tdo;

  logic reg_req = 0;
  logic reg_we = 0;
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

  logic in_valid [CHANNELS];
  logic in_sof [CHANNELS];
  logic in_eol [CHANNELS];
  logic [11:0] in_r [CHANNELS];
  logic [11:0] in_g [CHANNELS];
  logic [11:0] in_b [CHANNELS];
  logic out_valid [CHANNELS];
  logic out_sof [CHANNELS];
  logic out_eol [CHANNELS];
  logic [11:0] out_r [CHANNELS];
  logic [11:0] out_g [CHANNELS];
  logic [11:0] out_b [CHANNELS];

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
    .pix_in0_valid(in_valid[0]),
    .pix_in0_sof(in_sof[0]),
    .pix_in0_eol(in_eol[0]),
    .pix_in0_r(in_r[0]),
    .pix_in0_g(in_g[0]),
    .pix_in0_b(in_b[0]),
    .pix_in1_valid(in_valid[1]),
    .pix_in1_sof(in_sof[1]),
    .pix_in1_eol(in_eol[1]),
    .pix_in1_r(in_r[1]),
    .pix_in1_g(in_g[1]),
    .pix_in1_b(in_b[1]),
    .pix_in2_valid(in_valid[2]),
    .pix_in2_sof(in_sof[2]),
    .pix_in2_eol(in_eol[2]),
    .pix_in2_r(in_r[2]),
    .pix_in2_g(in_g[2]),
    .pix_in2_b(in_b[2]),
    .pix_in3_valid(in_valid[3]),
    .pix_in3_sof(in_sof[3]),
    .pix_in3_eol(in_eol[3]),
    .pix_in3_r(in_r[3]),
    .pix_in3_g(in_g[3]),
    .pix_in3_b(in_b[3]),
    .pix_out0_valid(out_valid[0]),
    .pix_out0_sof(out_sof[0]),
    .pix_out0_eol(out_eol[0]),
    .pix_out0_r(out_r[0]),
    .pix_out0_g(out_g[0]),
    .pix_out0_b(out_b[0]),
    .pix_out1_valid(out_valid[1]),
    .pix_out1_sof(out_sof[1]),
    .pix_out1_eol(out_eol[1]),
    .pix_out1_r(out_r[1]),
    .pix_out1_g(out_g[1]),
    .pix_out1_b(out_b[1]),
    .pix_out2_valid(out_valid[2]),
    .pix_out2_sof(out_sof[2]),
    .pix_out2_eol(out_eol[2]),
    .pix_out2_r(out_r[2]),
    .pix_out2_g(out_g[2]),
    .pix_out2_b(out_b[2]),
    .pix_out3_valid(out_valid[3]),
    .pix_out3_sof(out_sof[3]),
    .pix_out3_eol(out_eol[3]),
    .pix_out3_r(out_r[3]),
    .pix_out3_g(out_g[3]),
    .pix_out3_b(out_b[3])
  );

  // Run bookkeeping
  string test = "workload";
  string case_name = "";
  int errors = 0;
  int case_errors = 0;
  int mismatches [CHANNELS];
  longint first_mismatch [CHANNELS];
  longint last_mismatch [CHANNELS];
  longint pix_cycle = 0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 30)
      $display("ERROR %s%0.3f ns: %s", case_name == "" ? "" : {case_name, " at "}, $realtime, message);
  endfunction

  function automatic void report_mismatches();
    foreach (mismatches[ch]) begin
      if (mismatches[ch] != 0)
        $display("channel %0d: %0d mismatching cycles from cycle %0d to %0d", ch, mismatches[ch],
                 first_mismatch[ch], last_mismatch[ch]);
      mismatches[ch] = 0;
    end
  endfunction

  // Models
  channel_model model [CHANNELS];

  function automatic void new_models();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch] = new(ch);
      model[ch].geometry = make_geometry(1920, 1080);
      model[ch].settings = '{clip: 6075, slope: 1024, alpha: 64, cut: 32'h20000};
    end
  endfunction

  initial
    new_models();

  // Pixel streams

  typedef struct {
    int width;
    int height;
    int lines;
    int hblank;
    int vblank;
    int pattern;
    int seed;
    int level;
  } frame_plan_t;

  frame_plan_t plan_queue [CHANNELS][$];
  frame_plan_t plan [CHANNELS];
  bit sending [CHANNELS];
  bit in_blank_line [CHANNELS];
  int column [CHANNELS];
  int line [CHANNELS];
  int wait_cycles [CHANNELS];
  int frames_sent [CHANNELS];
  longint last_pixel_cycle [CHANNELS];
  int stray_pixels [CHANNELS];

  // Colours while valid is low
  bit gates_closed = 1;
  logic [31:0] ctrl_written = '0;
  bit idle_zero = 0;
  bit since_reset [CHANNELS];
  int hold_r [CHANNELS];
  int hold_g [CHANNELS];
  int hold_b [CHANNELS];

  // The functional checks pause while test_mode clocks every register from clk_test
  bit scan_phase = 0;

  // Pixel reset as the partitions see it, through their synchronisers
  int release_edges = 0;

  always @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n)
      release_edges <= 0;
    else if (release_edges < RESET_HOLD_EDGES)
      release_edges <= release_edges + 1;

  // True when the next rising edge drops the pixel driven now
  function automatic bit partitions_held();
    return rst_pix_n !== 1'b1 || release_edges < RESET_HOLD_EDGES;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int random_at(int seed, int x, int y, int salt);
    return int'(mix(mix(mix(seed * 977 + salt) + x) + y * 65537) & 32'h7fffffff);
  endfunction

  function automatic pixel_t grey(int level);
    pixel_t pixel;
    pixel.r = level;
    pixel.g = level;
    pixel.b = level;
    return pixel;
  endfunction

  function automatic pixel_t make_pixel(frame_plan_t frame, int ch, int x, int y);
    pixel_t pixel;
    int seed = frame.seed * 31 + ch * 1009;
    int tile_w = frame.width / TILE_COLUMNS;
    int tile_h = frame.height / TILE_ROWS;
    int tile = (y / tile_h) * TILE_COLUMNS + x / tile_w;
    int in_tile = (y % tile_h) * tile_w + x % tile_w;
    case (frame.pattern)
      PATTERN_NOISE: begin
        pixel.r = random_at(seed, x, y, 1) % 4096;
        pixel.g = random_at(seed, x, y, 2) % 4096;
        pixel.b = random_at(seed, x, y, 3) % 4096;
      end
      PATTERN_FLAT:
        pixel = grey(frame.level);
      PATTERN_TILE_NOISE: begin
        int base = (tile * 1013 + seed * 7) % 3600;
        pixel.r = base + random_at(seed, x, y, 1) % 480;
        pixel.g = base + random_at(seed, x, y, 2) % 480;
        pixel.b = base + random_at(seed, x, y, 3) % 480;
      end
      PATTERN_ROWS: begin
        if (y < tile_h)
          pixel = grey(3300 + random_at(seed, x, y, 1) % 790);
        else if (y >= 3 * tile_h)
          pixel = grey(random_at(seed, x, y, 1) % 300);
        else
          pixel = grey(random_at(seed, x, y, 1) % 4096);
      end
      PATTERN_RAMP:
        pixel = grey((y * frame.width + x + frame.level) % 4096);
      PATTERN_DARK_HEAVY: begin
        // Same histogram in every tile, three quarters of it below luma 256
        if (in_tile % 4 != 3)
          pixel = grey((in_tile * 37) % 256);
        else
          pixel = grey(256 + (in_tile * 977) % 3840);
      end
      PATTERN_SAME_BIN: begin
        // Runs in one bin, and bins one and two clocks apart, by tile row
        case (y / tile_h)
          0: pixel = grey(x % 8 < 6 ? 40 + y : 1000 + 97 * (x % 8));
          1: pixel = grey(x % 2 == 0 ? 600 : 2000 + 3 * y);
          2: pixel = grey(x % 3 == 0 ? 300 : (x % 3 == 1 ? 900 : 3000));
          default: pixel = grey(random_at(seed, x / 3, y, 1) % 6 * 700);
        endcase
      end
      default: begin
        int spread = 1200;
        pixel.r = frame.level + random_at(seed, x, y, 1) % spread;
        pixel.g = frame.level + random_at(seed, x, y, 2) % spread;
        pixel.b = frame.level + random_at(seed, x, y, 3) % spread;
      end
    endcase
    pixel.valid = 1;
    pixel.sof = x == 0 && y == 0;
    pixel.eol = x == frame.width - 1;
    return pixel;
  endfunction

  function automatic frame_plan_t frame_of(geometry_t geometry, int pattern, int seed, int level = 0,
                                           int hblank = 140);
    frame_plan_t frame;
    frame.width = geometry.frame_w;
    frame.height = geometry.frame_h;
    frame.lines = geometry.frame_h;
    frame.hblank = hblank;
    frame.vblank = 0;
    frame.pattern = pattern;
    frame.seed = seed;
    frame.level = level;
    return frame;
  endfunction

  // Expected outputs, one entry per input cycle, compared 16 cycles later
  expected_t expected_queue [CHANNELS][$];
  int output_frame [CHANNELS];
  int output_mask [CHANNELS];

  // Grey-ramp monotonic check on a chosen frame
  int ramp_frame [CHANNELS];
  int ramp_out [CHANNELS][4096];
  int ramp_seen [CHANNELS];

  // Port-level counters
  int cut_pulses [CHANNELS];
  int overrun_pulses [CHANNELS];
  longint output_valid_count [CHANNELS];
  longint input_valid_count [CHANNELS];

  // Power window
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_valid = 0;
  int window_busy = 0;

  // First sof seen at each output, for the latency figure
  longint sof_in_cycle [CHANNELS];
  longint sof_out_cycle [CHANNELS];

  function automatic void note_mismatch(int ch);
    if (mismatches[ch] == 0)
      first_mismatch[ch] = pix_cycle;
    last_mismatch[ch] = pix_cycle;
    mismatches[ch]++;
  endfunction

  function automatic void check_output(int ch);
    expected_t expected = expected_queue[ch].pop_front();
    int got_r = int'(out_r[ch]);
    int got_g = int'(out_g[ch]);
    int got_b = int'(out_b[ch]);
    int keep;

    // With the gates closed the colours hold the last valid pixel, or 0 since reset. With every gate
    // open, idle inputs of 0 after a reset must still leave them at 0.
    if (out_valid[ch] === 1'b1) begin
      hold_r[ch] = got_r;
      hold_g[ch] = got_g;
      hold_b[ch] = got_b;
      since_reset[ch] = 0;
    end else if (out_valid[ch] === 1'b0 && (gates_closed || (idle_zero && since_reset[ch])) &&
                 (got_r != hold_r[ch] || got_g != hold_g[ch] || got_b != hold_b[ch])) begin
      string source = since_reset[ch] ? "since reset" : "held";
      note_mismatch(ch);
      if (mismatches[ch] <= 3)
        fail($sformatf("channel %0d cycle %0d: colours (%0d, %0d, %0d) with valid low, expected (%0d, %0d, %0d) %s",
                       ch, pix_cycle, got_r, got_g, got_b, hold_r[ch], hold_g[ch], hold_b[ch], source));
      hold_r[ch] = got_r;
      hold_g[ch] = got_g;
      hold_b[ch] = got_b;
    end

    if (out_valid[ch] === 1'b1 && out_sof[ch] === 1'b1 && sof_out_cycle[ch] < 0)
      sof_out_cycle[ch] = pix_cycle;
    if (!expected.check)
      return;
    if (out_valid[ch] !== expected.valid || (expected.valid && (out_sof[ch] !== expected.sof ||
        out_eol[ch] !== expected.eol))) begin
      note_mismatch(ch);
      fail($sformatf("channel %0d cycle %0d: valid/sof/eol %b%b%b, expected %b%b%b", ch, pix_cycle,
                     out_valid[ch], out_sof[ch], out_eol[ch], expected.valid, expected.sof, expected.eol));
      return;
    end
    if (!expected.valid)
      return;
    output_valid_count[ch]++;

    if (expected.variants == 1) begin
      keep = got_r == expected.r[0] && got_g == expected.g[0] && got_b == expected.b[0];
    end else begin
      if (expected.frame != output_frame[ch]) begin
        output_frame[ch] = expected.frame;
        output_mask[ch] = (1 << expected.variants) - 1;
      end
      for (int v = 0; v < expected.variants; v++)
        if (got_r != expected.r[v] || got_g != expected.g[v] || got_b != expected.b[v])
          output_mask[ch] &= ~(1 << v);
      keep = output_mask[ch] != 0;
    end

    if (!keep) begin
      note_mismatch(ch);
      if (mismatches[ch] <= 3)
        fail($sformatf("MISMATCH channel %0d frame %0d pixel (%0d, %0d) in (%0d, %0d, %0d): expected (%0d, %0d, %0d)%s got (%0d, %0d, %0d)",
                       ch, expected.frame, expected.x, expected.y, expected.in_r, expected.in_g, expected.in_b,
                       expected.r[0], expected.g[0], expected.b[0],
                       expected.variants > 1 ? $sformatf(" or (%0d, %0d, %0d)", expected.r[1], expected.g[1],
                                                          expected.b[1]) : "",
                       got_r, got_g, got_b));
      if (expected.variants > 1)
        output_mask[ch] = (1 << expected.variants) - 1;
    end

    if (expected.frame == ramp_frame[ch] && expected.in_r == expected.in_g && expected.in_r == expected.in_b) begin
      ramp_out[ch][expected.in_r] = got_r;
      ramp_seen[ch]++;
    end
  endfunction

  function automatic void drive_idle(int ch);
    pixel_t pixel;
    pixel.valid = 0;
    pixel.sof = 0;
    pixel.eol = 0;
    pixel.r = 0;
    pixel.g = 0;
    pixel.b = 0;
    in_valid[ch] = 0;
    in_sof[ch] = 0;
    in_eol[ch] = 0;
    if (idle_zero) begin
      in_r[ch] = '0;
      in_g[ch] = '0;
      in_b[ch] = '0;
    end
    expected_queue[ch].push_back(model[ch].drive(pixel));
  endfunction

  function automatic void drive_pixel(int ch, pixel_t pixel);
    expected_t expected;
    in_valid[ch] = 1;
    in_sof[ch] = pixel.sof;
    in_eol[ch] = pixel.eol;
    in_r[ch] = pixel.r[11:0];
    in_g[ch] = pixel.g[11:0];
    in_b[ch] = pixel.b[11:0];
    input_valid_count[ch]++;
    if (pixel.sof && sof_in_cycle[ch] < 0)
      sof_in_cycle[ch] = pix_cycle;
    if (partitions_held()) begin
      expected.check = 1;
      expected.valid = 0;
      expected_queue[ch].push_back(expected);
      return;
    end
    expected = model[ch].drive(pixel);
    expected_queue[ch].push_back(expected);

    // The flag must already show the curves that this frame uses
    if (pixel.sof && expected.variants == 1 && status_curves_valid[ch] !== model[ch].curves_valid)
      fail($sformatf("channel %0d: status_curves_valid %b at sof, expected %b", ch, status_curves_valid[ch],
                     model[ch].curves_valid));
    if (model[ch].fault != "") begin
      fail($sformatf("bench schedule: %s", model[ch].fault));
      model[ch].fault = "";
    end
  endfunction

  function automatic void step_stream(int ch);
    if (!sending[ch]) begin
      if (wait_cycles[ch] > 0) begin
        wait_cycles[ch]--;
        drive_idle(ch);
        return;
      end
      if (stray_pixels[ch] > 0) begin
        pixel_t pixel = grey(1000 + 300 * stray_pixels[ch]);
        pixel.valid = 1;
        stray_pixels[ch]--;
        drive_pixel(ch, pixel);
        return;
      end
      if (plan_queue[ch].size() == 0) begin
        drive_idle(ch);
        return;
      end
      plan[ch] = plan_queue[ch].pop_front();
      sending[ch] = 1;
      in_blank_line[ch] = 0;
      column[ch] = 0;
      line[ch] = 0;
    end

    if (in_blank_line[ch]) begin
      drive_idle(ch);
      wait_cycles[ch]--;
      if (wait_cycles[ch] == 0)
        in_blank_line[ch] = 0;
      return;
    end

    drive_pixel(ch, make_pixel(plan[ch], ch, column[ch], line[ch]));
    column[ch]++;
    if (column[ch] == plan[ch].width) begin
      column[ch] = 0;
      line[ch]++;
      if (line[ch] == plan[ch].lines) begin
        sending[ch] = 0;
        frames_sent[ch]++;
        last_pixel_cycle[ch] = pix_cycle;
        wait_cycles[ch] = plan[ch].vblank;
      end else begin
        in_blank_line[ch] = 1;
        wait_cycles[ch] = plan[ch].hblank;
      end
    end
  endfunction

  // Inputs change and outputs are sampled at the falling edge, half a period from the edges that
  // the block uses, so no gated or muxed clock inside can race the bench.
  always @(negedge clk_pix) begin
    pix_cycle++;
    if (!scan_phase) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        check_output(ch);
        if (status_scene_cut[ch] === 1'b1)
          cut_pulses[ch]++;
        if (status_overrun[ch] === 1'b1)
          overrun_pulses[ch]++;
      end
      if (window_open) begin
        window_cycles++;
        if (status_busy !== 1'b0)
          window_busy++;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        step_stream(ch);
        if (window_open && in_valid[ch])
          window_valid++;
      end
    end
  end

  // Protocol rules at the ports
  logic [3:0] scene_cut_before = '0;
  logic [3:0] overrun_before = '0;
  logic ack_before = 0;

  always @(negedge clk_pix) begin
    if (!scan_phase && ((status_scene_cut & scene_cut_before) != 0 || (status_overrun & overrun_before) != 0))
      fail($sformatf("status pulse longer than one cycle: scene cut %b overrun %b", status_scene_cut,
                     status_overrun));
    scene_cut_before = status_scene_cut;
    overrun_before = status_overrun;
  end

  logic [1:0] request_seen = '0;
  bit register_reset_acted = 0;

  // The acknowledge may only rise after two edges that sampled the request high. Nothing is judged
  // before the first edge with rst_reg_n low, because a netlist can start with any state.
  always @(posedge clk_reg) begin
    if (register_reset_acted && reg_ack === 1'b1 && !ack_before && request_seen != 2'b11)
      fail("reg_ack rose without a request held for two edges");
    ack_before = reg_ack === 1'b1;
    request_seen = {request_seen[0], reg_req};
    if (!rst_reg_n)
      register_reset_acted = 1;
  end

  always @(posedge clk_test) begin
    logic tdo_at_edge = tdo;
    #(5.0);
    if (tdo !== tdo_at_edge)
      fail("tdo changed after the rising edge of clk_test");
  end

  // Every output is launched by the rising edge of clk_pix, so none may change at any other time
  // except when a reset is asserted.
  realtime last_rise = 0;
  realtime last_async_change = 0;
  logic [170:0] output_pins;

  always @(posedge clk_pix)
    last_rise = $realtime;

  always @(rst_pix_n or rst_test_n or test_mode or mbist_mode)
    last_async_change = $realtime;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++)
      output_pins[39*ch +: 39] = {out_valid[ch], out_sof[ch], out_eol[ch], out_r[ch], out_g[ch], out_b[ch]};
    output_pins[170:156] = {status_curves_valid, status_overrun, status_scene_cut, status_busy, status_bist_done,
                            status_bist_fail};
  end

  always @(output_pins)
    if (!scan_phase && test_mode === 1'b0 && rst_pix_n === 1'b1 && rst_test_n === 1'b1 && $realtime != last_rise &&
        $realtime != last_async_change)
      fail($sformatf("outputs changed at %0.3f ns, away from the rising edge of clk_pix at %0.3f ns", $realtime,
                     last_rise));

  // Clocks and common waits

  initial begin
    string value;
    if ($value$plusargs("period_ns=%s", value))
      pix_period = value.atoreal();
    fork
      forever #(pix_period / 2) clk_pix = ~clk_pix;
      begin
        #3.3;
        forever #10 clk_reg = ~clk_reg;
      end
      begin
        #11.1;
        forever #20 clk_test = ~clk_test;
      end
    join_none
  end

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  task automatic wait_streams_idle();
    bit busy_stream;
    do begin
      @(posedge clk_pix);
      busy_stream = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (sending[ch] || plan_queue[ch].size() != 0 || wait_cycles[ch] != 0)
          busy_stream = 1;
    end while (busy_stream);
  endtask

  task automatic wait_line(int ch, int target_line);
    while (!(sending[ch] && line[ch] >= target_line))
      @(posedge clk_pix);
  endtask

  // Register port

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit exact = 1);
    int cycles = 0;
    if (write && address == ADDR_CTRL) begin
      ctrl_written = data;
      if (data[1])
        gates_closed = 0;
    end
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    if (reg_ack !== 1'b1)
      fail($sformatf("register 0x%02x: no acknowledge", address));
    else if (exact && cycles != 2)
      fail($sformatf("register 0x%02x: acknowledge after %0d clk_reg edges, expected 2", address, cycles));
    read_data = reg_rdata;
    reg_req = 0;
    @(negedge clk_reg);
    if (exact && reg_ack !== 1'b1)
      fail($sformatf("register 0x%02x: acknowledge fell one edge after the request", address));
    cycles = 1;
    while (reg_ack !== 1'b0 && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("register 0x%02x: acknowledge stuck high", address));
    else if (exact && cycles != 2)
      fail($sformatf("register 0x%02x: acknowledge fell after %0d edges, expected 2", address, cycles));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%02x%s reads 0x%08x, expected 0x%08x", address, what, data, expected));
  endtask

  // Configuration reaches the partitions when STATUS[5] falls
  task automatic wait_configuration();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[5] && polls < 500);
    if (status[5])
      fail("STATUS[5] (configuration transfer busy) stuck high");
    else if (!ctrl_written[1])
      gates_closed = 1;
  endtask

  task automatic write_engine_config(engine_config_t settings);
    reg_write(ADDR_CLIP_LIMIT, settings.clip);
    reg_write(ADDR_SLOPE_MAX, settings.slope);
    reg_write(ADDR_ALPHA, settings.alpha);
    reg_write(ADDR_CUT_THRESHOLD, settings.cut);
    wait_configuration();
    foreach (model[ch])
      model[ch].settings = settings;
  endtask

  task automatic write_ctrl(bit bypass, bit gates_open);
    reg_write(ADDR_CTRL, {30'd0, gates_open, bypass});
    wait_configuration();
    foreach (model[ch])
      model[ch].bypass = bypass;
  endtask

  task automatic write_geometry_registers(geometry_t geometry);
    reg_write(ADDR_FRAME_SIZE, {5'd0, 11'(geometry.frame_h), 5'd0, 11'(geometry.frame_w)});
    reg_write(ADDR_TILE_SIZE, {5'd0, 11'(geometry.tile_h), 5'd0, 11'(geometry.tile_w)});
    reg_write(ADDR_TILE_STEP, {16'(geometry.step_y), 16'(geometry.step_x)});
  endtask

  // A committed group is loaded at the first sof after it has reached the partitions
  task automatic commit_geometry(geometry_t geometry);
    write_geometry_registers(geometry);
    reg_write(ADDR_GEOM_COMMIT, 1);
    wait_configuration();
    reg_expect(ADDR_GEOM_COMMIT, 0, " (commit pending)");
    foreach (model[ch])
      model[ch].set_geometry_pending(geometry, 0);
  endtask

  // Test access port

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge clk_test);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge clk_test);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    logic [63:0] data_out;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_shift(4, {60'd0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("TAP instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] data_out;
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== 32'h1B16A001)
      fail($sformatf("IDCODE %s reads 0x%08x", when, data_out[31:0]));
  endtask

  function automatic logic [63:0] mem_command(bit write, int index, int address, bit half, logic [31:0] data);
    logic [63:0] command = '0;
    command[47] = write;
    command[46:42] = 5'(index);
    command[41:34] = 8'(address);
    command[33] = half;
    command[31:0] = data;
    return command;
  endfunction

  // Each scan captures the result of the command before it and starts its own. We wait in
  // Run-Test/Idle after each one, because a command crosses to clk_pix and back by handshake and
  // the TAP takes no new command before the last is acknowledged.
  localparam int MEM_ACCESS_IDLE = 16;

  task automatic mem_access(input bit write, input int index, input int address, input bit half,
                            input logic [31:0] data, output logic [63:0] previous);
    bit unused;
    tap_dr(48, mem_command(write, index, address, half, data), previous);
    repeat (MEM_ACCESS_IDLE)
      tap_clock(0, 0, unused);
  endtask

  task automatic mem_write_read(int index, int address, bit half, logic [31:0] data);
    logic [63:0] captured;
    mem_access(1, index, address, half, data, captured);
    mem_access(0, index, address, half, 0, captured);
    if (captured[32] !== 1'b1)
      fail($sformatf("MEM_ACCESS write to SRAM %0d not done", index));
    mem_access(0, index, address, half, 0, captured);
    if (captured[32] !== 1'b1 || captured[31:0] !== data)
      fail($sformatf("MEM_ACCESS SRAM %0d address %0d half %0d reads 0x%08x done %b, expected 0x%08x",
                     index, address, half, captured[31:0], captured[32], data));
  endtask

  task automatic bist_run();
    logic [63:0] captured;
    int polls = 0;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, captured);
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_dr(19, 0, captured);
      polls++;
    end while (captured[17] !== 1'b1 && polls < 100);
    if (captured[17] !== 1'b1 || captured[18] !== 1'b0)
      fail($sformatf("BIST did not finish: status 0x%05x", captured[18:0]));
    if (captured[16:0] !== 17'd0)
      fail($sformatf("BIST fails on good SRAMs: 0x%05x", captured[16:0]));
    wait_pix(8);
    if (status_bist_done !== 1'b1 || status_bist_fail !== 1'b0)
      fail($sformatf("status_bist_done %b status_bist_fail %b after a passing run", status_bist_done,
                     status_bist_fail));
  endtask

  // The global-histogram SRAM holds each channel's frame sums at {frame parity, channel, bin}, so one
  // of the channel's two slots must hold the sums of its last counted frame
  longint global_expected [CHANNELS][BINS];

  task automatic check_global_histograms();
    logic [63:0] captured;
    logic [31:0] words [CHANNELS][2][BINS];
    int reads = CHANNELS * 2 * BINS;
    tap_instruction(IR_MEM_ACCESS);
    for (int i = 0; i <= reads; i++) begin
      int index = i < reads ? i : 0;
      mem_access(0, 16, index, 0, 0, captured);
      if (i > 0) begin
        int last = i - 1;
        if (captured[32] !== 1'b1)
          fail($sformatf("MEM_ACCESS read of global-histogram word %0d not done", last));
        words[(last / BINS) % CHANNELS][last / (BINS * CHANNELS)][last % BINS] = captured[31:0];
      end
    end
    foreach (model[ch]) begin
      int matching_slots = 0;
      for (int slot = 0; slot < 2; slot++) begin
        bit same = 1;
        for (int bin = 0; bin < BINS; bin++)
          if (longint'(words[ch][slot][bin]) != global_expected[ch][bin])
            same = 0;
        matching_slots += same;
      end
      if (matching_slots == 0)
        fail($sformatf("channel %0d: no global-histogram slot holds the last frame's sums (bin 0 expected %0d, slots read %0d and %0d)",
                       ch, global_expected[ch][0], words[ch][0][0], words[ch][1][0]));
    end
  endtask

  // Stream, checker and counter state as at time 0
  function automatic void clear_bench_state();
    pix_cycle = 0;
    gates_closed = 1;
    ctrl_written = '0;
    idle_zero = 0;
    window_open = 0;
    window_cycles = 0;
    window_valid = 0;
    window_busy = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      mismatches[ch] = 0;
      first_mismatch[ch] = 0;
      last_mismatch[ch] = 0;
      plan_queue[ch].delete();
      sending[ch] = 0;
      in_blank_line[ch] = 0;
      column[ch] = 0;
      line[ch] = 0;
      wait_cycles[ch] = 0;
      frames_sent[ch] = 0;
      last_pixel_cycle[ch] = 0;
      stray_pixels[ch] = 0;
      since_reset[ch] = 1;
      hold_r[ch] = 0;
      hold_g[ch] = 0;
      hold_b[ch] = 0;
      expected_queue[ch].delete();
      for (int i = 0; i < LATENCY; i++) begin
        expected_t idle;
        idle.check = 0;
        expected_queue[ch].push_back(idle);
      end
      output_frame[ch] = 0;
      output_mask[ch] = 0;
      in_valid[ch] = 0;
      in_sof[ch] = 0;
      in_eol[ch] = 0;
      in_r[ch] = '0;
      in_g[ch] = '0;
      in_b[ch] = '0;
      ramp_frame[ch] = -1;
      ramp_seen[ch] = 0;
      cut_pulses[ch] = 0;
      overrun_pulses[ch] = 0;
      output_valid_count[ch] = 0;
      input_valid_count[ch] = 0;
      sof_in_cycle[ch] = -1;
      sof_out_cycle[ch] = -1;
      foreach (global_expected[ch][bin])
        global_expected[ch][bin] = 0;
    end
    scene_cut_before = '0;
    overrun_before = '0;
    ack_before = 0;
    request_seen = '0;
    register_reset_acted = 0;
  endfunction

  initial
    clear_bench_state();

  // Resets

  task automatic assert_pix_reset();
    rst_pix_n = 0;
    $display("rst_pix_n asserted at cycle %0d", pix_cycle);
    foreach (model[ch]) begin
      since_reset[ch] = 1;
      hold_r[ch] = 0;
      hold_g[ch] = 0;
      hold_b[ch] = 0;
      model[ch].reset();
      foreach (expected_queue[ch][i]) begin
        expected_queue[ch][i].check = 1;
        expected_queue[ch][i].valid = 0;
      end
    end
    clear_pulse_counts();
  endtask

  // Release, then wait until the partitions must be running
  task automatic release_pix_reset(int wait_cycles_after = 1200);
    rst_pix_n = 1;
    $display("rst_pix_n released at cycle %0d", pix_cycle);
    wait_pix(wait_cycles_after);
    foreach (model[ch])
      model[ch].running = 1;
  endtask

  task automatic start_up();
    rst_pix_n = 0;
    rst_reg_n = 0;
    rst_test_n = 0;
    repeat (4) @(posedge clk_test);
    rst_reg_n = 1;
    rst_test_n = 1;
    #1.7;
    release_pix_reset();
  endtask

  // Wait out the frame-end pass of frames sent together, and return its length
  task automatic vertical_blanking(output int frame_end_cycles);
    longint last = 0;
    int low = 0;
    foreach (last_pixel_cycle[ch])
      if (last_pixel_cycle[ch] > last)
        last = last_pixel_cycle[ch];
    frame_end_cycles = 0;
    while (pix_cycle - last < 1500)
      @(posedge clk_pix);
    while (status_busy !== 1'b0 && pix_cycle - last < VERTICAL_BLANKING_LIMIT)
      @(posedge clk_pix);
    if (status_busy !== 1'b0)
      fail($sformatf("frame-end pass still busy %0d cycles after the last pixel", VERTICAL_BLANKING_LIMIT));
    frame_end_cycles = int'(pix_cycle - last);
    wait_pix(64);
  endtask

  task automatic send_frames(frame_plan_t frames [CHANNELS]);
    int sent [CHANNELS];
    bit done;
    foreach (frames[ch]) begin
      sent[ch] = frames_sent[ch];
      plan_queue[ch].push_back(frames[ch]);
    end
    do begin
      @(posedge clk_pix);
      done = 1;
      foreach (frames[ch])
        if (frames_sent[ch] == sent[ch])
          done = 0;
    end while (!done);
  endtask

  // One frame on every channel at once, then the frame-end pass
  task automatic frame_together(geometry_t geometry, int pattern, int seed, int level = 0, int hblank = 140);
    frame_plan_t frames [CHANNELS];
    int unused;
    foreach (frames[ch])
      frames[ch] = frame_of(geometry, pattern, seed, level, hblank);
    send_frames(frames);
    vertical_blanking(unused);
  endtask

  task automatic check_counts(string when);
    logic [31:0] cuts;
    logic [31:0] frames;
    reg_read(ADDR_CUT_COUNT, cuts);
    reg_read(ADDR_FRAME_COUNT, frames);
    foreach (model[ch]) begin
      if (cut_pulses[ch] != model[ch].engine.cuts)
        fail($sformatf("channel %0d %s: %0d status_scene_cut pulses, model %0d", ch, when, cut_pulses[ch],
                       model[ch].engine.cuts));
      if (cuts[8*ch +: 8] !== 8'(model[ch].engine.cuts))
        fail($sformatf("channel %0d %s: CUT_COUNT %0d, model %0d", ch, when, cuts[8*ch +: 8], model[ch].engine.cuts));
      if (frames[8*ch +: 8] !== 8'(model[ch].engine.frames))
        fail($sformatf("channel %0d %s: FRAME_COUNT %0d, model %0d", ch, when, frames[8*ch +: 8],
                       model[ch].engine.frames));
    end
  endtask

  task automatic clear_pulse_counts();
    foreach (cut_pulses[ch]) begin
      cut_pulses[ch] = 0;
      overrun_pulses[ch] = 0;
    end
  endtask

  // Outputs of a grey ramp that sweeps every luma value under equal curves never fall
  task automatic check_ramp(int ch);
    int falls = 0;
    if (ramp_seen[ch] != 4096)
      fail($sformatf("channel %0d: ramp frame gave %0d grey pixels, expected 4096", ch, ramp_seen[ch]));
    for (int level = 1; level < 4096; level++)
      if (ramp_out[ch][level] < ramp_out[ch][level - 1]) begin
        falls++;
        if (falls <= 3)
          fail($sformatf("channel %0d: grey %0d gives %0d but grey %0d gives %0d", ch, level - 1,
                         ramp_out[ch][level - 1], level, ramp_out[ch][level]));
      end
  endtask

  // Runs

  // Peak workload, throughput, latency, frame-end pass and the power window
  task automatic run_workload();
    geometry_t geometry = make_geometry(1920, 32);
    engine_config_t settings = '{clip: 64, slope: 1024, alpha: 64, cut: 32'h20000};
    frame_plan_t frames [CHANNELS];
    int frame_end [3];
    int frame_end_max = 0;
    int latency = -1;
    realtime power_start;
    realtime power_end;
    real pixels_per_clock = 1.0;

    commit_geometry(geometry);
    write_engine_config(settings);
    write_ctrl(0, 1);

    for (int f = 0; f < 3; f++) begin
      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, PATTERN_NOISE, 100 + f, 0, 160);
        if (f == 2)
          frames[ch].lines = 4;
      end
      foreach (frames[ch])
        plan_queue[ch].push_back(frames[ch]);

      // The window spans whole lines of the frame that uses the first frame's curves
      if (f == 1) begin
        wait_line(0, 4);
        while (column[0] != 0 || in_blank_line[0])
          @(posedge clk_pix);
        @(negedge clk_pix);
        window_open = 1;
        power_start = $realtime;
        wait_line(0, 28);
        while (column[0] != 0 || in_blank_line[0])
          @(posedge clk_pix);
        @(negedge clk_pix);
        window_open = 0;
        power_end = $realtime;
      end
      while (frames_sent[0] <= f || frames_sent[3] <= f)
        @(posedge clk_pix);
      if (f == 2)
        break;
      vertical_blanking(frame_end[f]);
      if (frame_end[f] > frame_end_max)
        frame_end_max = frame_end[f];
    end
    check_counts("after the workload");

    foreach (model[ch]) begin
      int channel_latency = int'(sof_out_cycle[ch] - sof_in_cycle[ch]);
      if (latency < 0)
        latency = channel_latency;
      if (channel_latency != latency)
        fail($sformatf("channel %0d latency %0d differs from channel 0 (%0d)", ch, channel_latency, latency));
      if (real'(output_valid_count[ch]) / real'(input_valid_count[ch]) < pixels_per_clock)
        pixels_per_clock = real'(output_valid_count[ch]) / real'(input_valid_count[ch]);
    end
    if (latency != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (real'(window_valid) < 0.92 * real'(window_cycles * CHANNELS))
      fail($sformatf("power window only %0.3f valid", real'(window_valid) / real'(window_cycles * CHANNELS)));
    if (window_busy != 0)
      fail($sformatf("frame-end pass busy for %0d cycles in_tile the power window", window_busy));

    // Pixels that left each channel at the fixed latency over pixels sent, lowest channel
    $display("FIGURE pixels_per_clock %0.3f", pixels_per_clock);
    $display("FIGURE latency_cycles %0d", latency);
    // Measured from the last pixel of the frame on all four channels to the fall of status_busy,
    // which follows the last bank write; the next frame's output then shows the new curves.
    $display("FIGURE frame_end_cycles %0d", frame_end_max);
    $display("FIGURE power_start_ns %0.3f", power_start);
    $display("FIGURE power_end_ns %0.3f", power_end);
    $display("power window valid %0.4f over %0d cycles", real'(window_valid) / real'(window_cycles * CHANNELS),
             window_cycles);
  endtask

  // Margins and tile boundaries, bright and dark rows, and a grey ramp through equal curves
  task automatic run_margins();
    geometry_t geometry = make_geometry(128, 32);
    engine_config_t settings = '{clip: 40, slope: 900, alpha: 256, cut: 32'h20000};
    frame_plan_t frames [CHANNELS];
    int unused;

    commit_geometry(geometry);
    write_engine_config(settings);

    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_ROWS, 2);
    // Odd blanking lengths, so that position state which moved while valid was low cannot come
    // back to where it was
    frame_together(geometry, PATTERN_TILE_NOISE, 3, 0, 141);
    frame_together(geometry, PATTERN_DARK_HEAVY, 4, 0, 143);
    foreach (model[ch])
      ramp_frame[ch] = model[ch].frame + 1;
    frame_together(geometry, PATTERN_RAMP, 5, 0);
    wait_pix(32);
    foreach (model[ch])
      check_ramp(ch);

    // Lines after the frame end are out of frame and pass unchanged
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_TILE_NOISE, 6);
      frames[ch].lines = geometry.frame_h + 2;
    end
    send_frames(frames);
    vertical_blanking(unused);
    frame_together(geometry, PATTERN_NOISE, 7);
    check_counts("after the margins");
  endtask

  // Back-to-back pixels in one bin, and flat fields at 0, 40 and 4000
  task automatic run_same_bin();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 6075, slope: 1024, alpha: 64, cut: 0};

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_SAME_BIN, 1);
    frame_together(geometry, PATTERN_SAME_BIN, 2);
    frame_together(geometry, PATTERN_FLAT, 3, 40);
    frame_together(geometry, PATTERN_FLAT, 4, 0);
    frame_together(geometry, PATTERN_FLAT, 5, 4000);
    frame_together(geometry, PATTERN_SAME_BIN, 6);
    check_counts("after the same-bin frames");
  endtask

  // rst_pix_n alone, mid-frame, with register writes while it is asserted
  task automatic run_reset_pix();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 30, slope: 800, alpha: 100, cut: 600};
    frame_plan_t frames [CHANNELS];
    logic [31:0] data;
    int unused;

    commit_geometry(geometry);

    // Odd number of writes before the reset
    reg_write(ADDR_CLIP_LIMIT, 11);
    reg_write(ADDR_CLIP_LIMIT, 22);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_NOISE, 2);

    // Reset in the middle of a frame, whose remaining pixels are all dropped
    foreach (frames[ch])
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 3);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    wait_line(0, 10);
    #(pix_period * 0.3);
    assert_pix_reset();
    wait_pix(3);
    if (status_curves_valid !== 4'd0 || status_busy !== 1'b0 || status_scene_cut !== 4'd0)
      fail("status outputs not cleared during rst_pix_n");

    // Even number of writes while the pixel domain is in reset, and reads that complete
    reg_write(ADDR_SLOPE_MAX, 500);
    reg_write(ADDR_SLOPE_MAX, 700);
    reg_write(ADDR_ALPHA, 200);
    reg_expect(ADDR_SLOPE_MAX, 700, " during rst_pix_n");
    reg_expect(ADDR_OVERRUN_COUNT, 0, " during rst_pix_n");
    settings.slope = 700;
    settings.alpha = 200;
    wait_streams_idle();
    if (status_curves_valid !== 4'd0 || status_busy !== 1'b0)
      fail("status outputs not cleared during rst_pix_n");

    // Stray pixels at the two held edges, then a sof and a register read in the first cycle after
    // the release
    @(posedge clk_pix);
    #1.0;
    rst_pix_n = 1;
    $display("rst_pix_n released at cycle %0d", pix_cycle);
    foreach (stray_pixels[ch])
      stray_pixels[ch] = RESET_HOLD_EDGES;
    @(posedge clk_pix);
    @(posedge clk_pix);
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 4);
      plan_queue[ch].push_back(frames[ch]);
    end
    fork
      reg_expect(ADDR_SLOPE_MAX, 700, " right after rst_pix_n");
    join_none
    wait_pix(1200);
    foreach (model[ch])
      model[ch].running = 1;
    foreach (model[ch])
      model[ch].settings = settings;
    wait_streams_idle();
    vertical_blanking(unused);

    // The first counted frame is a scene cut, and the one after it uses the new curves
    frame_together(geometry, PATTERN_TILE_NOISE, 5);
    frame_together(geometry, PATTERN_NOISE, 6);
    frame_together(geometry, PATTERN_TILE_NOISE, 7);
    check_counts("after rst_pix_n");

    // With every gate open, a reset in the middle of a line followed by idle inputs of 0 must leave
    // the colours at 0 until the first pixel leaves, also once the reload has opened the gates again
    write_ctrl(0, 1);
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 8);
      plan_queue[ch].push_back(frames[ch]);
    end
    wait_line(0, 10);
    #(pix_period * 0.3);
    assert_pix_reset();
    idle_zero = 1;
    foreach (plan_queue[ch]) begin
      plan_queue[ch].delete();
      sending[ch] = 0;
      in_blank_line[ch] = 0;
      wait_cycles[ch] = 0;
    end
    wait_pix(4);
    #(pix_period * 0.3);
    release_pix_reset();
    frame_together(geometry, PATTERN_TILE_NOISE, 9);
    frame_together(geometry, PATTERN_NOISE, 10);
    check_counts("after rst_pix_n with the gates open");
  endtask

  // rst_reg_n alone, mid-frame, with a write during it, and swept across a CTRL transfer
  task automatic run_reset_reg();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 25, slope: 900, alpha: 90, cut: 800};
    frame_plan_t frames [CHANNELS];
    logic [31:0] data;
    int unused;

    commit_geometry(geometry);
    write_engine_config(settings);

    // Odd and even numbers of writes
    reg_write(ADDR_ALPHA, 10);
    reg_write(ADDR_ALPHA, 20);
    reg_write(ADDR_ALPHA, 150);
    reg_write(ADDR_SLOPE_MAX, 300);
    reg_write(ADDR_SLOPE_MAX, 1100);
    wait_configuration();
    settings.alpha = 150;
    settings.slope = 1100;
    foreach (model[ch])
      model[ch].settings = settings;
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_NOISE, 2);

    // Reset mid-frame with a write held across it. CUT_THRESHOLD is read only at the frame end, so
    // the new value applies to this frame's job whatever row the transfer lands in.
    foreach (frames[ch])
      frames[ch] = frame_of(geometry, PATTERN_TILE_NOISE, 3);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    wait_line(0, 12);
    #3.1;
    rst_reg_n = 0;
    fork
      begin
        logic [31:0] unused_data;
        reg_access(1, ADDR_CUT_THRESHOLD, 0, unused_data, 0);
      end
      begin
        repeat (6) begin
          @(negedge clk_reg);
          if (reg_ack !== 1'b0)
            fail("reg_ack high during rst_reg_n");
        end
        #2.3;
        rst_reg_n = 1;
      end
    join
    wait_configuration();
    if (!sending[0])
      fail("bench schedule: the write held across rst_reg_n landed after the frame end");
    settings.cut = 0;
    foreach (model[ch])
      model[ch].settings = settings;
    wait_streams_idle();
    vertical_blanking(unused);

    // Storage is back at reset values while the pixel side keeps the values in use
    reg_expect(ADDR_FRAME_SIZE, 32'h04380780, " after rst_reg_n");
    reg_expect(ADDR_TILE_STEP, 32'h00F30111, " after rst_reg_n");
    reg_expect(ADDR_ALPHA, 64, " after rst_reg_n");
    reg_expect(ADDR_SLOPE_MAX, 1024, " after rst_reg_n");
    reg_expect(ADDR_CLIP_LIMIT, 6075, " after rst_reg_n");
    reg_expect(ADDR_CUT_THRESHOLD, 0, " after the write held across rst_reg_n");
    frame_together(geometry, PATTERN_NOISE, 4);
    frame_together(geometry, PATTERN_TILE_NOISE, 5);

    // A request raised in the first cycle after the release is taken normally
    @(negedge clk_reg);
    rst_reg_n = 0;
    repeat (3) @(negedge clk_reg);
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1;
    @(posedge clk_reg);
    @(posedge clk_reg);
    reg_expect(ADDR_ID, 32'h4C544D31, " in the first cycle after rst_reg_n");

    // We hold bypass set in both values so that a shadow loaded with cleared or mixed bits would
    // show the curves on the next burst; gates_open toggles to make each write a real transfer.
    write_ctrl(1, 0);
    for (int point = 0; point < 48; point++) begin
      realtime offset = 7.9 * point;
      fork
        begin
          logic [31:0] unused_data;
          reg_access(1, ADDR_CTRL, {30'd0, point[0], 1'b1}, unused_data, 0);
        end
        begin
          @(negedge clk_reg);
          #(offset);
          rst_reg_n = 0;
          #(47.0);
          rst_reg_n = 1;
        end
      join
      wait_pix(160);
      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, PATTERN_NOISE, 100 + point);
        frames[ch].lines = 1;
        frames[ch].width = 8;
        frames[ch].vblank = 1500;
      end
      send_frames(frames);
    end
    wait_streams_idle();

    // Back to curves. Every sof that cuts a frame is early, counted or not, so only the first burst
    // was counted. The first full frame cuts the last burst and is not counted either; the second
    // is counted and is a scene cut.
    write_ctrl(0, 0);
    frame_together(geometry, PATTERN_NOISE, 6);
    frame_together(geometry, PATTERN_TILE_NOISE, 7);
    frame_together(geometry, PATTERN_NOISE, 8);
    check_counts("after rst_reg_n");
  endtask

  // rst_test_n alone, in the middle of a TAP scan and of pixel traffic
  task automatic run_reset_test();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 20, slope: 1024, alpha: 64, cut: 800};
    frame_plan_t frames [CHANNELS];
    logic [63:0] captured;
    logic [31:0] data;
    bit unused_bit;
    bit reported [CHANNELS];
    int polls = 0;
    int unused;

    // A passing BIST run first, whose result the TAP reset must keep
    tap_reset();
    mbist_mode = 1;
    foreach (model[ch])
      model[ch].enter_mbist();
    wait_pix(20);
    bist_run();
    mbist_mode = 0;
    wait_pix(1200);
    foreach (model[ch])
      model[ch].running = 1;

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);

    foreach (frames[ch])
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 2);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    wait_line(0, 6);

    // Reset in the middle of an IDCODE scan
    tap_clock(1, 0, unused_bit);
    tap_clock(0, 0, unused_bit);
    tap_clock(0, 0, unused_bit);
    for (int i = 0; i < 10; i++)
      tap_clock(0, 1, unused_bit);
    #5.3;
    rst_test_n = 0;
    repeat (4) @(posedge clk_reg);
    reg_read(ADDR_STATUS, data);
    if (data[7:6] !== 2'b01)
      fail($sformatf("STATUS[7:6] (BIST fail, done) %b during rst_test_n, expected 01", data[7:6]));
    reg_expect(ADDR_ID, 32'h4C544D31, " during rst_test_n");
    if (status_bist_done !== 1'b1 || status_bist_fail !== 1'b0)
      fail($sformatf("status_bist_done %b status_bist_fail %b during rst_test_n, expected 1 and 0",
                     status_bist_done, status_bist_fail));
    @(posedge clk_test);
    #3.0;
    rst_test_n = 1;
    @(posedge clk_test);
    @(posedge clk_test);

    // The first TAP cycle after the release leaves Test-Logic-Reset, and IDCODE is selected
    tap_clock(0, 0, unused_bit);
    tap_expect_idcode("in the first cycle after rst_test_n");
    tap_instruction(IR_BYPASS);
    tap_dr(9, 64'h1AB, captured);
    if (captured[8:0] !== 9'h156)
      fail($sformatf("BYPASS after rst_test_n shifts out 0x%03x, expected 0x156", captured[8:0]));
    reg_read(ADDR_STATUS, data);
    if (data[7:6] !== 2'b01)
      fail($sformatf("STATUS[7:6] (BIST fail, done) %b after rst_test_n, expected 01", data[7:6]));
    if (status_bist_done !== 1'b1 || status_bist_fail !== 1'b0)
      fail($sformatf("status_bist_done %b status_bist_fail %b after rst_test_n, expected 1 and 0",
                     status_bist_done, status_bist_fail));

    // The TAP reset clears the TAP's copy of the sequencer's status, which the next snapshot
    // over the status handshake restores, so the first capture may still read 0
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_dr(19, 0, captured);
      polls++;
    end while (captured[17] !== 1'b1 && polls < 4);
    if (captured[18:0] !== 19'h20000)
      fail($sformatf("BIST status 0x%05x after rst_test_n, expected 0x20000 (done, no fail)",
                     captured[18:0]));

    wait_streams_idle();
    vertical_blanking(unused);
    frame_together(geometry, PATTERN_TILE_NOISE, 3);
    frame_together(geometry, PATTERN_NOISE, 4);
    check_counts("after rst_test_n");

    // Test mode clocks every register from clk_test, bypasses the reset synchronisers and opens the
    // gates. Pixels out of frame pass at unity gain, 16 clk_test edges later, and a pixel sent as
    // rst_pix_n rises is taken at the next edge.
    wait_streams_idle();
    wait_pix(LATENCY + 4);
    scan_phase = 1;
    test_mode = 1;
    @(negedge clk_test);
    test_mode_stream(48);
    @(negedge clk_test);
    rst_pix_n = 0;
    #1.0;
    foreach (out_valid[ch])
      if (out_valid[ch] !== 1'b0)
        fail($sformatf("channel %0d: pix_out_valid %b while rst_pix_n is low in test mode", ch, out_valid[ch]));
    repeat (3) @(negedge clk_test);
    rst_pix_n = 1;
    test_mode_stream(24);

    // A reset pulse between two clk_test edges clears every stage at once, so with idle inputs of 0
    // the colours stay 0 from the pulse on, although the stages held other colours before it
    @(negedge clk_test);
    #5.0;
    rst_pix_n = 0;
    foreach (in_valid[ch]) begin
      reported[ch] = 0;
      in_valid[ch] = 0;
      in_r[ch] = '0;
      in_g[ch] = '0;
      in_b[ch] = '0;
    end
    #7.0;
    rst_pix_n = 1;
    for (int i = 0; i < LATENCY + 4; i++) begin
      @(negedge clk_test);
      foreach (out_valid[ch])
        if ((out_valid[ch] !== 1'b0 || {out_r[ch], out_g[ch], out_b[ch]} !== 36'd0) && !reported[ch]) begin
          reported[ch] = 1;
          fail($sformatf("channel %0d: output 0x%010x %0d clk_test edges after a short reset in test mode, expected 0",
                         ch, {out_valid[ch], out_sof[ch], out_eol[ch], out_r[ch], out_g[ch], out_b[ch]}, i));
        end
    end
    test_mode = 0;
  endtask

  // Pixels driven at the falling edges of clk_test in test mode, each compared 16 edges later
  task automatic test_mode_stream(int pixels);
    logic [38:0] sent [CHANNELS][$];
    for (int i = 0; i < pixels + LATENCY; i++) begin
      if (i > 0)
        @(negedge clk_test);
      foreach (sent[ch]) begin
        if (i >= LATENCY) begin
          logic [38:0] expected = sent[ch].pop_front();
          logic [38:0] got = {out_valid[ch], out_sof[ch], out_eol[ch], out_r[ch], out_g[ch], out_b[ch]};
          // Every stage is clocked in test mode, so an idle cycle carries its colours at unity gain too
          if (expected[38] ? got !== expected : out_valid[ch] !== 1'b0 || got[35:0] !== expected[35:0])
            fail($sformatf("channel %0d test mode pixel %0d: output 0x%010x, expected 0x%010x", ch, i - LATENCY,
                           got, expected));
        end
        if (i < pixels) begin
          in_valid[ch] = i % 5 != 3;
          in_sof[ch] = 0;
          in_eol[ch] = i % 9 == 8;
          in_r[ch] = 12'(random_at(ch, i, 1, 1));
          in_g[ch] = 12'(random_at(ch, i, 1, 2));
          in_b[ch] = 12'(random_at(ch, i, 1, 3));
        end else begin
          in_valid[ch] = 0;
          in_eol[ch] = 0;
        end
        sent[ch].push_back({in_valid[ch], 1'b0, in_valid[ch] && in_eol[ch], in_r[ch], in_g[ch], in_b[ch]});
      end
    end
  endtask

  // Channels out of frame alignment, and one short vertical blanking on channel 0
  task automatic run_offset_overrun();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 8, slope: 1024, alpha: 128, cut: 700};
    int start [CHANNELS] = '{13000, 0, 3300, 6600};
    logic [31:0] overruns;
    int unused;

    commit_geometry(geometry);
    write_engine_config(settings);
    clear_pulse_counts();

    foreach (start[ch])
      wait_cycles[ch] = start[ch];
    foreach (start[ch])
      for (int f = 0; f < 5; f++) begin
        frame_plan_t frame = frame_of(geometry, f % 2 ? PATTERN_NOISE : PATTERN_TILE_NOISE, 10 * f + ch);
        frame.vblank = ch == 0 && f == 2 ? 200 : 20000;
        plan_queue[ch].push_back(frame);
      end

    // The frame after the short blanking runs with the old curves or at unity gain
    while (frames_sent[0] < 3)
      @(posedge clk_pix);
    model[0].short_blanking = 1;
    wait_streams_idle();
    vertical_blanking(unused);

    reg_read(ADDR_OVERRUN_COUNT, overruns);
    if (overruns !== 32'h00000001)
      fail($sformatf("OVERRUN_COUNT 0x%08x, expected one overrun on channel 0", overruns));
    foreach (overrun_pulses[ch])
      if (overrun_pulses[ch] != (ch == 0))
        fail($sformatf("channel %0d: %0d status_overrun pulses, expected %0d", ch, overrun_pulses[ch], ch == 0));
    check_counts("after the offset frames");
  endtask

  // Geometry changes: a sof between the writes, sofs inside the commit transfer, and a pixel
  // reset before a commit
  task automatic run_geometry();
    geometry_t narrow = make_geometry(64, 32);
    geometry_t wide = make_geometry(128, 16);
    // The same sizes as the wide group with another step, so that both fit one stream and a frame
    // that starts during the transfer shows which group it used.
    geometry_t wide_slow = make_geometry(128, 16, 2048);
    geometry_t last;
    geometry_t tall;
    geometry_t corner;
    engine_config_t settings = '{clip: 16, slope: 1024, alpha: 160, cut: 900};
    frame_plan_t frames [CHANNELS];
    int unused;

    commit_geometry(narrow);
    write_engine_config(settings);
    frame_together(narrow, PATTERN_TILE_NOISE, 1);
    frame_together(narrow, PATTERN_NOISE, 2);

    // A sof between the frame-size write and the others
    reg_write(ADDR_FRAME_SIZE, {5'd0, 11'(wide.frame_h), 5'd0, 11'(wide.frame_w)});
    foreach (frames[ch])
      frames[ch] = frame_of(narrow, PATTERN_TILE_NOISE, 3);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    wait_line(0, 2);
    reg_write(ADDR_TILE_SIZE, {5'd0, 11'(wide.tile_h), 5'd0, 11'(wide.tile_w)});
    reg_write(ADDR_TILE_STEP, {16'(wide.step_y), 16'(wide.step_x)});
    reg_write(ADDR_GEOM_COMMIT, 1);
    wait_configuration();
    foreach (model[ch])
      model[ch].set_geometry_pending(wide, 0);
    wait_streams_idle();
    vertical_blanking(unused);
    frame_together(wide, PATTERN_TILE_NOISE, 4, 0, 276);

    // A sof at several points of the commit transfer
    last = wide;
    for (int attempt = 0; attempt < 2; attempt++) begin
      geometry_t next = attempt % 2 ? wide : wide_slow;
      reg_write(ADDR_TILE_STEP, {16'(next.step_y), 16'(next.step_x)});
      fork
        reg_write(ADDR_GEOM_COMMIT, 1);
        begin
          #(90.0 + 330.0 * attempt);
          foreach (model[ch])
            model[ch].set_geometry_pending(next, 1);
          foreach (frames[ch]) begin
            frames[ch] = frame_of(wide, attempt % 2 ? PATTERN_NOISE : PATTERN_TILE_NOISE, 6 + attempt, 0, 276);
            plan_queue[ch].push_back(frames[ch]);
          end
        end
      join
      wait_streams_idle();
      vertical_blanking(unused);
      last = next;
    end
    reg_expect(ADDR_GEOM_COMMIT, 0, " (commit pending)");

    // Working registers changed without a commit, then a pixel reset mid-frame: the reload must
    // apply the committed group only
    write_geometry_registers(narrow);
    foreach (frames[ch])
      frames[ch] = frame_of(last, PATTERN_NOISE, 11, 0, 276);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    wait_line(0, 7);
    #(pix_period * 0.6);
    assert_pix_reset();
    wait_pix(40);
    #(pix_period * 0.3);
    release_pix_reset();
    foreach (model[ch])
      model[ch].geometry = last;
    wait_streams_idle();
    vertical_blanking(unused);
    frame_together(last, PATTERN_TILE_NOISE, 12, 0, 276);
    frame_together(last, PATTERN_NOISE, 13, 0, 276);
    reg_expect(ADDR_FRAME_SIZE, {5'd0, 11'(narrow.frame_h), 5'd0, 11'(narrow.frame_w)}, " (working)");
    reg_expect(ADDR_TILE_SIZE, {5'd0, 11'(narrow.tile_h), 5'd0, 11'(narrow.tile_w)}, " (working)");

    // The commit then brings the narrow group in
    commit_geometry(narrow);
    frame_together(narrow, PATTERN_TILE_NOISE, 14);

    // A frame two tile rows taller than the grid: histogram row 3 saturates and takes every line
    // below it, and it ends only at the frame end
    tall = narrow;
    tall.frame_h = narrow.frame_h + 2 * narrow.tile_h;
    commit_geometry(tall);
    frame_together(tall, PATTERN_TILE_NOISE, 15);
    frame_together(tall, PATTERN_NOISE, 16);

    // A frame wider and taller than the grid of 2x8 tiles, so the last column and row take every
    // pixel beyond them. A flat field then puts 316 x 52 = 16,432 pixels into one bin of the corner
    // tile, a count above 2^14, and the frame after it shows that tile's curve.
    corner.frame_w = 330;
    corner.frame_h = 76;
    corner.tile_w = 2;
    corner.tile_h = 8;
    corner.step_x = 32768;
    corner.step_y = 8192;
    commit_geometry(corner);
    frame_together(corner, PATTERN_FLAT, 17, 1000);
    check_counts("after the geometry changes");
    foreach (frames[ch]) begin
      frames[ch] = frame_of(corner, PATTERN_NOISE, 18);
      frames[ch].lines = 32;
    end
    send_frames(frames);
  endtask

  // Scene changes, smoothing, and a frame cut short by an early sof
  task automatic run_scene_cut();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 6, slope: 700, alpha: 64, cut: 1000};
    geometry_t line_geometry;
    frame_plan_t frames [CHANNELS];
    int unused;

    commit_geometry(geometry);
    write_engine_config(settings);
    clear_pulse_counts();
    frame_together(geometry, PATTERN_RANGE, 1, 200);
    frame_together(geometry, PATTERN_RANGE, 2, 200);
    frame_together(geometry, PATTERN_RANGE, 3, 2800);
    frame_together(geometry, PATTERN_RANGE, 4, 2800);
    frame_together(geometry, PATTERN_RANGE, 5, 2700);

    // Cut after two and a half tile rows; the new frame is not counted
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_RANGE, 6, 1500);
      frames[ch].lines = 20;
      frames[ch].vblank = 140;
    end
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_RANGE, 7, 600);
      plan_queue[ch].push_back(frames[ch]);
    end
    wait_streams_idle();
    vertical_blanking(unused);
    frame_together(geometry, PATTERN_RANGE, 8, 600);
    frame_together(geometry, PATTERN_RANGE, 9, 650);
    check_counts("after the scene cuts");

    // Enough scene cuts on channel 3 to take its counts past 64, in one-line frames that count only
    // tile row 0 and use only its curves. Alternating flat levels make each one a cut at a threshold
    // of 0, and each frame waits for the job before it, so no rewrite is dropped.
    line_geometry.frame_w = 16;
    line_geometry.frame_h = 1;
    line_geometry.tile_w = 2;
    line_geometry.tile_h = 2;
    line_geometry.step_x = 32768;
    line_geometry.step_y = 32768;
    settings.cut = 0;
    write_engine_config(settings);
    commit_geometry(line_geometry);
    for (int f = 0; model[3].engine.cuts < 64 && f < 100; f++) begin
      plan_queue[3].push_back(frame_of(line_geometry, PATTERN_FLAT, 20 + f, f % 2 ? 3000 : 500));
      while (sending[3] || plan_queue[3].size() != 0)
        @(posedge clk_pix);
      vertical_blanking(unused);
    end
    if (model[3].engine.cuts < 64)
      fail($sformatf("bench schedule: only %0d scene cuts on channel 3", model[3].engine.cuts));
    check_counts("after a long run of scene cuts");
  endtask

  // Memory BIST and SRAM access through the TAP, and the TAP outside mbist mode
  task automatic run_mbist();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 12, slope: 1024, alpha: 64, cut: 800};
    frame_plan_t frames [CHANNELS];
    logic [63:0] captured;
    int unused;

    // Outside mbist mode: IDCODE after reset, BYPASS, and commands that must be ignored
    tap_reset();
    tap_expect_idcode("after TAP reset");
    tap_instruction(IR_BYPASS);
    tap_dr(9, 64'h0CD, captured);
    if (captured[8:0] !== 9'h19A)
      fail($sformatf("BYPASS shifts out 0x%03x, expected 0x19A", captured[8:0]));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, captured);
    tap_instruction(IR_MEM_ACCESS);
    mem_access(1, 0, 5, 0, 32'h1234, captured);
    mem_access(0, 0, 5, 0, 0, captured);
    if (captured[32] !== 1'b0)
      fail("MEM_ACCESS outside mbist mode set done");
    tap_instruction(IR_BIST_STATUS);
    tap_dr(19, 0, captured);
    if (captured[18:17] !== 2'b00)
      fail($sformatf("BIST_START outside mbist mode started a run: status 0x%05x", captured[18:0]));

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_NOISE, 2);

    // In mbist mode the stream passes at unity gain while the engines run. The SRAMs still hold what
    // the functional logic left, so we read the global histograms first.
    foreach (model[ch]) begin
      if (!model[ch].engine.has_previous)
        fail($sformatf("bench schedule: channel %0d has no counted frame before mbist mode", ch));
      for (int bin = 0; bin < BINS; bin++)
        global_expected[ch][bin] = model[ch].engine.global_previous[bin];
    end
    mbist_mode = 1;
    foreach (model[ch])
      model[ch].enter_mbist();
    wait_pix(20);
    check_global_histograms();
    foreach (frames[ch])
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 3);
    foreach (frames[ch])
      plan_queue[ch].push_back(frames[ch]);
    bist_run();
    wait_streams_idle();

    // A pixel reset in the middle of a run restarts the sequencer and the March engines, which then
    // report neither done nor a fail. We pulse the reset for half a period in the last element, where
    // every cycle reads, so that reads issued just before it would still be judged after it.
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, captured);
    wait_pix(2400);
    #(pix_period * 0.25);
    assert_pix_reset();
    #(pix_period * 0.5);
    rst_pix_n = 1;
    wait_pix(400);
    tap_instruction(IR_BIST_STATUS);
    tap_dr(19, 0, captured);
    tap_dr(19, 0, captured);
    if (captured[18:0] !== 19'd0)
      fail($sformatf("BIST status 0x%05x after rst_pix_n in the middle of a run, expected 0", captured[18:0]));
    if (status_bist_done !== 1'b0 || status_bist_fail !== 1'b0)
      fail($sformatf("status_bist_done %b status_bist_fail %b after rst_pix_n in the middle of a run",
                     status_bist_done, status_bist_fail));

    // rst_test_n in the middle of a run resets the TAP alone, so a write right after it reaches a
    // partition whose engine still runs. The write must wait for
    // the end of the run and then land, where the run's last element leaves zeros. If mbist mode is
    // left while the write waits, the partition acknowledges it without an access, and the TAP must
    // take commands again once the mode is back.
    for (int attempt = 0; attempt < 2 * CHANNELS; attempt++) begin
      int n = attempt % CHANNELS;
      bit leave = attempt >= CHANNELS;
      logic [31:0] word = 32'h5A00_0C01 + 32'(attempt) * 32'h0101_0000;
      tap_instruction(IR_BIST_START);
      tap_dr(1, 64'h1, captured);
      wait_pix(200);
      @(negedge clk_test);
      rst_test_n = 0;
      repeat (2) @(negedge clk_test);
      rst_test_n = 1;
      tap_reset();
      tap_instruction(IR_MEM_ACCESS);
      mem_access(1, 3 * n + 2, 40 + n, n % 2, leave ? 32'd0 : word, captured);
      if (leave) begin
        mbist_mode = 0;
        wait_pix(300);
        mbist_mode = 1;
        foreach (model[ch])
          model[ch].enter_mbist();
      end
      wait_pix(2600);
      if (leave) begin
        mem_write_read(3 * n + 2, 40 + n, n % 2, word);
      end else begin
        mem_access(0, 3 * n + 2, 40 + n, n % 2, 0, captured);
        if (captured[32] !== 1'b1)
          fail($sformatf("MEM_ACCESS write to SRAM %0d during a run after rst_test_n not done", 3 * n + 2));
        mem_access(0, 3 * n + 2, 40 + n, n % 2, 0, captured);
        if (captured[31:0] !== word)
          fail($sformatf("SRAM %0d word %0d half %0d reads 0x%08x after a write made during a run, expected 0x%08x",
                         3 * n + 2, 40 + n, n % 2, captured[31:0], word));
      end
    end

    // Write and read back words of SRAMs at both levels
    tap_instruction(IR_MEM_ACCESS);
    mem_write_read(0, 18, 0, 32'hA5A5_1234);
    mem_write_read(3, 255, 0, 32'h0F0F_8001);
    mem_write_read(4, 128, 0, 32'h1357_9BDF);
    mem_write_read(4, 128, 1, 32'h2468_ACE0);
    mem_write_read(8, 7, 1, 32'hDEAD_BEEF);
    mem_write_read(11, 200, 0, 32'h0000_FFFF);
    mem_write_read(12, 64, 1, 32'hCAFE_0001);
    mem_write_read(15, 3, 0, 32'h8000_0001);
    mem_write_read(16, 99, 0, 32'h0012_3456);
    mem_access(0, 4, 128, 0, 0, captured);
    mem_access(0, 4, 128, 0, 0, captured);
    if (captured[31:0] !== 32'h1357_9BDF)
      fail($sformatf("half 0 of a curve-bank word changed to 0x%08x by a write of half 1", captured[31:0]));
    mem_access(0, 20, 0, 0, 0, captured);
    mem_access(0, 20, 0, 0, 0, captured);
    if (captured[32] !== 1'b1 || captured[31:0] !== 32'd0)
      fail($sformatf("MEM_ACCESS to SRAM 20 reads 0x%08x done %b, expected 0 and done", captured[31:0], captured[32]));

    // Back to functional mode: curves invalid, first frame a scene cut. A frame that starts during
    // the sweep is not taken, so the sof after it is not early and starts a counted frame.
    mbist_mode = 0;
    wait_pix(20);
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 30);
      frames[ch].lines = 2;
      frames[ch].vblank = 1200 - 20 - 2 * (geometry.frame_w + 140);
      plan_queue[ch].push_back(frames[ch]);
    end
    wait_pix(600);
    foreach (model[ch])
      model[ch].running = 1;
    frame_together(geometry, PATTERN_TILE_NOISE, 4);
    frame_together(geometry, PATTERN_NOISE, 5);
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after mbist mode");
  endtask

  // Register map, reset values, masks, commit rules and the use of CTRL
  task automatic run_registers();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 14, slope: 1200, alpha: 80, cut: 700};
    logic [31:0] data;
    logic [7:0] unused_addresses [4] = '{8'h0A, 8'h0F, 8'h14, 8'hFF};

    // Reset values
    reg_expect(ADDR_ID, 32'h4C544D31);
    reg_expect(ADDR_CTRL, 0);
    reg_expect(ADDR_FRAME_SIZE, 32'h04380780);
    reg_expect(ADDR_TILE_SIZE, 32'h010E00F0);
    reg_expect(ADDR_TILE_STEP, 32'h00F30111);
    reg_expect(ADDR_GEOM_COMMIT, 0);
    reg_expect(ADDR_CLIP_LIMIT, 6075);
    reg_expect(ADDR_SLOPE_MAX, 1024);
    reg_expect(ADDR_ALPHA, 64);
    reg_expect(ADDR_CUT_THRESHOLD, 32'h20000);
    reg_expect(ADDR_STATUS, 0);
    reg_expect(ADDR_OVERRUN_COUNT, 0);
    reg_expect(ADDR_CUT_COUNT, 0);
    reg_expect(ADDR_FRAME_COUNT, 0);

    // Field masks, read-only and unused addresses
    reg_write(ADDR_FRAME_SIZE, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME_SIZE, 32'h07FF_07FF);
    reg_write(ADDR_TILE_SIZE, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILE_SIZE, 32'h07FF_07FF);
    reg_write(ADDR_TILE_STEP, 32'hFFFF_FFFF);
    reg_expect(ADDR_TILE_STEP, 32'hFFFF_FFFF);
    reg_write(ADDR_CLIP_LIMIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLIP_LIMIT, 32'h0000_FFFF);
    reg_write(ADDR_SLOPE_MAX, 32'hFFFF_FFFF);
    reg_expect(ADDR_SLOPE_MAX, 32'h0000_1FFF);
    reg_write(ADDR_ALPHA, 32'hFFFF_FFFF);
    reg_expect(ADDR_ALPHA, 32'h0000_01FF);
    reg_write(ADDR_CUT_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_CUT_THRESHOLD, 32'h00FF_FFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_0003);
    reg_write(ADDR_ID, 0);
    reg_expect(ADDR_ID, 32'h4C544D31);
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME_COUNT, 0);
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[i], 0);
    end
    wait_configuration();

    // Working registers and commits: a second commit is held while the first is pending
    write_geometry_registers(geometry);
    reg_expect(ADDR_TILE_STEP, {16'(geometry.step_y), 16'(geometry.step_x)});
    reg_write(ADDR_GEOM_COMMIT, 1);
    reg_read(ADDR_GEOM_COMMIT, data);
    if (data !== 32'd1)
      fail($sformatf("GEOM_COMMIT reads 0x%08x right after a commit, expected 1", data));
    reg_write(ADDR_GEOM_COMMIT, 1);
    reg_expect(ADDR_GEOM_COMMIT, 1, " (second commit held)");
    reg_read(ADDR_STATUS, data);
    if (data[5] !== 1'b1)
      fail("STATUS[5] low while a commit is pending");
    wait_configuration();
    reg_expect(ADDR_GEOM_COMMIT, 0, " after both commits");
    foreach (model[ch])
      model[ch].set_geometry_pending(geometry, 0);

    // Settings come into use; bypass from the next sof
    write_engine_config(settings);
    write_ctrl(0, 0);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_NOISE, 2);
    write_ctrl(1, 0);
    frame_together(geometry, PATTERN_TILE_NOISE, 3);
    write_ctrl(0, 1);
    frame_together(geometry, PATTERN_NOISE, 4);

    // A write during the transfer of the same item: the last value wins
    reg_write(ADDR_CLIP_LIMIT, 3);
    reg_write(ADDR_CLIP_LIMIT, 9);
    wait_configuration();
    settings.clip = 9;
    foreach (model[ch])
      model[ch].settings = settings;
    frame_together(geometry, PATTERN_TILE_NOISE, 5);
    frame_together(geometry, PATTERN_NOISE, 6);
    reg_read(ADDR_STATUS, data);
    if (data[3:0] !== 4'hF || data[4] !== 1'b0 || data[5] !== 1'b0)
      fail($sformatf("STATUS 0x%08x after frames, expected curves valid and idle", data));
    check_counts("after the register run");
  endtask

  `include "bench_window.svh"
  `include "bench_bist.svh"

  // Main

  initial begin
    realtime limit = 30ms;
    void'($value$plusargs("test=%s", test));
    fork
      begin
        #(limit);
        $display("ERROR watchdog: test %s%s still running at %0.0f ns", test,
                 case_name != "" && case_name != test ? {" case ", case_name} : "", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    case (test)
      "workload": run_workload();
      "margins": run_margins();
      "same_bin": run_same_bin();
      "reset_pix": run_reset_pix();
      "reset_reg": run_reset_reg();
      "reset_test": run_reset_test();
      "offset_overrun": run_offset_overrun();
      "geometry": run_geometry();
      "scene_cut": run_scene_cut();
      "mbist": run_mbist();
      "registers": run_registers();
      "repairs": run_window();
      "rewrite_edge": run_window();
      "late_job": run_window();
      "bist_readout": run_window();
      "busy_flag": run_window();
      "access_reset": run_window();
      "access_after_run": run_window();
      "bist_in_flight": run_window();
      "bist_phases": run_window();
      "bist_cut": run_window();
      "bist_reset_test": run_window();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_streams_idle();
    wait_pix(LATENCY + 4);

    report_mismatches();
    $display("test %s: %0d frames a channel, %0d errors, %0.1f us", test, frames_sent[0], errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
