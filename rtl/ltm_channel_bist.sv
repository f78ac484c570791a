// Memory BIST of the partition: March C- on its three SRAMs and direct word access
//
// In mbist mode the SRAMs answer on their BIST ports only, where the March engine drives all three
// in lockstep and reads the two-port SRAM on port A while writing it on port B. Between runs the
// direct access path serves one four-phase request at a time. Read data comes back through the
// functional data registers at the macro pins, so a read is seen two cycles after it is issued and
// its all-zero and all-one flags one cycle later.
module ltm_channel_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,

  input  logic bist_start,
  output logic bist_done,
  output logic [2:0] bist_fail,
  input  logic bist_req,
  input  logic bist_we,
  input  logic [1:0] bist_sel,
  input  logic [7:0] bist_addr,
  input  logic bist_half,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata,
  output logic bist_ack,

  input  logic [31:0] hist_data,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,

  output logic hist_read,
  output logic hist_write,
  output logic [7:0] hist_addr,
  output logic [31:0] hist_din,
  output logic [1:0] bank_men,
  output logic [1:0] bank_wen,
  output logic [1:0] bank_ren,
  output logic [7:0] bank_addr,
  output logic [63:0] bank_din,
  output logic [63:0] bank_bm
);

  localparam int READ_LATENCY = 3;

  // Port registers
  logic start_in;
  logic req_in;
  logic we_in;
  logic [1:0] sel_in;
  logic [7:0] addr_in;
  logic half_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      req_in <= 1'b0;
      we_in <= 1'b0;
      sel_in <= 2'd0;
      addr_in <= 8'd0;
      half_in <= 1'b0;
      wdata_in <= 32'd0;
    end else begin
      start_in <= bist_start;
      req_in <= bist_req;
      we_in <= bist_we;
      sel_in <= bist_sel;
      addr_in <= bist_addr;
      half_in <= bist_half;
      wdata_in <= bist_wdata;
    end
  end

  // March C- engine
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_CAPTURE,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;

  logic march_busy;
  logic march_done;
  logic [2:0] march_fail;
  logic march_men;
  logic march_wen;
  logic march_ren;
  logic [7:0] march_addr;
  logic march_data;
  logic [2:0] read_all_zero;
  logic [2:0] read_all_one;

  ltm_march #(
    .N(3),
    .READ_LATENCY(READ_LATENCY)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_in && mbist_mode && access_state == ACCESS_IDLE),
    .busy(march_busy),
    .done(march_done),
    .fail(march_fail),
    .men(march_men),
    .wen(march_wen),
    .ren(march_ren),
    .addr(march_addr),
    .data(march_data),
    .read_all_zero(read_all_zero),
    .read_all_one(read_all_one)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_all_zero <= 3'd0;
      read_all_one <= 3'd0;
    end else begin
      read_all_zero <= {odd_data == 64'd0, even_data == 64'd0, hist_data == 32'd0};
      read_all_one <= {&odd_data, &even_data, &hist_data};
    end
  end

  // Direct access
  logic [2:0] access_read;
  logic [2:0] access_write;
  logic [7:0] access_addr;
  logic access_half;
  logic [31:0] access_data;
  logic [1:0] access_sel;

  logic request_new;
  logic [2:0] target;

  assign request_new = req_in && !bist_ack;
  assign target = (sel_in == 2'd3) ? 3'd0 : 3'(1 << sel_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_read <= 3'd0;
      access_write <= 3'd0;
      access_addr <= 8'd0;
      access_half <= 1'b0;
      access_data <= 32'd0;
      access_sel <= 2'd0;
      bist_rdata <= 32'd0;
      bist_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_new && mbist_mode && target != 3'd0 && !march_busy) begin
            access_read <= we_in ? 3'd0 : target;
            access_write <= we_in ? target : 3'd0;
            access_addr <= addr_in;
            access_half <= half_in;
            access_data <= wdata_in;
            access_sel <= sel_in;
            access_state <= ACCESS_ISSUE;
          end else if (request_new && (!mbist_mode || target == 3'd0)) begin
            // Outside mbist mode, or with no SRAM selected, we complete the handshake and touch nothing
            bist_rdata <= 32'd0;
            bist_ack <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_ISSUE: begin
          access_read <= 3'd0;
          access_write <= 3'd0;
          if (access_write != 3'd0) begin
            bist_ack <= 1'b1;
            access_state <= ACCESS_ACK;
          end else begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          case (access_sel)
            2'd0: bist_rdata <= hist_data;
            2'd1: bist_rdata <= access_half ? even_data[63:32] : even_data[31:0];
            default: bist_rdata <= access_half ? odd_data[63:32] : odd_data[31:0];
          endcase
          bist_ack <= 1'b1;
          access_state <= ACCESS_ACK;
        end
        default: begin
          if (!req_in) begin
            bist_ack <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // BIST ports: the engine while it runs, else the direct access
  logic march_read;
  logic march_write;

  assign march_read = march_men && march_ren;
  assign march_write = march_men && march_wen;

  assign hist_read = march_read || access_read[0];
  assign hist_write = march_write || access_write[0];
  assign hist_addr = march_busy ? march_addr : access_addr;
  assign hist_din = march_busy ? {32{march_data}} : access_data;

  assign bank_men = {2{march_men}} | access_read[2:1] | access_write[2:1];
  assign bank_wen = {2{march_write}} | access_write[2:1];
  assign bank_ren = {2{march_read}} | access_read[2:1];
  assign bank_addr = march_busy ? march_addr : access_addr;
  assign bank_din = march_busy ? {64{march_data}} : {access_data, access_data};
  always_comb begin
    if (march_busy) begin
      bank_bm = {64{1'b1}};
    end else if (access_half) begin
      bank_bm = {{32{1'b1}}, 32'd0};
    end else begin
      bank_bm = {32'd0, {32{1'b1}}};
    end
  end

  // Result ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 3'd0;
    end else begin
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

endmodule
