// Tile gains and bilinear blend, stages 7 to 12
//
// We interpolate the four entries of the two bank words across their segment, put the rows in
// top and bottom order, then blend horizontally and vertically. Gains stay in Q4.20 from the tile
// gain to the output. Each multiply is split at bit 4 of its 8-bit weight and the halves are added
// in the next stage, so no stage holds more than a short product or one add. A blend is formed as
// a*256 + b*w - a*w, which equals a*256 + (b - a)*w exactly and keeps the subtraction off the
// multiplier input. That sum always lies between a*256 and b*256, so it is formed modulo 2^32
// without a sign bit.
module ltm_gain_interp (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic [5:0] stage_valid,

  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,
  input  logic top_odd,
  input  logic [7:0] fraction,
  input  logic [7:0] weight_x,
  input  logic [7:0] weight_y,
  input  logic use_curves,
  input  logic [35:0] pixel_in,

  output logic [23:0] gain,
  output logic [35:0] pixel_out
);

  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_gate
    ltm_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[s]),
      .test_enable(gate_test),
      .clk_gated(stage_clk[s])
    );
  end

  // Stage 7: segment products straight from the bank data registers
  logic [31:0] entry [4];

  assign entry[0] = even_data[31:0];
  assign entry[1] = even_data[63:32];
  assign entry[2] = odd_data[31:0];
  assign entry[3] = odd_data[63:32];

  logic [15:0] base7 [4];
  logic signed [19:0] step_low7 [4];
  logic signed [19:0] step_high7 [4];
  logic top_odd7;
  logic [7:0] weight_x7;
  logic [7:0] weight_y7;
  logic use7;
  logic [35:0] pixel7;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        base7[t] <= 16'd0;
        step_low7[t] <= 20'sd0;
        step_high7[t] <= 20'sd0;
      end
      top_odd7 <= 1'b0;
      weight_x7 <= 8'd0;
      weight_y7 <= 8'd0;
      use7 <= 1'b0;
      pixel7 <= 36'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        base7[t] <= entry[t][15:0];
        step_low7[t] <= 20'($signed(entry[t][31:16]) * $signed({1'b0, fraction[3:0]}));
        step_high7[t] <= 20'($signed(entry[t][31:16]) * $signed({1'b0, fraction[7:4]}));
      end
      top_odd7 <= top_odd;
      weight_x7 <= weight_x;
      weight_y7 <= weight_y;
      use7 <= use_curves;
      pixel7 <= pixel_in;
    end
  end

  // Stage 8: tile gains (g0 << 8) + step * fraction, then rows in top and bottom order
  //
  // Keep every bit of the product. Truncating it to Q4.12 lets a grey ramp fall by one code
  // inside a segment whose gain decreases.
  logic [23:0] bank_gain [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      bank_gain[t] = {base7[t], 8'd0} + 24'(step_low7[t]) + (24'(step_high7[t]) <<< 4);
    end
  end

  logic [23:0] tile_gain8 [4];
  logic [7:0] weight_x8;
  logic [7:0] weight_y8;
  logic use8;
  logic [35:0] pixel8;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        tile_gain8[t] <= 24'd0;
      end
      weight_x8 <= 8'd0;
      weight_y8 <= 8'd0;
      use8 <= 1'b0;
      pixel8 <= 36'd0;
    end else begin
      tile_gain8[0] <= top_odd7 ? bank_gain[2] : bank_gain[0];
      tile_gain8[1] <= top_odd7 ? bank_gain[3] : bank_gain[1];
      tile_gain8[2] <= top_odd7 ? bank_gain[0] : bank_gain[2];
      tile_gain8[3] <= top_odd7 ? bank_gain[1] : bank_gain[3];
      weight_x8 <= weight_x7;
      weight_y8 <= weight_y7;
      use8 <= use7;
      pixel8 <= pixel7;
    end
  end

  // Stage 9: horizontal products, tiles 1 and 3 against 0 and 2
  //
  // Split these products at bit 12 of the gain too. Each weight bit drives all four tiles, so
  // its edge is slow and a 28-bit carry chain would not fit in the rest of the cycle.
  logic [15:0] x_low9 [4][2];
  logic [15:0] x_high9 [4][2];
  logic [23:0] left_top9;
  logic [23:0] left_bottom9;
  logic [7:0] weight_y9;
  logic use9;
  logic [35:0] pixel9;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        for (int h = 0; h < 2; h++) begin
          x_low9[t][h] <= 16'd0;
          x_high9[t][h] <= 16'd0;
        end
      end
      left_top9 <= 24'd0;
      left_bottom9 <= 24'd0;
      weight_y9 <= 8'd0;
      use9 <= 1'b0;
      pixel9 <= 36'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        x_low9[t][0] <= tile_gain8[t][11:0] * weight_x8[3:0];
        x_low9[t][1] <= tile_gain8[t][23:12] * weight_x8[3:0];
        x_high9[t][0] <= tile_gain8[t][11:0] * weight_x8[7:4];
        x_high9[t][1] <= tile_gain8[t][23:12] * weight_x8[7:4];
      end
      left_top9 <= tile_gain8[0];
      left_bottom9 <= tile_gain8[2];
      weight_y9 <= weight_y8;
      use9 <= use8;
      pixel9 <= pixel8;
    end
  end

  // Stage 10: horizontal blend
  logic [31:0] x_product [4];
  logic [31:0] top_sum;
  logic [31:0] bottom_sum;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      x_product[t] = {16'd0, x_low9[t][0]} + {4'd0, x_low9[t][1], 12'd0}
                     + {12'd0, x_high9[t][0], 4'd0} + {x_high9[t][1], 16'd0};
    end
  end

  assign top_sum = {left_top9, 8'd0} + x_product[1] - x_product[0];
  assign bottom_sum = {left_bottom9, 8'd0} + x_product[3] - x_product[2];

  logic [23:0] top10;
  logic [23:0] bottom10;
  logic [7:0] weight_y10;
  logic use10;
  logic [35:0] pixel10;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      top10 <= 24'd0;
      bottom10 <= 24'd0;
      weight_y10 <= 8'd0;
      use10 <= 1'b0;
      pixel10 <= 36'd0;
    end else begin
      top10 <= 24'(top_sum >> 8);
      bottom10 <= 24'(bottom_sum >> 8);
      weight_y10 <= weight_y9;
      use10 <= use9;
      pixel10 <= pixel9;
    end
  end

  // Stage 11: vertical products
  logic [27:0] y_low_bottom11;
  logic [27:0] y_high_bottom11;
  logic [27:0] y_low_top11;
  logic [27:0] y_high_top11;
  logic [23:0] top11;
  logic use11;
  logic [35:0] pixel11;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      y_low_bottom11 <= 28'd0;
      y_high_bottom11 <= 28'd0;
      y_low_top11 <= 28'd0;
      y_high_top11 <= 28'd0;
      top11 <= 24'd0;
      use11 <= 1'b0;
      pixel11 <= 36'd0;
    end else begin
      y_low_bottom11 <= bottom10 * weight_y10[3:0];
      y_high_bottom11 <= bottom10 * weight_y10[7:4];
      y_low_top11 <= top10 * weight_y10[3:0];
      y_high_top11 <= top10 * weight_y10[7:4];
      top11 <= top10;
      use11 <= use10;
      pixel11 <= pixel10;
    end
  end

  // Stage 12: vertical blend, or unity gain
  logic [31:0] gain_sum;

  assign gain_sum = {top11, 8'd0}
                    + {4'd0, y_low_bottom11} + {y_high_bottom11, 4'd0}
                    - {4'd0, y_low_top11} - {y_high_top11, 4'd0};

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 24'd0;
      pixel_out <= 36'd0;
    end else begin
      gain <= use11 ? 24'(gain_sum >> 8) : {ltm_pkg::GAIN_UNITY, 8'd0};
      pixel_out <= pixel11;
    end
  end

endmodule
