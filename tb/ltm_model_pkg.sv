// Bit-exact reference model of Bignay-LTM, written from the specification
package ltm_model_pkg;

  localparam int TILE_COLUMNS = 8;
  localparam int TILE_ROWS = 4;
  localparam int BINS = 32;
  localparam int NODES = 16;
  localparam longint UNITY = 64'd1 << 20;

  // An early sof needs the readout in progress (up to 1,088 idle cycles) and the 256-word sweep
  // before counting starts again, so we only schedule a sof well outside that span.
  localparam int SWEEP_MIN_IDLE = 256;
  localparam int SWEEP_SAFE_IDLE = 1400;

  typedef struct {
    int frame_w;
    int frame_h;
    int tile_w;
    int tile_h;
    int step_x;
    int step_y;
  } geometry_t;

  typedef struct {
    int clip;
    int slope;
    int alpha;
    int cut;
  } engine_config_t;

  typedef struct {
    bit valid;
    bit sof;
    bit eol;
    int r;
    int g;
    int b;
  } pixel_t;

  // One input cycle as the output must show it 16 cycles later
  typedef struct {
    bit check;
    bit valid;
    bit sof;
    bit eol;
    int in_r;
    int in_g;
    int in_b;
    int variants;
    int r [2];
    int g [2];
    int b [2];
    int frame;
    int x;
    int y;
  } expected_t;

  function automatic geometry_t make_geometry(int frame_w, int frame_h, int step_x_override = 0);
    geometry_t geometry;
    geometry.frame_w = frame_w;
    geometry.frame_h = frame_h;
    geometry.tile_w = frame_w / TILE_COLUMNS;
    geometry.tile_h = frame_h / TILE_ROWS;
    geometry.step_x = (65536 + geometry.tile_w / 2) / geometry.tile_w;
    geometry.step_y = (65536 + geometry.tile_h / 2) / geometry.tile_h;
    if (step_x_override != 0)
      geometry.step_x = step_x_override;
    return geometry;
  endfunction

  // Pixel arithmetic

  function automatic int luma(int r, int g, int b);
    return (54 * r + 183 * g + 19 * b) >> 8;
  endfunction

  function automatic int histogram_index(int position, int tile, int last);
    int index = position / tile;
    return index > last ? last : index;
  endfunction

  // Centre-based tile pair and weight along one axis
  function automatic void bank_axis(input int position, input int tile, input int step, input int count,
                                    output int index0, output int index1, output int weight);
    int half = tile >> 1;
    index0 = 0;
    index1 = 0;
    weight = 0;
    if (position < half)
      return;
    for (int c = 1; c < count; c++)
      if (c * tile + half <= position)
        index0 = c;
    if (index0 == count - 1) begin
      index1 = index0;
      return;
    end
    index1 = index0 + 1;
    weight = ((position - (index0 * tile + half)) * step) >> 8;
    if (weight > 255)
      weight = 255;
  endfunction

  function automatic longint tile_gain(int g0, int step, int fraction);
    return (longint'(g0) << 8) + longint'(step) * fraction;
  endfunction

  function automatic longint blend(longint a, longint b, int weight);
    return a + (((b - a) * weight) >>> 8);
  endfunction

  function automatic int scale(int component, longint gain);
    longint product = (longint'(component) * gain + (64'd1 << 19)) >> 20;
    return product > 4095 ? 4095 : int'(product);
  endfunction

  // Curve engine arithmetic

  function automatic int mono_limit(int k);
    return (65536 * (k + 2)) / (k + 1);
  endfunction

  function automatic longint gain_reciprocal(int k);
    return ((64'd1 << 20) + k / 2) / k;
  endfunction

  // Gains and entries of one channel's 32 tiles
  class curve_set;
    int g0 [TILE_ROWS][TILE_COLUMNS][NODES];
    int step [TILE_ROWS][TILE_COLUMNS][NODES];

    // The gain of one pixel, unity when no curves are given
    static function longint pixel_gain(curve_set curves, geometry_t geometry, int x, int y, int y_luma);
      int c0, c1, wx, r0, r1, wy;
      int segment = y_luma >> 8;
      int fraction = y_luma & 255;
      longint g00, g01, g10, g11, top, bottom;
      if (curves == null)
        return UNITY;
      bank_axis(x, geometry.tile_w, geometry.step_x, TILE_COLUMNS, c0, c1, wx);
      bank_axis(y, geometry.tile_h, geometry.step_y, TILE_ROWS, r0, r1, wy);
      g00 = tile_gain(curves.g0[r0][c0][segment], curves.step[r0][c0][segment], fraction);
      g01 = tile_gain(curves.g0[r0][c1][segment], curves.step[r0][c1][segment], fraction);
      g10 = tile_gain(curves.g0[r1][c0][segment], curves.step[r1][c0][segment], fraction);
      g11 = tile_gain(curves.g0[r1][c1][segment], curves.step[r1][c1][segment], fraction);
      top = blend(g00, g01, wx);
      bottom = blend(g10, g11, wx);
      return blend(top, bottom, wy);
    endfunction
  endclass

  // Curve engine state of one channel, fed with the counts of each complete frame
  class channel_engine;
    int counts [TILE_ROWS][TILE_COLUMNS][BINS];
    int raw [TILE_ROWS][TILE_COLUMNS][NODES + 1];
    int smooth [TILE_ROWS][TILE_COLUMNS][NODES + 1];
    longint global_previous [BINS];
    bit has_previous;
    int frames;
    int cuts;

    function void restart();
      has_previous = 0;
      frames = 0;
      cuts = 0;
    endfunction

    function void clear_counts();
      foreach (counts[r, c, b])
        counts[r][c][b] = 0;
    endfunction

    function void count(int row, int column, int bin);
      if (counts[row][column][bin] < 65535)
        counts[row][column][bin]++;
    endfunction

    // Clip, redistribute, cumulate, sample, normalise and bound the slope of one tile
    function void build_raw(int row, int column, engine_config_t settings);
      int clipped [BINS];
      longint excess = 0;
      longint add;
      longint cdf = 0;
      longint node [NODES + 1];
      longint total;
      int level;
      for (int b = 0; b < BINS; b++) begin
        int h = counts[row][column][b];
        clipped[b] = h < settings.clip ? h : settings.clip;
        excess += h - clipped[b];
      end
      add = excess >> 5;
      for (int b = 0; b < BINS; b++) begin
        cdf += clipped[b] + add;
        if (b % 2 == 1)
          node[(b + 1) / 2] = cdf;
      end
      total = node[NODES];
      raw[row][column][0] = 0;
      for (int k = 1; k <= NODES; k++) begin
        if (total == 0)
          level = k * 256 > 4095 ? 4095 : k * 256;
        else
          level = int'((node[k] * 4095) / total);
        if (level > raw[row][column][k - 1] + settings.slope)
          level = raw[row][column][k - 1] + settings.slope;
        raw[row][column][k] = level;
      end
    endfunction

    // Frame-end job: returns the new entries and whether the frame was a scene cut
    function curve_set frame_end(engine_config_t settings, output bit cut);
      longint global_current [BINS];
      longint distance = 0;
      curve_set curves = new();

      foreach (global_current[b])
        global_current[b] = 0;
      for (int r = 0; r < TILE_ROWS; r++)
        for (int c = 0; c < TILE_COLUMNS; c++) begin
          build_raw(r, c, settings);
          for (int b = 0; b < BINS; b++)
            global_current[b] += counts[r][c][b];
        end

      // Distance and scene cut
      for (int b = 0; b < BINS; b++) begin
        longint difference = global_current[b] - global_previous[b];
        distance += difference < 0 ? -difference : difference;
      end
      cut = !has_previous || distance > settings.cut;
      global_previous = global_current;
      has_previous = 1;
      frames++;
      if (cut)
        cuts++;

      for (int r = 0; r < TILE_ROWS; r++)
        for (int c = 0; c < TILE_COLUMNS; c++) begin
          int projected [NODES + 1];
          int gain [NODES + 1];

          // Filter
          for (int k = 1; k <= NODES; k++)
            if (cut)
              smooth[r][c][k] = raw[r][c][k];
            else
              smooth[r][c][k] = smooth[r][c][k] + ((settings.alpha * (raw[r][c][k] - smooth[r][c][k])) >>> 8);

          // Projection and gain conversion
          projected[0] = 0;
          for (int k = 1; k <= NODES; k++) begin
            projected[k] = smooth[r][c][k] > projected[k - 1] ? smooth[r][c][k] : projected[k - 1];
            if (projected[k] > 4095)
              projected[k] = 4095;
            gain[k] = int'((longint'(projected[k]) * gain_reciprocal(k) + 32768) >> 16);
          end

          // Monotonic bound
          for (int k = NODES - 1; k >= 1; k--) begin
            int limit = int'((longint'(gain[k + 1]) * mono_limit(k)) >> 16);
            if (gain[k] > limit)
              gain[k] = limit;
          end

          // Entries
          curves.g0[r][c][0] = gain[1];
          curves.step[r][c][0] = 0;
          for (int s = 1; s < NODES; s++) begin
            curves.g0[r][c][s] = gain[s];
            curves.step[r][c][s] = gain[s + 1] - gain[s];
          end
        end
      return curves;
    endfunction
  endclass

  // Pixel path and counting of one channel, as seen from its input port
  class channel_model;
    int channel;
    string name;

    // Settings in use
    geometry_t geometry;
    engine_config_t settings;
    bit bypass;

    // Committed group on its way to the partition
    geometry_t geometry_pending;
    bit pending_sure;
    bit pending_maybe;

    // Partition state
    bit running;
    bit curves_valid;
    curve_set bank;
    bit bank_known;
    curve_set bank_next;
    bit job_done;
    bit short_blanking;
    bit window_missed;
    bit rewrite_at_close;
    bit sweeping;
    int idle_since_sweep;

    // Frame state
    bit in_frame;
    bit counted;
    int x;
    int y;
    int frame;
    int variants;
    curve_set variant_curves [2];
    geometry_t variant_geometry [2];

    // Engine
    channel_engine engine;

    // Schedule faults found by the model, read by the bench
    string fault;

    function new(int channel);
      this.channel = channel;
      name = $sformatf("channel %0d", channel);
      engine = new();
      reset();
    endfunction

    function void reset();
      running = 0;
      curves_valid = 0;
      bank = null;
      bank_known = 1;
      bank_next = null;
      job_done = 0;
      short_blanking = 0;
      window_missed = 0;
      rewrite_at_close = 0;
      sweeping = 0;
      idle_since_sweep = 0;
      in_frame = 0;
      counted = 0;
      variants = 1;
      variant_curves[0] = null;
      variant_geometry[0] = geometry;
      engine.restart();
      engine.clear_counts();
    endfunction

    // mbist mode has the same effect on the functional state as a reset, and keeps the counts
    function void enter_mbist();
      int frames = engine.frames;
      int cuts = engine.cuts;
      reset();
      engine.frames = frames;
      engine.cuts = cuts;
    endfunction

    function void set_geometry_pending(geometry_t pending, bit maybe);
      geometry_pending = pending;
      pending_sure = !maybe;
      pending_maybe = maybe;
    endfunction

    // Variants of a frame, chosen at its sof
    function void start_frame();
      bit early = in_frame;
      geometry_t geometry_before = geometry;
      curve_set curves_before;
      bit valid_before;
      bit either_outcome = 0;

      if (early) begin
        engine.has_previous = 0;
        sweeping = 1;
        idle_since_sweep = 0;
      end

      if (sweeping && !early && idle_since_sweep >= SWEEP_MIN_IDLE && idle_since_sweep < SWEEP_SAFE_IDLE)
        fault = $sformatf("%s: sof %0d idle cycles after an early sof, inside the sweep span", name,
                          idle_since_sweep);
      if (sweeping && idle_since_sweep >= SWEEP_SAFE_IDLE)
        sweeping = 0;
      counted = running && !sweeping;

      // Curves in use
      valid_before = curves_valid;
      curves_before = bank;
      if (job_done) begin
        job_done = 0;
        if (short_blanking) begin
          // The sof cut the job's rewrite off, so it counts as an overrun and not as a frame
          engine.frames--;
          bank_known = 0;
          curves_valid = 1;
        end else if (window_missed) begin
          // The window closed before REWRITE_BEGIN, so the job is an overrun and the banks keep
          // the curves in use
          engine.frames--;
          window_missed = 0;
        end else begin
          // A rewrite that ends as the window closes may complete or be dropped after
          // REWRITE_BEGIN, and the bench settles which from the status outputs
          either_outcome = rewrite_at_close;
          rewrite_at_close = 0;
          bank = bank_next;
          bank_known = 1;
          curves_valid = 1;
        end
      end

      // Geometry
      variants = 1;
      variant_geometry[0] = geometry;
      if (pending_sure) begin
        geometry = geometry_pending;
        variant_geometry[0] = geometry;
        pending_sure = 0;
      end else if (pending_maybe) begin
        if (geometry.frame_w != geometry_pending.frame_w || geometry.frame_h != geometry_pending.frame_h ||
            geometry.tile_w != geometry_pending.tile_w || geometry.tile_h != geometry_pending.tile_h)
          fault = $sformatf("%s: an uncertain geometry change must keep the frame and tile sizes", name);
        variants = 2;
        variant_geometry[1] = geometry_pending;
        geometry = geometry_pending;
        pending_maybe = 0;
      end

      if (bypass || !running || !curves_valid) begin
        for (int v = 0; v < variants; v++)
          variant_curves[v] = null;
      end else if (short_blanking) begin
        // The rewrite was dropped: the old curves if REWRITE_BEGIN was not taken, else unity
        if (variants != 1)
          fault = $sformatf("%s: overrun and geometry change in one frame", name);
        variants = 2;
        variant_geometry[1] = variant_geometry[0];
        variant_curves[0] = valid_before ? curves_before : null;
        variant_curves[1] = null;
        short_blanking = 0;
      end else if (either_outcome) begin
        if (variants != 1)
          fault = $sformatf("%s: a rewrite at the window's close and a geometry change in one frame", name);
        variants = 2;
        variant_geometry[1] = variant_geometry[0];
        variant_curves[0] = bank;
        variant_curves[1] = null;
      end else begin
        if (!bank_known)
          fault = $sformatf("%s: a frame after an overrun uses curves that were never rewritten", name);
        for (int v = 0; v < variants; v++)
          variant_curves[v] = bank;
      end

      if (counted)
        engine.clear_counts();
      in_frame = 1;
      x = 0;
      y = 0;
      frame++;
    endfunction

    // Outcome of a rewrite that ended as the window closed. Variant 0 of the frame after it is
    // the completed rewrite and variant 1 the dropped one.
    function void settle_rewrite(bit completed);
      if (completed)
        return;
      engine.frames--;
      curves_valid = 0;
      bank = null;
    endfunction

    function void end_frame();
      bit cut;
      in_frame = 0;
      if (!counted)
        return;
      bank_next = engine.frame_end(settings, cut);
      job_done = 1;
    endfunction

    // Takes one input cycle and returns what the output must show 16 cycles later
    function expected_t drive(pixel_t pixel);
      expected_t expected;
      int y_luma;
      expected.check = 1;
      expected.valid = pixel.valid;
      expected.sof = pixel.valid && pixel.sof;
      expected.eol = pixel.valid && pixel.eol;
      expected.in_r = pixel.r;
      expected.in_g = pixel.g;
      expected.in_b = pixel.b;
      expected.variants = 1;

      if (!pixel.valid) begin
        if (sweeping)
          idle_since_sweep++;
        return expected;
      end

      // A partition that is not running takes no sof, so no frame is in progress
      if (pixel.sof && running)
        start_frame();
      else if (pixel.sof)
        in_frame = 0;

      y_luma = luma(pixel.r, pixel.g, pixel.b);
      expected.frame = frame;
      expected.x = x;
      expected.y = y;
      if (in_frame) begin
        expected.variants = variants;
        for (int v = 0; v < variants; v++) begin
          longint gain = curve_set::pixel_gain(variant_curves[v], variant_geometry[v], x, y, y_luma);
          expected.r[v] = scale(pixel.r, gain);
          expected.g[v] = scale(pixel.g, gain);
          expected.b[v] = scale(pixel.b, gain);
        end
        if (counted)
          engine.count(histogram_index(y, geometry.tile_h, TILE_ROWS - 1),
                       histogram_index(x, geometry.tile_w, TILE_COLUMNS - 1), y_luma >> 7);
      end else begin
        expected.r[0] = pixel.r;
        expected.g[0] = pixel.g;
        expected.b[0] = pixel.b;
      end

      if (pixel.eol) begin
        x = 0;
        if (in_frame && y == geometry.frame_h - 1)
          end_frame();
        y++;
      end else begin
        x++;
      end
      return expected;
    endfunction
  endclass

endpackage
