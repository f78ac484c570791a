// March C- engine for SRAMs tested in lockstep through their BIST ports
//
// We walk the six elements {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {down r0} over
// addresses 0 to 255 with one access per cycle, so a read and a write are never issued together.
// Every read is remembered with its expected background and judged READ_LATENCY cycles later
// against the reduction flags of each SRAM. A mismatch sets that SRAM's sticky fail bit.
module ltm_march #(
  parameter int N = 3,
  parameter int READ_LATENCY = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic [N-1:0] fail,
  output logic men,
  output logic wen,
  output logic ren,
  output logic [7:0] addr,
  output logic data,
  input  logic [N-1:0] read_all_zero,
  input  logic [N-1:0] read_all_one
);

  localparam int LAST_ELEMENT = 5;

  logic sequencing;
  logic [2:0] element;
  logic second_op;
  logic [7:0] address;
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_expect;

  // Operation of the current step
  logic op_read;
  logic op_data;
  logic two_ops;
  logic descending;

  always_comb begin
    op_read = 1'b0;
    op_data = 1'b0;
    two_ops = 1'b1;
    descending = 1'b0;
    case (element)
      3'd0: begin
        two_ops = 1'b0;
      end
      3'd1: begin
        op_read = !second_op;
        op_data = second_op;
      end
      3'd2: begin
        op_read = !second_op;
        op_data = !second_op;
      end
      3'd3: begin
        op_read = !second_op;
        op_data = second_op;
        descending = 1'b1;
      end
      3'd4: begin
        op_read = !second_op;
        op_data = !second_op;
        descending = 1'b1;
      end
      default: begin
        op_read = 1'b1;
        two_ops = 1'b0;
        descending = 1'b1;
      end
    endcase
  end

  logic step_done;
  logic address_done;

  assign step_done = !two_ops || second_op;
  assign address_done = descending ? (address == 8'd0) : (address == 8'd255);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (start && !busy) begin
      sequencing <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (sequencing) begin
      if (!step_done) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!address_done) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'(LAST_ELEMENT)) begin
          sequencing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // Registered SRAM controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= 8'd0;
      data <= 1'b0;
    end else begin
      men <= sequencing;
      wen <= sequencing && !op_read;
      ren <= sequencing && op_read;
      addr <= address;
      data <= op_data;
    end
  end

  // Read checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_expect <= '0;
    end else begin
      check_valid[0] <= ren;
      check_expect[0] <= data;
      for (int i = 1; i < READ_LATENCY; i++) begin
        check_valid[i] <= check_valid[i-1];
        check_expect[i] <= check_expect[i-1];
      end
    end
  end

  logic [N-1:0] mismatch;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      mismatch[i] = check_expect[READ_LATENCY-1] ? !read_all_one[i] : !read_all_zero[i];
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check_valid[READ_LATENCY-1]) begin
        fail <= fail | mismatch;
      end
      if (busy && !sequencing && !men && check_valid == '0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
