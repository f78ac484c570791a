// Pipelined non-restoring divider for curve normalisation, one quotient bit per stage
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
  // upper part of the dividend alone is already below the divisor. A negative remainder is not
  // restored but corrected by adding the divisor in the next stage, which keeps the quotient
  // decision off the remainder's select.
  localparam int STAGES = 12;

  // Stage 0 is the input and stages 1 to STAGES are registers. We keep the registers apart from
  // the stage view because some simulators reject a variable written both by a continuous
  // assignment and by a process.
  logic [STAGES:1] valid_q;
  logic [STAGES-1:1][21:0] remainder_q;
  logic [STAGES:1][11:0] bits_q;
  logic [STAGES:1][20:0] divisor_q;
  logic [STAGES:1][TAG_W-1:0] tag_q;
  logic [STAGES:0] valid;
  logic [STAGES-1:0][21:0] remainder;
  logic [STAGES:0][11:0] bits;
  logic [STAGES:0][20:0] divisor_stage;
  logic [STAGES:0][TAG_W-1:0] tag;

  assign valid = {valid_q, in_valid};
  assign remainder = {remainder_q, 1'b0, dividend[32:12]};
  assign bits = {bits_q, dividend[11:0]};
  assign divisor_stage = {divisor_q, divisor};
  assign tag = {tag_q, in_tag};

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [21:0] trial;
    logic [21:0] operand;
    // The last stage keeps only the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic take;

    // Add the divisor after a negative remainder, else subtract it
    assign trial = {remainder[i][20:0], bits[i][11]};
    assign operand = {1'b0, divisor_stage[i]} ^ {22{!remainder[i][21]}};
    assign next = trial + operand + {21'd0, !remainder[i][21]};
    assign take = !next[21];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i+1] <= 1'b0;
      end else begin
        valid_q[i+1] <= valid[i];
      end
    end

    // No remainder after the last stage
    if (i < STAGES - 1) begin : g_remainder
      always_ff @(posedge clk) begin
        remainder_q[i+1] <= next;
      end
    end

    always_ff @(posedge clk) begin
      bits_q[i+1] <= {bits[i][10:0], take};
      divisor_q[i+1] <= divisor_stage[i];
      tag_q[i+1] <= tag[i];
    end
  end

  assign out_valid = valid[STAGES];
  assign quotient = bits[STAGES];
  assign out_divisor = divisor_stage[STAGES];
  assign out_tag = tag[STAGES];

endmodule
