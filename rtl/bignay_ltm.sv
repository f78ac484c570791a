// Bignay-LTM: four tone-mapping channels, shared curve engine, registers and test access
module bignay_ltm #(
  parameter int NODE_UNITS = 1
) (
  input  logic clk_pix,
  input  logic clk_reg,
  input  logic clk_test,
  input  logic rst_pix_n,
  input  logic rst_reg_n,
  input  logic rst_test_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // Test access port
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // Register port, clk_reg
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Status, clk_pix
  output logic [3:0] status_curves_valid,
  output logic [3:0] status_overrun,
  output logic [3:0] status_scene_cut,
  output logic status_busy,
  output logic status_bist_done,
  output logic status_bist_fail,

  // Pixel inputs, west, channel 0 northmost
  input  logic pix_in0_valid,
  input  logic pix_in0_sof,
  input  logic pix_in0_eol,
  input  logic [11:0] pix_in0_r,
  input  logic [11:0] pix_in0_g,
  input  logic [11:0] pix_in0_b,
  input  logic pix_in1_valid,
  input  logic pix_in1_sof,
  input  logic pix_in1_eol,
  input  logic [11:0] pix_in1_r,
  input  logic [11:0] pix_in1_g,
  input  logic [11:0] pix_in1_b,
  input  logic pix_in2_valid,
  input  logic pix_in2_sof,
  input  logic pix_in2_eol,
  input  logic [11:0] pix_in2_r,
  input  logic [11:0] pix_in2_g,
  input  logic [11:0] pix_in2_b,
  input  logic pix_in3_valid,
  input  logic pix_in3_sof,
  input  logic pix_in3_eol,
  input  logic [11:0] pix_in3_r,
  input  logic [11:0] pix_in3_g,
  input  logic [11:0] pix_in3_b,

  // Pixel outputs, east, channel 0 northmost
  output logic pix_out0_valid,
  output logic pix_out0_sof,
  output logic pix_out0_eol,
  output logic [11:0] pix_out0_r,
  output logic [11:0] pix_out0_g,
  output logic [11:0] pix_out0_b,
  output logic pix_out1_valid,
  output logic pix_out1_sof,
  output logic pix_out1_eol,
  output logic [11:0] pix_out1_r,
  output logic [11:0] pix_out1_g,
  output logic [11:0] pix_out1_b,
  output logic pix_out2_valid,
  output logic pix_out2_sof,
  output logic pix_out2_eol,
  output logic [11:0] pix_out2_r,
  output logic [11:0] pix_out2_g,
  output logic [11:0] pix_out2_b,
  output logic pix_out3_valid,
  output logic pix_out3_sof,
  output logic pix_out3_eol,
  output logic [11:0] pix_out3_r,
  output logic [11:0] pix_out3_g,
  output logic [11:0] pix_out3_b
);

  // Clocks and resets of the top's own registers
  logic clk_pix_top;
  logic clk_reg_top;
  logic rst_pix_sync_n;
  logic rst_reg_sync_n;
  logic rst_test_sync_n;

  ltm_clock_mux u_clock_pix (
    .clk_func(clk_pix),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .clk_out(clk_pix_top)
  );

  ltm_clock_mux u_clock_reg (
    .clk_func(clk_reg),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .clk_out(clk_reg_top)
  );

  ltm_reset_sync u_reset_pix (
    .clk(clk_pix_top),
    .rst_in_n(rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  ltm_reset_sync u_reset_reg (
    .clk(clk_reg_top),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_reg_sync_n)
  );

  ltm_reset_sync u_reset_test (
    .clk(clk_test),
    .rst_in_n(rst_test_n),
    .test_mode(test_mode),
    .rst_out_n(rst_test_sync_n)
  );

  // BIST mode in each clock domain
  // The pin is synchronised once into clk_pix, and that copy drives the engine, the sequencer and the
  // partitions' ports. The TAP's copy comes from the clk_pix copy, not from the pin, so that the TAP
  // never accepts a command before the partitions have seen the mode.
  logic mbist_pix;
  logic mbist_test;

  ltm_sync u_mbist_pix (
    .clk(clk_pix_top),
    .rst_n(rst_pix_sync_n),
    .d(mbist_mode),
    .q(mbist_pix)
  );

  ltm_sync u_mbist_test (
    .clk(clk_test),
    .rst_n(rst_test_sync_n),
    .d(mbist_pix),
    .q(mbist_test)
  );

  // Links and events, channel n in [n]
  logic [3:0] hist_valid;
  logic [3:0] hist_ready;
  logic [3:0][15:0] hist_data;
  logic [3:0] hist_last;
  logic [3:0][1:0] hist_row;
  logic [3:0] hist_eof;
  logic [3:0] curve_valid;
  logic [3:0] curve_ready;
  logic [3:0][10:0] curve_addr;
  logic [3:0][31:0] curve_data;
  logic [3:0] evt_row_end;
  logic [3:0] evt_frame_end;
  logic [3:0] evt_abort;
  logic [3:0] evt_window;
  logic [3:0] evt_curves_valid;

  // Partition BIST and direct access
  logic bist_start;
  logic [3:0] bist_done;
  logic [3:0][2:0] bist_fail;
  logic [3:0] bist_req;
  logic [1:0] bist_sel;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_half;
  logic [31:0] bist_wdata;
  logic [3:0] bist_ack;
  logic [3:0][31:0] bist_rdata;

  // Configuration in use
  logic [1:0] cfg_ctrl;
  logic [15:0] cfg_clip;
  logic [12:0] cfg_slope;
  logic [8:0] cfg_alpha;
  logic [23:0] cfg_cut;
  logic [10:0] cfg_frame_w;
  logic [10:0] cfg_frame_h;
  logic [10:0] cfg_tile_w;
  logic [10:0] cfg_tile_h;
  logic [15:0] cfg_step_x;
  logic [15:0] cfg_step_y;
  logic cfg_geom_send;
  logic cfg_ctrl_send;
  logic cfg_send_busy;
  logic pixel_busy;

  // Engine status
  logic [3:0] overrun_pulse;
  logic [3:0] scene_cut_pulse;
  logic [3:0] frame_done_pulse;
  logic engine_busy;

  // Top SRAM BIST ports
  logic [4:0] sram_men;
  logic [4:0] sram_wen;
  logic [4:0] sram_ren;
  logic [7:0] sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_bm;
  logic [4:0][63:0] sram_dout;

  // Register side
  logic register_alive;
  logic xfer_req;
  logic [2:0] xfer_index;
  logic [31:0] xfer_data;
  logic xfer_ack;
  logic reload_req;
  logic reload_ack;
  logic [3:0] reg_curves_valid;
  logic reg_engine_busy;
  logic reg_pixel_busy;
  logic reg_bist_done;
  logic reg_bist_fail;
  logic [31:0] overrun_count;
  logic [31:0] cut_count;
  logic [31:0] frame_count;

  // Test side
  logic cmd_req;
  logic cmd_start;
  logic cmd_we;
  logic [4:0] cmd_index;
  logic [7:0] cmd_addr;
  logic cmd_half;
  logic [31:0] cmd_wdata;
  logic cmd_ack;
  logic [31:0] cmd_rdata;
  logic bist_status_req;
  logic [18:0] bist_status_data;
  logic bist_status_ack;
  logic top_access;
  logic [2:0] top_select;
  logic top_access_done;
  logic [31:0] top_rdata;
  logic top_done;
  logic [4:0] top_fail;
  logic bist_done_all;
  logic bist_fail_any;

  // Partitions
  ltm_channel u_channel0 (
    .clk_pix(clk_pix),
    .clk_test(clk_test),
    .rst_pix_n(rst_pix_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_pix),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .pix_in_valid(pix_in0_valid),
    .pix_in_sof(pix_in0_sof),
    .pix_in_eol(pix_in0_eol),
    .pix_in_r(pix_in0_r),
    .pix_in_g(pix_in0_g),
    .pix_in_b(pix_in0_b),
    .pix_out_valid(pix_out0_valid),
    .pix_out_sof(pix_out0_sof),
    .pix_out_eol(pix_out0_eol),
    .pix_out_r(pix_out0_r),
    .pix_out_g(pix_out0_g),
    .pix_out_b(pix_out0_b),
    .hist_valid(hist_valid[0]),
    .hist_ready(hist_ready[0]),
    .hist_data(hist_data[0]),
    .hist_last(hist_last[0]),
    .hist_row(hist_row[0]),
    .hist_eof(hist_eof[0]),
    .curve_valid(curve_valid[0]),
    .curve_ready(curve_ready[0]),
    .curve_addr(curve_addr[0]),
    .curve_data(curve_data[0]),
    .evt_row_end(evt_row_end[0]),
    .evt_frame_end(evt_frame_end[0]),
    .evt_abort(evt_abort[0]),
    .evt_window(evt_window[0]),
    .evt_curves_valid(evt_curves_valid[0]),
    .bist_start(bist_start),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .bist_req(bist_req[0]),
    .bist_we(bist_we),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_half(bist_half),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[0]),
    .bist_ack(bist_ack[0])
  );

  ltm_channel u_channel1 (
    .clk_pix(clk_pix),
    .clk_test(clk_test),
    .rst_pix_n(rst_pix_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_pix),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .pix_in_valid(pix_in1_valid),
    .pix_in_sof(pix_in1_sof),
    .pix_in_eol(pix_in1_eol),
    .pix_in_r(pix_in1_r),
    .pix_in_g(pix_in1_g),
    .pix_in_b(pix_in1_b),
    .pix_out_valid(pix_out1_valid),
    .pix_out_sof(pix_out1_sof),
    .pix_out_eol(pix_out1_eol),
    .pix_out_r(pix_out1_r),
    .pix_out_g(pix_out1_g),
    .pix_out_b(pix_out1_b),
    .hist_valid(hist_valid[1]),
    .hist_ready(hist_ready[1]),
    .hist_data(hist_data[1]),
    .hist_last(hist_last[1]),
    .hist_row(hist_row[1]),
    .hist_eof(hist_eof[1]),
    .curve_valid(curve_valid[1]),
    .curve_ready(curve_ready[1]),
    .curve_addr(curve_addr[1]),
    .curve_data(curve_data[1]),
    .evt_row_end(evt_row_end[1]),
    .evt_frame_end(evt_frame_end[1]),
    .evt_abort(evt_abort[1]),
    .evt_window(evt_window[1]),
    .evt_curves_valid(evt_curves_valid[1]),
    .bist_start(bist_start),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .bist_req(bist_req[1]),
    .bist_we(bist_we),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_half(bist_half),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[1]),
    .bist_ack(bist_ack[1])
  );

  ltm_channel u_channel2 (
    .clk_pix(clk_pix),
    .clk_test(clk_test),
    .rst_pix_n(rst_pix_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_pix),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .pix_in_valid(pix_in2_valid),
    .pix_in_sof(pix_in2_sof),
    .pix_in_eol(pix_in2_eol),
    .pix_in_r(pix_in2_r),
    .pix_in_g(pix_in2_g),
    .pix_in_b(pix_in2_b),
    .pix_out_valid(pix_out2_valid),
    .pix_out_sof(pix_out2_sof),
    .pix_out_eol(pix_out2_eol),
    .pix_out_r(pix_out2_r),
    .pix_out_g(pix_out2_g),
    .pix_out_b(pix_out2_b),
    .hist_valid(hist_valid[2]),
    .hist_ready(hist_ready[2]),
    .hist_data(hist_data[2]),
    .hist_last(hist_last[2]),
    .hist_row(hist_row[2]),
    .hist_eof(hist_eof[2]),
    .curve_valid(curve_valid[2]),
    .curve_ready(curve_ready[2]),
    .curve_addr(curve_addr[2]),
    .curve_data(curve_data[2]),
    .evt_row_end(evt_row_end[2]),
    .evt_frame_end(evt_frame_end[2]),
    .evt_abort(evt_abort[2]),
    .evt_window(evt_window[2]),
    .evt_curves_valid(evt_curves_valid[2]),
    .bist_start(bist_start),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .bist_req(bist_req[2]),
    .bist_we(bist_we),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_half(bist_half),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[2]),
    .bist_ack(bist_ack[2])
  );

  ltm_channel u_channel3 (
    .clk_pix(clk_pix),
    .clk_test(clk_test),
    .rst_pix_n(rst_pix_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_pix),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .pix_in_valid(pix_in3_valid),
    .pix_in_sof(pix_in3_sof),
    .pix_in_eol(pix_in3_eol),
    .pix_in_r(pix_in3_r),
    .pix_in_g(pix_in3_g),
    .pix_in_b(pix_in3_b),
    .pix_out_valid(pix_out3_valid),
    .pix_out_sof(pix_out3_sof),
    .pix_out_eol(pix_out3_eol),
    .pix_out_r(pix_out3_r),
    .pix_out_g(pix_out3_g),
    .pix_out_b(pix_out3_b),
    .hist_valid(hist_valid[3]),
    .hist_ready(hist_ready[3]),
    .hist_data(hist_data[3]),
    .hist_last(hist_last[3]),
    .hist_row(hist_row[3]),
    .hist_eof(hist_eof[3]),
    .curve_valid(curve_valid[3]),
    .curve_ready(curve_ready[3]),
    .curve_addr(curve_addr[3]),
    .curve_data(curve_data[3]),
    .evt_row_end(evt_row_end[3]),
    .evt_frame_end(evt_frame_end[3]),
    .evt_abort(evt_abort[3]),
    .evt_window(evt_window[3]),
    .evt_curves_valid(evt_curves_valid[3]),
    .bist_start(bist_start),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .bist_req(bist_req[3]),
    .bist_we(bist_we),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_half(bist_half),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata[3]),
    .bist_ack(bist_ack[3])
  );

  // Chains of the top's own registers are stitched by the flow
  assign scan_out[19:16] = '0;

  // Curve engine
  ltm_curve_engine #(
    .NODE_UNITS(NODE_UNITS)
  ) u_engine (
    .clk(clk_pix_top),
    .rst_n(rst_pix_sync_n),
    .gate_test(test_mode || cfg_ctrl[1]),
    .mbist_mode(mbist_pix),
    .cfg_clip(cfg_clip),
    .cfg_slope(cfg_slope),
    .cfg_alpha(cfg_alpha),
    .cfg_cut(cfg_cut),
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
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .hist_data(hist_data),
    .hist_last(hist_last),
    .hist_row(hist_row),
    .hist_eof(hist_eof),
    .curve_valid(curve_valid),
    .curve_ready(curve_ready),
    .curve_addr(curve_addr),
    .curve_data(curve_data),
    .evt_row_end(evt_row_end),
    .evt_frame_end(evt_frame_end),
    .evt_abort(evt_abort),
    .evt_window(evt_window),
    .evt_curves_valid(evt_curves_valid),
    .overrun_pulse(overrun_pulse),
    .scene_cut_pulse(scene_cut_pulse),
    .frame_done_pulse(frame_done_pulse),
    .busy(engine_busy),
    .sram_bist_men(sram_men),
    .sram_bist_wen(sram_wen),
    .sram_bist_ren(sram_ren),
    .sram_bist_addr({5{sram_addr}}),
    .sram_bist_din({5{sram_din}}),
    .sram_bist_bm({5{sram_bm}}),
    .sram_dout(sram_dout)
  );

  // Register file
  ltm_regfile u_regfile (
    .clk(clk_reg_top),
    .rst_n(rst_reg_sync_n),
    .alive(register_alive),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xfer_req(xfer_req),
    .xfer_index(xfer_index),
    .xfer_data(xfer_data),
    .xfer_ack(xfer_ack),
    .reload_req(reload_req),
    .reload_ack(reload_ack),
    .status_curves_valid(reg_curves_valid),
    .status_engine_busy(reg_engine_busy),
    .status_pixel_busy(reg_pixel_busy),
    .status_bist_done(reg_bist_done),
    .status_bist_fail(reg_bist_fail),
    .overrun_count(overrun_count),
    .cut_count(cut_count),
    .frame_count(frame_count)
  );

  ltm_cfg_pix u_cfg_pix (
    .clk(clk_pix_top),
    .rst_n(rst_pix_sync_n),
    .register_alive_async(register_alive),
    .xfer_req(xfer_req),
    .xfer_index(xfer_index),
    .xfer_data(xfer_data),
    .xfer_ack(xfer_ack),
    .reload_req(reload_req),
    .reload_ack(reload_ack),
    .cfg_ctrl(cfg_ctrl),
    .cfg_clip(cfg_clip),
    .cfg_slope(cfg_slope),
    .cfg_alpha(cfg_alpha),
    .cfg_cut(cfg_cut),
    .cfg_frame_w(cfg_frame_w),
    .cfg_frame_h(cfg_frame_h),
    .cfg_tile_w(cfg_tile_w),
    .cfg_tile_h(cfg_tile_h),
    .cfg_step_x(cfg_step_x),
    .cfg_step_y(cfg_step_y),
    .cfg_geom_send(cfg_geom_send),
    .cfg_ctrl_send(cfg_ctrl_send),
    .cfg_send_busy(cfg_send_busy),
    .busy(pixel_busy)
  );

  // Status
  ltm_status_sync u_status (
    .clk_pix(clk_pix_top),
    .rst_pix_n(rst_pix_sync_n),
    .clk_reg(clk_reg_top),
    .rst_reg_n(rst_reg_sync_n),
    .curves_valid(evt_curves_valid),
    .overrun_pulse(overrun_pulse),
    .scene_cut_pulse(scene_cut_pulse),
    .frame_done_pulse(frame_done_pulse),
    .engine_busy(engine_busy),
    .pixel_busy(pixel_busy),
    .bist_done(bist_done_all),
    .bist_fail(bist_fail_any),
    .status_curves_valid(status_curves_valid),
    .status_overrun(status_overrun),
    .status_scene_cut(status_scene_cut),
    .status_busy(status_busy),
    .status_bist_done(status_bist_done),
    .status_bist_fail(status_bist_fail),
    .reg_curves_valid(reg_curves_valid),
    .reg_engine_busy(reg_engine_busy),
    .reg_pixel_busy(reg_pixel_busy),
    .reg_bist_done(reg_bist_done),
    .reg_bist_fail(reg_bist_fail),
    .overrun_count(overrun_count),
    .cut_count(cut_count),
    .frame_count(frame_count)
  );

  // Test access port and memory BIST
  ltm_tap u_tap (
    .clk(clk_test),
    .rst_n(rst_test_sync_n),
    .mbist_mode(mbist_test),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .cmd_req(cmd_req),
    .cmd_start(cmd_start),
    .cmd_we(cmd_we),
    .cmd_index(cmd_index),
    .cmd_addr(cmd_addr),
    .cmd_half(cmd_half),
    .cmd_wdata(cmd_wdata),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .status_req(bist_status_req),
    .status_data(bist_status_data),
    .status_ack(bist_status_ack)
  );

  // The sequencer and the top's March engine take the pixel reset alone, as the partitions' engines
  // do, so that a TAP reset never parts the sequencer's view of a run from the engines'.
  ltm_bist_seq u_bist_seq (
    .clk(clk_pix_top),
    .rst_n(rst_pix_sync_n),
    .mbist_mode(mbist_pix),
    .cmd_req(cmd_req),
    .cmd_start(cmd_start),
    .cmd_we(cmd_we),
    .cmd_index(cmd_index),
    .cmd_addr(cmd_addr),
    .cmd_half(cmd_half),
    .cmd_wdata(cmd_wdata),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .status_req(bist_status_req),
    .status_data(bist_status_data),
    .status_ack(bist_status_ack),
    .bist_start(bist_start),
    .part_done(bist_done),
    .part_fail(bist_fail),
    .top_done(top_done),
    .top_fail(top_fail),
    .part_req(bist_req),
    .part_sel(bist_sel),
    .access_we(bist_we),
    .access_addr(bist_addr),
    .access_half(bist_half),
    .access_wdata(bist_wdata),
    .part_ack(bist_ack),
    .part_rdata(bist_rdata),
    .top_access(top_access),
    .top_select(top_select),
    .top_access_done(top_access_done),
    .top_rdata(top_rdata),
    .bist_done(bist_done_all),
    .bist_fail(bist_fail_any)
  );

  ltm_top_bist u_top_bist (
    .clk(clk_pix_top),
    .rst_n(rst_pix_sync_n),
    .start(bist_start),
    .done(top_done),
    .fail(top_fail),
    .access(top_access),
    .access_select(top_select),
    .access_we(bist_we),
    .access_addr(bist_addr),
    .access_half(bist_half),
    .access_wdata(bist_wdata),
    .access_done(top_access_done),
    .access_rdata(top_rdata),
    .sram_men(sram_men),
    .sram_wen(sram_wen),
    .sram_ren(sram_ren),
    .sram_addr(sram_addr),
    .sram_din(sram_din),
    .sram_bm(sram_bm),
    .sram_dout(sram_dout)
  );

endmodule
