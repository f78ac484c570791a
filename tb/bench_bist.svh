  // BIST runs, included in bignay_ltm_tb

  // A pixel in flight when mbist_mode rises may leave with its frame's curves or at unity. We move
  // the expected entries of those pixels, and of the few that enter while the rise is synchronised,
  // out of the expected queues and judge them here.
  localparam int FLIGHT_EXTRA = 8;

  typedef struct {
    int countdown;
    expected_t entry;
  } flight_entry_t;

  flight_entry_t flight [CHANNELS][$];
  bit flight_unity [CHANNELS];
  int flight_curves_pixels = 0;
  int flight_unity_pixels = 0;

  function automatic void clear_flight_state();
    flight_curves_pixels = 0;
    flight_unity_pixels = 0;
    foreach (flight[ch]) begin
      flight[ch].delete();
      flight_unity[ch] = 0;
    end
  endfunction

  // The entry at this index leaves at the (index + 1)th falling edge from now
  function automatic void take_in_flight(int ch, int index);
    flight_entry_t item;
    item.countdown = index + 1;
    item.entry = expected_queue[ch][index];
    expected_queue[ch][index].check = 0;
    flight[ch].push_back(item);
  endfunction

  function automatic void judge_in_flight(int ch, expected_t expected);
    int got_r = int'(out_r[ch]);
    int got_g = int'(out_g[ch]);
    int got_b = int'(out_b[ch]);
    bit curves;
    bit unity;
    if (!expected.check)
      return;
    if (out_valid[ch] !== expected.valid || (expected.valid && (out_sof[ch] !== expected.sof ||
        out_eol[ch] !== expected.eol))) begin
      note_mismatch(ch);
      fail($sformatf("channel %0d cycle %0d: valid/sof/eol %b%b%b at the rise of mbist_mode, expected %b%b%b", ch,
                     pix_cycle, out_valid[ch], out_sof[ch], out_eol[ch], expected.valid, expected.sof, expected.eol));
      return;
    end
    if (!expected.valid)
      return;

    curves = got_r == expected.r[0] && got_g == expected.g[0] && got_b == expected.b[0];
    unity = got_r == expected.in_r && got_g == expected.in_g && got_b == expected.in_b;
    if (!curves && !unity) begin
      note_mismatch(ch);
      fail($sformatf("MISMATCH channel %0d frame %0d pixel (%0d, %0d) in (%0d, %0d, %0d) at the rise of mbist_mode: expected (%0d, %0d, %0d) or unity, got (%0d, %0d, %0d)",
                     ch, expected.frame, expected.x, expected.y, expected.in_r, expected.in_g, expected.in_b,
                     expected.r[0], expected.g[0], expected.b[0], got_r, got_g, got_b));
    end else if (!unity && flight_unity[ch]) begin
      note_mismatch(ch);
      fail($sformatf("MISMATCH channel %0d pixel (%0d, %0d) left with curves after an earlier pixel left at unity",
                     ch, expected.x, expected.y));
    end else if (!curves) begin
      flight_unity[ch] = 1;
    end
    if (curves && !unity)
      flight_curves_pixels++;
    if (unity && !curves)
      flight_unity_pixels++;
  endfunction

  always @(negedge clk_pix)
    for (int ch = 0; ch < CHANNELS; ch++) begin
      foreach (flight[ch][i])
        flight[ch][i].countdown--;
      while (flight[ch].size() != 0 && flight[ch][0].countdown == 0)
        judge_in_flight(ch, flight[ch].pop_front().entry);
    end

  // A negative offset places the change before the next rising edge
  function automatic realtime phase_delay(realtime offset);
    return offset < 0 ? pix_period + offset : offset;
  endfunction

  task automatic raise_mbist(realtime offset);
    @(posedge clk_pix);
    foreach (model[ch]) begin
      if (expected_queue[ch].size() != LATENCY)
        fail($sformatf("bench schedule: %0d expected entries in flight on channel %0d", expected_queue[ch].size(), ch));
      flight_unity[ch] = 0;
      for (int i = 0; i < LATENCY; i++)
        take_in_flight(ch, i);
    end
    #(phase_delay(offset));
    mbist_mode = 1;
    repeat (FLIGHT_EXTRA) begin
      @(posedge clk_pix);
      foreach (model[ch])
        take_in_flight(ch, LATENCY - 1);
    end
    foreach (model[ch])
      model[ch].enter_mbist();
  endtask

  // After the fall the histograms are swept, and the next sof starts a counted frame
  task automatic lower_mbist(realtime offset);
    @(posedge clk_pix);
    #(phase_delay(offset));
    mbist_mode = 0;
    wait_streams_idle();
    wait_pix(600);
    foreach (model[ch])
      model[ch].running = 1;
  endtask

  task automatic enter_mbist_idle();
    tap_reset();
    mbist_mode = 1;
    foreach (model[ch])
      model[ch].enter_mbist();
    wait_pix(20);
  endtask

  // Repeats one MEM_ACCESS command until the capture shows the command before it done, which means
  // that this one was taken
  task automatic mem_settle(input logic [63:0] command, output logic [63:0] captured, input string what);
    int scans = 0;
    do begin
      mem_access(command[47], command[46:42], command[41:34], command[33], command[31:0], captured);
      scans++;
    end while (captured[32] !== 1'b1 && scans < 12);
    if (captured[32] !== 1'b1)
      fail($sformatf("%s: MEM_ACCESS not done after %0d scans", what, scans));
  endtask

  // A read after a command, repeated until done, and its data
  task automatic mem_read_after(input int index, input int address, input bit half, output logic [31:0] data,
                                input string what);
    logic [63:0] captured;
    mem_settle(mem_command(0, index, address, half, 0), captured, what);
    mem_settle(mem_command(0, index, address, half, 0), captured, what);
    data = captured[31:0];
  endtask

  // rst_pix_n asserted N cycles after the Update-DR of a MEM_ACCESS write, then a read of the word, or
  // a write in its place and a read. Each N takes a read on one SRAM and a write on another.
  task automatic run_access_reset();
    int indices [4] = '{7, 12, 2, 16};
    int address = 87;
    logic [63:0] captured;
    logic [31:0] data;

    enter_mbist_idle();
    tap_instruction(IR_MEM_ACCESS);
    for (int delay = 5; delay <= 30; delay++)
      for (int follow_write = 0; follow_write < 2; follow_write++) begin
        int index = indices[(delay + 2 * follow_write) % 4];
        bit half = delay % 2;
        logic [31:0] word = 32'h5000_0000 | (32'(index) << 16) | (32'(delay) << 8) | 32'(follow_write);
        logic [31:0] second = ~word;
        string what = $sformatf("SRAM %0d word %0d, rst_pix_n %0d cycles after the write", index, address, delay);

        tap_dr(48, mem_command(1, index, address, half, word), captured);
        repeat (delay) @(posedge clk_pix);
        #(pix_period * 0.3);
        assert_pix_reset();
        wait_pix(4);
        #(pix_period * 0.3);
        rst_pix_n = 1;
        wait_pix(300);

        if (follow_write) begin
          mem_settle(mem_command(1, index, address, half, second), captured, what);
          mem_read_after(index, address, half, data, what);
          if (data !== second)
            fail($sformatf("%s: a write after it reads back 0x%08x, expected 0x%08x", what, data, second));
        end else begin
          mem_read_after(index, address, half, data, what);
          if (data !== word)
            fail($sformatf("%s: the read after it returns 0x%08x, expected 0x%08x", what, data, word));
        end
      end
  endtask

  // mbist_mode leaves and returns while a MEM_ACCESS waits for a run; the next write must be made
  task automatic run_access_after_run();
    int indices [3] = '{12, 16, 4};
    logic [63:0] captured;
    logic [31:0] data;

    enter_mbist_idle();
    foreach (indices[i]) begin
      int index = indices[i];
      logic [31:0] word = 32'hC3A5_0000 | (32'(index) << 8) | 32'(i);
      string what = $sformatf("SRAM %0d word 41 after mbist_mode left during a run", index);

      tap_instruction(IR_BIST_START);
      tap_dr(1, 64'h1, captured);
      tap_instruction(IR_MEM_ACCESS);
      tap_dr(48, mem_command(1, index, 40, 0, ~word), captured);
      wait_pix(800);
      #(pix_period * 0.3);
      mbist_mode = 0;
      wait_pix(600);
      #(pix_period * 0.3);
      mbist_mode = 1;
      foreach (model[ch])
        model[ch].enter_mbist();

      tap_dr(48, mem_command(1, index, 41, 1, word), captured);
      for (int read = 0; read < 2; read++) begin
        mem_read_after(index, 41, 1, data, what);
        if (data !== word)
          fail($sformatf("%s: read %0d returns 0x%08x, expected 0x%08x", what, read, data, word));
      end
      wait_pix(600);
    end
  endtask

  // mbist_mode rises while pixels with curves are in flight, at 16 consecutive positions: channel n
  // runs 4n cycles behind channel 0, and each attempt moves the rise by one cycle. The rise comes in
  // tile row 0, before any readout has started.
  task automatic run_bist_in_flight();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 10, slope: 1024, alpha: 64, cut: 800};
    frame_plan_t frames [CHANNELS];

    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    for (int attempt = 0; attempt < 4; attempt++) begin
      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, PATTERN_NOISE, 10 + attempt);
        frames[ch].lines = 7;
        wait_cycles[ch] = 4 * ch;
        plan_queue[ch].push_back(frames[ch]);
      end
      wait_line(0, 6);
      while (column[0] != 24 + attempt)
        @(posedge clk_pix);
      raise_mbist(pix_period * 0.3);
      wait_pix(LATENCY);
      if (status_curves_valid !== 4'd0)
        fail($sformatf("status_curves_valid %b while mbist_mode is high", status_curves_valid));
      lower_mbist(pix_period * 0.3);

      // The first counted frame is a scene cut, whose curves the next frame uses
      frame_together(geometry, PATTERN_TILE_NOISE, 20 + attempt);
    end
    check_counts("after mbist_mode rose with pixels in flight");
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 30);
      frames[ch].lines = 8;
    end
    send_frames(frames);
    $display("pixels in flight at the rise: %0d left with curves, %0d at unity", flight_curves_pixels,
             flight_unity_pixels);
  endtask

  // mbist_mode raised and lowered with traffic at several phases of clk_pix. Both changes come in
  // tile row 0, before any readout has started.
  task automatic run_bist_phases();
    geometry_t geometry = make_geometry(64, 32);
    engine_config_t settings = '{clip: 14, slope: 900, alpha: 96, cut: 700};
    frame_plan_t frames [CHANNELS];
    realtime phases [5];

    phases = '{0.0, -0.010, 0.010, pix_period / 4, pix_period / 2};
    commit_geometry(geometry);
    write_engine_config(settings);
    frame_together(geometry, PATTERN_TILE_NOISE, 1);
    foreach (phases[p]) begin
      string when = $sformatf("after mbist_mode changed %0.3f ns from the rising edge", phases[p]);

      foreach (frames[ch]) begin
        frames[ch] = frame_of(geometry, PATTERN_NOISE, 40 + p);
        frames[ch].lines = 8;
        plan_queue[ch].push_back(frames[ch]);
      end
      wait_line(0, 6);
      while (column[0] != 30)
        @(posedge clk_pix);
      raise_mbist(phases[p]);
      wait_line(0, 7);
      while (column[0] != 40)
        @(posedge clk_pix);
      if (status_curves_valid !== 4'd0)
        fail($sformatf("status_curves_valid %b while mbist_mode is high", status_curves_valid));
      lower_mbist(phases[p]);

      // The first counted frame is a scene cut with its own curves, which the next frame shows
      frame_together(geometry, PATTERN_TILE_NOISE, 50 + p);
      check_counts(when);
    end
    foreach (frames[ch]) begin
      frames[ch] = frame_of(geometry, PATTERN_NOISE, 60);
      frames[ch].lines = 8;
    end
    send_frames(frames);
  endtask

  // A run takes 10 x 256 accesses, about 2,570 cycles with its start and end. A BIST_STATUS scan
  // takes about 140 cycles and its snapshot crosses to clk_test by handshake, so a report may show
  // the end of a run up to a few hundred cycles late.
  localparam int BIST_ACCESSES = 2560;
  localparam int BIST_RUN_CYCLES = 2570;
  localparam int BIST_REPORT_LAG = 400;

  // BIST reports at the status pins
  bit bist_watch = 0;
  bit done_barred = 0;
  longint first_start = 0;
  longint second_start = -1;
  longint done_rise_cycle = -1;
  logic bist_done_before = 0;
  bit fail_with_done = 0;

  function automatic void clear_bist_watch();
    bist_watch = 0;
    done_barred = 0;
    first_start = 0;
    second_start = -1;
    done_rise_cycle = -1;
    bist_done_before = 0;
    fail_with_done = 0;
  endfunction

  // No SRAM has a fault, so a run reported done must report no fail. While done is barred, no run
  // may be reported done at all.
  always @(negedge clk_pix)
    if (bist_watch && !scan_phase) begin
      if (status_bist_done === 1'b1 && bist_done_before !== 1'b1) begin
        done_rise_cycle = pix_cycle;
        fail_with_done = 0;
        if (done_barred && second_start < 0)
          fail($sformatf("status_bist_done rose at cycle %0d after a cut run, %0d cycles after its BIST_START", pix_cycle,
                         pix_cycle - first_start));
        else if (done_barred)
          fail($sformatf("status_bist_done rose at cycle %0d after a cut run, %0d cycles after the second BIST_START",
                         pix_cycle, pix_cycle - second_start));
      end
      if (status_bist_done === 1'b1 && status_bist_fail !== 1'b0 && !fail_with_done) begin
        fail_with_done = 1;
        fail($sformatf("status_bist_fail %b with status_bist_done at cycle %0d, with no SRAM fault", status_bist_fail,
                       pix_cycle));
      end
      bist_done_before = status_bist_done;
    end

  task automatic wait_until_cycle(longint target);
    do
      @(posedge clk_pix);
    while (pix_cycle < target);
    #(pix_period * 0.3);
  endtask

  task automatic capture_bist_status(output logic [18:0] status);
    logic [63:0] captured;
    tap_dr(19, 0, captured);
    status = captured[18:0];
  endtask

  // A run cut by mbist_mode, with rst_test_n pulsed just before the cut or during it, and a second
  // BIST_START while the engines still run the cut run
  task automatic cut_run(bit reset_first);
    string order = reset_first ? "rst_test_n before the cut" : "rst_test_n during the cut";
    logic [63:0] captured;
    logic [18:0] status;
    logic [31:0] data;
    longint last_start;
    bit done_read = 0;

    // First run
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, captured);
    first_start = pix_cycle;
    second_start = -1;
    $display("%s: first BIST_START at cycle %0d", order, first_start);

    // Cut and TAP reset
    if (reset_first) begin
      wait_until_cycle(first_start + 671);
      rst_test_n = 0;
      done_barred = 1;
      wait_until_cycle(first_start + 681);
      rst_test_n = 1;
      fork
        tap_reset();
        begin
          wait_until_cycle(first_start + 698);
          mbist_mode = 0;
          wait_until_cycle(first_start + 724);
          mbist_mode = 1;
        end
      join
      foreach (model[ch])
        model[ch].enter_mbist();
      wait_pix(20);
      tap_instruction(IR_BIST_START);
    end else begin
      wait_until_cycle(first_start + 760);
      mbist_mode = 0;
      done_barred = 1;
      wait_until_cycle(first_start + 800);
      rst_test_n = 0;
      wait_until_cycle(first_start + 810);
      rst_test_n = 1;
      tap_reset();
      tap_instruction(IR_BIST_START);
      wait_until_cycle(first_start + 940);
      mbist_mode = 1;
      foreach (model[ch])
        model[ch].enter_mbist();
      wait_pix(20);
    end

    // Second start, while the engines still run the cut run
    tap_dr(1, 64'h1, captured);
    second_start = pix_cycle;
    $display("%s: second BIST_START at cycle %0d", order, second_start);

    // Running until the engines end the cut run, and never done
    tap_instruction(IR_BIST_STATUS);
    do begin
      capture_bist_status(status);
      if (status[17] !== 1'b0 && !done_read) begin
        done_read = 1;
        fail($sformatf("%s: BIST_STATUS 0x%05x at cycle %0d, done after a cut run", order, status, pix_cycle));
      end
    end while (status[18] === 1'b1 && pix_cycle < first_start + BIST_RUN_CYCLES + BIST_REPORT_LAG);
    if (status[18] !== 1'b0)
      fail($sformatf("%s: BIST_STATUS 0x%05x %0d cycles after the first start, running after the engines ended the cut run",
                     order, status, pix_cycle - first_start));
    else if (pix_cycle < first_start + BIST_ACCESSES)
      fail($sformatf("%s: BIST_STATUS 0x%05x %0d cycles after the first start, running cleared while the engines still run",
                     order, status, pix_cycle - first_start));

    // Nothing reported done once a run from the second start could have ended
    wait_until_cycle(second_start + BIST_RUN_CYCLES + BIST_REPORT_LAG);
    capture_bist_status(status);
    if (status[18:17] !== 2'b00)
      fail($sformatf("%s: BIST_STATUS 0x%05x %0d cycles after the second start, expected neither running nor done",
                     order, status, pix_cycle - second_start));
    if (status[17] === 1'b1 && status[16:0] !== 17'd0)
      fail($sformatf("%s: BIST_STATUS 0x%05x reports done with fails on SRAMs that have no fault", order, status));
    reg_read(ADDR_STATUS, data);
    if (data[6] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08x after a cut run, BIST done set", order, data));
    if (data[6] === 1'b1 && data[7] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08x, BIST fail set with done, with no SRAM fault", order, data));
    if (status_bist_done !== 1'b0)
      fail($sformatf("%s: status_bist_done %b status_bist_fail %b after a cut run", order, status_bist_done,
                     status_bist_fail));

    // A start after the end of the cut run runs and passes
    done_barred = 0;
    last_start = pix_cycle;
    bist_run();
    if (done_rise_cycle < last_start + BIST_ACCESSES)
      fail($sformatf("%s: status_bist_done rose %0d cycles after the scan of the next BIST_START began, before its %0d accesses",
                     order, done_rise_cycle - last_start, BIST_ACCESSES));
    reg_read(ADDR_STATUS, data);
    if (data[7:6] !== 2'b01)
      fail($sformatf("%s: STATUS 0x%08x after a passing run, expected BIST done and no fail", order, data));
  endtask

  task automatic run_bist_cut();
    enter_mbist_idle();
    bist_watch = 1;
    cut_run(1);
    cut_run(0);
  endtask

  // rst_test_n alone in the middle of a run, with mbist_mode high throughout. The TAP alone is
  // reset, so the run ends in every engine and is reported done.
  task automatic run_bist_reset_test();
    logic [63:0] captured;
    logic [18:0] status;
    logic [31:0] data;
    longint start;
    bit first_capture = 1;

    enter_mbist_idle();
    bist_watch = 1;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, captured);
    start = pix_cycle;
    $display("BIST_START at cycle %0d", start);

    // TAP reset in mid-run
    wait_until_cycle(start + 700);
    rst_test_n = 0;
    wait_until_cycle(start + 710);
    rst_test_n = 1;
    tap_reset();

    // The run's own result, read through the TAP
    tap_instruction(IR_BIST_STATUS);
    do begin
      capture_bist_status(status);
      if (first_capture && status[18:17] !== 2'b10)
        fail($sformatf("BIST_STATUS 0x%05x at cycle %0d, right after rst_test_n in mid-run, expected running",
                       status, pix_cycle));
      first_capture = 0;
    end while (status[17] !== 1'b1 && pix_cycle < start + BIST_RUN_CYCLES + BIST_REPORT_LAG);
    if (status[18:0] !== 19'h20000)
      fail($sformatf("BIST_STATUS 0x%05x %0d cycles after a start with rst_test_n in mid-run, expected 0x20000",
                     status, pix_cycle - start));
    wait_pix(8);
    if (status_bist_done !== 1'b1 || status_bist_fail !== 1'b0)
      fail($sformatf("status_bist_done %b status_bist_fail %b after a run with rst_test_n in mid-run",
                     status_bist_done, status_bist_fail));
    else if (done_rise_cycle < start + BIST_ACCESSES)
      fail($sformatf("status_bist_done rose %0d cycles after the start, before the run's %0d accesses",
                     done_rise_cycle - start, BIST_ACCESSES));
    reg_read(ADDR_STATUS, data);
    if (data[7:6] !== 2'b01)
      fail($sformatf("STATUS 0x%08x after a run with rst_test_n in mid-run, expected BIST done and no fail", data));
  endtask
