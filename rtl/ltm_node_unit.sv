// Node unit: the frame-end pass of one tile
//
// The unit filters the tile's 16 smoothed nodes toward the raw curve and writes them back, then
// takes their running maximum, converts each node to a gain and bounds every gain by the one above
// it, from node 15 down to node 1. All products go through one two-stage 16x19 multiplier. The unit
// runs on its own gated clock, which is open from the cycle after start until the gains are ready.
module ltm_node_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic start,
  input  logic cut,
  input  logic filter_only,
  input  logic [8:0] alpha,

  output logic fetch_request,
  output logic [1:0] fetch_word,
  input  logic fetch_grant,
  input  logic deliver,
  input  logic [63:0] deliver_raw,
  input  logic [63:0] deliver_smooth,

  output logic writeback_request,
  output logic [1:0] writeback_word,
  output logic [63:0] writeback_data,
  input  logic writeback_grant,

  output logic idle,
  output logic done,
  input  logic release_tile,
  output logic [15:0][15:0] gains,
  input  logic [3:0] read_index,
  output logic [15:0] read_data
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    FILTER,
    DRAIN,
    WRITEBACK,
    GAIN,
    GAIN_DRAIN,
    BOUND,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    MODE_FILTER,
    MODE_GAIN,
    MODE_BOUND
  } mode_t;

  // round(2^20 / k) for node k = index + 1. Nodes 1 and 2 are fed as 4P and 2P times 2^18, which
  // keeps the constant operand at 19 bits.
  function automatic logic [18:0] gain_constant(logic [3:0] index);
    case (index)
      4'd0: gain_constant = 19'h40000;
      4'd1: gain_constant = 19'h40000;
      4'd2: gain_constant = 19'h55555;
      4'd3: gain_constant = 19'h40000;
      4'd4: gain_constant = 19'h33333;
      4'd5: gain_constant = 19'h2AAAB;
      4'd6: gain_constant = 19'h24925;
      4'd7: gain_constant = 19'h20000;
      4'd8: gain_constant = 19'h1C71C;
      4'd9: gain_constant = 19'h1999A;
      4'd10: gain_constant = 19'h1745D;
      4'd11: gain_constant = 19'h15555;
      4'd12: gain_constant = 19'h13B14;
      4'd13: gain_constant = 19'h12492;
      4'd14: gain_constant = 19'h11111;
      4'd15: gain_constant = 19'h10000;
    endcase
  endfunction

  // Gate enable and the events that open it
  logic active;
  logic start_q;
  logic release_q;
  logic unit_clock;
  state_t state;
  state_t state_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      start_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      active <= start || release_tile || (state_next != IDLE && state_next != DONE);
      start_q <= start;
      release_q <= release_tile;
    end
  end

  ltm_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(gate_test),
    .clk_gated(unit_clock)
  );

  assign idle = (state == IDLE) && !start_q && !start;
  assign done = (state == DONE) && !release_q && !release_tile;

  // Tile registers
  logic [15:0][15:0] node;
  logic [3:0][11:0] raw_word;
  logic [1:0] deliver_word;
  logic word_ready;
  logic [1:0] filter_word;
  logic [1:0] lane;
  logic [3:0] index;
  logic [11:0] running_max;

  assign gains = node;
  assign writeback_data = {node[{writeback_word, 2'd3}], node[{writeback_word, 2'd2}],
                           node[{writeback_word, 2'd1}], node[{writeback_word, 2'd0}]};

  // Multiplier pipeline
  logic op_valid;
  mode_t op_mode;
  logic [3:0] op_index;
  logic op_negative;
  logic [15:0] op_node;
  logic [15:0] op_a;
  logic [18:0] op_b;
  logic m1_valid;
  mode_t m1_mode;
  logic [3:0] m1_index;
  logic m1_negative;
  logic [15:0] m1_node;
  logic [2:0][20:0] partial;
  logic [17:0] partial_top;
  logic m2_valid;
  mode_t m2_mode;
  logic [3:0] m2_index;
  logic [15:0] m2_node;
  logic [32:8] product;
  logic pipeline_empty;

  assign pipeline_empty = !op_valid && !m1_valid && !m2_valid;

  // One read port serves every issue, and the rewrite once the gains are done. The node read
  // here travels with the operation, so the result needs no second port. The read index and the
  // operand select take registered state flags to keep the state decode off the multiplier's
  // operand paths.
  logic filtering;
  logic gaining;
  logic [3:0] issue_index;
  logic [15:0] issue_node;

  always_comb begin
    if (filtering) begin
      issue_index = {filter_word, lane};
    end else if (gaining) begin
      issue_index = index;
    end else if (state == GAIN_DRAIN) begin
      issue_index = 4'd14;
    end else if (state == DONE) begin
      issue_index = read_index;
    end else begin
      issue_index = m2_index - 4'd1;
    end
  end

  assign issue_node = node[issue_index];
  assign read_data = issue_node;

  // Filter issue: d = R - S
  logic [16:0] difference;

  assign difference = {5'd0, raw_word[lane]} - {issue_node[15], issue_node};

  // Gain issue: running maximum, clamped to 12 bits
  logic [16:0] larger;
  logic [11:0] projected;

  assign larger = ($signed({issue_node[15], issue_node}) > $signed({5'd0, running_max}))
                ? {issue_node[15], issue_node} : {5'd0, running_max};
  assign projected = (larger[16:12] != 5'd0) ? 12'd4095 : larger[11:0];

  // Results leaving the multiplier
  logic [15:0] result;
  logic [16:0] bound;

  assign bound = product[32:16];

  always_comb begin
    case (m2_mode)
      MODE_FILTER: result = m2_node + product[23:8];
      MODE_GAIN: result = product[31:16];
      default: result = (bound < {1'b0, m2_node}) ? bound[15:0] : m2_node;
    endcase
  end

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_q) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (cut) begin
          if (deliver && deliver_word == 2'd3) begin
            state_next = WRITEBACK;
          end
        end else if (word_ready) begin
          state_next = FILTER;
        end
      end
      FILTER: begin
        if (lane == 2'd3) begin
          if (filter_word == 2'd3) begin
            state_next = DRAIN;
          end else if (!word_ready) begin
            state_next = FETCH;
          end
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          state_next = WRITEBACK;
        end
      end
      WRITEBACK: begin
        if (writeback_grant && writeback_word == 2'd3) begin
          if (filter_only) begin
            state_next = DONE;
          end else begin
            state_next = GAIN;
          end
        end
      end
      GAIN: begin
        if (index == 4'd15) begin
          state_next = GAIN_DRAIN;
        end
      end
      GAIN_DRAIN: begin
        if (pipeline_empty) begin
          state_next = BOUND;
        end
      end
      BOUND: begin
        if (m2_valid && m2_index == 4'd0) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (release_q) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      filtering <= 1'b0;
      gaining <= 1'b0;
      fetch_request <= 1'b0;
      fetch_word <= 2'd0;
      deliver_word <= 2'd0;
      word_ready <= 1'b0;
      filter_word <= 2'd0;
      lane <= 2'd0;
      writeback_request <= 1'b0;
      writeback_word <= 2'd0;
      index <= 4'd0;
      running_max <= 12'd0;
    end else begin
      state <= state_next;
      filtering <= state_next == FILTER;
      gaining <= state_next == GAIN;

      // Word fetches: all four at once for a cut, else one word ahead of the filter
      if (state == IDLE && start_q) begin
        fetch_request <= 1'b1;
        fetch_word <= 2'd0;
        deliver_word <= 2'd0;
        word_ready <= 1'b0;
        filter_word <= 2'd0;
        lane <= 2'd0;
      end else if (fetch_grant) begin
        fetch_word <= fetch_word + 2'd1;
        fetch_request <= cut && (fetch_word != 2'd3);
      end else if (state == FILTER && lane == 2'd1 && filter_word != 2'd3) begin
        fetch_request <= 1'b1;
      end

      if (deliver) begin
        deliver_word <= deliver_word + 2'd1;
      end

      if (state == FETCH && !cut && word_ready) begin
        word_ready <= 1'b0;
      end else if (state == FILTER && lane == 2'd3 && filter_word != 2'd3 && word_ready) begin
        word_ready <= 1'b0;
      end else if (deliver && !cut) begin
        word_ready <= 1'b1;
      end

      if (state == FILTER) begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          filter_word <= filter_word + 2'd1;
        end
      end

      // Write-back of the smoothed words
      if (state_next == WRITEBACK && state != WRITEBACK) begin
        writeback_request <= 1'b1;
        writeback_word <= 2'd0;
      end else if (writeback_grant) begin
        writeback_word <= writeback_word + 2'd1;
        writeback_request <= writeback_word != 2'd3;
      end

      // Gain pass
      if (state == WRITEBACK) begin
        index <= 4'd0;
        running_max <= 12'd0;
      end else if (state == GAIN) begin
        index <= index + 4'd1;
        running_max <= projected;
      end
    end
  end

  // Operand issue
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_mode <= MODE_FILTER;
      op_index <= 4'd0;
      op_negative <= 1'b0;
      op_node <= 16'd0;
      op_a <= 16'd0;
      op_b <= 19'd0;
    end else begin
      op_valid <= 1'b0;
      op_index <= issue_index;
      op_node <= issue_node;
      if (filtering) begin
        op_valid <= 1'b1;
        op_mode <= MODE_FILTER;
        op_negative <= difference[16];
        op_a <= {7'd0, alpha};
        op_b <= {{2{difference[16]}}, difference};
      end else if (gaining) begin
        op_valid <= 1'b1;
        op_mode <= MODE_GAIN;
        case (index)
          4'd0: op_a <= {2'd0, projected, 2'd0};
          4'd1: op_a <= {3'd0, projected, 1'b0};
          default: op_a <= {4'd0, projected};
        endcase
        op_b <= gain_constant(index);
      end else if (state == GAIN_DRAIN && pipeline_empty) begin
        op_valid <= 1'b1;
        op_mode <= MODE_BOUND;
        op_a <= node[15];
        op_b <= {2'd0, ltm_pkg::mono_limit(5'd15)};
      end else if (state == BOUND && m2_valid && m2_index != 4'd0) begin
        op_valid <= 1'b1;
        op_mode <= MODE_BOUND;
        op_a <= result;
        op_b <= {2'd0, ltm_pkg::mono_limit({1'b0, m2_index})};
      end
    end
  end

  // Two-stage multiply, by 5-bit slices of op_b in the first stage. For a negative difference the
  // 19-bit two's complement operand adds alpha x 2^19, which the second stage takes off again.
  logic [32:0] correction;
  logic [32:0] product_sum;

  assign product_sum = {12'd0, partial[0]} + {7'd0, partial[1], 5'd0} + {2'd0, partial[2], 10'd0}
                     + {partial_top, 15'd0} + correction;

  always_comb begin
    correction = 33'd0;
    if (m1_mode == MODE_GAIN) begin
      correction = 33'd32768;
    end else if (m1_mode == MODE_FILTER && m1_negative) begin
      correction = 33'd0 - {5'd0, alpha, 19'd0};
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_mode <= MODE_FILTER;
      m1_index <= 4'd0;
      m1_negative <= 1'b0;
      m1_node <= 16'd0;
      partial <= '0;
      partial_top <= 18'd0;
      m2_valid <= 1'b0;
      m2_mode <= MODE_FILTER;
      m2_index <= 4'd0;
      m2_node <= 16'd0;
      product <= 25'd0;
    end else begin
      m1_valid <= op_valid;
      m1_mode <= op_mode;
      m1_index <= op_index;
      m1_negative <= op_negative;
      m1_node <= op_node;
      partial[0] <= {5'd0, op_a} * {16'd0, op_b[4:0]};
      partial[1] <= {5'd0, op_a} * {16'd0, op_b[9:5]};
      partial[2] <= {5'd0, op_a} * {16'd0, op_b[14:10]};
      partial_top <= 18'({4'd0, op_a} * {16'd0, op_b[18:15]});
      m2_valid <= m1_valid;
      m2_mode <= m1_mode;
      m2_index <= m1_index;
      m2_node <= m1_node;
      product <= 25'(product_sum >> 8);
    end
  end

  // Node file
  always_ff @(posedge unit_clock) begin
    if (deliver) begin
      for (int j = 0; j < 4; j++) begin
        node[{deliver_word, 2'(j)}] <= cut ? {4'd0, deliver_raw[16*j +: 12]} : deliver_smooth[16*j +: 16];
        if (!cut) begin
          raw_word[j] <= deliver_raw[16*j +: 12];
        end
      end
    end
    if (m2_valid) begin
      node[m2_index] <= result;
    end
  end

endmodule
