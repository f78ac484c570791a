// IEEE 1149.1 test access port with the clk_test side of the BIST handshakes
//
// The TAP has a 4-bit instruction register and one shared data shift register whose length follows
// the instruction. BIST_START and MEM_ACCESS become a command that crosses to clk_pix by a four-phase
// handshake, and the sequencer's status comes back as a snapshot over a second four-phase handshake
// that repeats continuously. Commands are taken only in mbist mode and only while none is in flight.
module ltm_tap
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // Command to clk_pix
  output logic cmd_req,
  output logic cmd_start,
  output logic cmd_we,
  output logic [4:0] cmd_index,
  output logic [7:0] cmd_addr,
  output logic cmd_half,
  output logic [31:0] cmd_wdata,
  input  logic cmd_ack,
  input  logic [31:0] cmd_rdata,

  // Status snapshot from clk_pix
  input  logic status_req,
  input  logic [18:0] status_data,
  output logic status_ack
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS = 4'h3;
  localparam logic [3:0] IR_MEM_ACCESS = 4'h4;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [47:0] dr_shift;
  logic tdo_next;

  logic cmd_ack_sync;
  logic cmd_busy;
  logic launch_start;
  logic launch_access;
  logic [31:0] mem_rdata;
  logic mem_done;

  logic status_req_sync;
  logic [18:0] status_copy;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // Data shift register, tdi enters at the selected register's length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= '0;
      case (ir)
        IR_IDCODE: dr_shift[31:0] <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift[18:0] <= status_copy;
        IR_MEM_ACCESS: dr_shift[32:0] <= {mem_done, mem_rdata};
        default: begin
        end
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[18:0] <= {tdi, dr_shift[18:1]};
        IR_MEM_ACCESS: dr_shift <= {tdi, dr_shift[47:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Output on the falling edge
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_shift[0];
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

  // Command handshake
  ltm_sync #(.RESET_VALUE(1'b1)) u_sync_cmd_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(cmd_ack),
    .q(cmd_ack_sync)
  );

  assign cmd_busy = cmd_req || cmd_ack_sync;
  assign launch_start = (state == UPDATE_DR) && (ir == IR_BIST_START) && dr_shift[0] && mbist_mode && !cmd_busy;
  assign launch_access = (state == UPDATE_DR) && (ir == IR_MEM_ACCESS) && mbist_mode && !cmd_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
      cmd_start <= 1'b0;
      cmd_we <= 1'b0;
      cmd_index <= '0;
      cmd_addr <= '0;
      cmd_half <= 1'b0;
      cmd_wdata <= '0;
    end else if (launch_start) begin
      cmd_req <= 1'b1;
      cmd_start <= 1'b1;
    end else if (launch_access) begin
      cmd_req <= 1'b1;
      cmd_start <= 1'b0;
      cmd_we <= dr_shift[47];
      cmd_index <= dr_shift[46:42];
      cmd_addr <= dr_shift[41:34];
      cmd_half <= dr_shift[33];
      cmd_wdata <= dr_shift[31:0];
    end else if (cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // Read data is held at clk_pix while its acknowledge is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
      mem_done <= 1'b0;
    end else if (launch_access) begin
      mem_done <= 1'b0;
    end else if (cmd_req && cmd_ack_sync && !cmd_start) begin
      mem_rdata <= cmd_rdata;
      mem_done <= 1'b1;
    end
  end

  // Status snapshot
  ltm_sync u_sync_status_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_req),
    .q(status_req_sync)
  );

  // We drop snapshots that arrive while a start is in flight, because one of them may have been
  // taken before the start and would show the previous run as done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_copy <= '0;
    end else begin
      if (launch_start) begin
        status_copy <= {1'b1, 1'b0, 17'd0};
      end else if (status_req_sync && !status_ack && !(cmd_busy && cmd_start)) begin
        status_copy <= status_data;
      end
      status_ack <= status_req_sync;
    end
  end

endmodule
