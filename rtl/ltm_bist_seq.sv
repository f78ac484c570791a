// Memory BIST sequencer at clk_pix
//
// A command from the TAP is captured once its request has passed the synchroniser. A start pulses
// every March engine at once, and we then wait for every done flag to fall and rise again. A memory
// access goes to a partition over its bist_req/bist_ack handshake or to the top's own SRAMs, where
// it waits for that level's March engine, and its read data is held while the command is
// acknowledged. The run state and the fail flags of all 17 SRAMs go back to the TAP as repeated
// snapshots.
module ltm_bist_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,

  // Command from clk_test
  input  logic cmd_req,
  input  logic cmd_start,
  input  logic cmd_we,
  input  logic [4:0] cmd_index,
  input  logic [7:0] cmd_addr,
  input  logic cmd_half,
  input  logic [31:0] cmd_wdata,
  output logic cmd_ack,
  output logic [31:0] cmd_rdata,

  // Status snapshot to clk_test
  output logic status_req,
  output logic [18:0] status_data,
  input  logic status_ack,

  // March engines
  output logic bist_start,
  input  logic [3:0] part_done,
  input  logic [3:0][2:0] part_fail,
  input  logic top_done,
  input  logic [4:0] top_fail,

  // Direct access, partitions
  output logic [3:0] part_req,
  output logic [1:0] part_sel,
  output logic access_we,
  output logic [7:0] access_addr,
  output logic access_half,
  output logic [31:0] access_wdata,
  input  logic [3:0] part_ack,
  input  logic [3:0][31:0] part_rdata,

  // Direct access, top SRAMs
  output logic top_access,
  output logic [2:0] top_select,
  input  logic top_access_done,
  input  logic [31:0] top_rdata,

  output logic bist_done,
  output logic bist_fail
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_DECODE,
    SEQ_PART,
    SEQ_PART_RELEASE,
    SEQ_TOP,
    SEQ_ACK
  } seq_state_t;

  seq_state_t state;
  logic cmd_req_sync;
  logic status_ack_sync;

  logic captured_start;
  logic [4:0] captured_index;
  logic [1:0] partition;
  logic [1:0] partition_sel;
  logic partition_idle;

  logic request_dropped;
  logic [2:0] mode_age;
  logic mode_settled;

  logic running;
  logic clearing;
  logic cut;
  logic [4:0] engine_done;
  logic [16:0] fail;

  // Synchronisers
  ltm_sync u_sync_cmd_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(cmd_req),
    .q(cmd_req_sync)
  );

  ltm_sync #(.RESET_VALUE(1'b1)) u_sync_status_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Command capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_start <= 1'b0;
      captured_index <= '0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_half <= 1'b0;
      access_wdata <= '0;
    end else if ((state == SEQ_IDLE) && cmd_req_sync) begin
      captured_start <= cmd_start;
      captured_index <= cmd_index;
      access_we <= cmd_we;
      access_addr <= cmd_addr;
      access_half <= cmd_half;
      access_wdata <= cmd_wdata;
    end
  end

  // SRAM index 3n + sel belongs to partition n
  always_comb begin
    partition = 2'd3;
    partition_sel = 2'd0;
    if (captured_index < 5'd3) begin
      partition = 2'd0;
      partition_sel = captured_index[1:0];
    end else if (captured_index < 5'd6) begin
      partition = 2'd1;
      partition_sel = captured_index[1:0] - 2'd3;
    end else if (captured_index < 5'd9) begin
      partition = 2'd2;
      partition_sel = captured_index[1:0] - 2'd2;
    end else begin
      partition_sel = captured_index[1:0] - 2'd1;
    end
  end

  assign partition_idle = !part_ack[partition];

  // Mode settle
  // A partition's BIST port follows this copy of mbist_mode five edges later, and after a pixel
  // reset the command still pending from the TAP is taken again within a few edges, so commands
  // wait until the mode has been high for seven cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_age <= '0;
    end else if (!mbist_mode) begin
      mode_age <= '0;
    end else if (!mode_settled) begin
      mode_age <= mode_age + 3'd1;
    end
  end

  assign mode_settled = &mode_age;

  // Command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      cmd_ack <= 1'b0;
      cmd_rdata <= '0;
      bist_start <= 1'b0;
      part_req <= '0;
      part_sel <= '0;
      top_access <= 1'b0;
      top_select <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (cmd_req_sync) begin
            state <= SEQ_DECODE;
          end
        end
        SEQ_DECODE: begin
          if (!mbist_mode || (captured_index > 5'd16)) begin
            cmd_rdata <= '0;
            state <= SEQ_ACK;
          end else if (!mode_settled) begin
            state <= SEQ_DECODE;
          end else if (captured_start) begin
            bist_start <= 1'b1;
            state <= SEQ_ACK;
          end else if (captured_index >= 5'd12) begin
            top_access <= 1'b1;
            top_select <= captured_index[2:0] - 3'd4;
            state <= SEQ_TOP;
          end else if (partition_idle) begin
            part_req[partition] <= 1'b1;
            part_sel <= partition_sel;
            state <= SEQ_PART;
          end
        end
        SEQ_PART: begin
          if (part_ack[partition]) begin
            cmd_rdata <= part_rdata[partition];
            part_req <= '0;
            state <= SEQ_PART_RELEASE;
          end
        end
        SEQ_PART_RELEASE: begin
          if (partition_idle) begin
            state <= SEQ_ACK;
          end
        end
        SEQ_TOP: begin
          if (top_access_done) begin
            cmd_rdata <= top_rdata;
            top_access <= 1'b0;
            state <= SEQ_ACK;
          end else if (!mbist_mode) begin
            cmd_rdata <= '0;
            top_access <= 1'b0;
            state <= SEQ_ACK;
          end
        end
        default: begin
          // The TAP drops its request only on an acknowledge or in its own reset, so a request
          // seen low since the capture means a command taken again after a pixel reset or one
          // left by a TAP reset. It then gets no acknowledge, or the next request would take it.
          if (!cmd_req_sync || request_dropped) begin
            cmd_ack <= 1'b0;
            state <= SEQ_IDLE;
          end else begin
            cmd_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_dropped <= 1'b0;
    end else if (state == SEQ_IDLE) begin
      request_dropped <= 1'b0;
    end else if (!cmd_req_sync) begin
      request_dropped <= 1'b1;
    end
  end

  // Run tracking
  //
  // The engines run on when mbist_mode falls, so a cut run stays running until they end and is
  // then not reported done. It ends with the top engine, because a partition whose copy of
  // mbist_mode fell first may have ignored the start and would never report done. A start taken
  // while a cut run is still in the engines has no effect on them and leaves the run cut.
  assign engine_done = {top_done, part_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      cut <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start) begin
      running <= 1'b1;
      clearing <= 1'b1;
      cut <= running && cut;
      bist_done <= 1'b0;
    end else if (running) begin
      if (clearing) begin
        clearing <= |engine_done;
      end

      if (!mbist_mode) begin
        cut <= 1'b1;
      end

      if (cut || !mbist_mode) begin
        if (top_done) begin
          running <= 1'b0;
          clearing <= 1'b0;
        end
      end else if (!clearing && (&engine_done)) begin
        running <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // Fail flags by SRAM index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      bist_fail <= 1'b0;
    end else begin
      fail <= {top_fail, part_fail[3], part_fail[2], part_fail[1], part_fail[0]};
      bist_fail <= |fail;
    end
  end

  // Status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_data <= '0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
      status_data <= {running, bist_done, fail};
    end else if (status_req && status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

endmodule
