// Register file, clk_pix side: shadows, staging and reload
//
// A configuration item whose request has passed the synchroniser is captured in a staging register,
// and we copy it into its shadow only after the synchronised rst_reg_n has stayed inactive for four
// more cycles, because the source clears asynchronously and the reset reaches us two or three cycles
// late. After each pixel reset we ask the register side for a full reload and count every item in.
// Geometry is assembled from three items and applied as one group, after the other items, and the
// engine is told to forward geometry or CTRL only while it is not forwarding.
module ltm_cfg_pix
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Register side, clk_reg
  input  logic register_alive_async,
  input  logic xfer_req,
  input  logic [2:0] xfer_index,
  input  logic [31:0] xfer_data,
  output logic xfer_ack,
  output logic reload_req,
  input  logic reload_ack,

  // Configuration in use
  output logic [1:0] cfg_ctrl,
  output logic [15:0] cfg_clip,
  output logic [12:0] cfg_slope,
  output logic [8:0] cfg_alpha,
  output logic [23:0] cfg_cut,
  output logic [10:0] cfg_frame_w,
  output logic [10:0] cfg_frame_h,
  output logic [10:0] cfg_tile_w,
  output logic [10:0] cfg_tile_h,
  output logic [15:0] cfg_step_x,
  output logic [15:0] cfg_step_y,
  output logic cfg_geom_send,
  output logic cfg_ctrl_send,
  input  logic cfg_send_busy,

  output logic busy
);

  localparam logic [2:0] ITEM_CTRL = 3'd0;
  localparam logic [2:0] ITEM_CLIP = 3'd1;
  localparam logic [2:0] ITEM_SLOPE = 3'd2;
  localparam logic [2:0] ITEM_ALPHA = 3'd3;
  localparam logic [2:0] ITEM_CUT = 3'd4;
  localparam logic [2:0] ITEM_FRAME = 3'd5;
  localparam logic [2:0] ITEM_TILE = 3'd6;
  localparam logic [2:0] ITEM_STEP = 3'd7;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_CHECK,
    XFER_ACK,
    XFER_DISCARD
  } xfer_state_t;

  typedef enum logic [1:0] {
    RELOAD_START,
    RELOAD_ASK,
    RELOAD_FILL,
    RELOAD_DONE
  } reload_state_t;

  logic register_alive;
  logic xfer_req_sync;
  logic reload_ack_sync;

  xfer_state_t xfer_state;
  logic [1:0] check_count;
  logic [2:0] staged_index;
  logic [31:0] staged_data;
  logic staged_geometry;
  logic check_passed;
  logic geometry_stall;
  logic apply;

  reload_state_t reload_state;
  logic [4:0] received;
  logic others_received;
  logic geom_applied;

  logic [1:0] ctrl_shadow;
  logic ctrl_pending;
  logic [1:0] geom_have;
  logic geom_ready;
  logic [10:0] pending_frame_w;
  logic [10:0] pending_frame_h;
  logic [10:0] pending_tile_w;
  logic [10:0] pending_tile_h;
  logic [15:0] pending_step_x;
  logic [15:0] pending_step_y;

  logic send_block;
  logic send_ctrl;
  logic send_geom;

  // Synchronisers
  ltm_sync u_sync_register_alive (
    .clk(clk),
    .rst_n(rst_n),
    .d(register_alive_async),
    .q(register_alive)
  );

  ltm_sync u_sync_xfer_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(xfer_req_sync)
  );

  ltm_sync #(.RESET_VALUE(1'b1)) u_sync_reload_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(reload_ack),
    .q(reload_ack_sync)
  );

  // Transfer handshake
  assign staged_geometry = staged_index >= ITEM_FRAME;
  assign check_passed = (xfer_state == XFER_CHECK) && register_alive && xfer_req_sync && (check_count == 2'd3);

  // A complete group that waits only for the engine must not be overwritten, so a new geometry item
  // waits for it. A group that waits for items of a reload is superseded instead, since the reload
  // sends a whole group after those items and waiting here would block them.
  assign geometry_stall = staged_geometry && geom_ready && others_received;
  assign apply = check_passed && !geometry_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_state <= XFER_IDLE;
      xfer_ack <= 1'b0;
      check_count <= '0;
    end else begin
      case (xfer_state)
        XFER_IDLE: begin
          if (xfer_req_sync && register_alive) begin
            xfer_state <= XFER_CHECK;
            check_count <= '0;
          end
        end
        XFER_CHECK: begin
          // The register side drops a request only on an acknowledge, so a request that falls here
          // took one from before a pixel reset, and its item is not applied.
          if (!register_alive) begin
            xfer_state <= XFER_DISCARD;
          end else if (!xfer_req_sync) begin
            xfer_state <= XFER_IDLE;
          end else if (apply) begin
            xfer_state <= XFER_ACK;
            xfer_ack <= 1'b1;
          end else if (check_count != 2'd3) begin
            check_count <= check_count + 2'd1;
          end
        end
        XFER_ACK: begin
          if (!register_alive) begin
            xfer_state <= XFER_DISCARD;
            xfer_ack <= 1'b0;
          end else if (!xfer_req_sync) begin
            xfer_state <= XFER_IDLE;
            xfer_ack <= 1'b0;
          end
        end
        default: begin
          if (!xfer_req_sync && register_alive) begin
            xfer_state <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // Staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_index <= '0;
      staged_data <= '0;
    end else if ((xfer_state == XFER_IDLE) && xfer_req_sync && register_alive) begin
      staged_index <= xfer_index;
      staged_data <= xfer_data;
    end
  end

  // Shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shadow <= '0;
      cfg_clip <= CLIP_LIMIT_RESET[15:0];
      cfg_slope <= SLOPE_MAX_RESET[12:0];
      cfg_alpha <= ALPHA_RESET[8:0];
      cfg_cut <= CUT_THRESHOLD_RESET[23:0];
      pending_frame_w <= FRAME_SIZE_RESET[10:0];
      pending_frame_h <= FRAME_SIZE_RESET[26:16];
      pending_tile_w <= TILE_SIZE_RESET[10:0];
      pending_tile_h <= TILE_SIZE_RESET[26:16];
      pending_step_x <= TILE_STEP_RESET[15:0];
      pending_step_y <= TILE_STEP_RESET[31:16];
    end else if (apply) begin
      case (staged_index)
        ITEM_CTRL: begin
          ctrl_shadow <= staged_data[1:0];
        end
        ITEM_CLIP: begin
          cfg_clip <= staged_data[15:0];
        end
        ITEM_SLOPE: begin
          cfg_slope <= staged_data[12:0];
        end
        ITEM_ALPHA: begin
          cfg_alpha <= staged_data[8:0];
        end
        ITEM_CUT: begin
          cfg_cut <= staged_data[23:0];
        end
        ITEM_FRAME: begin
          pending_frame_w <= staged_data[10:0];
          pending_frame_h <= staged_data[26:16];
        end
        ITEM_TILE: begin
          pending_tile_w <= staged_data[10:0];
          pending_tile_h <= staged_data[26:16];
        end
        ITEM_STEP: begin
          pending_step_x <= staged_data[15:0];
          pending_step_y <= staged_data[31:16];
        end
      endcase
    end
  end

  // Items received since reset
  assign others_received = &received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (apply && !staged_geometry) begin
      received <= received | (5'b00001 << staged_index);
    end
  end

  // Geometry assembly, frame then tile then step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_have <= '0;
      geom_ready <= 1'b0;
    end else begin
      if (send_geom) begin
        geom_ready <= 1'b0;
      end

      if (!register_alive) begin
        geom_have <= '0;
      end else if (apply && staged_geometry) begin
        geom_ready <= 1'b0;
        if (staged_index == ITEM_FRAME) begin
          geom_have <= 2'b01;
        end else if (staged_index == ITEM_TILE) begin
          geom_have <= {2{geom_have[0]}};
        end else begin
          geom_have <= '0;
          geom_ready <= geom_have == 2'b11;
        end
      end
    end
  end

  // Forwarding requests to the engine
  assign send_block = cfg_send_busy || cfg_geom_send || cfg_ctrl_send;
  assign send_ctrl = ctrl_pending && !send_block;
  assign send_geom = geom_ready && others_received && !ctrl_pending && !send_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b0;
      cfg_ctrl <= '0;
      cfg_ctrl_send <= 1'b0;
    end else begin
      cfg_ctrl_send <= send_ctrl;
      if (send_ctrl) begin
        cfg_ctrl <= ctrl_shadow;
      end
      if (apply && (staged_index == ITEM_CTRL)) begin
        ctrl_pending <= 1'b1;
      end else if (send_ctrl) begin
        ctrl_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_w <= FRAME_SIZE_RESET[10:0];
      cfg_frame_h <= FRAME_SIZE_RESET[26:16];
      cfg_tile_w <= TILE_SIZE_RESET[10:0];
      cfg_tile_h <= TILE_SIZE_RESET[26:16];
      cfg_step_x <= TILE_STEP_RESET[15:0];
      cfg_step_y <= TILE_STEP_RESET[31:16];
      cfg_geom_send <= 1'b0;
      geom_applied <= 1'b0;
    end else begin
      cfg_geom_send <= send_geom;
      if (send_geom) begin
        cfg_frame_w <= pending_frame_w;
        cfg_frame_h <= pending_frame_h;
        cfg_tile_w <= pending_tile_w;
        cfg_tile_h <= pending_tile_h;
        cfg_step_x <= pending_step_x;
        cfg_step_y <= pending_step_y;
        geom_applied <= 1'b1;
      end
    end
  end

  // Reload after pixel reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_state <= RELOAD_START;
      reload_req <= 1'b0;
    end else begin
      case (reload_state)
        RELOAD_START: begin
          if (!reload_ack_sync && register_alive) begin
            reload_state <= RELOAD_ASK;
            reload_req <= 1'b1;
          end
        end
        RELOAD_ASK: begin
          if (!register_alive) begin
            reload_state <= RELOAD_START;
            reload_req <= 1'b0;
          end else if (reload_ack_sync) begin
            reload_state <= RELOAD_FILL;
            reload_req <= 1'b0;
          end
        end
        RELOAD_FILL: begin
          if (!register_alive) begin
            reload_state <= RELOAD_START;
          end else if (others_received && geom_applied) begin
            reload_state <= RELOAD_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Busy toward STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= (reload_state != RELOAD_DONE) || (xfer_state != XFER_IDLE) || geom_ready || ctrl_pending || send_block;
    end
  end

endmodule
