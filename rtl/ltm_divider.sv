// Pipelined restoring divider for curve normalisation, one quotient bit per stage
module ltm_divider #(
  parameter int TAG_W = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [32:0] dividend,
  input  logic [20:0] divisor,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [11:0] quotient,
  output logic [20:0] out_divisor,
  output logic [TAG_W-1:0] out_tag
);

  // The dividend is at most 4095 times the divisor, so twelve quotient bits cover it and the
  // upper part of the dividend alone is already below the divisor.
  localparam int STAGES = 12;

  logic [STAGES:0] valid;
  logic [20:0] remainder [STAGES+1];
  logic [11:0] bits [STAGES+1];
  logic [20:0] divisor_stage [STAGES+1];
  logic [TAG_W-1:0] tag [STAGES+1];

  assign valid[0] = in_valid;
  assign remainder[0] = dividend[32:12];
  assign bits[0] = dividend[11:0];
  assign divisor_stage[0] = divisor;
  assign tag[0] = in_tag;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [21:0] trial;
    logic take;

    assign trial = {remainder[i], bits[i][11]};
    assign take = trial >= {1'b0, divisor_stage[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      remainder[i+1] <= take ? 21'(trial - {1'b0, divisor_stage[i]}) : trial[20:0];
      bits[i+1] <= {bits[i][10:0], take};
      divisor_stage[i+1] <= divisor_stage[i];
      tag[i+1] <= tag[i];
    end
  end

  assign out_valid = valid[STAGES];
  assign quotient = bits[STAGES];
  assign out_divisor = divisor_stage[STAGES];
  assign out_tag = tag[STAGES];

endmodule
