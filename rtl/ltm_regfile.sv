// Register file, clk_reg side
//
// The register port is a four-phase request/acknowledge slave with its inputs and outputs registered,
// and the storage lives here so that an access never waits on the pixel domain. Every write to a
// configuration register, a geometry commit and every reload asked for by the pixel side mark items
// dirty, and we send the dirty items one at a time over a four-phase handshake whose index and data
// stay stable while the request is up. Geometry goes out from the committed set as three items in a
// fixed order, and a commit made while a set is still pending is held until that set has been sent.
module ltm_regfile
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic alive,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration transfer to clk_pix
  output logic xfer_req,
  output logic [2:0] xfer_index,
  output logic [31:0] xfer_data,
  input  logic xfer_ack,

  // Reload handshake from clk_pix
  input  logic reload_req,
  output logic reload_ack,

  // Status, already in clk_reg
  input  logic [3:0] status_curves_valid,
  input  logic status_engine_busy,
  input  logic status_pixel_busy,
  input  logic status_bist_done,
  input  logic status_bist_fail,
  input  logic [31:0] overrun_count,
  input  logic [31:0] cut_count,
  input  logic [31:0] frame_count
);

  // Transfer item indices
  localparam logic [2:0] ITEM_CTRL = 3'd0;
  localparam logic [2:0] ITEM_CLIP = 3'd1;
  localparam logic [2:0] ITEM_SLOPE = 3'd2;
  localparam logic [2:0] ITEM_ALPHA = 3'd3;
  localparam logic [2:0] ITEM_CUT = 3'd4;
  localparam logic [2:0] ITEM_FRAME = 3'd5;

  logic req_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  logic access;
  logic write;

  logic [1:0] ctrl;
  logic [10:0] frame_w;
  logic [10:0] frame_h;
  logic [10:0] tile_w;
  logic [10:0] tile_h;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [15:0] clip_limit;
  logic [12:0] slope_max;
  logic [8:0] alpha;
  logic [23:0] cut_threshold;

  logic [10:0] committed_frame_w;
  logic [10:0] committed_frame_h;
  logic [10:0] committed_tile_w;
  logic [10:0] committed_tile_h;
  logic [15:0] committed_step_x;
  logic [15:0] committed_step_y;

  logic [10:0] held_frame_w;
  logic [10:0] held_frame_h;
  logic [10:0] held_tile_w;
  logic [10:0] held_tile_h;
  logic [15:0] held_step_x;
  logic [15:0] held_step_y;

  logic [4:0] dirty;
  logic [4:0] written;
  logic geom_dirty;
  logic [1:0] geom_part;
  logic commit_pending;
  logic commit_held;
  logic commit_write;
  logic take_working;
  logic take_held;
  logic hold_commit;

  logic xfer_ack_sync;
  logic reload_req_sync;
  logic reload_trigger;
  logic launch;
  logic [2:0] launch_index;
  logic [31:0] launch_data;
  logic geom_launch;
  logic transfer_busy;
  logic [31:0] read_value;

  // Copy of the reset for the pixel side, a plain register so that it crosses as data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign access = req_q && !reg_ack;
  assign write = access && we_q;
  assign commit_write = write && (addr_q == REG_GEOM_COMMIT) && wdata_q[0];

  // Acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (access) begin
        reg_ack <= 1'b1;
      end else if (!req_q) begin
        reg_ack <= 1'b0;
      end
      if (access && !we_q) begin
        reg_rdata <= read_value;
      end
    end
  end

  // Working registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      frame_w <= FRAME_SIZE_RESET[10:0];
      frame_h <= FRAME_SIZE_RESET[26:16];
      tile_w <= TILE_SIZE_RESET[10:0];
      tile_h <= TILE_SIZE_RESET[26:16];
      step_x <= TILE_STEP_RESET[15:0];
      step_y <= TILE_STEP_RESET[31:16];
      clip_limit <= CLIP_LIMIT_RESET[15:0];
      slope_max <= SLOPE_MAX_RESET[12:0];
      alpha <= ALPHA_RESET[8:0];
      cut_threshold <= CUT_THRESHOLD_RESET[23:0];
    end else if (write) begin
      case (addr_q)
        REG_CTRL: begin
          ctrl <= wdata_q[1:0];
        end
        REG_FRAME_SIZE: begin
          frame_w <= wdata_q[10:0];
          frame_h <= wdata_q[26:16];
        end
        REG_TILE_SIZE: begin
          tile_w <= wdata_q[10:0];
          tile_h <= wdata_q[26:16];
        end
        REG_TILE_STEP: begin
          step_x <= wdata_q[15:0];
          step_y <= wdata_q[31:16];
        end
        REG_CLIP_LIMIT: begin
          clip_limit <= wdata_q[15:0];
        end
        REG_SLOPE_MAX: begin
          slope_max <= wdata_q[12:0];
        end
        REG_ALPHA: begin
          alpha <= wdata_q[8:0];
        end
        REG_CUT_THRESHOLD: begin
          cut_threshold <= wdata_q[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Committed geometry set
  //
  // The set stays still while a group is being sent. A commit written meanwhile is kept in the held
  // set, taken as it was at the commit write, and a later commit replaces it.
  assign take_working = commit_write && !geom_dirty;
  assign take_held = commit_held && !geom_dirty && !commit_write;
  assign hold_commit = commit_write && geom_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_frame_w <= FRAME_SIZE_RESET[10:0];
      committed_frame_h <= FRAME_SIZE_RESET[26:16];
      committed_tile_w <= TILE_SIZE_RESET[10:0];
      committed_tile_h <= TILE_SIZE_RESET[26:16];
      committed_step_x <= TILE_STEP_RESET[15:0];
      committed_step_y <= TILE_STEP_RESET[31:16];
    end else if (take_working) begin
      committed_frame_w <= frame_w;
      committed_frame_h <= frame_h;
      committed_tile_w <= tile_w;
      committed_tile_h <= tile_h;
      committed_step_x <= step_x;
      committed_step_y <= step_y;
    end else if (take_held) begin
      committed_frame_w <= held_frame_w;
      committed_frame_h <= held_frame_h;
      committed_tile_w <= held_tile_w;
      committed_tile_h <= held_tile_h;
      committed_step_x <= held_step_x;
      committed_step_y <= held_step_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_frame_w <= '0;
      held_frame_h <= '0;
      held_tile_w <= '0;
      held_tile_h <= '0;
      held_step_x <= '0;
      held_step_y <= '0;
    end else if (hold_commit) begin
      held_frame_w <= frame_w;
      held_frame_h <= frame_h;
      held_tile_w <= tile_w;
      held_tile_h <= tile_h;
      held_step_x <= step_x;
      held_step_y <= step_y;
    end
  end

  // Pixel side handshakes
  ltm_sync #(.RESET_VALUE(1'b1)) u_sync_xfer_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_ack),
    .q(xfer_ack_sync)
  );

  ltm_sync u_sync_reload_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(reload_req),
    .q(reload_req_sync)
  );

  assign reload_trigger = reload_req_sync && !reload_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_ack <= 1'b0;
    end else begin
      reload_ack <= reload_req_sync;
    end
  end

  // Item selection, highest priority first
  assign launch = !xfer_req && !xfer_ack_sync && ((|dirty) || geom_dirty);

  always_comb begin
    launch_index = ITEM_FRAME + {1'b0, geom_part};
    launch_data = '0;
    if (dirty[0]) begin
      launch_index = ITEM_CTRL;
      launch_data[1:0] = ctrl;
    end else if (dirty[1]) begin
      launch_index = ITEM_CLIP;
      launch_data[15:0] = clip_limit;
    end else if (dirty[2]) begin
      launch_index = ITEM_SLOPE;
      launch_data[12:0] = slope_max;
    end else if (dirty[3]) begin
      launch_index = ITEM_ALPHA;
      launch_data[8:0] = alpha;
    end else if (dirty[4]) begin
      launch_index = ITEM_CUT;
      launch_data[23:0] = cut_threshold;
    end else if (geom_part == 2'd0) begin
      launch_data[10:0] = committed_frame_w;
      launch_data[26:16] = committed_frame_h;
    end else if (geom_part == 2'd1) begin
      launch_data[10:0] = committed_tile_w;
      launch_data[26:16] = committed_tile_h;
    end else begin
      launch_data[15:0] = committed_step_x;
      launch_data[31:16] = committed_step_y;
    end
  end

  assign geom_launch = launch && !(|dirty);

  // Dirty items
  always_comb begin
    written = '0;
    if (write) begin
      written[0] = addr_q == REG_CTRL;
      written[1] = addr_q == REG_CLIP_LIMIT;
      written[2] = addr_q == REG_SLOPE_MAX;
      written[3] = addr_q == REG_ALPHA;
      written[4] = addr_q == REG_CUT_THRESHOLD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '0;
    end else if (reload_trigger) begin
      dirty <= '1;
    end else if (launch && !geom_launch) begin
      dirty <= (dirty & ~(5'b00001 << launch_index)) | written;
    end else begin
      dirty <= dirty | written;
    end
  end

  // Geometry group and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_dirty <= 1'b0;
      geom_part <= '0;
      commit_pending <= 1'b0;
      commit_held <= 1'b0;
    end else begin
      if (geom_launch) begin
        if (geom_part == 2'd2) begin
          geom_part <= '0;
          geom_dirty <= 1'b0;
          commit_pending <= 1'b0;
        end else begin
          geom_part <= geom_part + 2'd1;
        end
      end

      if (take_working || take_held) begin
        geom_dirty <= 1'b1;
        commit_pending <= 1'b1;
        commit_held <= 1'b0;
      end else if (hold_commit) begin
        commit_held <= 1'b1;
      end

      // A reload restarts the group so that the pixel side sees all three items after its reset
      if (reload_trigger) begin
        geom_dirty <= 1'b1;
        geom_part <= '0;
      end
    end
  end

  // Transfer request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      xfer_index <= '0;
      xfer_data <= '0;
    end else if (launch) begin
      xfer_req <= 1'b1;
      xfer_index <= launch_index;
      xfer_data <= launch_data;
    end else if (xfer_ack_sync) begin
      xfer_req <= 1'b0;
    end
  end

  assign transfer_busy = (|dirty) || geom_dirty || commit_held || xfer_req || xfer_ack_sync || reload_req_sync;

  // Read mux
  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value[1:0] = ctrl;
      end
      REG_FRAME_SIZE: begin
        read_value[10:0] = frame_w;
        read_value[26:16] = frame_h;
      end
      REG_TILE_SIZE: begin
        read_value[10:0] = tile_w;
        read_value[26:16] = tile_h;
      end
      REG_TILE_STEP: begin
        read_value[15:0] = step_x;
        read_value[31:16] = step_y;
      end
      REG_GEOM_COMMIT: begin
        read_value[0] = commit_pending || commit_held;
      end
      REG_CLIP_LIMIT: begin
        read_value[15:0] = clip_limit;
      end
      REG_SLOPE_MAX: begin
        read_value[12:0] = slope_max;
      end
      REG_ALPHA: begin
        read_value[8:0] = alpha;
      end
      REG_CUT_THRESHOLD: begin
        read_value[23:0] = cut_threshold;
      end
      REG_STATUS: begin
        read_value[3:0] = status_curves_valid;
        read_value[4] = status_engine_busy;
        read_value[5] = transfer_busy || status_pixel_busy;
        read_value[6] = status_bist_done;
        read_value[7] = status_bist_fail;
      end
      REG_OVERRUN_COUNT: begin
        read_value = overrun_count;
      end
      REG_CUT_COUNT: begin
        read_value = cut_count;
      end
      REG_FRAME_COUNT: begin
        read_value = frame_count;
      end
      default: begin
      end
    endcase
  end

endmodule
