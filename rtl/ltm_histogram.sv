// Tile histograms: counting, readout of finished tile rows, clearing sweeps and the histogram link
//
// Each counted pixel reads its word on port A, the word is registered, and the incremented half is
// written on port B two cycles after the read. Because the macro does not define a read of an
// address that port B writes in the same cycle, we forward from the two updates still in flight,
// so back-to-back pixels in one bin all count. Readout, clearing and the sweep only take cycles in
// which neither port carries a pixel update.
module ltm_histogram (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic bist_stop,
  input  logic bist_enable,

  input  logic tag_count,
  input  logic [2:0] tag_col,
  input  logic [1:0] tag_row,
  input  logic tag_row_end,
  input  logic tag_frame_last,
  input  logic [4:0] bin,
  input  logic abort,

  output logic hist_valid,
  input  logic hist_ready,
  output logic [15:0] hist_data,
  output logic hist_last,
  output logic [1:0] hist_row,
  output logic hist_eof,

  output logic evt_row_end,
  output logic sweep_done,
  output logic [31:0] read_data,

  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_din
);

  localparam int FIFO_DEPTH = 4;

  // Pixel tags, stages 3 to 7
  // A BIST stop drops the counts still in flight, so that no row end reaches the queue after it.
  // The sweep after BIST clears the SRAM in any case.
  logic counted3;
  logic counted4;
  logic counted5;
  logic counted6;
  logic counted7;
  logic [2:0] col3;
  logic [1:0] row3;
  logic [1:0] row4;
  logic [1:0] row5;
  logic [1:0] row6;
  logic row_end3;
  logic row_end4;
  logic row_end5;
  logic row_end6;
  logic frame_last3;
  logic frame_last4;
  logic frame_last5;
  logic frame_last6;
  logic [7:0] addr4;
  logic [7:0] addr5;
  logic [7:0] addr6;
  logic [7:0] addr7;
  logic half5;
  logic half6;
  logic half7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted3 <= 1'b0;
      counted4 <= 1'b0;
      col3 <= 3'd0;
      row3 <= 2'd0;
      row4 <= 2'd0;
      row_end3 <= 1'b0;
      row_end4 <= 1'b0;
      frame_last3 <= 1'b0;
      frame_last4 <= 1'b0;
      addr4 <= 8'd0;
    end else begin
      counted3 <= tag_count && !bist_stop;
      col3 <= tag_col;
      row3 <= tag_row;
      row_end3 <= tag_row_end;
      frame_last3 <= tag_frame_last;
      counted4 <= counted3 && !bist_stop;
      addr4 <= {col3, bin};
      row4 <= row3;
      row_end4 <= row_end3;
      frame_last4 <= frame_last3;
    end
  end

  // Readout state
  logic queue0_valid;
  logic [1:0] queue0_row;
  logic queue0_eof;
  logic queue1_valid;
  logic [1:0] queue1_row;
  logic queue1_eof;
  logic readout_active;
  logic [1:0] readout_row;
  logic readout_eof;
  logic [8:0] read_pointer;
  logic [8:0] clear_pointer;
  logic readout_read5;
  logic readout_read6;
  logic [2:0] fifo_count;

  logic sweep_pending;
  logic [7:0] sweep_addr;

  logic idle;
  logic readout_read;
  logic readout_clear;
  logic sweep_write;
  logic readout_start;
  logic readout_end;

  assign idle = !counted4 && !counted5 && !counted6;
  assign readout_read = readout_active && idle && !read_pointer[8]
                        && ({1'b0, fifo_count} + {3'd0, readout_read5} + {3'd0, readout_read6} < 4'(FIFO_DEPTH));
  assign readout_clear = readout_active && idle && (clear_pointer != read_pointer);
  assign readout_end = readout_active && clear_pointer[8] && !readout_read5 && !readout_read6;
  assign readout_start = !readout_active && queue0_valid && !bist_stop;
  assign sweep_write = sweep_pending && !bist_stop && !readout_active && !queue0_valid && idle;

  // Port A: pixel reads, readout reads
  logic a_men;
  logic [7:0] a_addr;
  logic [31:0] a_dout;

  assign a_men = counted4 || readout_read;
  assign a_addr = counted4 ? addr4 : read_pointer[7:0];

  // Forwarding matches for the pixel at stage 5
  // The update one ahead writes after our read and the one two ahead writes in the cycle of our
  // read, so neither shows in the read data and we take their written values instead.
  logic forward_newer;
  logic forward_older;
  logic forward_newer6;
  logic forward_older6;
  logic port_a_read5;

  assign forward_newer = counted5 && counted6 && (addr6 == addr5) && (half6 == half5);
  assign forward_older = counted5 && counted7 && (addr7 == addr5) && (half7 == half5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted5 <= 1'b0;
      counted6 <= 1'b0;
      counted7 <= 1'b0;
      addr5 <= 8'd0;
      addr6 <= 8'd0;
      addr7 <= 8'd0;
      half5 <= 1'b0;
      half6 <= 1'b0;
      half7 <= 1'b0;
      row5 <= 2'd0;
      row6 <= 2'd0;
      row_end5 <= 1'b0;
      row_end6 <= 1'b0;
      frame_last5 <= 1'b0;
      frame_last6 <= 1'b0;
      forward_newer6 <= 1'b0;
      forward_older6 <= 1'b0;
      port_a_read5 <= 1'b0;
    end else begin
      counted5 <= counted4 && !bist_stop;
      counted6 <= counted5 && !bist_stop;
      counted7 <= counted6;
      addr5 <= a_addr;
      addr6 <= addr5;
      addr7 <= addr6;
      half5 <= row4[0];
      half6 <= half5;
      half7 <= half6;
      row5 <= row4;
      row6 <= row5;
      row_end5 <= row_end4;
      row_end6 <= row_end5;
      frame_last5 <= frame_last4;
      frame_last6 <= frame_last5;
      forward_newer6 <= forward_newer;
      forward_older6 <= forward_older;
      port_a_read5 <= a_men;
    end
  end

  // Port A data register at the macro pins
  logic data_clk;

  ltm_clock_gate u_data_gate (
    .clk(clk),
    .enable(port_a_read5 || bist_enable),
    .test_enable(gate_test),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= a_dout;
    end
  end

  // Increment with forwarding and saturation
  logic [15:0] written_newer;
  logic [15:0] written_older;
  logic [15:0] count_old;
  logic [15:0] count_new;

  always_comb begin
    if (forward_newer6) begin
      count_old = written_newer;
    end else if (forward_older6) begin
      count_old = written_older;
    end else begin
      count_old = half6 ? read_data[31:16] : read_data[15:0];
    end
    count_new = (count_old == 16'hFFFF) ? count_old : count_old + 16'd1;
  end

  logic update_flight;
  logic written_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_flight <= 1'b0;
    end else begin
      update_flight <= counted5 || counted6;
    end
  end

  ltm_clock_gate u_written_gate (
    .clk(clk),
    .enable(update_flight),
    .test_enable(gate_test),
    .clk_gated(written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_newer <= 16'd0;
      written_older <= 16'd0;
    end else begin
      written_newer <= count_new;
      written_older <= written_newer;
    end
  end

  // Port B: updates, then clears of the row being read, then the sweep
  logic b_men;
  logic [7:0] b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  always_comb begin
    b_men = 1'b1;
    b_addr = addr6;
    b_din = {count_new, count_new};
    b_bm = half6 ? 32'hFFFF_0000 : 32'h0000_FFFF;
    if (!counted6) begin
      b_din = 32'd0;
      if (readout_clear) begin
        b_addr = clear_pointer[7:0];
        b_bm = readout_row[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else begin
        b_men = sweep_write;
        b_addr = sweep_addr;
        b_bm = 32'hFFFF_FFFF;
      end
    end
  end

  ltm_sram_2p_256x32 u_sram (
    .clk(clk),
    .bist_en(bist_enable),
    .a_men(a_men),
    .a_wen(1'b0),
    .a_ren(a_men),
    .a_addr(a_addr),
    .a_din(32'd0),
    .a_bm(32'd0),
    .a_dout(a_dout),
    .a_bist_men(bist_read),
    .a_bist_wen(1'b0),
    .a_bist_ren(bist_read),
    .a_bist_addr(bist_addr),
    .a_bist_din(32'd0),
    .a_bist_bm(32'd0),
    .b_men(b_men),
    .b_wen(b_men),
    .b_ren(1'b0),
    .b_addr(b_addr),
    .b_din(b_din),
    .b_bm(b_bm),
    .b_dout(),
    .b_bist_men(bist_write),
    .b_bist_wen(bist_write),
    .b_bist_ren(1'b0),
    .b_bist_addr(bist_addr),
    .b_bist_din(bist_din),
    .b_bist_bm(32'hFFFF_FFFF)
  );

  // Finished rows waiting for readout
  // Two entries cover every stream that keeps the specification's idle time, and a third row is dropped.
  logic row_push;

  assign row_push = counted6 && row_end6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0_valid <= 1'b0;
      queue0_row <= 2'd0;
      queue0_eof <= 1'b0;
      queue1_valid <= 1'b0;
      queue1_row <= 2'd0;
      queue1_eof <= 1'b0;
    end else if (bist_stop) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (readout_start) begin
      queue0_valid <= queue1_valid || row_push;
      queue0_row <= queue1_valid ? queue1_row : row6;
      queue0_eof <= queue1_valid ? queue1_eof : frame_last6;
      queue1_valid <= queue1_valid && row_push;
      queue1_row <= row6;
      queue1_eof <= frame_last6;
    end else if (row_push) begin
      if (!queue0_valid) begin
        queue0_valid <= 1'b1;
        queue0_row <= row6;
        queue0_eof <= frame_last6;
      end else if (!queue1_valid) begin
        queue1_valid <= 1'b1;
        queue1_row <= row6;
        queue1_eof <= frame_last6;
      end
    end
  end

  // Readout and clearing of one finished half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_row <= 2'd0;
      readout_eof <= 1'b0;
      read_pointer <= 9'd0;
      clear_pointer <= 9'd0;
      readout_read5 <= 1'b0;
      readout_read6 <= 1'b0;
    end else if (bist_stop) begin
      readout_active <= 1'b0;
      readout_read5 <= 1'b0;
      readout_read6 <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_active <= 1'b1;
        readout_row <= queue0_row;
        readout_eof <= queue0_eof;
        read_pointer <= 9'd0;
        clear_pointer <= 9'd0;
      end else if (readout_end) begin
        readout_active <= 1'b0;
      end else begin
        if (readout_read) begin
          read_pointer <= read_pointer + 9'd1;
        end
        if (readout_clear) begin
          clear_pointer <= clear_pointer + 9'd1;
        end
      end
      readout_read5 <= readout_read;
      readout_read6 <= readout_read5;
    end
  end

  // Items waiting for a permit
  logic [FIFO_DEPTH-1:0][19:0] fifo;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic fifo_push;
  logic fifo_pop;
  logic [19:0] item;

  assign item = {readout_row[0] ? read_data[31:16] : read_data[15:0], addr6 == 8'd255, readout_row, readout_eof};
  assign fifo_push = readout_read6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else if (bist_stop) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo[fifo_tail] <= item;
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // Link sender, which sends only on its registered copy of ready
  logic ready_permit;

  assign fifo_pop = ready_permit && (fifo_count != 3'd0) && !bist_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_permit <= 1'b0;
      hist_valid <= 1'b0;
      hist_data <= 16'd0;
      hist_last <= 1'b0;
      hist_row <= 2'd0;
      hist_eof <= 1'b0;
    end else begin
      ready_permit <= hist_ready;
      hist_valid <= fifo_pop;
      if (fifo_pop) begin
        {hist_data, hist_last, hist_row, hist_eof} <= fifo[fifo_head];
      end
    end
  end

  // Clearing sweep after reset, an aborted frame and BIST
  // The abort pulse leaves stage 6 behind the last pixel of the cut frame, so no count lands after the sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b1;
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (bist_stop || abort) begin
        sweep_pending <= 1'b1;
        sweep_addr <= 8'd0;
      end else if (sweep_write) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweep_pending <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

  // Row event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_row_end <= 1'b0;
    end else begin
      evt_row_end <= row_push;
    end
  end

endmodule
