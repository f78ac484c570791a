// Pixel pipeline: input register, luma, bank address, gain, RGB scale and output register
//
// The stream takes exactly 16 register stages from pin to pin whatever the gain, so valid, sof
// and eol simply ride a 16-deep shift register beside the data. Data registers of stages 2 to 14
// are clock gated by the valid of the stage before, so they hold the last valid pixel while the
// stream idles. Stage 15 carries no logic and takes the west-to-east crossing.
module ltm_pixel_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,

  input  logic pix_in_valid,
  input  logic pix_in_sof,
  input  logic pix_in_eol,
  input  logic [11:0] pix_in_r,
  input  logic [11:0] pix_in_g,
  input  logic [11:0] pix_in_b,

  output logic pix_out_valid,
  output logic pix_out_sof,
  output logic pix_out_eol,
  output logic [11:0] pix_out_r,
  output logic [11:0] pix_out_g,
  output logic [11:0] pix_out_b,

  output logic valid1,
  output logic sof1,
  output logic eol1,

  input  logic use_curves,
  input  logic [2:0] bank_col,
  input  logic even_pair,
  input  logic odd_pair,
  input  logic top_odd,
  input  logic [7:0] weight_x,
  input  logic [7:0] weight_y,

  output logic [4:0] bin,
  output logic bank_read,
  output logic [7:0] bank_addr_even,
  output logic [7:0] bank_addr_odd,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data
);

  localparam int STAGES = ltm_pkg::PIPE_LATENCY;

  // Stream controls, stages 1 to 16
  logic [STAGES:1] valid;
  logic [STAGES:1] sof;
  logic [STAGES:1] eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sof <= '0;
      eol <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], pix_in_valid};
      sof <= {sof[STAGES-1:1], pix_in_sof};
      eol <= {eol[STAGES-1:1], pix_in_eol};
    end
  end

  assign valid1 = valid[1];
  assign sof1 = sof[1];
  assign eol1 = eol[1];
  assign pix_out_valid = valid[STAGES];
  assign pix_out_sof = sof[STAGES];
  assign pix_out_eol = eol[STAGES];

  // Stage gates, indexed by the stage they clock
  logic [6:2] front_clk;
  logic [14:13] back_clk;

  for (genvar s = 2; s <= 6; s++) begin : g_front_gate
    ltm_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1]),
      .test_enable(gate_test),
      .clk_gated(front_clk[s])
    );
  end

  for (genvar s = 13; s <= 14; s++) begin : g_back_gate
    ltm_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1]),
      .test_enable(gate_test),
      .clk_gated(back_clk[s])
    );
  end

  // Stage 1: input register
  logic [35:0] pixel1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel1 <= 36'd0;
    end else begin
      pixel1 <= {pix_in_r, pix_in_g, pix_in_b};
    end
  end

  // Stage 2: luma terms
  logic [17:0] red_term2;
  logic [19:0] green_term2;
  logic [16:0] blue_term2;
  logic [35:0] pixel2;

  always_ff @(posedge front_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      red_term2 <= 18'd0;
      green_term2 <= 20'd0;
      blue_term2 <= 17'd0;
      pixel2 <= 36'd0;
    end else begin
      red_term2 <= pixel1[35:24] * 18'd54;
      green_term2 <= pixel1[23:12] * 20'd183;
      blue_term2 <= pixel1[11:0] * 17'd19;
      pixel2 <= pixel1;
    end
  end

  // Stage 3: luma, with the position tags of the pixel
  logic [11:0] luma;
  logic [11:0] luma3;
  logic [35:0] pixel3;
  logic use3;
  logic [2:0] bank_col3;
  logic even_pair3;
  logic odd_pair3;
  logic top_odd3;
  logic [7:0] weight_x3;
  logic [7:0] weight_y3;

  assign luma = 12'(({2'b00, red_term2} + green_term2 + {3'b000, blue_term2}) >> 8);

  always_ff @(posedge front_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      luma3 <= 12'd0;
      pixel3 <= 36'd0;
      use3 <= 1'b0;
      bank_col3 <= 3'd0;
      even_pair3 <= 1'b0;
      odd_pair3 <= 1'b0;
      top_odd3 <= 1'b0;
      weight_x3 <= 8'd0;
      weight_y3 <= 8'd0;
    end else begin
      luma3 <= luma;
      pixel3 <= pixel2;
      use3 <= use_curves;
      bank_col3 <= bank_col;
      even_pair3 <= even_pair;
      odd_pair3 <= odd_pair;
      top_odd3 <= top_odd;
      weight_x3 <= weight_x;
      weight_y3 <= weight_y;
    end
  end

  assign bin = luma3[11:7];

  // Stage 4: bank address
  logic [7:0] fraction4;
  logic [35:0] pixel4;
  logic use4;
  logic top_odd4;
  logic [7:0] weight_x4;
  logic [7:0] weight_y4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= valid[3] && use3;
    end
  end

  always_ff @(posedge front_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr_even <= 8'd0;
      bank_addr_odd <= 8'd0;
      fraction4 <= 8'd0;
      pixel4 <= 36'd0;
      use4 <= 1'b0;
      top_odd4 <= 1'b0;
      weight_x4 <= 8'd0;
      weight_y4 <= 8'd0;
    end else begin
      bank_addr_even <= {even_pair3, bank_col3, luma3[11:8]};
      bank_addr_odd <= {odd_pair3, bank_col3, luma3[11:8]};
      fraction4 <= luma3[7:0];
      pixel4 <= pixel3;
      use4 <= use3;
      top_odd4 <= top_odd3;
      weight_x4 <= weight_x3;
      weight_y4 <= weight_y3;
    end
  end

  // Stages 5 and 6: carried beside the bank read
  logic [7:0] fraction5;
  logic [35:0] pixel5;
  logic use5;
  logic top_odd5;
  logic [7:0] weight_x5;
  logic [7:0] weight_y5;
  logic [7:0] fraction6;
  logic [35:0] pixel6;
  logic use6;
  logic top_odd6;
  logic [7:0] weight_x6;
  logic [7:0] weight_y6;

  always_ff @(posedge front_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      fraction5 <= 8'd0;
      pixel5 <= 36'd0;
      use5 <= 1'b0;
      top_odd5 <= 1'b0;
      weight_x5 <= 8'd0;
      weight_y5 <= 8'd0;
    end else begin
      fraction5 <= fraction4;
      pixel5 <= pixel4;
      use5 <= use4;
      top_odd5 <= top_odd4;
      weight_x5 <= weight_x4;
      weight_y5 <= weight_y4;
    end
  end

  always_ff @(posedge front_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      fraction6 <= 8'd0;
      pixel6 <= 36'd0;
      use6 <= 1'b0;
      top_odd6 <= 1'b0;
      weight_x6 <= 8'd0;
      weight_y6 <= 8'd0;
    end else begin
      fraction6 <= fraction5;
      pixel6 <= pixel5;
      use6 <= use5;
      top_odd6 <= top_odd5;
      weight_x6 <= weight_x5;
      weight_y6 <= weight_y5;
    end
  end

  // Stages 7 to 12: gain
  logic [23:0] gain12;
  logic [35:0] pixel12;

  ltm_gain_interp u_interp (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .stage_valid(valid[11:6]),
    .even_data(even_data),
    .odd_data(odd_data),
    .top_odd(top_odd6),
    .fraction(fraction6),
    .weight_x(weight_x6),
    .weight_y(weight_y6),
    .use_curves(use6),
    .pixel_in(pixel6),
    .gain(gain12),
    .pixel_out(pixel12)
  );

  // Stage 13: colour products, split at bit 6 of the colour
  logic [29:0] low13 [3];
  logic [29:0] high13 [3];

  always_ff @(posedge back_clk[13] or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        low13[c] <= 30'd0;
        high13[c] <= 30'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        low13[c] <= gain12 * pixel12[12*c +: 6];
        high13[c] <= gain12 * pixel12[12*c+6 +: 6];
      end
    end
  end

  // Stage 14: round and clamp
  logic [35:0] scaled [3];
  logic [11:0] colour14 [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] = {6'd0, low13[c]} + {high13[c], 6'd0} + 36'h8_0000;
    end
  end

  always_ff @(posedge back_clk[14] or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        colour14[c] <= 12'd0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        colour14[c] <= (scaled[c][35:32] != 4'd0) ? 12'hFFF : scaled[c][31:20];
      end
    end
  end

  // Stage 15: transport, stage 16: output register
  logic [35:0] pixel15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel15 <= 36'd0;
      pix_out_r <= 12'd0;
      pix_out_g <= 12'd0;
      pix_out_b <= 12'd0;
    end else begin
      pixel15 <= {colour14[2], colour14[1], colour14[0]};
      pix_out_r <= pixel15[35:24];
      pix_out_g <= pixel15[23:12];
      pix_out_b <= pixel15[11:0];
    end
  end

endmodule
