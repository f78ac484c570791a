// Bignay-LTM: four tone-mapping channels, shared curve engine, registers and test access
module bignay_ltm #(
  parameter int NODE_UNITS = 2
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

endmodule
