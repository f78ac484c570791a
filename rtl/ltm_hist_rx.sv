// Histogram link receiver of one channel, with the buffer behind the registered-permit rule
module ltm_hist_rx (
  input  logic clk,
  input  logic rst_n,

  input  logic link_valid,
  output logic link_ready,
  input  logic [15:0] link_data,
  input  logic link_last,
  input  logic [1:0] link_row,
  input  logic link_eof,

  input  logic pop,
  output logic item_present,
  output logic [15:0] item_count,
  output logic item_last,
  output logic [1:0] item_row,
  output logic item_eof,
  output logic holding
);

  localparam int DEPTH = 6;

  // Port registers
  logic in_valid;
  logic [19:0] in_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_item <= '0;
    end else begin
      in_valid <= link_valid;
      in_item <= {link_data, link_last, link_row, link_eof};
    end
  end

  // Buffer
  logic [19:0] buffer [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] write_next;
  logic [2:0] read_next;
  logic [3:0] count;
  logic popping;

  assign popping = pop && (count != 4'd0);
  assign write_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
  assign read_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      buffer[write_pointer] <= in_item;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_next;
      end
      if (popping) begin
        read_pointer <= read_next;
      end
      count <= count + {3'd0, in_valid} - {3'd0, popping};
    end
  end

  // Four items can still land after ready falls, so ready needs four free entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= (count + {3'd0, in_valid}) <= 4'(DEPTH - 4);
    end
  end

  assign item_present = count != 4'd0;
  assign {item_count, item_last, item_row, item_eof} = buffer[read_pointer];
  assign holding = item_present || in_valid;

endmodule
