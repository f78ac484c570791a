// Shared sizes and codes of Bignay-LTM
package ltm_pkg;

  // Pixel stream
  localparam int PIX_W = 12;
  localparam int PIPE_LATENCY = 16;

  // Tile grid
  localparam int TILE_COLS = 8;
  localparam int TILE_ROWS = 4;
  localparam int BINS = 32;
  localparam int NODES = 16;

  // Gain format, Q4.12
  localparam int GAIN_W = 16;
  localparam logic [15:0] GAIN_UNITY = 16'h1000;

  // Curve link addresses
  localparam int CURVE_ADDR_W = 11;
  localparam logic [3:0] CFG_FRAME_W = 4'd0;
  localparam logic [3:0] CFG_FRAME_H = 4'd1;
  localparam logic [3:0] CFG_TILE_W = 4'd2;
  localparam logic [3:0] CFG_TILE_H = 4'd3;
  localparam logic [3:0] CFG_STEP_X = 4'd4;
  localparam logic [3:0] CFG_STEP_Y = 4'd5;
  localparam logic [3:0] CFG_GEOM_DONE = 4'd6;
  localparam logic [3:0] CFG_REWRITE_BEGIN = 4'd7;
  localparam logic [3:0] CFG_REWRITE_END = 4'd8;
  localparam logic [3:0] CFG_CTRL = 4'd9;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h02;
  localparam logic [7:0] REG_TILE_SIZE = 8'h03;
  localparam logic [7:0] REG_TILE_STEP = 8'h04;
  localparam logic [7:0] REG_GEOM_COMMIT = 8'h05;
  localparam logic [7:0] REG_CLIP_LIMIT = 8'h06;
  localparam logic [7:0] REG_SLOPE_MAX = 8'h07;
  localparam logic [7:0] REG_ALPHA = 8'h08;
  localparam logic [7:0] REG_CUT_THRESHOLD = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h11;
  localparam logic [7:0] REG_CUT_COUNT = 8'h12;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h4C544D31;
  localparam logic [31:0] FRAME_SIZE_RESET = {5'd0, 11'd1080, 5'd0, 11'd1920};
  localparam logic [31:0] TILE_SIZE_RESET = {5'd0, 11'd270, 5'd0, 11'd240};
  localparam logic [31:0] TILE_STEP_RESET = {16'd243, 16'd273};
  localparam logic [31:0] CLIP_LIMIT_RESET = 32'd6075;
  localparam logic [31:0] SLOPE_MAX_RESET = 32'd1024;
  localparam logic [31:0] ALPHA_RESET = 32'd64;
  localparam logic [31:0] CUT_THRESHOLD_RESET = 32'h0002_0000;

  // Test access port
  localparam logic [31:0] IDCODE_VALUE = 32'h1B16A001;
  localparam int SRAM_COUNT = 17;

  // Monotonic bound of gain conversion, g[k] <= (g[k+1] * mono_limit(k)) >> 16 for k = 1 to 15.
  // floor(65536 * (k + 2) / (k + 1)); tests/mono_limit.py sweeps every grey ramp through the
  // partition's arithmetic with it. Entries 0 and 16 are not used.
  function automatic logic [16:0] mono_limit(logic [4:0] k);
    case (k)
      5'd0: mono_limit = 17'd65536;
      5'd1: mono_limit = 17'd98304;
      5'd2: mono_limit = 17'd87381;
      5'd3: mono_limit = 17'd81920;
      5'd4: mono_limit = 17'd78643;
      5'd5: mono_limit = 17'd76458;
      5'd6: mono_limit = 17'd74898;
      5'd7: mono_limit = 17'd73728;
      5'd8: mono_limit = 17'd72817;
      5'd9: mono_limit = 17'd72089;
      5'd10: mono_limit = 17'd71493;
      5'd11: mono_limit = 17'd70997;
      5'd12: mono_limit = 17'd70577;
      5'd13: mono_limit = 17'd70217;
      5'd14: mono_limit = 17'd69905;
      5'd15: mono_limit = 17'd69632;
      default: mono_limit = 17'd65536;
    endcase
  endfunction

endpackage
