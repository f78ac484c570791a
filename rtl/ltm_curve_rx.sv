// Curve link receiver: bank half writes, configuration registers and rewrite commands
//
// Every item that reaches the input register is acted on in the next cycle and nothing here
// ever stalls: bank writes outside the write window are dropped, and the bank port is free while
// the window is open. Ready is therefore held high from the first cycle after reset, which keeps
// the registered-permit rule with the input register as the only buffer.
module ltm_curve_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_stop,

  input  logic curve_valid,
  output logic curve_ready,
  input  logic [10:0] curve_addr,
  input  logic [31:0] curve_data,

  input  logic window_open,
  input  logic geometry_load,

  output logic [10:0] pending_frame_h,
  output logic [10:0] pending_tile_w,
  output logic [10:0] pending_tile_h,
  output logic [15:0] pending_step_x,
  output logic [15:0] pending_step_y,
  output logic pending_complete,
  output logic geometry_received,
  output logic ctrl_bypass,
  output logic gates_open,
  output logic curves_valid,
  output logic curves_valid_next,
  output logic evt_curves_valid,

  output logic write_even,
  output logic write_odd,
  output logic [7:0] write_addr,
  output logic write_half,
  output logic [31:0] write_data
);

  import ltm_pkg::*;

  // Port registers
  logic link_valid;
  logic [10:0] link_addr;
  logic [31:0] link_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_addr <= '0;
      link_data <= '0;
      curve_ready <= 1'b0;
    end else begin
      link_valid <= curve_valid;
      link_addr <= curve_addr;
      link_data <= curve_data;
      curve_ready <= 1'b1;
    end
  end

  logic bank_item;
  logic command_item;
  logic [3:0] index;
  logic geometry_write;

  assign bank_item = link_valid && !link_addr[10];
  assign command_item = link_valid && link_addr[10];
  assign index = link_addr[3:0];
  assign geometry_write = command_item && (index <= CFG_STEP_Y);

  // Bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
      write_addr <= 8'd0;
      write_half <= 1'b0;
      write_data <= 32'd0;
    end else begin
      write_even <= bank_item && window_open && !link_addr[9];
      write_odd <= bank_item && window_open && link_addr[9];
      write_addr <= link_addr[8:1];
      write_half <= link_addr[0];
      write_data <= link_data;
    end
  end

  // Pending geometry group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_frame_h <= FRAME_SIZE_RESET[26:16];
      pending_tile_w <= TILE_SIZE_RESET[10:0];
      pending_tile_h <= TILE_SIZE_RESET[26:16];
      pending_step_x <= TILE_STEP_RESET[15:0];
      pending_step_y <= TILE_STEP_RESET[31:16];
    end else if (command_item) begin
      case (index)
        CFG_FRAME_H: pending_frame_h <= link_data[10:0];
        CFG_TILE_W: pending_tile_w <= link_data[10:0];
        CFG_TILE_H: pending_tile_h <= link_data[10:0];
        CFG_STEP_X: pending_step_x <= link_data[15:0];
        CFG_STEP_Y: pending_step_y <= link_data[15:0];
        default: ;
      endcase
    end
  end

  // A write into the group withdraws it until the next GEOM_DONE, so a sof never loads a mix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_complete <= 1'b0;
      geometry_received <= 1'b0;
    end else begin
      if (command_item && index == CFG_GEOM_DONE) begin
        pending_complete <= 1'b1;
        geometry_received <= 1'b1;
      end else if (geometry_write || geometry_load) begin
        pending_complete <= 1'b0;
      end
    end
  end

  // Curves-valid flag
  // A sof in the window's last open cycle takes the flag as the command in that cycle leaves it,
  // so a REWRITE_END taken then already counts for the frame that the sof starts.
  always_comb begin
    if (bist_stop) begin
      curves_valid_next = 1'b0;
    end else if (command_item && window_open && index == CFG_REWRITE_BEGIN) begin
      curves_valid_next = 1'b0;
    end else if (command_item && window_open && index == CFG_REWRITE_END) begin
      curves_valid_next = 1'b1;
    end else begin
      curves_valid_next = curves_valid;
    end
  end

  // Control and curve state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_bypass <= 1'b0;
      gates_open <= 1'b0;
      curves_valid <= 1'b0;
      evt_curves_valid <= 1'b0;
    end else begin
      if (command_item && index == CFG_CTRL) begin
        ctrl_bypass <= link_data[0];
        gates_open <= link_data[1];
      end

      curves_valid <= curves_valid_next;
      evt_curves_valid <= curves_valid;
    end
  end

endmodule
