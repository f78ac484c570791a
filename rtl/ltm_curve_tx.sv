// Curve link senders of the four channels: configuration forwarding and the rewrite in progress
//
// Configuration items go first on their link, so a rewrite never holds up a geometry change. A
// rewrite item waits only for its own link's registered ready, and is thrown away, never held,
// once the channel's write window has closed.
module ltm_curve_tx (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] cfg_ctrl,
  input  logic [10:0] cfg_frame_w,
  input  logic [10:0] cfg_frame_h,
  input  logic [10:0] cfg_tile_w,
  input  logic [10:0] cfg_tile_h,
  input  logic [15:0] cfg_step_x,
  input  logic [15:0] cfg_step_y,
  input  logic cfg_geom_send,
  input  logic cfg_ctrl_send,
  output logic cfg_send_busy,

  input  logic rewrite_valid,
  input  logic [1:0] rewrite_channel,
  input  logic [10:0] rewrite_address,
  input  logic [31:0] rewrite_data,
  input  logic rewrite_open,
  output logic rewrite_taken,

  input  logic [3:0] curve_ready,
  output logic [3:0] curve_valid,
  output logic [3:0][10:0] curve_addr,
  output logic [3:0][31:0] curve_data
);

  import ltm_pkg::*;

  localparam logic [2:0] GEOM_IDLE = 3'd7;

  // Port registers
  logic [3:0] ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 4'd0;
    end else begin
      ready <= curve_ready;
    end
  end

  // Configuration copied at the send request, so every link gets the same group
  logic [1:0] ctrl_copy;
  logic [10:0] frame_w_copy;
  logic [10:0] frame_h_copy;
  logic [10:0] tile_w_copy;
  logic [10:0] tile_h_copy;
  logic [15:0] step_x_copy;
  logic [15:0] step_y_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_copy <= 2'd0;
      frame_w_copy <= 11'd0;
      frame_h_copy <= 11'd0;
      tile_w_copy <= 11'd0;
      tile_h_copy <= 11'd0;
      step_x_copy <= 16'd0;
      step_y_copy <= 16'd0;
    end else begin
      if (cfg_ctrl_send) begin
        ctrl_copy <= cfg_ctrl;
      end
      if (cfg_geom_send) begin
        frame_w_copy <= cfg_frame_w;
        frame_h_copy <= cfg_frame_h;
        tile_w_copy <= cfg_tile_w;
        tile_h_copy <= cfg_tile_h;
        step_x_copy <= cfg_step_x;
        step_y_copy <= cfg_step_y;
      end
    end
  end

  // Rewrite queue
  logic [42:0] queue [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [10:0] head_address;
  logic [31:0] head_data;
  logic discard;
  logic [3:0] send_rewrite;

  assign {head_address, head_data} = queue[read_pointer];
  assign discard = (queue_count != 3'd0) && !rewrite_open;
  assign rewrite_taken = discard || (|send_rewrite);

  always_ff @(posedge clk) begin
    if (rewrite_valid) begin
      queue[write_pointer] <= {rewrite_address, rewrite_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (rewrite_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (rewrite_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, rewrite_valid} - {2'd0, rewrite_taken};
    end
  end

  // Link senders
  logic [3:0] ctrl_pending;
  logic [3:0][2:0] geom_index;
  logic [3:0] config_waiting;

  for (genvar n = 0; n < 4; n++) begin : g_link
    logic send_config;
    logic [31:0] geom_value;

    assign config_waiting[n] = ctrl_pending[n] || (geom_index[n] != GEOM_IDLE);
    assign send_config = ready[n] && config_waiting[n];
    assign send_rewrite[n] = ready[n] && !config_waiting[n] && (queue_count != 3'd0)
                             && (rewrite_channel == 2'(n)) && rewrite_open;

    always_comb begin
      case (geom_index[n])
        3'd0: geom_value = {21'd0, frame_w_copy};
        3'd1: geom_value = {21'd0, frame_h_copy};
        3'd2: geom_value = {21'd0, tile_w_copy};
        3'd3: geom_value = {21'd0, tile_h_copy};
        3'd4: geom_value = {16'd0, step_x_copy};
        3'd5: geom_value = {16'd0, step_y_copy};
        default: geom_value = 32'd0;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_pending[n] <= 1'b0;
        geom_index[n] <= GEOM_IDLE;
        curve_valid[n] <= 1'b0;
        curve_addr[n] <= 11'd0;
        curve_data[n] <= 32'd0;
      end else begin
        curve_valid[n] <= send_config || send_rewrite[n];
        if (send_config) begin
          if (ctrl_pending[n]) begin
            curve_addr[n] <= {1'b1, 6'd0, CFG_CTRL};
            curve_data[n] <= {30'd0, ctrl_copy};
          end else begin
            curve_addr[n] <= {1'b1, 6'd0, 1'b0, geom_index[n]};
            curve_data[n] <= geom_value;
          end
        end else if (send_rewrite[n]) begin
          curve_addr[n] <= head_address;
          curve_data[n] <= head_data;
        end

        if (cfg_ctrl_send) begin
          ctrl_pending[n] <= 1'b1;
        end else if (send_config && ctrl_pending[n]) begin
          ctrl_pending[n] <= 1'b0;
        end

        if (cfg_geom_send) begin
          geom_index[n] <= 3'd0;
        end else if (send_config && !ctrl_pending[n]) begin
          geom_index[n] <= geom_index[n] + 3'd1;
        end
      end
    end
  end

  assign cfg_send_busy = |config_waiting;

endmodule
