// Tile gains and bilinear blend, stages 7 to 12
//
// We interpolate the four entries of the two bank words across their segment, put the rows in
// top and bottom order, then blend horizontally and vertically. Each multiply is split at bit 4
// of its 8-bit weight and the halves are added in the next stage, so no stage holds more than a
// short product or one add. A blend is formed as a*256 + b*w - a*w, which equals a*256 + (b - a)*w
// exactly and keeps the subtraction off the multiplier input.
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

  output logic [15:0] gain,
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

  // Stage 8: tile gains g = g0 + (step * fraction) >>> 8, then rows in top and bottom order
  logic signed [25:0] tile_sum [4];
  logic [15:0] bank_gain [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_sum[t] = $signed({2'b00, base7[t], 8'd0}) + 26'(step_low7[t]) + (26'(step_high7[t]) <<< 4);
      bank_gain[t] = 16'(tile_sum[t] >>> 8);
    end
  end

  logic [15:0] tile_gain8 [4];
  logic [7:0] weight_x8;
  logic [7:0] weight_y8;
  logic use8;
  logic [35:0] pixel8;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        tile_gain8[t] <= 16'd0;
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
  logic [19:0] x_low9 [4];
  logic [19:0] x_high9 [4];
  logic [15:0] left_top9;
  logic [15:0] left_bottom9;
  logic [7:0] weight_y9;
  logic use9;
  logic [35:0] pixel9;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        x_low9[t] <= 20'd0;
        x_high9[t] <= 20'd0;
      end
      left_top9 <= 16'd0;
      left_bottom9 <= 16'd0;
      weight_y9 <= 8'd0;
      use9 <= 1'b0;
      pixel9 <= 36'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        x_low9[t] <= tile_gain8[t] * weight_x8[3:0];
        x_high9[t] <= tile_gain8[t] * weight_x8[7:4];
      end
      left_top9 <= tile_gain8[0];
      left_bottom9 <= tile_gain8[2];
      weight_y9 <= weight_y8;
      use9 <= use8;
      pixel9 <= pixel8;
    end
  end

  // Stage 10: horizontal blend
  logic signed [25:0] top_sum;
  logic signed [25:0] bottom_sum;

  assign top_sum = $signed({2'b00, left_top9, 8'd0})
                   + $signed({6'd0, x_low9[1]}) + $signed({2'd0, x_high9[1], 4'd0})
                   - $signed({6'd0, x_low9[0]}) - $signed({2'd0, x_high9[0], 4'd0});
  assign bottom_sum = $signed({2'b00, left_bottom9, 8'd0})
                      + $signed({6'd0, x_low9[3]}) + $signed({2'd0, x_high9[3], 4'd0})
                      - $signed({6'd0, x_low9[2]}) - $signed({2'd0, x_high9[2], 4'd0});

  logic [15:0] top10;
  logic [15:0] bottom10;
  logic [7:0] weight_y10;
  logic use10;
  logic [35:0] pixel10;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      top10 <= 16'd0;
      bottom10 <= 16'd0;
      weight_y10 <= 8'd0;
      use10 <= 1'b0;
      pixel10 <= 36'd0;
    end else begin
      top10 <= 16'(top_sum >>> 8);
      bottom10 <= 16'(bottom_sum >>> 8);
      weight_y10 <= weight_y9;
      use10 <= use9;
      pixel10 <= pixel9;
    end
  end

  // Stage 11: vertical products
  logic [19:0] y_low_bottom11;
  logic [19:0] y_high_bottom11;
  logic [19:0] y_low_top11;
  logic [19:0] y_high_top11;
  logic [15:0] top11;
  logic use11;
  logic [35:0] pixel11;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      y_low_bottom11 <= 20'd0;
      y_high_bottom11 <= 20'd0;
      y_low_top11 <= 20'd0;
      y_high_top11 <= 20'd0;
      top11 <= 16'd0;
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
  logic signed [25:0] gain_sum;

  assign gain_sum = $signed({2'b00, top11, 8'd0})
                    + $signed({6'd0, y_low_bottom11}) + $signed({2'd0, y_high_bottom11, 4'd0})
                    - $signed({6'd0, y_low_top11}) - $signed({2'd0, y_high_top11, 4'd0});

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'd0;
      pixel_out <= 36'd0;
    end else begin
      gain <= use11 ? 16'(gain_sum >>> 8) : ltm_pkg::GAIN_UNITY;
      pixel_out <= pixel11;
    end
  end

endmodule
