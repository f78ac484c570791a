// March C- and direct access on the curve engine's five SRAMs
//
// One March engine tests the five SRAMs in lockstep through their BIST ports, and a direct access
// drives a single read or write on the selected SRAM. Both go through one set of registers in front
// of the BIST ports, and the read data comes back from the engine's registers at the SRAM outputs.
// The sequencer holds access high until access_done, and an access waits while the engine runs.
// The global histogram SRAM is 32 bits wide, so only the low half of its word is written and compared.
module ltm_top_bist (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic done,
  output logic [4:0] fail,

  input  logic access,
  input  logic [2:0] access_select,
  input  logic access_we,
  input  logic [7:0] access_addr,
  input  logic access_half,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  // BIST ports of the engine's SRAMs
  output logic [4:0] sram_men,
  output logic [4:0] sram_wen,
  output logic [4:0] sram_ren,
  output logic [7:0] sram_addr,
  output logic [63:0] sram_din,
  output logic [63:0] sram_bm,
  input  logic [4:0][63:0] sram_dout
);

  // One cycle into our port registers, one into the SRAM, one into the engine's output register,
  // and one into the compare flags.
  localparam int READ_LATENCY = 4;
  localparam int ACCESS_WAIT = 3;

  logic march_busy;
  logic march_men;
  logic march_wen;
  logic march_ren;
  logic [7:0] march_addr;
  logic march_data;
  logic [4:0] read_all_zero;
  logic [4:0] read_all_one;

  logic [31:0] port_data;
  logic port_bm_low;
  logic port_bm_high;
  logic [2:0] select;
  logic half;
  logic [1:0] wait_count;
  logic waiting;
  logic issue;
  logic [63:0] selected_word;

  ltm_march #(
    .N(5),
    .READ_LATENCY(READ_LATENCY)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(march_busy),
    .done(done),
    .fail(fail),
    .men(march_men),
    .wen(march_wen),
    .ren(march_ren),
    .addr(march_addr),
    .data(march_data),
    .read_all_zero(read_all_zero),
    .read_all_one(read_all_one)
  );

  assign issue = access && !march_busy && !waiting && !access_done;

  // BIST port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
      sram_addr <= '0;
      port_data <= '0;
      port_bm_low <= 1'b0;
      port_bm_high <= 1'b0;
    end else if (march_busy) begin
      sram_men <= {5{march_men}};
      sram_wen <= {5{march_wen}};
      sram_ren <= {5{march_ren}};
      sram_addr <= march_addr;
      port_data <= {32{march_data}};
      port_bm_low <= 1'b1;
      port_bm_high <= 1'b1;
    end else if (issue) begin
      sram_men <= 5'b00001 << access_select;
      sram_wen <= {5{access_we}} & (5'b00001 << access_select);
      sram_ren <= {5{!access_we}} & (5'b00001 << access_select);
      sram_addr <= access_addr;
      port_data <= access_wdata;
      port_bm_low <= !access_half || (access_select == 3'd4);
      port_bm_high <= access_half;
    end else begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
    end
  end

  assign sram_din = {port_data, port_data};
  assign sram_bm = {{32{port_bm_high}}, {32{port_bm_low}}};

  // Compare flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_all_zero <= '0;
      read_all_one <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_all_zero[i] <= ~|sram_dout[i];
        read_all_one[i] <= &sram_dout[i];
      end
      read_all_zero[4] <= ~|sram_dout[4][31:0];
      read_all_one[4] <= &sram_dout[4][31:0];
    end
  end

  // Direct access read back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      half <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (issue) begin
        select <= access_select;
        half <= access_half && (access_select != 3'd4);
        waiting <= 1'b1;
        wait_count <= '0;
      end else if (waiting) begin
        if (wait_count == 2'(ACCESS_WAIT - 1)) begin
          waiting <= 1'b0;
          access_done <= 1'b1;
          access_rdata <= half ? selected_word[63:32] : selected_word[31:0];
        end else begin
          wait_count <= wait_count + 2'd1;
        end
      end
    end
  end

  assign selected_word = sram_dout[select];

endmodule
