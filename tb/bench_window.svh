  // Write window, frame-end job and busy runs, included in bignay_ltm_tb

  localparam int SWEEP_BELOW = 24;
  localparam int SWEEP_ABOVE = 12;
  localparam int SWEEP_SIDE = 16;
  localparam int OUTCOME_SETTLE = 200;
  // The curve-link item takes two cycles to the partition's input register, and the flag one
  // more to evt_curves_valid and one to the status register, so busy may fall that much earlier
  localparam int BUSY_LEAD = 8;
  localparam int SWEEP_CHANNEL = 1;
  localparam int LATE_CHANNEL = 3;

  // Port events by clk_pix edge: inputs as sampled at the edge, status as launched by it
  longint edge_count = 0;
  int event_line [CHANNELS];
  int frame_ends [CHANNELS];
  longint frame_end_edge [CHANNELS];
  longint sof_edge [CHANNELS];
  longint valid_rise_edge [CHANNELS];
  longint valid_fall_edge [CHANNELS];
  int overrun_events [CHANNELS];
  int busy_rises = 0;
  int busy_falls = 0;
  longint busy_rise_edge = 0;
  longint busy_fall_edge = 0;
  longint busy_gap_edge = 0;
  logic [3:0] valid_before = '0;
  logic busy_before = 0;

  always @(posedge clk_pix) begin
    edge_count++;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (in_valid[ch] === 1'b1) begin
        if (in_sof[ch] === 1'b1) begin
          sof_edge[ch] = edge_count;
          event_line[ch] = 0;
        end
        if (in_eol[ch] === 1'b1) begin
          if (event_line[ch] == model[ch].geometry.frame_h - 1) begin
            frame_end_edge[ch] = edge_count;
            frame_ends[ch]++;
          end
          event_line[ch]++;
        end
      end
  end

  always @(negedge clk_pix) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (status_curves_valid[ch] === 1'b1 && valid_before[ch] !== 1'b1)
        valid_rise_edge[ch] = edge_count;
      if (status_curves_valid[ch] === 1'b0 && valid_before[ch] === 1'b1)
        valid_fall_edge[ch] = edge_count;
      if (status_overrun[ch] === 1'b1)
        overrun_events[ch]++;
    end
    if (status_busy === 1'b1 && busy_before !== 1'b1) begin
      busy_rises++;
      busy_rise_edge = edge_count;
      busy_gap_edge = busy_fall_edge;
    end
    if (status_busy === 1'b0 && busy_before === 1'b1) begin
      busy_falls++;
      busy_fall_edge = edge_count;
    end
    valid_before = status_curves_valid;
    busy_before = status_busy;
  end

  function automatic void clear_window_state();
    edge_count = 0;
    busy_rises = 0;
    busy_falls = 0;
    busy_rise_edge = 0;
    busy_fall_edge = 0;
    busy_gap_edge = 0;
    valid_before = '0;
    busy_before = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      event_line[ch] = 0;
      frame_ends[ch] = 0;
      frame_end_edge[ch] = 0;
      sof_edge[ch] = 0;
      valid_rise_edge[ch] = 0;
      valid_fall_edge[ch] = 0;
      overrun_events[ch] = 0;
    end
  endfunction

  task automatic wait_frame_ends(int ch, int count);
    while (frame_ends[ch] < count)
      @(posedge clk_pix);
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(posedge clk_pix);
  endtask

  // Returns at the falling edge before the input edge that lies the given number of cycles into
  // the horizontal blanking after a line
  task automatic wait_blanking(int ch, int after_line, int cycles);
    while (!(sending[ch] && line[ch] == after_line + 1 && in_blank_line[ch] &&
             wait_cycles[ch] <= plan[ch].hblank - cycles + 1))
      @(posedge clk_pix);
    @(negedge clk_pix);
  endtask

  // Rewrite end against the window's close, swept over the next sof on one channel
  task automatic run_rewrite_edge();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 10, slope: 1024, alpha: 128, cut: 32'h20000};
    localparam int CH = SWEEP_CHANNEL;
    localparam int MEASURE_BLANKING = 9000;
    frame_plan_t last = frame_of(geometry, PATTERN_TILE_NOISE, 3);
    int rise [3];
    int rewrite_cycles;
    int positions;
    int ends;
    int outcome [$];
    logic [31:0] data;
    int overrun_count;
    int frame_count;
    int last_dropped = -1;
    int first_completed = -1;
    int unused;

    ends = frame_ends[CH];
    commit_geometry(geometry);
    write_engine_config(settings);

    // Curves-valid rise after the frame end with unlimited blanking. The first job is a scene cut,
    // which takes a shorter pass, so the next two give the length.
    for (int f = 0; f < 3; f++) begin
      frame_plan_t frame = frame_of(geometry, PATTERN_TILE_NOISE, 1 + f % 2);
      frame.vblank = MEASURE_BLANKING;
      plan_queue[CH].push_back(frame);
    end
    for (int f = 0; f < 3; f++) begin
      wait_frame_ends(CH, ends + f + 1);
      wait_edge(frame_end_edge[CH] + MEASURE_BLANKING - 100);
      if (valid_rise_edge[CH] <= frame_end_edge[CH] || valid_fall_edge[CH] >= valid_rise_edge[CH])
        fail($sformatf("channel %0d: curves-valid did not rise within %0d cycles of the frame end", CH,
                       MEASURE_BLANKING - 100));
      rise[f] = int'(valid_rise_edge[CH] - frame_end_edge[CH]);
      $display("channel %0d: curves-valid rises %0d cycles after the frame end", CH, rise[f]);
    end
    if (rise[1] != rise[2])
      fail($sformatf("bench schedule: rewrite lengths %0d and %0d differ", rise[1], rise[2]));
    rewrite_cycles = rise[2];

    // One frame per sof position, each ending the frame whose job the next position tests
    positions = SWEEP_BELOW + SWEEP_ABOVE + 1;
    for (int i = 0; i <= positions; i++) begin
      frame_plan_t frame = frame_of(geometry, PATTERN_TILE_NOISE, 2 - i % 2);
      frame.vblank = i < positions ? rewrite_cycles - SWEEP_BELOW + i - 1 : MEASURE_BLANKING;
      plan_queue[CH].push_back(frame);
    end
    plan_queue[CH].push_back(last);

    reg_read(ADDR_OVERRUN_COUNT, data);
    overrun_count = data[8*CH +: 8];
    reg_read(ADDR_FRAME_COUNT, data);
    frame_count = data[8*CH +: 8];
    ends = frame_ends[CH];
    for (int i = 0; i < positions; i++) begin
      int gap = rewrite_cycles - SWEEP_BELOW + i;
      longint frame_end;
      int overruns;
      bit low_at_end;
      bit fell;
      bit completed;
      int overrun_step;
      int frame_step;

      wait_frame_ends(CH, ends + i + 1);
      frame_end = frame_end_edge[CH];
      overruns = overrun_events[CH];
      low_at_end = status_curves_valid[CH] !== 1'b1;
      model[CH].rewrite_at_close = 1;

      // The frame before used the outcome of the previous position
      if (i > 0) begin
        wait_pix(LATENCY + 4);
        if (!output_mask[CH][outcome[i - 1]])
          fail($sformatf("sof %0d cycles after the frame end: the next frame does not use the %s curves",
                         gap - 1, outcome[i - 1] ? "unity (dropped)" : "new (completed)"));
      end

      wait_edge(frame_end + gap + OUTCOME_SETTLE);
      if (sof_edge[CH] != frame_end + gap)
        fail($sformatf("bench schedule: sof %0d cycles after the frame end, planned %0d",
                       sof_edge[CH] - frame_end, gap));
      // After a dropped rewrite the flag is already clear when REWRITE_BEGIN comes
      fell = low_at_end || (valid_fall_edge[CH] > frame_end && valid_fall_edge[CH] < frame_end + gap);
      completed = valid_rise_edge[CH] > frame_end && valid_rise_edge[CH] > valid_fall_edge[CH];
      overruns = overrun_events[CH] - overruns;
      if (!fell)
        fail($sformatf("bench schedule: curves-valid did not fall before the sof %0d cycles after the frame end",
                       gap));
      reg_read(ADDR_OVERRUN_COUNT, data);
      overrun_step = 8'(data[8*CH +: 8] - overrun_count);
      overrun_count = data[8*CH +: 8];
      reg_read(ADDR_FRAME_COUNT, data);
      frame_step = 8'(data[8*CH +: 8] - frame_count);
      frame_count = data[8*CH +: 8];

      // Either the rewrite completed in its window, or the job is an overrun
      if (!(completed && overruns == 0 && overrun_step == 0 && frame_step == 1) &&
          !(!completed && overruns == 1 && overrun_step == 1 && frame_step == 0))
        fail($sformatf("sof %0d cycles after the frame end: curves-valid %s, %0d overrun pulses, OVERRUN_COUNT +%0d, FRAME_COUNT +%0d",
                       gap, completed ? $sformatf("rose %0d cycles after it", valid_rise_edge[CH] - frame_end) :
                       "stayed low", overruns, overrun_step, frame_step));
      if (completed)
        $display("sof %0d cycles after the frame end: rewrite completed, curves-valid rose at %0d", gap,
                 valid_rise_edge[CH] - frame_end);
      else
        $display("sof %0d cycles after the frame end: rewrite dropped", gap);
      outcome.push_back(!completed);
      model[CH].settle_rewrite(completed);
      if (!completed)
        last_dropped = i;
      else if (first_completed < 0)
        first_completed = i;
    end

    // The last frame of the sweep, then one with the curves of a completed rewrite
    wait_frame_ends(CH, ends + positions + 1);
    wait_pix(LATENCY + 4);
    if (!output_mask[CH][outcome[positions - 1]])
      fail("last sof position: the next frame does not use the curves of its outcome");
    wait_streams_idle();
    vertical_blanking(unused);

    if (first_completed < 0 || last_dropped < 0)
      fail("bench schedule: the sweep did not reach both outcomes");
    else if (last_dropped + 1 < SWEEP_SIDE || positions - first_completed < SWEEP_SIDE)
      fail($sformatf("bench schedule: the outcome changes at positions %0d to %0d of %0d, too near an end",
                     first_completed, last_dropped, positions));
    check_counts("after the rewrite sweep");
  endtask

  // A job whose window closed before it was queued, on a channel whose frame ends last
  task automatic run_late_job();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 12, slope: 1024, alpha: 96, cut: 0};
    localparam int LATE = LATE_CHANNEL;
    frame_plan_t frame;
    logic [31:0] data;
    int overruns [CHANNELS];
    int unused;

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    frame_together(geometry, PATTERN_NOISE, 2);
    foreach (overruns[ch])
      overruns[ch] = overrun_events[ch];

    // Channel 3 ends 640 cycles after the others, and its next sof comes 176 cycles after its frame
    // end. That frame is cut after 4 lines, and the uncounted frame after it (short lines) ends long
    // before the job starts, so a new window is open by then.
    for (int ch = 0; ch < LATE; ch++) begin
      frame = frame_of(geometry, PATTERN_TILE_NOISE, 3);
      frame.vblank = 25000;
      plan_queue[ch].push_back(frame);
    end
    wait_cycles[LATE] = 640;
    frame = frame_of(geometry, PATTERN_TILE_NOISE, 3);
    frame.vblank = 175;
    plan_queue[LATE].push_back(frame);
    frame = frame_of(geometry, PATTERN_RANGE, 4, 900);
    frame.lines = 4;
    frame.vblank = 140;
    plan_queue[LATE].push_back(frame);
    frame = frame_of(geometry, PATTERN_NOISE, 5, 0, 12);
    frame.width = 4;
    frame.vblank = 22000;
    plan_queue[LATE].push_back(frame);

    foreach (model[ch]) begin
      frame = frame_of(geometry, PATTERN_NOISE, 6);
      plan_queue[ch].push_back(frame);
    end
    while (!sending[LATE])
      @(posedge clk_pix);
    model[LATE].window_missed = 1;
    wait_frame_ends(LATE, frame_ends[LATE] + 1);
    if (frame_end_edge[LATE] - frame_end_edge[0] < 600)
      fail($sformatf("bench schedule: channel %0d ends only %0d cycles after channel 0", LATE,
                     frame_end_edge[LATE] - frame_end_edge[0]));

    // The job is queued last, so the engine must still be busy when the new window opens
    wait_frame_ends(LATE, frame_ends[LATE] + 1);
    wait_pix(8);
    if (status_busy !== 1'b1)
      fail($sformatf("bench schedule: the engine is idle when the uncounted frame ends at %0d",
                     frame_end_edge[LATE]));
    wait_streams_idle();
    vertical_blanking(unused);

    foreach (model[ch])
      if (overrun_events[ch] - overruns[ch] != (ch == LATE))
        fail($sformatf("channel %0d: %0d status_overrun pulses, expected %0d", ch,
                       overrun_events[ch] - overruns[ch], ch == LATE));
    reg_read(ADDR_OVERRUN_COUNT, data);
    if (data !== 32'h01000000)
      fail($sformatf("OVERRUN_COUNT 0x%08x, expected one overrun on channel %0d", data, LATE));

    // The frame after the overrun's scene cut uses its own curves again
    frame_together(geometry, PATTERN_TILE_NOISE, 7);
    check_counts("after the late job");
  endtask

  // mbist_mode raised during a tile-row readout, then counted frames after BIST
  task automatic run_bist_readout();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 16, slope: 1024, alpha: 64, cut: 32'h20000};
    // Line whose horizontal blanking it rises in, and the cycles into that blanking. The first point
    // comes before tile row 0 has ended, with no readout to cut.
    int point_line [5] = '{3, 7, 7, 9, 12};
    int point_cycles [5] = '{40, 40, 17, 90, 130};
    frame_plan_t frames [CHANNELS];
    int mismatch_count;

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);

    for (int p = 0; p < 5; p++) begin
      mismatch_count = 0;
      foreach (mismatches[ch])
        mismatch_count -= mismatches[ch];
      // Tile row 0 has ended at the eol of line 7 and its readout runs in the blanking after it
      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, PATTERN_TILE_NOISE, 10 + p);
        plan_queue[ch].push_back(frames[ch]);
      end
      wait_blanking(0, point_line[p], point_cycles[p]);
      mbist_mode = 1;
      foreach (model[ch])
        model[ch].enter_mbist();
      $display("mbist_mode raised %0d cycles into the blanking after line %0d", point_cycles[p], point_line[p]);
      wait_streams_idle();
      wait_pix(LATENCY + 4);
      @(negedge clk_pix);
      mbist_mode = 0;
      wait_pix(600);
      foreach (model[ch])
        model[ch].running = 1;

      // The first counted frame is a scene cut, and the next one uses its curves
      frame_together(geometry, PATTERN_NOISE, 20 + p);
      if (p == 1 || p == 4)
        frame_together(geometry, PATTERN_TILE_NOISE, 30 + p);
      foreach (mismatches[ch])
        mismatch_count += mismatches[ch];
      $display("mismatching pixels in the frames after it: %0d", mismatch_count);
    end
    check_counts("after BIST in the readout");
  endtask

  // status_busy and STATUS[4] without a gap from a frame end to the end of its jobs
  task automatic busy_period(frame_plan_t frames [CHANNELS], int start [CHANNELS], bit active [CHANNELS]);
    int rises = busy_rises;
    int falls = busy_falls;
    int ends [CHANNELS];
    longint first_end = 0;
    longint last_end = 0;
    longint read_edge [$];
    bit read_busy [$];
    logic [31:0] data;
    bit seen_high = 0;

    foreach (frames[ch])
      if (active[ch]) begin
        ends[ch] = frame_ends[ch];
        wait_cycles[ch] = start[ch];
        plan_queue[ch].push_back(frames[ch]);
      end

    // STATUS polled from the first frame end until the engine has gone idle
    foreach (frames[ch])
      if (active[ch])
        wait_frame_ends(ch, ends[ch] + 1);
    foreach (frames[ch])
      if (active[ch]) begin
        if (first_end == 0 || frame_end_edge[ch] < first_end)
          first_end = frame_end_edge[ch];
        if (frame_end_edge[ch] > last_end)
          last_end = frame_end_edge[ch];
      end
    do begin
      reg_read(ADDR_STATUS, data);
      read_edge.push_back(edge_count);
      read_busy.push_back(data[4]);
    end while (edge_count < last_end + 1500 || status_busy !== 1'b0);
    wait_pix(64);

    if (busy_rises - rises != 1 || busy_falls - falls != 1)
      fail($sformatf("status_busy rose %0d times and fell %0d times after the frame ends at %0d to %0d, expected once each (low from edge %0d to %0d)",
                     busy_rises - rises, busy_falls - falls, first_end, last_end, busy_gap_edge, busy_rise_edge));
    if (busy_rise_edge <= first_end)
      fail($sformatf("status_busy rose at edge %0d, before the frame end at %0d", busy_rise_edge, first_end));
    foreach (frames[ch])
      if (active[ch]) begin
        if (valid_rise_edge[ch] <= frame_end_edge[ch])
          fail($sformatf("channel %0d: no rewrite completed after the frame end at %0d", ch, frame_end_edge[ch]));
        else if (busy_fall_edge + BUSY_LEAD < valid_rise_edge[ch])
          fail($sformatf("channel %0d: status_busy fell at %0d, before its rewrite ended at %0d", ch, busy_fall_edge,
                         valid_rise_edge[ch]));
        $display("channel %0d: frame end at %0d, curves valid at %0d, busy from %0d to %0d", ch,
                 frame_end_edge[ch], valid_rise_edge[ch], busy_rise_edge, busy_fall_edge);
      end

    // STATUS[4] passes a two-stage synchroniser into clk_reg, so reads that end well inside the
    // busy span must all show it
    foreach (read_edge[i]) begin
      if (read_busy[i])
        seen_high = 1;
      if (read_edge[i] > busy_rise_edge + 40 && read_edge[i] < busy_fall_edge && !read_busy[i])
        fail($sformatf("STATUS[4] read 0 at edge %0d, while status_busy is high from %0d to %0d", read_edge[i],
                       busy_rise_edge, busy_fall_edge));
    end
    if (!seen_high)
      fail("STATUS[4] never read 1 during the frame-end jobs");
  endtask

  task automatic run_busy_flag();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 24, slope: 1024, alpha: 64, cut: 32'h20000};
    frame_plan_t frames [CHANNELS];
    int start [CHANNELS];
    bit active [CHANNELS];

    commit_geometry(geometry);
    write_engine_config(settings);

    // One channel alone, then all four together, then frame ends that meet running jobs
    for (int f = 0; f < 6; f++) begin
      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, f % 2 ? PATTERN_NOISE : PATTERN_TILE_NOISE, 1 + f);
        active[ch] = f >= 3 || ch == 1;
        start[ch] = f == 5 ? 400 * ch : 0;
      end
      busy_period(frames, start, active);
    end
    check_counts("after the busy frames");
  endtask

  // These runs go in a process of their own, which Verilator compiles as a separate coroutine.
  // Inlined into the main process, they would double the C++ compile time of the bench.
  event window_start;
  bit window_done = 0;

  task automatic run_window();
    -> window_start;
    wait (window_done);
  endtask

  // Restart holds every reset for at least this long
  localparam realtime RESTART_HOLD = 2us;

  // The clock phases of time 0 come back at each multiple of this period. clk_reg and clk_test
  // repeat every 40 ns, and an odd clk_pix period can make the common one too long to wait for, so
  // the restart then keeps the clk_pix phase alone.
  function automatic realtime phase_period();
    longint pix_ps = 2 * longint'(pix_period * 500.0);
    longint a = pix_ps;
    longint b = 40000;
    longint common;
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    common = pix_ps / a * 40000;
    return (common > 1000000000 ? pix_ps : common) / 1000.0;
  endfunction

  // The block and the bench start again as in a run of their own: every reset asserted and every
  // input as at time 0, then the bench state cleared and the start-up repeated at a time where the
  // clocks have their time-0 phases. The checks pause meanwhile.
  task automatic restart_block();
    realtime period = phase_period();
    realtime start;

    // Away from the edge that the tdo check follows
    @(negedge clk_test);
    scan_phase = 1;
    rst_pix_n = 0;
    rst_reg_n = 0;
    rst_test_n = 0;
    test_mode = 0;
    scan_en = 0;
    mbist_mode = 0;
    scan_in = '0;
    tms = 1;
    tdi = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    foreach (in_valid[ch]) begin
      in_valid[ch] = 0;
      in_sof[ch] = 0;
      in_eol[ch] = 0;
      in_r[ch] = '0;
      in_g[ch] = '0;
      in_b[ch] = '0;
    end

    // Cleared 1 ns after the phase point, where no clock has an edge
    start = $ceil(($realtime + RESTART_HOLD) / period) * period;
    #(start + 1.0 - $realtime);
    clear_bench_state();
    clear_window_state();
    clear_flight_state();
    clear_bist_watch();
    new_models();
    scan_phase = 0;
    start_up();
  endtask

  string repair_cases [10] = '{"rewrite_edge", "late_job", "bist_readout", "busy_flag", "access_reset",
                               "access_after_run", "bist_in_flight", "bist_phases", "bist_cut", "bist_reset_test"};

  initial begin
    string cases [$];
    realtime case_start;

    @(window_start);
    if (test == "repairs")
      foreach (repair_cases[i])
        cases.push_back(repair_cases[i]);
    else
      cases.push_back(test);

    foreach (cases[i]) begin
      if (i > 0)
        restart_block();
      case_name = cases[i];
      case_errors = 0;
      case_start = $realtime;
      $display("case %s starts at %0.3f ns", case_name, case_start);
      case (case_name)
        "rewrite_edge": run_rewrite_edge();
        "late_job": run_late_job();
        "bist_readout": run_bist_readout();
        "busy_flag": run_busy_flag();
        "access_reset": run_access_reset();
        "access_after_run": run_access_after_run();
        "bist_in_flight": run_bist_in_flight();
        "bist_phases": run_bist_phases();
        "bist_cut": run_bist_cut();
        "bist_reset_test": run_bist_reset_test();
        default: fail($sformatf("unknown test %s", case_name));
      endcase

      wait_streams_idle();
      wait_pix(LATENCY + 4);
      report_mismatches();
      $display("case %s: %0d errors, %0.1f us", case_name, case_errors, ($realtime - case_start) / 1000.0);
    end
    case_name = "";
    window_done = 1;
  end
