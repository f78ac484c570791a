// One camera channel: luma, tile histograms, curve banks, bilinear gain
module ltm_channel (
  input  logic clk_pix,
  input  logic clk_test,
  input  logic rst_pix_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // Pixel stream in, west
  input  logic pix_in_valid,
  input  logic pix_in_sof,
  input  logic pix_in_eol,
  input  logic [11:0] pix_in_r,
  input  logic [11:0] pix_in_g,
  input  logic [11:0] pix_in_b,

  // Pixel stream out, east
  output logic pix_out_valid,
  output logic pix_out_sof,
  output logic pix_out_eol,
  output logic [11:0] pix_out_r,
  output logic [11:0] pix_out_g,
  output logic [11:0] pix_out_b,

  // Histogram link to the engine
  output logic hist_valid,
  input  logic hist_ready,
  output logic [15:0] hist_data,
  output logic hist_last,
  output logic [1:0] hist_row,
  output logic hist_eof,

  // Curve link from the engine
  input  logic curve_valid,
  output logic curve_ready,
  input  logic [10:0] curve_addr,
  input  logic [31:0] curve_data,

  // Events
  output logic evt_row_end,
  output logic evt_frame_end,
  output logic evt_abort,
  output logic evt_window,
  output logic evt_curves_valid,

  // Memory BIST and direct access
  input  logic bist_start,
  output logic bist_done,
  output logic [2:0] bist_fail,
  input  logic bist_req,
  input  logic bist_we,
  input  logic [1:0] bist_sel,
  input  logic [7:0] bist_addr,
  input  logic bist_half,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata,
  output logic bist_ack
);

  // Clock and reset
  logic clk;
  logic rst_n;

  ltm_clock_mux u_clock_mux (
    .clk_func(clk_pix),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .clk_out(clk)
  );

  ltm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // BIST mode
  // The port comes from the top's synchroniser and is registered here like the other ports. The
  // functional logic stops on bist_stop. BIST_EN of the SRAMs rises three cycles after it, so that
  // the last pixels tagged for curves still read the banks on the functional port, and falls with
  // it, so that the first sweep write after BIST already reaches the functional port.
  logic mode_port;
  logic bist_stop;
  logic [1:0] stop_delay;
  logic bist_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_port <= 1'b0;
      bist_stop <= 1'b0;
      stop_delay <= 2'd0;
      bist_enable <= 1'b0;
    end else begin
      mode_port <= mbist_mode;
      bist_stop <= mode_port;
      stop_delay <= {stop_delay[0], bist_stop};
      bist_enable <= stop_delay[1] && mode_port;
    end
  end

  logic gates_open;
  logic gate_test;

  // Gates stay open during reset so that gated registers also take it at a clock edge. In simulation
  // a reset that is low from power-up has no falling edge, and a closed gate would leave them unset.
  assign gate_test = test_mode || gates_open || !rst_n;

  // Pixel pipeline
  logic valid1;
  logic sof1;
  logic eol1;
  logic use_curves;
  logic [2:0] bank_col;
  logic even_pair;
  logic odd_pair;
  logic top_odd;
  logic [7:0] weight_x;
  logic [7:0] weight_y;
  logic [4:0] bin;
  logic bank_read;
  logic [7:0] bank_addr_even;
  logic [7:0] bank_addr_odd;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  ltm_pixel_pipe u_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_r(pix_in_r),
    .pix_in_g(pix_in_g),
    .pix_in_b(pix_in_b),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_r(pix_out_r),
    .pix_out_g(pix_out_g),
    .pix_out_b(pix_out_b),
    .valid1(valid1),
    .sof1(sof1),
    .eol1(eol1),
    .use_curves(use_curves),
    .bank_col(bank_col),
    .even_pair(even_pair),
    .odd_pair(odd_pair),
    .top_odd(top_odd),
    .weight_x(weight_x),
    .weight_y(weight_y),
    .bin(bin),
    .bank_read(bank_read),
    .bank_addr_even(bank_addr_even),
    .bank_addr_odd(bank_addr_odd),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // Frame tracking and positions
  logic [10:0] pending_frame_h;
  logic [10:0] pending_tile_w;
  logic [10:0] pending_tile_h;
  logic [15:0] pending_step_x;
  logic [15:0] pending_step_y;
  logic pending_complete;
  logic geometry_load;
  logic geometry_received;
  logic ctrl_bypass;
  logic curves_valid;
  logic curves_valid_next;
  logic sweep_done;
  logic hist_count;
  logic [2:0] hist_col;
  logic [1:0] hist_tile_row;
  logic hist_row_end;
  logic hist_frame_last;
  logic window_open;

  ltm_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .bist_stop(bist_stop),
    .in_valid(valid1),
    .in_sof(sof1),
    .in_eol(eol1),
    .pending_frame_h(pending_frame_h),
    .pending_tile_w(pending_tile_w),
    .pending_tile_h(pending_tile_h),
    .pending_step_x(pending_step_x),
    .pending_step_y(pending_step_y),
    .pending_complete(pending_complete),
    .geometry_load(geometry_load),
    .geometry_received(geometry_received),
    .ctrl_bypass(ctrl_bypass),
    .curves_valid(curves_valid_next),
    .sweep_done(sweep_done),
    .hist_count(hist_count),
    .hist_col(hist_col),
    .hist_row(hist_tile_row),
    .hist_row_end(hist_row_end),
    .hist_frame_last(hist_frame_last),
    .use_curves(use_curves),
    .bank_col(bank_col),
    .even_pair(even_pair),
    .odd_pair(odd_pair),
    .top_odd(top_odd),
    .weight_x(weight_x),
    .weight_y(weight_y),
    .window_open(window_open),
    .evt_window(evt_window),
    .evt_frame_end(evt_frame_end),
    .evt_abort(evt_abort)
  );

  // Histogram
  logic [31:0] hist_read_data;
  logic hist_bist_read;
  logic hist_bist_write;
  logic [7:0] hist_bist_addr;
  logic [31:0] hist_bist_din;

  ltm_histogram u_histogram (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .bist_stop(bist_stop),
    .bist_enable(bist_enable),
    .tag_count(hist_count),
    .tag_col(hist_col),
    .tag_row(hist_tile_row),
    .tag_row_end(hist_row_end),
    .tag_frame_last(hist_frame_last),
    .bin(bin),
    .abort(evt_abort),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
    .hist_data(hist_data),
    .hist_last(hist_last),
    .hist_row(hist_row),
    .hist_eof(hist_eof),
    .evt_row_end(evt_row_end),
    .sweep_done(sweep_done),
    .read_data(hist_read_data),
    .bist_read(hist_bist_read),
    .bist_write(hist_bist_write),
    .bist_addr(hist_bist_addr),
    .bist_din(hist_bist_din)
  );

  // Curve link and configuration
  logic write_even;
  logic write_odd;
  logic [7:0] write_addr;
  logic write_half;
  logic [31:0] write_data;

  ltm_curve_rx u_curve_rx (
    .clk(clk),
    .rst_n(rst_n),
    .bist_stop(bist_stop),
    .curve_valid(curve_valid),
    .curve_ready(curve_ready),
    .curve_addr(curve_addr),
    .curve_data(curve_data),
    .window_open(window_open),
    .geometry_load(geometry_load),
    .pending_frame_h(pending_frame_h),
    .pending_tile_w(pending_tile_w),
    .pending_tile_h(pending_tile_h),
    .pending_step_x(pending_step_x),
    .pending_step_y(pending_step_y),
    .pending_complete(pending_complete),
    .geometry_received(geometry_received),
    .ctrl_bypass(ctrl_bypass),
    .gates_open(gates_open),
    .curves_valid(curves_valid),
    .curves_valid_next(curves_valid_next),
    .evt_curves_valid(evt_curves_valid),
    .write_even(write_even),
    .write_odd(write_odd),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_data(write_data)
  );

  // Curve banks
  logic [1:0] bank_bist_men;
  logic [1:0] bank_bist_wen;
  logic [1:0] bank_bist_ren;
  logic [7:0] bank_bist_addr;
  logic [63:0] bank_bist_din;
  logic [63:0] bank_bist_bm;

  ltm_curve_banks u_banks (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .bist_enable(bist_enable),
    .read(bank_read),
    .read_addr_even(bank_addr_even),
    .read_addr_odd(bank_addr_odd),
    .write_even(write_even),
    .write_odd(write_odd),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_data(write_data),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_din(bank_bist_din),
    .bist_bm(bank_bist_bm),
    .even_data(even_data),
    .odd_data(odd_data)
  );

  // Memory BIST
  ltm_channel_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(bist_enable),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_req(bist_req),
    .bist_we(bist_we),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_half(bist_half),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .bist_ack(bist_ack),
    .hist_data(hist_read_data),
    .even_data(even_data),
    .odd_data(odd_data),
    .hist_read(hist_bist_read),
    .hist_write(hist_bist_write),
    .hist_addr(hist_bist_addr),
    .hist_din(hist_bist_din),
    .bank_men(bank_bist_men),
    .bank_wen(bank_bist_wen),
    .bank_ren(bank_bist_ren),
    .bank_addr(bank_bist_addr),
    .bank_din(bank_bist_din),
    .bank_bm(bank_bist_bm)
  );

endmodule
