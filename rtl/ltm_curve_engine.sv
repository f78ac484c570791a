// Shared curve engine
//
// The engine reads the four histogram links one item per clock and builds every tile's raw curve
// as its row comes in. At a channel's frame end it queues a job that filters the channel's curves,
// turns them into gains and rewrites that partition's curve banks over its curve link. Readout
// always wins the shared SRAMs, so the frame-end pass never holds up a histogram link.
module ltm_curve_engine #(
  parameter int NODE_UNITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic mbist_mode,

  // Configuration in use
  input  logic [15:0] cfg_clip,
  input  logic [12:0] cfg_slope,
  input  logic [8:0] cfg_alpha,
  input  logic [23:0] cfg_cut,
  input  logic [1:0] cfg_ctrl,
  input  logic [10:0] cfg_frame_w,
  input  logic [10:0] cfg_frame_h,
  input  logic [10:0] cfg_tile_w,
  input  logic [10:0] cfg_tile_h,
  input  logic [15:0] cfg_step_x,
  input  logic [15:0] cfg_step_y,
  input  logic cfg_geom_send,
  input  logic cfg_ctrl_send,
  output logic cfg_send_busy,

  // Links and events, channel n in [n]
  input  logic [3:0] hist_valid,
  output logic [3:0] hist_ready,
  input  logic [3:0][15:0] hist_data,
  input  logic [3:0] hist_last,
  input  logic [3:0][1:0] hist_row,
  input  logic [3:0] hist_eof,
  output logic [3:0] curve_valid,
  input  logic [3:0] curve_ready,
  output logic [3:0][10:0] curve_addr,
  output logic [3:0][31:0] curve_data,
  input  logic [3:0] evt_row_end,
  input  logic [3:0] evt_frame_end,
  input  logic [3:0] evt_abort,
  input  logic [3:0] evt_window,
  input  logic [3:0] evt_curves_valid,

  // Status
  output logic [3:0] overrun_pulse,
  output logic [3:0] scene_cut_pulse,
  output logic [3:0] frame_done_pulse,
  output logic busy,

  // BIST ports: 0 raw 0-1, 1 raw 2-3, 2 smoothed 0-1, 3 smoothed 2-3, 4 global histogram
  input  logic [4:0] sram_bist_men,
  input  logic [4:0] sram_bist_wen,
  input  logic [4:0] sram_bist_ren,
  input  logic [4:0][7:0] sram_bist_addr,
  input  logic [4:0][63:0] sram_bist_din,
  input  logic [4:0][63:0] sram_bist_bm,
  output logic [4:0][63:0] sram_dout
);

  // Event port registers
  logic [3:0] row_end;
  logic [3:0] frame_end;
  logic [3:0] abort;
  logic [3:0] window;
  logic [3:0] curves_valid;
  logic bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= 4'd0;
      frame_end <= 4'd0;
      abort <= 4'd0;
      window <= 4'd0;
      curves_valid <= 4'd0;
      bist_active <= 1'b0;
    end else begin
      row_end <= evt_row_end;
      frame_end <= evt_frame_end;
      abort <= evt_abort;
      window <= evt_window;
      curves_valid <= evt_curves_valid;
      bist_active <= mbist_mode;
    end
  end

  // The last row of a counted frame ends with the frame-end pixel, so both events come together.
  logic [3:0] counted_end;

  assign counted_end = row_end & frame_end;

  // Histogram link receivers
  logic [3:0] rx_present;
  logic [3:0][15:0] rx_count;
  logic [3:0] rx_last;
  logic [3:0][1:0] rx_row;
  logic [3:0] rx_eof;
  logic [3:0] rx_holding;
  logic [3:0] rx_pop;

  for (genvar n = 0; n < 4; n++) begin : g_rx
    ltm_hist_rx u_hist_rx (
      .clk(clk),
      .rst_n(rst_n),
      .link_valid(hist_valid[n]),
      .link_ready(hist_ready[n]),
      .link_data(hist_data[n]),
      .link_last(hist_last[n]),
      .link_row(hist_row[n]),
      .link_eof(hist_eof[n]),
      .pop(rx_pop[n]),
      .item_present(rx_present[n]),
      .item_count(rx_count[n]),
      .item_last(rx_last[n]),
      .item_row(rx_row[n]),
      .item_eof(rx_eof[n]),
      .holding(rx_holding[n])
    );
  end

  // Tile-row path
  logic hist_write;
  logic [7:0] hist_write_address;
  logic [20:0] hist_write_data;
  logic raw_write;
  logic raw_write_sram;
  logic [7:0] raw_write_address;
  logic [3:0] raw_write_lane;
  logic [11:0] raw_write_node;
  logic job_push;
  logic [1:0] job_channel;
  logic job_first;
  logic job_slot;
  logic frame_pending;

  ltm_raw_curve u_raw_curve (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .cfg_clip(cfg_clip),
    .cfg_slope(cfg_slope),
    .rx_present(rx_present),
    .rx_count(rx_count),
    .rx_last(rx_last),
    .rx_row(rx_row),
    .rx_eof(rx_eof),
    .rx_holding(rx_holding),
    .rx_pop(rx_pop),
    .abort(abort),
    .bist_active(bist_active),
    .hist_write(hist_write),
    .hist_write_address(hist_write_address),
    .hist_write_data(hist_write_data),
    .raw_write(raw_write),
    .raw_write_sram(raw_write_sram),
    .raw_write_address(raw_write_address),
    .raw_write_lane(raw_write_lane),
    .raw_write_node(raw_write_node),
    .job_push(job_push),
    .job_channel(job_channel),
    .job_first(job_first),
    .job_slot(job_slot),
    .frame_pending(frame_pending)
  );

  // Frame-end jobs
  logic [1:0] raw_busy;
  logic fetch;
  logic writeback;
  logic access_sram;
  logic [7:0] access_address;
  logic [63:0] writeback_data;
  logic global_read;
  logic [7:0] global_address;
  logic [1:0][63:0] raw_data;
  logic [1:0][63:0] smooth_data;
  logic [31:0] global_data;
  logic rewrite_valid;
  logic [1:0] rewrite_channel;
  logic [10:0] rewrite_address;
  logic [31:0] rewrite_data;
  logic rewrite_open;
  logic rewrite_taken;
  logic job_busy;

  assign raw_busy[0] = raw_write && !raw_write_sram;
  assign raw_busy[1] = raw_write && raw_write_sram;

  ltm_frame_job #(
    .NODE_UNITS(NODE_UNITS)
  ) u_frame_job (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .cfg_alpha(cfg_alpha),
    .cfg_cut(cfg_cut),
    .job_push(job_push),
    .job_channel(job_channel),
    .job_first(job_first),
    .job_slot(job_slot),
    .window(window),
    .counted_end(counted_end),
    .curves_valid(curves_valid),
    .raw_busy(raw_busy),
    .global_busy(hist_write),
    .fetch(fetch),
    .writeback(writeback),
    .access_sram(access_sram),
    .access_address(access_address),
    .writeback_data(writeback_data),
    .global_read(global_read),
    .global_address(global_address),
    .raw_data(raw_data),
    .smooth_data(smooth_data),
    .global_data(global_data[20:0]),
    .rewrite_valid(rewrite_valid),
    .rewrite_channel(rewrite_channel),
    .rewrite_address(rewrite_address),
    .rewrite_data(rewrite_data),
    .rewrite_open(rewrite_open),
    .rewrite_taken(rewrite_taken),
    .overrun_pulse(overrun_pulse),
    .scene_cut_pulse(scene_cut_pulse),
    .frame_done_pulse(frame_done_pulse),
    .busy(job_busy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= job_busy || frame_pending;
    end
  end

  // Curve links
  ltm_curve_tx u_curve_tx (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_ctrl(cfg_ctrl),
    .cfg_frame_w(cfg_frame_w),
    .cfg_frame_h(cfg_frame_h),
    .cfg_tile_w(cfg_tile_w),
    .cfg_tile_h(cfg_tile_h),
    .cfg_step_x(cfg_step_x),
    .cfg_step_y(cfg_step_y),
    .cfg_geom_send(cfg_geom_send),
    .cfg_ctrl_send(cfg_ctrl_send),
    .cfg_send_busy(cfg_send_busy),
    .rewrite_valid(rewrite_valid),
    .rewrite_channel(rewrite_channel),
    .rewrite_address(rewrite_address),
    .rewrite_data(rewrite_data),
    .rewrite_open(rewrite_open),
    .rewrite_taken(rewrite_taken),
    .curve_ready(curve_ready),
    .curve_valid(curve_valid),
    .curve_addr(curve_addr),
    .curve_data(curve_data)
  );

  // SRAM port registers
  logic [1:0] raw_enable;
  logic [1:0] raw_write_enable;
  logic [1:0][7:0] raw_address;
  logic [1:0][11:0] raw_node;
  logic [1:0][3:0] raw_lane;
  logic [1:0] smooth_enable;
  logic [1:0] smooth_write_enable;
  logic [1:0][7:0] smooth_address;
  logic [63:0] smooth_din;
  logic global_enable;
  logic global_write_enable;
  logic [7:0] global_port_address;
  logic [20:0] global_din;

  for (genvar s = 0; s < 2; s++) begin : g_ports
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_enable[s] <= 1'b0;
        raw_write_enable[s] <= 1'b0;
        raw_address[s] <= 8'd0;
        raw_node[s] <= 12'd0;
        raw_lane[s] <= 4'd0;
        smooth_enable[s] <= 1'b0;
        smooth_write_enable[s] <= 1'b0;
        smooth_address[s] <= 8'd0;
      end else begin
        raw_enable[s] <= raw_busy[s] || (fetch && access_sram == 1'(s));
        raw_write_enable[s] <= raw_busy[s];
        raw_address[s] <= raw_busy[s] ? raw_write_address : access_address;
        raw_node[s] <= raw_write_node;
        raw_lane[s] <= raw_write_lane;
        smooth_enable[s] <= (fetch || writeback) && access_sram == 1'(s);
        smooth_write_enable[s] <= writeback;
        smooth_address[s] <= access_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_din <= 64'd0;
      global_enable <= 1'b0;
      global_write_enable <= 1'b0;
      global_port_address <= 8'd0;
      global_din <= 21'd0;
    end else begin
      smooth_din <= writeback_data;
      global_enable <= hist_write || global_read;
      global_write_enable <= hist_write;
      global_port_address <= hist_write ? hist_write_address : global_address;
      global_din <= hist_write_data;
    end
  end

  // SRAMs, each output straight into its data register
  logic [1:0][63:0] raw_dout;
  logic [1:0][63:0] smooth_dout;
  logic [31:0] global_dout;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic [63:0] lane_mask;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign lane_mask[16*j +: 16] = {16{raw_lane[s][j]}};
    end

    ltm_sram_1p_256x64 u_raw (
      .clk(clk),
      .men(raw_enable[s]),
      .wen(raw_write_enable[s]),
      .ren(!raw_write_enable[s]),
      .addr(raw_address[s]),
      .din({4{4'd0, raw_node[s]}}),
      .bm(lane_mask),
      .dout(raw_dout[s]),
      .bist_en(mbist_mode),
      .bist_men(sram_bist_men[s]),
      .bist_wen(sram_bist_wen[s]),
      .bist_ren(sram_bist_ren[s]),
      .bist_addr(sram_bist_addr[s]),
      .bist_din(sram_bist_din[s]),
      .bist_bm(sram_bist_bm[s])
    );

    ltm_sram_1p_256x64 u_smooth (
      .clk(clk),
      .men(smooth_enable[s]),
      .wen(smooth_write_enable[s]),
      .ren(!smooth_write_enable[s]),
      .addr(smooth_address[s]),
      .din(smooth_din),
      .bm({64{1'b1}}),
      .dout(smooth_dout[s]),
      .bist_en(mbist_mode),
      .bist_men(sram_bist_men[2+s]),
      .bist_wen(sram_bist_wen[2+s]),
      .bist_ren(sram_bist_ren[2+s]),
      .bist_addr(sram_bist_addr[2+s]),
      .bist_din(sram_bist_din[2+s]),
      .bist_bm(sram_bist_bm[2+s])
    );
  end

  // The global histogram macro has 32 bits, so the upper half of its BIST data is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] global_bist_din;
  logic [63:0] global_bist_bm;
  /* verilator lint_on UNUSEDSIGNAL */

  assign global_bist_din = sram_bist_din[4];
  assign global_bist_bm = sram_bist_bm[4];

  ltm_sram_1p_256x32 u_global (
    .clk(clk),
    .men(global_enable),
    .wen(global_write_enable),
    .ren(!global_write_enable),
    .addr(global_port_address),
    .din({11'd0, global_din}),
    .bm({32{1'b1}}),
    .dout(global_dout),
    .bist_en(mbist_mode),
    .bist_men(sram_bist_men[4]),
    .bist_wen(sram_bist_wen[4]),
    .bist_ren(sram_bist_ren[4]),
    .bist_addr(sram_bist_addr[4]),
    .bist_din(global_bist_din[31:0]),
    .bist_bm(global_bist_bm[31:0])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_data <= '0;
      smooth_data <= '0;
      global_data <= 32'd0;
    end else begin
      raw_data <= raw_dout;
      smooth_data <= smooth_dout;
      global_data <= global_dout;
    end
  end

  assign sram_dout = {{32'd0, global_data}, smooth_data[1], smooth_data[0], raw_data[1], raw_data[0]};

endmodule
