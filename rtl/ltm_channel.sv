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

endmodule
