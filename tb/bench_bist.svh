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
