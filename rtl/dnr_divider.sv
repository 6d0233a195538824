// Pipelined divider: one partial-sum entry in and one output sample out per cycle.
// y = clip(floor((2*S + Sw) / (2*Sw)), 0, 1023) for the entry {Sw[10:0], S[22:0]}.
// We form the numerator, test the quotient against 1024 and then run a restoring division
// with one quotient bit a stage, so the remainder stays below 2*Sw and fits 12 bits.
module dnr_divider #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [33:0]         in_sum,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                next_valid,
  output logic [TAG_BITS-1:0] next_tag,
  output logic [9:0]          out_sample
);

  localparam int BITS = 10;
  localparam int STAGES = BITS + 3;

  // numerator and divisor
  logic [10:0] weight;
  logic [22:0] sum;

  assign weight = in_sum[33:23];
  assign sum = in_sum[22:0];

  logic [STAGES-1:0] valid;
  logic [TAG_BITS-1:0] tag [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
    tag[0] <= in_tag;
    for (int i = 1; i < STAGES; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  // 2*S + Sw, in two steps so that no carry runs through all 24 bits in one cycle
  logic [12:0] numerator_low;
  logic [11:0] numerator_high;
  logic [23:0] numerator;
  logic [10:0] divisor [STAGES-1];
  logic        negative [STAGES-1];

  always_ff @(posedge clk) begin
    numerator_low <= {1'b0, sum[10:0], 1'b0} + {2'b00, weight};
    numerator_high <= {1'b0, sum[21:11]};
    divisor[0] <= weight;
    negative[0] <= sum[22];
  end

  always_ff @(posedge clk) begin
    numerator <= {numerator_high + {11'd0, numerator_low[12]}, numerator_low[11:0]};
    divisor[1] <= divisor[0];
    negative[1] <= negative[0];
  end

  // overflow test
  logic        overflow [STAGES-1];
  logic [11:0] remainder [STAGES-1];
  logic [9:0]  bits [STAGES-1];

  always_ff @(posedge clk) begin
    overflow[2] <= numerator[23:10] >= {2'b00, divisor[1], 1'b0};
    remainder[2] <= numerator[21:10];
    bits[2] <= numerator[9:0];
    divisor[2] <= divisor[1];
    negative[2] <= negative[1];
  end

  // Restoring stages. bits shifts dividend bits out at the top and quotient bits in below.
  // The trial subtraction of 2*Sw is split at bit 7 with both upper results ready, because a
  // single 13-bit ripple chain and the select take most of the cycle.
  logic [6:0]  low [STAGES-1];
  logic [6:0]  high_direct [STAGES-1];
  logic [6:0]  high_borrow [STAGES-1];
  logic [6:0]  high [STAGES-1];
  logic        fits [STAGES-1];
  logic [11:0] shifted [STAGES-1];

  for (genvar stage = 2; stage < STAGES - 1; stage++) begin : g_stage
    assign low[stage] = {1'b0, remainder[stage][5:0]} - {1'b0, divisor[stage][5:0]};
    assign high_direct[stage] = {1'b0, remainder[stage][11:6]} - {2'b00, divisor[stage][10:6]};
    assign high_borrow[stage] = {1'b0, remainder[stage][11:6]} - {2'b00, divisor[stage][10:6]} - 7'd1;
    assign high[stage] = low[stage][6] ? high_borrow[stage] : high_direct[stage];
    assign fits[stage] = !high[stage][6];
    assign shifted[stage] = {remainder[stage][10:0], bits[stage][BITS-1]};

    if (stage < STAGES - 2) begin : g_next
      always_ff @(posedge clk) begin
        remainder[stage+1] <= fits[stage] ? {high[stage][4:0], low[stage][5:0], bits[stage][BITS-1]} : shifted[stage];
        bits[stage+1] <= {bits[stage][BITS-2:0], fits[stage]};
        divisor[stage+1] <= divisor[stage];
        overflow[stage+1] <= overflow[stage];
        negative[stage+1] <= negative[stage];
      end
    end else begin : g_last
      // clip
      always_ff @(posedge clk) begin
        if (negative[stage]) begin
          out_sample <= 10'd0;
        end else if (overflow[stage]) begin
          out_sample <= 10'd1023;
        end else begin
          out_sample <= {bits[stage][BITS-2:0], fits[stage]};
        end
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];
  assign next_valid = valid[STAGES-2];
  assign next_tag = tag[STAGES-2];

endmodule
