// Status outputs at clk_pix and their copies in clk_reg
//
// The status pins come straight from registers here, and the event counts are kept in Gray code so
// that each can cross to clk_reg through plain two-flop synchronisers. The counts belong to the pixel
// domain, so rst_pix_n clears them and rst_reg_n alone leaves them as they are.
module ltm_status_sync (
  input  logic clk_pix,
  input  logic rst_pix_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // Pixel domain sources
  input  logic [3:0] curves_valid,
  input  logic [3:0] overrun_pulse,
  input  logic [3:0] scene_cut_pulse,
  input  logic [3:0] frame_done_pulse,
  input  logic engine_busy,
  input  logic pixel_busy,
  input  logic bist_done,
  input  logic bist_fail,

  // Status pins
  output logic [3:0] status_curves_valid,
  output logic [3:0] status_overrun,
  output logic [3:0] status_scene_cut,
  output logic status_busy,
  output logic status_bist_done,
  output logic status_bist_fail,

  // Copies in clk_reg
  output logic [3:0] reg_curves_valid,
  output logic reg_engine_busy,
  output logic reg_pixel_busy,
  output logic reg_bist_done,
  output logic reg_bist_fail,
  output logic [31:0] overrun_count,
  output logic [31:0] cut_count,
  output logic [31:0] frame_count
);

  logic [11:0] count_event;
  logic [11:0][7:0] count_value;
  logic [7:0] level_sync;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return binary;
  endfunction

  // Status pins
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      status_curves_valid <= '0;
      status_overrun <= '0;
      status_scene_cut <= '0;
      status_busy <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
    end else begin
      status_curves_valid <= curves_valid;
      status_overrun <= overrun_pulse;
      status_scene_cut <= scene_cut_pulse;
      status_busy <= engine_busy;
      status_bist_done <= bist_done;
      status_bist_fail <= bist_fail;
    end
  end

  // Gray event counts, channel n of each kind at 4 x kind + n
  assign count_event = {frame_done_pulse, scene_cut_pulse, overrun_pulse};

  for (genvar i = 0; i < 12; i++) begin : gen_count
    logic [7:0] gray;
    logic [7:0] next;
    logic [7:0] gray_sync;

    assign next = gray_to_binary(gray) + 8'd1;

    always_ff @(posedge clk_pix or negedge rst_pix_n) begin
      if (!rst_pix_n) begin
        gray <= '0;
      end else if (count_event[i]) begin
        gray <= next ^ (next >> 1);
      end
    end

    for (genvar b = 0; b < 8; b++) begin : gen_bit
      ltm_sync u_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .d(gray[b]),
        .q(gray_sync[b])
      );
    end

    assign count_value[i] = gray_to_binary(gray_sync);
  end

  // Levels into clk_reg
  for (genvar i = 0; i < 4; i++) begin : gen_curves_valid
    ltm_sync u_sync (
      .clk(clk_reg),
      .rst_n(rst_reg_n),
      .d(status_curves_valid[i]),
      .q(level_sync[i])
    );
  end

  ltm_sync u_sync_engine_busy (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(status_busy),
    .q(level_sync[4])
  );

  ltm_sync #(.RESET_VALUE(1'b1)) u_sync_pixel_busy (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(pixel_busy),
    .q(level_sync[5])
  );

  ltm_sync u_sync_bist_done (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(status_bist_done),
    .q(level_sync[6])
  );

  ltm_sync u_sync_bist_fail (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(status_bist_fail),
    .q(level_sync[7])
  );

  assign reg_curves_valid = level_sync[3:0];
  assign reg_engine_busy = level_sync[4];
  assign reg_pixel_busy = level_sync[5];
  assign reg_bist_done = level_sync[6];
  assign reg_bist_fail = level_sync[7];

  assign overrun_count = count_value[3:0];
  assign cut_count = count_value[7:4];
  assign frame_count = count_value[11:8];

endmodule
