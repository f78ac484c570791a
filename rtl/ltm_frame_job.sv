// Frame-end jobs
//
// Channels whose last tile row has been built queue here and are served in arrival order. A job
// sums the histogram distance to the previous frame and decides the scene cut, then hands the 32
// tiles to the node units in rewrite order and sends the channel's rewrite: REWRITE_BEGIN, the two
// halves of every bank word and REWRITE_END. If the channel's window closes before REWRITE_END is
// out, we drop the rest of the rewrite at once but still filter every tile, so the smoothed curves
// stay whole for the next frame. A job may only write into the window that its own frame end
// opened, so every job carries a lost flag that any cycle with that channel's window closed sets for
// good, and it counts as completed only once the partition shows that it took REWRITE_END.
module ltm_frame_job #(
  parameter int NODE_UNITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic [8:0] cfg_alpha,
  input  logic [23:0] cfg_cut,

  input  logic job_push,
  input  logic [1:0] job_channel,
  input  logic job_first,
  input  logic job_slot,

  input  logic [3:0] window,
  input  logic [3:0] counted_end,
  input  logic [3:0] curves_valid,

  input  logic [1:0] raw_busy,
  input  logic global_busy,
  output logic fetch,
  output logic writeback,
  output logic access_sram,
  output logic [7:0] access_address,
  output logic [63:0] writeback_data,
  output logic global_read,
  output logic [7:0] global_address,
  input  logic [1:0][63:0] raw_data,
  input  logic [1:0][63:0] smooth_data,
  input  logic [20:0] global_data,

  output logic rewrite_valid,
  output logic [1:0] rewrite_channel,
  output logic [10:0] rewrite_address,
  output logic [31:0] rewrite_data,
  output logic rewrite_open,
  input  logic rewrite_taken,

  output logic [3:0] overrun_pulse,
  output logic [3:0] scene_cut_pulse,
  output logic [3:0] frame_done_pulse,
  output logic busy
);

  localparam int OUTSTANDING_MAX = 4;
  localparam int UNIT_W = (NODE_UNITS > 1) ? $clog2(NODE_UNITS) : 1;
  localparam logic [UNIT_W-1:0] LAST_UNIT = UNIT_W'(NODE_UNITS - 1);

  typedef enum logic [2:0] {
    J_IDLE,
    J_DISTANCE,
    J_DECIDE,
    J_TILES,
    J_FINISH
  } job_state_t;

  typedef enum logic [2:0] {
    E_IDLE,
    E_BEGIN,
    E_LOAD,
    E_EMIT,
    E_END,
    E_WAIT,
    E_RELEASE,
    E_DONE
  } emit_state_t;

  typedef enum logic [1:0] {
    ITEM_HALF,
    ITEM_BEGIN,
    ITEM_END
  } item_t;

  // Own window of each channel's latest counted frame end. Our copy of the window is low in the
  // cycle in which that frame end arrives, so the window it opened is the one seen from the next
  // cycle until its first fall. A job is pushed well before its channel's next counted frame end.
  logic [3:0] own_window;
  logic push_lost;

  assign push_lost = !(own_window[job_channel] && window[job_channel]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_window <= 4'd0;
    end else begin
      own_window <= counted_end | (own_window & window);
    end
  end

  // Job queue in arrival order, entries {channel, first, slot, lost}. Each channel has at most one
  // job waiting as long as a job takes less than a frame. A push into a full queue is refused, so it
  // never overwrites another job.
  logic [3:0][4:0] queue;
  logic [3:0][4:0] queue_aged;
  logic [2:0] queue_count;
  logic queue_pop;
  logic queue_push;

  assign queue_push = job_push && (queue_count != 3'd4 || queue_pop);

  for (genvar i = 0; i < 4; i++) begin : g_age
    assign queue_aged[i] = {queue[i][4:1], queue[i][0] || !window[queue[i][4:3]]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= 3'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        queue[i] <= queue_pop ? queue_aged[i+1] : queue_aged[i];
      end
      queue[3] <= queue_aged[3];
      if (queue_push) begin
        queue[2'(queue_count - {2'd0, queue_pop})] <= {job_channel, job_first, job_slot, push_lost};
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Job registers
  job_state_t job_state;
  logic [1:0] channel;
  logic first;
  logic slot;
  logic cut;
  logic dropped;
  logic lost;
  logic completed;
  emit_state_t emit_state;

  assign queue_pop = (job_state == J_IDLE) && (queue_count != 3'd0);
  assign rewrite_channel = channel;
  assign rewrite_open = window[channel] && !lost;
  assign completed = !lost && curves_valid[channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b1;
    end else if (queue_pop) begin
      lost <= queue_aged[0][0];
    end else begin
      lost <= lost || !window[channel];
    end
  end

  // Histogram distance
  logic [5:0] read_index;
  logic read_done;
  logic [2:0] read_valid;
  logic [2:0] read_previous;
  logic [20:0] current_count;
  logic difference_valid;
  logic [21:0] difference;
  logic absolute_valid;
  logic [20:0] absolute;
  logic [5:0] summed;
  logic [20:0] distance_low;
  logic [5:0] distance_high;
  logic distance_carry;
  logic [26:0] distance;

  // The carry out of the low part reaches the high part a cycle later, which is still before the
  // decision, because that waits a cycle for the count of 32 sums.
  assign distance = {distance_high, distance_low};

  assign global_read = (job_state == J_DISTANCE) && !read_done && !global_busy;
  assign global_address = {read_index[0] ? !slot : slot, channel, read_index[5:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 6'd0;
      read_done <= 1'b0;
      read_valid <= 3'd0;
      read_previous <= 3'd0;
      current_count <= 21'd0;
      difference_valid <= 1'b0;
      difference <= 22'd0;
      absolute_valid <= 1'b0;
      absolute <= 21'd0;
      summed <= 6'd0;
      distance_low <= 21'd0;
      distance_high <= 6'd0;
      distance_carry <= 1'b0;
    end else begin
      if (distance_carry) begin
        distance_high <= distance_high + 6'd1;
      end

      if (queue_pop) begin
        read_index <= 6'd0;
        read_done <= 1'b0;
        summed <= 6'd0;
        distance_low <= 21'd0;
        distance_high <= 6'd0;
      end else if (global_read) begin
        read_index <= read_index + 6'd1;
        read_done <= read_index == 6'd63;
      end

      read_valid <= {read_valid[1:0], global_read};
      read_previous <= {read_previous[1:0], read_index[0]};

      if (read_valid[2] && !read_previous[2]) begin
        current_count <= global_data;
      end
      difference_valid <= read_valid[2] && read_previous[2];
      difference <= {1'b0, current_count} - {1'b0, global_data};

      absolute_valid <= difference_valid;
      absolute <= difference[21] ? 21'(-difference) : difference[20:0];

      distance_carry <= 1'b0;
      if (absolute_valid) begin
        {distance_carry, distance_low} <= {1'b0, distance_low} + {1'b0, absolute};
        summed <= summed + 6'd1;
      end
    end
  end

  // Job sequence
  logic emit_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= J_IDLE;
      channel <= 2'd0;
      first <= 1'b0;
      slot <= 1'b0;
      cut <= 1'b0;
      scene_cut_pulse <= 4'd0;
      frame_done_pulse <= 4'd0;
      busy <= 1'b0;
    end else begin
      scene_cut_pulse <= 4'd0;
      frame_done_pulse <= 4'd0;
      busy <= (job_state != J_IDLE) || (queue_count != 3'd0) || job_push;
      case (job_state)
        J_IDLE: begin
          if (queue_pop) begin
            {channel, first, slot} <= queue[0][4:1];
            job_state <= J_DISTANCE;
          end
        end
        J_DISTANCE: begin
          if (summed == 6'd32) begin
            job_state <= J_DECIDE;
          end
        end
        J_DECIDE: begin
          cut <= first || (distance > {3'd0, cfg_cut});
          scene_cut_pulse[channel] <= first || (distance > {3'd0, cfg_cut});
          job_state <= J_TILES;
        end
        J_TILES: begin
          if (emit_done) begin
            job_state <= J_FINISH;
          end
        end
        J_FINISH: begin
          frame_done_pulse[channel] <= !dropped && completed;
          job_state <= J_IDLE;
        end
        default: job_state <= J_IDLE;
      endcase
    end
  end

  // Node units
  logic [NODE_UNITS-1:0] unit_start;
  logic [NODE_UNITS-1:0] unit_release;
  logic [NODE_UNITS-1:0] unit_idle;
  logic [NODE_UNITS-1:0] unit_done;
  logic [NODE_UNITS-1:0] unit_fetch_request;
  logic [NODE_UNITS-1:0][1:0] unit_fetch_word;
  logic [NODE_UNITS-1:0] unit_fetch_grant;
  logic [NODE_UNITS-1:0] unit_deliver;
  logic [NODE_UNITS-1:0] unit_writeback_request;
  logic [NODE_UNITS-1:0][1:0] unit_writeback_word;
  logic [NODE_UNITS-1:0][63:0] unit_writeback_data;
  logic [NODE_UNITS-1:0] unit_writeback_grant;
  logic [NODE_UNITS-1:0][15:0][15:0] unit_gains;
  logic [NODE_UNITS-1:0][15:0] unit_read_data;
  logic [3:0] gain_index;
  logic [NODE_UNITS-1:0][4:0] unit_tile;

  for (genvar u = 0; u < NODE_UNITS; u++) begin : g_unit
    ltm_node_unit u_node_unit (
      .clk(clk),
      .rst_n(rst_n),
      .gate_test(gate_test),
      .start(unit_start[u]),
      .cut(cut),
      .filter_only(dropped),
      .alpha(cfg_alpha),
      .fetch_request(unit_fetch_request[u]),
      .fetch_word(unit_fetch_word[u]),
      .fetch_grant(unit_fetch_grant[u]),
      .deliver(unit_deliver[u]),
      .deliver_raw(raw_data[channel[1]]),
      .deliver_smooth(smooth_data[channel[1]]),
      .writeback_request(unit_writeback_request[u]),
      .writeback_word(unit_writeback_word[u]),
      .writeback_data(unit_writeback_data[u]),
      .writeback_grant(unit_writeback_grant[u]),
      .idle(unit_idle[u]),
      .done(unit_done[u]),
      .release_tile(unit_release[u]),
      .gains(unit_gains[u]),
      .read_index(gain_index),
      .read_data(unit_read_data[u])
    );
  end

  // Dispatch in rewrite order, tile t to unit t mod NODE_UNITS
  logic [5:0] dispatch_tile;
  logic [UNIT_W-1:0] dispatch_unit;
  logic dispatch;

  assign dispatch = (job_state == J_TILES) && !dispatch_tile[5] && unit_idle[dispatch_unit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_tile <= 6'd0;
      dispatch_unit <= '0;
      unit_start <= '0;
      unit_tile <= '0;
    end else begin
      unit_start <= '0;
      if (job_state == J_DECIDE) begin
        dispatch_tile <= 6'd0;
        dispatch_unit <= '0;
      end else if (dispatch) begin
        unit_start[dispatch_unit] <= 1'b1;
        unit_tile[dispatch_unit] <= dispatch_tile[4:0];
        dispatch_tile <= dispatch_tile + 6'd1;
        dispatch_unit <= (dispatch_unit == LAST_UNIT) ? '0 : dispatch_unit + 1'b1;
      end
    end
  end

  // SRAM accesses of the units. Write-backs go first, and a fetch waits while the tile path
  // writes the same raw SRAM.
  logic [UNIT_W-1:0] writeback_unit;
  logic [UNIT_W-1:0] fetch_unit;
  logic writeback_any;
  logic fetch_any;
  logic [4:0] access_tile;
  logic [1:0] access_word;

  always_comb begin
    writeback_any = 1'b0;
    writeback_unit = '0;
    fetch_any = 1'b0;
    fetch_unit = '0;
    for (int u = NODE_UNITS - 1; u >= 0; u--) begin
      if (unit_writeback_request[u]) begin
        writeback_any = 1'b1;
        writeback_unit = UNIT_W'(u);
      end
      if (unit_fetch_request[u]) begin
        fetch_any = 1'b1;
        fetch_unit = UNIT_W'(u);
      end
    end
  end

  assign writeback = writeback_any;
  assign fetch = !writeback_any && fetch_any && !raw_busy[channel[1]];
  assign access_sram = channel[1];
  assign access_tile = writeback ? unit_tile[writeback_unit] : unit_tile[fetch_unit];
  assign access_word = writeback ? unit_writeback_word[writeback_unit] : unit_fetch_word[fetch_unit];
  assign access_address = {channel[0], access_tile[3], access_tile[4], access_tile[2:0], access_word};
  assign writeback_data = unit_writeback_data[writeback_unit];

  for (genvar u = 0; u < NODE_UNITS; u++) begin : g_grant
    assign unit_writeback_grant[u] = writeback && (writeback_unit == UNIT_W'(u));
    assign unit_fetch_grant[u] = fetch && (fetch_unit == UNIT_W'(u));
  end

  // Fetched words reach the unit three cycles after the grant
  logic [2:0] fetch_valid;
  logic [2:0][UNIT_W-1:0] fetch_owner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'd0;
      fetch_owner <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetch};
      fetch_owner <= {fetch_owner[1:0], fetch_unit};
    end
  end

  for (genvar u = 0; u < NODE_UNITS; u++) begin : g_deliver
    assign unit_deliver[u] = fetch_valid[2] && (fetch_owner[2] == UNIT_W'(u));
  end

  // Rewrite: tile t sits in a rotating register whose first two entries give the current segment.
  // Tile t+1 stays in its node unit, which we read one gain per item, so every tile passes
  // through the register once.
  logic [15:0][15:0] gain_a;
  logic a_update;
  logic a_load;
  logic [UNIT_W-1:0] load_unit;
  logic [15:0][15:0] load_gains;
  logic a_clock;

  assign load_gains = unit_gains[load_unit];

  ltm_clock_gate u_gate_a (
    .clk(clk),
    .enable(a_update),
    .test_enable(gate_test),
    .clk_gated(a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (a_update) begin
      for (int i = 0; i < 16; i++) begin
        gain_a[i] <= a_load ? load_gains[i] : gain_a[(i + 1) % 16];
      end
    end
  end

  // Emission
  logic [4:0] emit_tile;
  logic [3:0] emit_seg;
  logic emit_half;
  logic a_loaded;
  logic [5:0] release_tile;
  logic [UNIT_W-1:0] release_unit;
  logic [2:0] outstanding;
  logic [1:0] settle;
  logic produce;
  item_t produce_kind;
  logic release_now;
  logic drop_now;
  logic [2:0] emit_col;

  assign emit_col = emit_tile[2:0];
  assign drop_now = !dropped && !rewrite_open
                    && ((emit_state == E_BEGIN) || (emit_state == E_LOAD) || (emit_state == E_EMIT)
                        || (emit_state == E_END) || ((emit_state == E_WAIT) && (outstanding != 3'd0)));

  always_comb begin
    produce = 1'b0;
    produce_kind = ITEM_HALF;
    release_now = 1'b0;
    if (!drop_now && outstanding < 3'(OUTSTANDING_MAX)) begin
      case (emit_state)
        E_BEGIN: begin
          produce = 1'b1;
          produce_kind = ITEM_BEGIN;
        end
        E_EMIT: begin
          produce = 1'b1;
        end
        E_END: begin
          produce = 1'b1;
          produce_kind = ITEM_END;
        end
        default: ;
      endcase
    end
    if (!drop_now && unit_done[release_unit] && !release_tile[5]) begin
      release_now = ((emit_state == E_LOAD) && !a_loaded) || (emit_state == E_RELEASE);
    end
  end

  // Item pipeline: decision, operands, data
  logic p1_valid;
  item_t p1_kind;
  logic [9:0] p1_index;
  logic p1_from_unit;
  logic [UNIT_W-1:0] p1_unit;
  logic p2_valid;
  item_t p2_kind;
  logic [9:0] p2_index;
  logic [15:0] p2_low;
  logic [15:0] p2_high;
  logic [15:0] unit_previous;
  logic [15:0] unit_gain;

  assign gain_index = p1_index[4:1];
  assign unit_gain = unit_read_data[p1_unit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state <= E_IDLE;
      emit_tile <= 5'd0;
      emit_seg <= 4'd0;
      emit_half <= 1'b0;
      a_loaded <= 1'b0;
      release_tile <= 6'd0;
      release_unit <= '0;
      outstanding <= 3'd0;
      settle <= 2'd0;
      dropped <= 1'b0;
      overrun_pulse <= 4'd0;
      unit_release <= '0;
      a_update <= 1'b0;
      a_load <= 1'b0;
      load_unit <= '0;
      p1_valid <= 1'b0;
      p1_kind <= ITEM_HALF;
      p1_index <= 10'd0;
      p1_from_unit <= 1'b0;
      p1_unit <= '0;
      p2_valid <= 1'b0;
      p2_kind <= ITEM_HALF;
      p2_index <= 10'd0;
      p2_low <= 16'd0;
      p2_high <= 16'd0;
      unit_previous <= 16'd0;
    end else begin
      overrun_pulse <= 4'd0;
      unit_release <= '0;
      a_update <= 1'b0;
      a_load <= 1'b0;
      outstanding <= outstanding + {2'd0, produce} - {2'd0, rewrite_taken};

      // Half 1 of columns 0 to 6 comes from the unit holding the next tile, the rest from A.
      p1_valid <= produce;
      p1_kind <= produce_kind;
      p1_index <= {emit_tile, emit_seg, emit_half};
      p1_from_unit <= emit_half && (emit_col != 3'd7);
      p1_unit <= release_unit;

      p2_valid <= p1_valid;
      p2_kind <= p1_kind;
      p2_index <= p1_index;
      if (p1_from_unit) begin
        p2_low <= (p1_index[4:1] == 4'd0) ? unit_gain : unit_previous;
        p2_high <= unit_gain;
      end else begin
        p2_low <= gain_a[0];
        p2_high <= gain_a[1];
      end
      if (p1_valid && p1_from_unit) begin
        unit_previous <= unit_gain;
      end

      if (release_now) begin
        unit_release[release_unit] <= 1'b1;
        load_unit <= release_unit;
        release_tile <= release_tile + 6'd1;
        release_unit <= (release_unit == LAST_UNIT) ? '0 : release_unit + 1'b1;
      end

      if (job_state == J_FINISH && !dropped && !completed) begin
        overrun_pulse[channel] <= 1'b1;
      end

      if (drop_now) begin
        dropped <= 1'b1;
        overrun_pulse[channel] <= 1'b1;
        emit_state <= E_RELEASE;
      end else begin
        case (emit_state)
          E_IDLE: begin
            if (job_state == J_DECIDE) begin
              emit_state <= E_BEGIN;
              emit_tile <= 5'd0;
              emit_seg <= 4'd0;
              emit_half <= 1'b0;
              a_loaded <= 1'b0;
              release_tile <= 6'd0;
              release_unit <= '0;
              dropped <= 1'b0;
            end
          end
          E_BEGIN: begin
            if (produce) begin
              emit_state <= E_LOAD;
            end
          end
          E_LOAD: begin
            if (!a_loaded) begin
              if (release_now) begin
                a_update <= 1'b1;
                a_load <= 1'b1;
                a_loaded <= 1'b1;
              end
            end else if (emit_col == 3'd7 || unit_done[release_unit]) begin
              emit_state <= E_EMIT;
            end
          end
          E_EMIT: begin
            if (produce) begin
              emit_half <= !emit_half;
              if (emit_half && emit_seg != 4'd0) begin
                a_update <= 1'b1;
              end
              if (emit_half) begin
                emit_seg <= emit_seg + 4'd1;
                if (emit_seg == 4'd15) begin
                  emit_tile <= emit_tile + 5'd1;
                  a_loaded <= 1'b0;
                  if (emit_tile == 5'd31) begin
                    emit_state <= E_END;
                  end else begin
                    emit_state <= E_LOAD;
                  end
                end
              end
            end
          end
          E_END: begin
            if (produce) begin
              emit_state <= E_WAIT;
              settle <= 2'd0;
            end
          end
          // The partition acts on REWRITE_END two cycles after it has left, and its window and
          // curves-valid flag reach our port registers two and three cycles later. The job therefore
          // ends five cycles after REWRITE_END has left, when both show whether it was taken.
          E_WAIT: begin
            if (outstanding == 3'd0) begin
              settle <= settle + 2'd1;
              if (settle == 2'd2) begin
                emit_state <= E_DONE;
              end
            end
          end
          E_RELEASE: begin
            if (release_tile[5] && outstanding == 3'd0 && dispatch_tile[5] && (&unit_idle)) begin
              emit_state <= E_DONE;
            end
          end
          E_DONE: begin
            emit_state <= E_IDLE;
          end
          default: emit_state <= E_IDLE;
        endcase
      end
    end
  end

  assign emit_done = emit_state == E_DONE;

  // Item leaving for the curve link
  assign rewrite_valid = p2_valid;

  always_comb begin
    case (p2_kind)
      ITEM_BEGIN: begin
        rewrite_address = {1'b1, 6'd0, ltm_pkg::CFG_REWRITE_BEGIN};
        rewrite_data = 32'd0;
      end
      ITEM_END: begin
        rewrite_address = {1'b1, 6'd0, ltm_pkg::CFG_REWRITE_END};
        rewrite_data = 32'd0;
      end
      default: begin
        rewrite_address = {1'b0, p2_index};
        rewrite_data = {(p2_index[4:1] == 4'd0) ? 16'd0 : p2_high - p2_low, p2_low};
      end
    endcase
  end

endmodule
