// Even and odd tile-row curve banks with their stage 6 data registers
module ltm_curve_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,
  input  logic bist_enable,

  input  logic read,
  input  logic [7:0] read_addr_even,
  input  logic [7:0] read_addr_odd,

  input  logic write_even,
  input  logic write_odd,
  input  logic [7:0] write_addr,
  input  logic write_half,
  input  logic [31:0] write_data,

  input  logic [1:0] bist_men,
  input  logic [1:0] bist_wen,
  input  logic [1:0] bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,

  output logic [63:0] even_data,
  output logic [63:0] odd_data
);

  // Functional port: pixel reads and window writes never meet
  logic [63:0] write_word;
  logic [63:0] write_mask;

  assign write_word = {write_data, write_data};
  assign write_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  logic [7:0] even_addr;
  logic [7:0] odd_addr;
  logic [63:0] even_dout;
  logic [63:0] odd_dout;

  assign even_addr = read ? read_addr_even : write_addr;
  assign odd_addr = read ? read_addr_odd : write_addr;

  ltm_sram_1p_256x64 u_even (
    .clk(clk),
    .men(read || write_even),
    .wen(write_even),
    .ren(read),
    .addr(even_addr),
    .din(write_word),
    .bm(write_mask),
    .dout(even_dout),
    .bist_en(bist_enable),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  ltm_sram_1p_256x64 u_odd (
    .clk(clk),
    .men(read || write_odd),
    .wen(write_odd),
    .ren(read),
    .addr(odd_addr),
    .din(write_word),
    .bm(write_mask),
    .dout(odd_dout),
    .bist_en(bist_enable),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  // Data registers at the macro pins, loaded after every read and on every BIST cycle
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  logic data_clk;

  ltm_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_done || bist_enable),
    .test_enable(gate_test),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_data <= 64'd0;
      odd_data <= 64'd0;
    end else begin
      even_data <= even_dout;
      odd_data <= odd_dout;
    end
  end

endmodule
