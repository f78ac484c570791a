// Frame tracking and the two tile position sets of each pixel
//
// We follow the stream at stage 1 and hand each pixel its tags at stage 2. Integer tile counters
// give the histogram column and row, while a centre-based pair (the tile whose centre is at or
// before the pixel, plus an accumulated Q0.8 weight toward the next one) gives the bank address.
// Beyond the outer centres the weight toward the missing tile is zero and the tile is clamped, and
// the pending geometry group is loaded whole at the first taken sof after it is complete.
module ltm_position (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_stop,

  input  logic in_valid,
  input  logic in_sof,
  input  logic in_eol,

  input  logic [10:0] pending_frame_h,
  input  logic [10:0] pending_tile_w,
  input  logic [10:0] pending_tile_h,
  input  logic [15:0] pending_step_x,
  input  logic [15:0] pending_step_y,
  input  logic pending_complete,
  output logic geometry_load,
  input  logic geometry_received,
  input  logic ctrl_bypass,
  input  logic curves_valid,
  input  logic sweep_done,

  output logic hist_count,
  output logic [2:0] hist_col,
  output logic [1:0] hist_row,
  output logic hist_row_end,
  output logic hist_frame_last,

  output logic use_curves,
  output logic [2:0] bank_col,
  output logic even_pair,
  output logic odd_pair,
  output logic top_odd,
  output logic [7:0] weight_x,
  output logic [7:0] weight_y,

  output logic window_open,
  output logic evt_window,
  output logic evt_frame_end,
  output logic evt_abort
);

  localparam int TAG_STAGES = 5;

  // Active geometry
  logic [10:0] frame_h;
  logic [10:0] tile_w;
  logic [10:0] tile_h;
  logic [15:0] step_x;
  logic [15:0] step_y;

  // Frame state
  logic startup_done;
  logic count_allowed;
  logic in_frame;
  logic frame_counting;
  logic frame_curves;
  logic window_pending;

  // Horizontal state for the next pixel of the line
  logic h_centre;
  logic [10:0] h_count;
  logic [2:0] h_col;
  logic [16:0] h_accumulator;
  logic [10:0] col_count;
  logic [2:0] col_tile;

  // Vertical state for the current line
  logic v_centre;
  logic [10:0] v_count;
  logic [1:0] v_row;
  logic [16:0] v_accumulator;
  logic [10:0] row_count;
  logic [1:0] row_tile;
  logic [10:0] line;

  logic running;
  logic take_sof;
  logic early_sof;
  logic pixel_in_frame;

  assign running = geometry_received && startup_done && !bist_stop;
  assign take_sof = in_valid && in_sof && running;
  assign early_sof = take_sof && in_frame;
  assign pixel_in_frame = in_valid && running && (take_sof || in_frame);
  assign geometry_load = take_sof && pending_complete;

  // Geometry seen by this pixel
  logic [10:0] geometry_frame_h;
  logic [10:0] geometry_tile_w;
  logic [10:0] geometry_tile_h;
  logic [15:0] geometry_step_x;
  logic [15:0] geometry_step_y;

  assign geometry_frame_h = geometry_load ? pending_frame_h : frame_h;
  assign geometry_tile_w = geometry_load ? pending_tile_w : tile_w;
  assign geometry_tile_h = geometry_load ? pending_tile_h : tile_h;
  assign geometry_step_x = geometry_load ? pending_step_x : step_x;
  assign geometry_step_y = geometry_load ? pending_step_y : step_y;

  logic origin_centre_x;
  logic origin_centre_y;

  assign origin_centre_x = (geometry_tile_w[10:1] == 10'd0);
  assign origin_centre_y = (geometry_tile_h[10:1] == 10'd0);

  // State in use, the origin at a taken sof
  logic use_h_centre;
  logic [10:0] use_h_count;
  logic [2:0] use_h_col;
  logic [16:0] use_h_accumulator;
  logic [10:0] use_col_count;
  logic [2:0] use_col_tile;
  logic use_v_centre;
  logic [10:0] use_v_count;
  logic [1:0] use_v_row;
  logic [16:0] use_v_accumulator;
  logic [10:0] use_row_count;
  logic [1:0] use_row_tile;
  logic [10:0] use_line;
  logic use_counting;
  logic use_curve_gain;

  always_comb begin
    if (take_sof) begin
      use_h_centre = origin_centre_x;
      use_h_count = 11'd0;
      use_h_col = 3'd0;
      use_h_accumulator = 17'd0;
      use_col_count = 11'd0;
      use_col_tile = 3'd0;
      use_v_centre = origin_centre_y;
      use_v_count = 11'd0;
      use_v_row = 2'd0;
      use_v_accumulator = 17'd0;
      use_row_count = 11'd0;
      use_row_tile = 2'd0;
      use_line = 11'd0;
      use_counting = count_allowed && !in_frame;
      use_curve_gain = curves_valid && !ctrl_bypass;
    end else begin
      use_h_centre = h_centre;
      use_h_count = h_count;
      use_h_col = h_col;
      use_h_accumulator = h_accumulator;
      use_col_count = col_count;
      use_col_tile = col_tile;
      use_v_centre = v_centre;
      use_v_count = v_count;
      use_v_row = v_row;
      use_v_accumulator = v_accumulator;
      use_row_count = row_count;
      use_row_tile = row_tile;
      use_line = line;
      use_counting = frame_counting;
      use_curve_gain = frame_curves;
    end
  end

  // Line and frame ends
  logic frame_end;
  logic row_end;

  assign frame_end = pixel_in_frame && in_eol && ({1'b0, use_line} + 12'd1 == {1'b0, geometry_frame_h});
  assign row_end = pixel_in_frame && in_eol
                   && (frame_end || ({1'b0, use_row_count} + 12'd1 == {1'b0, geometry_tile_h} && use_row_tile != 2'd3));

  // Horizontal advance
  logic next_h_centre;
  logic [10:0] next_h_count;
  logic [2:0] next_h_col;
  logic [16:0] next_h_accumulator;
  logic [10:0] next_col_count;
  logic [2:0] next_col_tile;

  always_comb begin
    next_h_centre = use_h_centre;
    next_h_count = use_h_count + 11'd1;
    next_h_col = use_h_col;
    next_h_accumulator = use_h_accumulator;
    if (!use_h_centre) begin
      if ({1'b0, use_h_count} + 12'd1 == {2'b00, geometry_tile_w[10:1]}) begin
        next_h_centre = 1'b1;
        next_h_count = 11'd0;
      end
    end else if (use_h_col != 3'd7) begin
      if ({1'b0, use_h_count} + 12'd1 == {1'b0, geometry_tile_w}) begin
        next_h_col = use_h_col + 3'd1;
        next_h_count = 11'd0;
        next_h_accumulator = 17'd0;
      end else if (!use_h_accumulator[16]) begin
        next_h_accumulator = use_h_accumulator + {1'b0, geometry_step_x};
      end
    end else begin
      next_h_count = use_h_count;
    end

    if ({1'b0, use_col_count} + 12'd1 == {1'b0, geometry_tile_w}) begin
      next_col_count = 11'd0;
      next_col_tile = (use_col_tile == 3'd7) ? 3'd7 : use_col_tile + 3'd1;
    end else begin
      next_col_count = use_col_count + 11'd1;
      next_col_tile = use_col_tile;
    end

    if (in_eol) begin
      next_h_centre = origin_centre_x;
      next_h_count = 11'd0;
      next_h_col = 3'd0;
      next_h_accumulator = 17'd0;
      next_col_count = 11'd0;
      next_col_tile = 3'd0;
    end
  end

  // Vertical advance at the end of each line
  logic next_v_centre;
  logic [10:0] next_v_count;
  logic [1:0] next_v_row;
  logic [16:0] next_v_accumulator;
  logic [10:0] next_row_count;
  logic [1:0] next_row_tile;
  logic [10:0] next_line;

  always_comb begin
    next_v_centre = use_v_centre;
    next_v_count = use_v_count;
    next_v_row = use_v_row;
    next_v_accumulator = use_v_accumulator;
    next_row_count = use_row_count;
    next_row_tile = use_row_tile;
    next_line = use_line;
    if (in_eol) begin
      next_line = use_line + 11'd1;
      next_v_count = use_v_count + 11'd1;
      if (!use_v_centre) begin
        if ({1'b0, use_v_count} + 12'd1 == {2'b00, geometry_tile_h[10:1]}) begin
          next_v_centre = 1'b1;
          next_v_count = 11'd0;
        end
      end else if (use_v_row != 2'd3) begin
        if ({1'b0, use_v_count} + 12'd1 == {1'b0, geometry_tile_h}) begin
          next_v_row = use_v_row + 2'd1;
          next_v_count = 11'd0;
          next_v_accumulator = 17'd0;
        end else if (!use_v_accumulator[16]) begin
          next_v_accumulator = use_v_accumulator + {1'b0, geometry_step_y};
        end
      end else begin
        next_v_count = use_v_count;
      end

      if ({1'b0, use_row_count} + 12'd1 == {1'b0, geometry_tile_h}) begin
        next_row_count = 11'd0;
        next_row_tile = (use_row_tile == 2'd3) ? 2'd3 : use_row_tile + 2'd1;
      end else begin
        next_row_count = use_row_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_centre <= 1'b0;
      h_count <= 11'd0;
      h_col <= 3'd0;
      h_accumulator <= 17'd0;
      col_count <= 11'd0;
      col_tile <= 3'd0;
      v_centre <= 1'b0;
      v_count <= 11'd0;
      v_row <= 2'd0;
      v_accumulator <= 17'd0;
      row_count <= 11'd0;
      row_tile <= 2'd0;
      line <= 11'd0;
    end else if (pixel_in_frame) begin
      h_centre <= next_h_centre;
      h_count <= next_h_count;
      h_col <= next_h_col;
      h_accumulator <= next_h_accumulator;
      col_count <= next_col_count;
      col_tile <= next_col_tile;
      v_centre <= next_v_centre;
      v_count <= next_v_count;
      v_row <= next_v_row;
      v_accumulator <= next_v_accumulator;
      row_count <= next_row_count;
      row_tile <= next_row_tile;
      line <= next_line;
    end
  end

  // Geometry group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_h <= ltm_pkg::FRAME_SIZE_RESET[26:16];
      tile_w <= ltm_pkg::TILE_SIZE_RESET[10:0];
      tile_h <= ltm_pkg::TILE_SIZE_RESET[26:16];
      step_x <= ltm_pkg::TILE_STEP_RESET[15:0];
      step_y <= ltm_pkg::TILE_STEP_RESET[31:16];
    end else if (geometry_load) begin
      frame_h <= pending_frame_h;
      tile_w <= pending_tile_w;
      tile_h <= pending_tile_h;
      step_x <= pending_step_x;
      step_y <= pending_step_y;
    end
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_done <= 1'b0;
      count_allowed <= 1'b0;
      in_frame <= 1'b0;
      frame_counting <= 1'b0;
      frame_curves <= 1'b0;
    end else begin
      if (bist_stop) begin
        startup_done <= 1'b0;
      end else if (sweep_done) begin
        startup_done <= 1'b1;
      end

      if (bist_stop || early_sof) begin
        count_allowed <= 1'b0;
      end else if (sweep_done) begin
        count_allowed <= 1'b1;
      end

      if (!running) begin
        in_frame <= 1'b0;
      end else if (pixel_in_frame) begin
        in_frame <= !frame_end;
        frame_counting <= use_counting;
        frame_curves <= use_curve_gain;
      end
    end
  end

  // Tags of the pixel at stage 2
  logic [TAG_STAGES-1:0] end_tag;
  logic [TAG_STAGES-1:0] abort_tag;

  assign hist_frame_last = end_tag[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_count <= 1'b0;
      hist_col <= 3'd0;
      hist_row <= 2'd0;
      hist_row_end <= 1'b0;
      use_curves <= 1'b0;
      bank_col <= 3'd0;
      even_pair <= 1'b0;
      odd_pair <= 1'b0;
      top_odd <= 1'b0;
      weight_x <= 8'd0;
      weight_y <= 8'd0;
      end_tag <= '0;
      abort_tag <= '0;
    end else begin
      hist_count <= pixel_in_frame && use_counting;
      hist_col <= use_col_tile;
      hist_row <= use_row_tile;
      hist_row_end <= row_end && use_counting;
      use_curves <= pixel_in_frame && use_curve_gain;
      bank_col <= use_h_col;
      even_pair <= use_v_row[1] || use_v_row[0];
      odd_pair <= use_v_row[1];
      top_odd <= use_v_row[0];

      // Margins have no weight toward the missing tile
      if (!use_h_centre || use_h_col == 3'd7) begin
        weight_x <= 8'd0;
      end else begin
        weight_x <= use_h_accumulator[16] ? 8'd255 : use_h_accumulator[15:8];
      end
      if (!use_v_centre || use_v_row == 2'd3) begin
        weight_y <= 8'd0;
      end else begin
        weight_y <= use_v_accumulator[16] ? 8'd255 : use_v_accumulator[15:8];
      end

      // A BIST stop drops a frame end or abort still in flight, since BIST discards the frame's rows
      // and makes the next frame a scene cut in any case.
      if (bist_stop) begin
        end_tag <= '0;
        abort_tag <= '0;
      end else begin
        end_tag <= {end_tag[TAG_STAGES-2:0], frame_end};
        abort_tag <= {abort_tag[TAG_STAGES-2:0], early_sof};
      end
    end
  end

  // Write window, open once the frame-end pixel has passed the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_pending <= 1'b0;
    end else if (!running) begin
      window_open <= 1'b0;
      window_pending <= 1'b0;
    end else if (take_sof) begin
      window_open <= 1'b0;
      window_pending <= frame_end;
    end else begin
      if (frame_end) begin
        window_pending <= 1'b1;
      end else if (end_tag[TAG_STAGES-1] && window_pending) begin
        window_pending <= 1'b0;
      end
      if (end_tag[TAG_STAGES-1] && window_pending) begin
        window_open <= 1'b1;
      end
    end
  end

  // Event ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_window <= 1'b0;
      evt_frame_end <= 1'b0;
      evt_abort <= 1'b0;
    end else begin
      evt_window <= window_open;
      evt_frame_end <= end_tag[TAG_STAGES-1];
      evt_abort <= abort_tag[TAG_STAGES-1];
    end
  end

endmodule
