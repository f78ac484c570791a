// Tile-row readout and raw curves
//
// We take one histogram item per clock, round robin over the channels that have one, so every
// channel keeps its own running sums. The cumulative sums of a finished tile wait in a 16-deep shift
// register and are pushed out one node per odd bin, by the next tile of the same channel or by the 32
// flush items that follow the last row of a frame. Each node is normalised by a pipelined divider,
// slope-bounded and written into its 16-bit lane of the raw SRAM.
module ltm_raw_curve (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic [15:0] cfg_clip,
  input  logic [12:0] cfg_slope,

  input  logic [3:0] rx_present,
  input  logic [3:0][15:0] rx_count,
  input  logic [3:0] rx_last,
  input  logic [3:0][1:0] rx_row,
  input  logic [3:0] rx_eof,
  input  logic [3:0] rx_holding,
  output logic [3:0] rx_pop,

  input  logic [3:0] abort,
  input  logic bist_active,

  output logic hist_write,
  output logic [7:0] hist_write_address,
  output logic [20:0] hist_write_data,

  output logic raw_write,
  output logic raw_write_sram,
  output logic [7:0] raw_write_address,
  output logic [3:0] raw_write_lane,
  output logic [11:0] raw_write_node,

  output logic job_push,
  output logic [1:0] job_channel,
  output logic job_first,
  output logic job_slot,
  output logic frame_pending
);

  // Channel state
  logic [3:0] flushing;
  logic [3:0][4:0] flush_bin;
  logic [3:0][7:0] item_index;
  logic [3:0] discard;
  logic [3:0] draining;
  logic [3:0] prev_valid;
  logic [3:0] slot;
  logic [3:0] first_pending;
  logic [3:0] slot_pending;
  logic [3:0] frame_busy;
  logic [1:0] last_grant;

  // Round-robin grant
  logic [3:0] candidate;
  logic grant_valid;
  logic [1:0] grant;
  logic [7:0] grant_index;
  logic take_flush;
  logic take_item;

  assign candidate = flushing | rx_present;

  always_comb begin
    grant_valid = 1'b0;
    grant = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (candidate[2'(last_grant + 2'(i))]) begin
        grant_valid = 1'b1;
        grant = 2'(last_grant + 2'(i));
      end
    end
  end

  assign grant_index = item_index[grant];
  assign take_flush = grant_valid && flushing[grant];
  assign take_item = grant_valid && !flushing[grant];

  for (genvar n = 0; n < 4; n++) begin : g_pop
    assign rx_pop[n] = take_item && (grant == 2'(n));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
    end else if (grant_valid) begin
      last_grant <= grant;
    end
  end

  // Item counting, flushes and aborts
  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic take_flush_here;
    logic readout_busy;

    assign take_flush_here = take_flush && (grant == 2'(n));
    assign readout_busy = (item_index[n] != 8'd0) || rx_holding[n];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        item_index[n] <= 8'd0;
        flushing[n] <= 1'b0;
        flush_bin[n] <= 5'd0;
        discard[n] <= 1'b0;
        draining[n] <= 1'b0;
        prev_valid[n] <= 1'b0;
        slot[n] <= 1'b0;
        first_pending[n] <= 1'b0;
        slot_pending[n] <= 1'b0;
        frame_busy[n] <= 1'b0;
      end else begin
        if (rx_pop[n]) begin
          item_index[n] <= rx_last[n] ? 8'd0 : item_index[n] + 8'd1;
          if (rx_last[n]) begin
            discard[n] <= 1'b0;
          end
          if (rx_last[n] && rx_eof[n] && !discard[n]) begin
            flushing[n] <= 1'b1;
            flush_bin[n] <= 5'd0;
            first_pending[n] <= !prev_valid[n];
            slot_pending[n] <= slot[n];
            prev_valid[n] <= 1'b1;
            frame_busy[n] <= 1'b1;
          end
        end

        if (job_push && job_channel == 2'(n)) begin
          frame_busy[n] <= 1'b0;
        end

        if (take_flush_here) begin
          flush_bin[n] <= flush_bin[n] + 5'd1;
          if (flush_bin[n] == 5'd31) begin
            flushing[n] <= 1'b0;
            slot[n] <= !slot[n];
          end
        end

        // A readout already under way when the frame is cut still arrives whole, and we drop it.
        if (abort[n]) begin
          prev_valid[n] <= 1'b0;
          discard[n] <= readout_busy && !(rx_pop[n] && rx_last[n]);
        end

        // BIST leaves the smoothed curves and the previous histograms undefined, as reset does.
        if (bist_active) begin
          prev_valid[n] <= 1'b0;
        end

        // BIST cuts the partition's readout, whose hist_last never comes. We drop the items still
        // on the link until the receiver has been empty after BIST, and number the next row from 0.
        if (bist_active || draining[n]) begin
          item_index[n] <= 8'd0;
          draining[n] <= bist_active || rx_holding[n];
          discard[n] <= bist_active || rx_holding[n];
        end
      end
    end
  end

  assign frame_pending = |frame_busy;

  // Stage 1: item taken
  logic s1_valid;
  logic [1:0] s1_channel;
  logic [15:0] s1_count;
  logic [4:0] s1_bin;
  logic [2:0] s1_col;
  logic [1:0] s1_row;
  logic s1_restart;
  logic s1_flush;
  logic s1_keep;
  logic s1_frame_last;
  logic s1_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_channel <= 2'd0;
      s1_count <= 16'd0;
      s1_bin <= 5'd0;
      s1_col <= 3'd0;
      s1_row <= 2'd0;
      s1_restart <= 1'b0;
      s1_flush <= 1'b0;
      s1_keep <= 1'b0;
      s1_frame_last <= 1'b0;
      s1_slot <= 1'b0;
    end else begin
      s1_valid <= grant_valid;
      s1_channel <= grant;
      s1_count <= take_flush ? 16'd0 : rx_count[grant];
      s1_bin <= take_flush ? flush_bin[grant] : grant_index[4:0];
      s1_col <= grant_index[7:5];
      s1_row <= rx_row[grant];
      s1_restart <= take_item && (rx_row[grant] == 2'd0) && (grant_index[7:5] == 3'd0);
      s1_flush <= take_flush;
      s1_keep <= take_item && !discard[grant];
      s1_frame_last <= take_flush && (flush_bin[grant] == 5'd31);
      s1_slot <= slot[grant];
    end
  end

  // Stage 2: clip
  logic s2_valid;
  logic [3:0] s2_select;
  logic [1:0] s2_channel;
  logic [15:0] s2_count;
  logic [15:0] s2_clipped;
  logic [15:0] s2_excess;
  logic [4:0] s2_bin;
  logic s2_first;
  logic [2:0] s2_col;
  logic [1:0] s2_row;
  logic s2_restart;
  logic s2_flush;
  logic s2_keep;
  logic s2_frame_last;
  logic s2_slot;
  logic [15:0] clipped;

  assign clipped = (s1_count > cfg_clip) ? cfg_clip : s1_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_select <= 4'd0;
      s2_channel <= 2'd0;
      s2_count <= 16'd0;
      s2_clipped <= 16'd0;
      s2_excess <= 16'd0;
      s2_bin <= 5'd0;
      s2_first <= 1'b0;
      s2_col <= 3'd0;
      s2_row <= 2'd0;
      s2_restart <= 1'b0;
      s2_flush <= 1'b0;
      s2_keep <= 1'b0;
      s2_frame_last <= 1'b0;
      s2_slot <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_select <= s1_valid ? 4'(1 << s1_channel) : 4'd0;
      s2_channel <= s1_channel;
      s2_count <= s1_count;
      s2_clipped <= clipped;
      s2_excess <= s1_count - clipped;
      s2_bin <= s1_bin;
      s2_first <= s1_bin == 5'd0;
      s2_col <= s1_col;
      s2_row <= s1_row;
      s2_restart <= s1_restart;
      s2_flush <= s1_flush;
      s2_keep <= s1_keep;
      s2_frame_last <= s1_frame_last;
      s2_slot <= s1_slot;
    end
  end

  // Frame bin sums
  ltm_global_hist u_global_hist (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .item_valid(s2_valid),
    .item_select(s2_select),
    .item_channel(s2_channel),
    .item_count(s2_count),
    .item_restart(s2_restart),
    .item_flush(s2_flush),
    .item_bin(s2_bin),
    .item_slot(s2_slot),
    .write(hist_write),
    .write_address(hist_write_address),
    .write_data(hist_write_data)
  );

  // Stage 3: running clipped sum and excess
  logic [3:0][20:0] cumulative;
  logic [3:0][20:0] excess;
  logic s3_valid;
  logic [3:0] s3_odd_select;
  logic [1:0] s3_channel;
  logic [4:0] s3_bin;
  logic [2:0] s3_col;
  logic [1:0] s3_row;
  logic s3_keep;
  logic s3_frame_last;

  for (genvar n = 0; n < 4; n++) begin : g_sums
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cumulative[n] <= 21'd0;
        excess[n] <= 21'd0;
      end else if (s2_select[n]) begin
        cumulative[n] <= s2_first ? {5'd0, s2_clipped} : cumulative[n] + {5'd0, s2_clipped};
        excess[n] <= s2_first ? {5'd0, s2_excess} : excess[n] + {5'd0, s2_excess};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_odd_select <= 4'd0;
      s3_channel <= 2'd0;
      s3_bin <= 5'd0;
      s3_col <= 3'd0;
      s3_row <= 2'd0;
      s3_keep <= 1'b0;
      s3_frame_last <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_odd_select <= s2_bin[0] ? s2_select : 4'd0;
      s3_channel <= s2_channel;
      s3_bin <= s2_bin;
      s3_col <= s2_col;
      s3_row <= s2_row;
      s3_keep <= s2_keep;
      s3_frame_last <= s2_frame_last;
    end
  end

  // Stage 4: node sums of the finished tile leave as the new ones come in
  logic [3:0][20:0] cdf_head;
  logic [3:0] pending_valid;
  logic [3:0][15:0] pending_excess;
  logic [3:0][20:0] pending_total;
  logic [3:0][1:0] pending_row;
  logic [3:0][2:0] pending_col;

  for (genvar n = 0; n < 4; n++) begin : g_cdf
    logic cdf_clock;
    logic [15:0][20:0] cdf;

    ltm_clock_gate u_gate (
      .clk(clk),
      .enable(s3_odd_select[n]),
      .test_enable(gate_test),
      .clk_gated(cdf_clock)
    );

    always_ff @(posedge cdf_clock) begin
      if (s3_odd_select[n]) begin
        cdf <= {cumulative[n], cdf[15:1]};
      end
    end

    assign cdf_head[n] = cdf[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[n] <= 1'b0;
        pending_excess[n] <= 16'd0;
        pending_total[n] <= 21'd0;
        pending_row[n] <= 2'd0;
        pending_col[n] <= 3'd0;
      end else if (bist_active) begin
        pending_valid[n] <= 1'b0;
      end else if (s3_valid && (s3_channel == 2'(n)) && (s3_bin == 5'd31)) begin
        pending_valid[n] <= s3_keep;
        pending_excess[n] <= excess[n][20:5];
        pending_total[n] <= cumulative[n] + {excess[n][20:5], 5'd0};
        pending_row[n] <= s3_row;
        pending_col[n] <= s3_col;
      end
    end
  end

  logic ev_valid;
  logic ev_node;
  logic ev_job;
  logic [1:0] ev_channel;
  logic [3:0] ev_index;
  logic [4:0] ev_number;
  logic [20:0] ev_cdf;
  logic [15:0] ev_excess;
  logic [20:0] ev_total;
  logic [1:0] ev_row;
  logic [2:0] ev_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_node <= 1'b0;
      ev_job <= 1'b0;
      ev_channel <= 2'd0;
      ev_index <= 4'd0;
      ev_number <= 5'd0;
      ev_cdf <= 21'd0;
      ev_excess <= 16'd0;
      ev_total <= 21'd0;
      ev_row <= 2'd0;
      ev_col <= 3'd0;
    end else begin
      ev_valid <= s3_valid && s3_bin[0] && (pending_valid[s3_channel] || s3_frame_last);
      ev_node <= pending_valid[s3_channel];
      ev_job <= s3_frame_last;
      ev_channel <= s3_channel;
      ev_index <= s3_bin[4:1];
      ev_number <= {1'b0, s3_bin[4:1]} + 5'd1;
      ev_cdf <= cdf_head[s3_channel];
      ev_excess <= pending_excess[s3_channel];
      ev_total <= pending_total[s3_channel];
      ev_row <= pending_row[s3_channel];
      ev_col <= pending_col[s3_channel];
    end
  end

  // Stages 5 to 7: node = cdf + 2k x redistributed excess, dividend = node x 4095
  localparam int TAG_W = 13;

  logic n5_valid;
  logic [TAG_W-1:0] n5_tag;
  logic [20:0] n5_cdf;
  logic [20:0] n5_total;
  logic [19:0] n5_spread;
  logic n6_valid;
  logic [TAG_W-1:0] n6_tag;
  logic [20:0] n6_node;
  logic [20:0] n6_total;
  logic n7_valid;
  logic [TAG_W-1:0] n7_tag;
  logic [32:0] n7_dividend;
  logic [20:0] n7_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n5_valid <= 1'b0;
      n6_valid <= 1'b0;
      n7_valid <= 1'b0;
    end else begin
      n5_valid <= ev_valid;
      n6_valid <= n5_valid;
      n7_valid <= n6_valid;
    end
  end

  always_ff @(posedge clk) begin
    n5_tag <= {ev_node, ev_job, ev_channel, ev_index, ev_row, ev_col};
    n5_cdf <= ev_cdf;
    n5_total <= ev_total;
    n5_spread <= {4'd0, ev_excess} * {15'd0, ev_number};
    n6_tag <= n5_tag;
    n6_node <= n5_cdf + {n5_spread, 1'b0};
    n6_total <= n5_total;
    n7_tag <= n6_tag;
    n7_dividend <= {n6_node, 12'd0} - {12'd0, n6_node};
    n7_total <= n6_total;
  end

  // Normalisation
  logic q_valid;
  logic [11:0] quotient;
  logic [20:0] q_total;
  logic [TAG_W-1:0] q_tag;

  ltm_divider #(
    .TAG_W(TAG_W)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(n7_valid),
    .dividend(n7_dividend),
    .divisor(n7_total),
    .in_tag(n7_tag),
    .out_valid(q_valid),
    .quotient(quotient),
    .out_divisor(q_total),
    .out_tag(q_tag)
  );

  logic q_node;
  logic q_job;
  logic [1:0] q_channel;
  logic [3:0] q_index;
  logic [1:0] q_row;
  logic [2:0] q_col;

  assign {q_node, q_job, q_channel, q_index, q_row, q_col} = q_tag;

  // Empty tile: identity curve
  logic [12:0] identity;

  assign identity = {{1'b0, q_index} + 5'd1, 8'd0};

  // Slope bound over two cycles. Nodes of one channel are at least two cycles apart, because
  // they leave on odd bins only, so the previous bounded node is always ready.
  logic [3:0][11:0] prev_node;
  logic b_node;
  logic b_job;
  logic [1:0] b_channel;
  logic [3:0] b_index;
  logic [1:0] b_row;
  logic [2:0] b_col;
  logic [11:0] b_target;
  logic [13:0] b_limit;
  logic [11:0] bounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_node <= 1'b0;
      b_job <= 1'b0;
      b_channel <= 2'd0;
      b_index <= 4'd0;
      b_row <= 2'd0;
      b_col <= 3'd0;
      b_target <= 12'd0;
      b_limit <= 14'd0;
    end else begin
      b_node <= q_valid && q_node;
      b_job <= q_valid && q_job;
      b_channel <= q_channel;
      b_index <= q_index;
      b_row <= q_row;
      b_col <= q_col;
      if (q_total == 21'd0) begin
        b_target <= identity[12] ? 12'd4095 : identity[11:0];
      end else begin
        b_target <= quotient;
      end
      b_limit <= (q_index == 4'd0 ? 14'd0 : {2'd0, prev_node[q_channel]}) + {1'b0, cfg_slope};
    end
  end

  assign bounded = ({2'd0, b_target} > b_limit) ? b_limit[11:0] : b_target;

  for (genvar n = 0; n < 4; n++) begin : g_prev
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_node[n] <= 12'd0;
      end else if (b_node && (b_channel == 2'(n))) begin
        prev_node[n] <= bounded;
      end
    end
  end

  // Raw SRAM write and job hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_write <= 1'b0;
      raw_write_sram <= 1'b0;
      raw_write_address <= 8'd0;
      raw_write_lane <= 4'd0;
      raw_write_node <= 12'd0;
      job_push <= 1'b0;
      job_channel <= 2'd0;
      job_first <= 1'b0;
      job_slot <= 1'b0;
    end else begin
      raw_write <= b_node;
      raw_write_sram <= b_channel[1];
      raw_write_address <= {b_channel[0], b_row, b_col, b_index[3:2]};
      raw_write_lane <= 4'(1 << b_index[1:0]);
      raw_write_node <= bounded;
      job_push <= b_job;
      job_channel <= b_channel;
      job_first <= first_pending[b_channel];
      job_slot <= slot_pending[b_channel];
    end
  end

endmodule
