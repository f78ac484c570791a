// Frame bin sums of the four channels, written to the global-histogram SRAM at frame end
//
// Each channel keeps its 32 bin sums in a ring that turns by one bin per histogram item, so the
// head is always the bin of the item at hand. Every ring adds the item to its own head, which keeps
// the channel select out of the adder. The first tile of a frame starts the sums afresh, which is the
// overwrite of tile row 0. At frame end the tile path sends 32 flush items that turn the ring once
// more and write each sum to the channel's slot.
module ltm_global_hist (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test,

  input  logic item_valid,
  input  logic [3:0] item_select,
  input  logic [1:0] item_channel,
  input  logic [15:0] item_count,
  input  logic item_restart,
  input  logic item_flush,
  input  logic [4:0] item_bin,
  input  logic item_slot,

  output logic write,
  output logic [7:0] write_address,
  output logic [20:0] write_data
);

  logic [3:0][20:0] head;

  // Rings, each on its own gated clock. The enable stays in the logic as well, because CTRL can
  // hold every gate open.
  for (genvar n = 0; n < 4; n++) begin : g_ring
    logic ring_clock;
    logic [31:0][20:0] ring;
    logic [20:0] sum;

    assign sum = item_restart ? {5'd0, item_count} : ring[0] + {5'd0, item_count};

    ltm_clock_gate u_gate (
      .clk(clk),
      .enable(item_select[n]),
      .test_enable(gate_test),
      .clk_gated(ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      if (item_select[n]) begin
        ring <= {sum, ring[31:1]};
      end
    end

    assign head[n] = ring[0];
  end

  // Flush writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_address <= 8'd0;
      write_data <= 21'd0;
    end else begin
      write <= item_valid && item_flush;
      write_address <= {item_slot, item_channel, item_bin};
      write_data <= head[item_channel];
    end
  end

endmodule
