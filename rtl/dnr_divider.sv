// Pipelined divider: one partial-sum entry in and one output sample out per cycle.
// y = clip(floor((2*S + Sw) / (2*Sw)), 0, 1023) for the entry {Sw[10:0], S[22:0]}.
// We first test the quotient against 1024 and then run a restoring division with one
// quotient bit a stage, so the remainder stays below 2*Sw and never needs more than 12 bits.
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
  output logic [9:0]          out_sample
);

  localparam int BITS = 10;
  localparam int STAGES = BITS + 2;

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

  logic [23:0] numerator;
  logic [11:0] divisor [STAGES-1];
  logic        negative [STAGES-1];

  always_ff @(posedge clk) begin
    numerator <= {sum[21:0], 1'b0} + {13'd0, weight};
    divisor[0] <= {weight, 1'b0};
    negative[0] <= sum[22];
  end

  // overflow test
  logic        overflow [STAGES-1];
  logic [11:0] remainder [STAGES-1];
  logic [9:0]  bits [STAGES-1];

  always_ff @(posedge clk) begin
    overflow[1] <= numerator[23:10] >= {2'b00, divisor[0]};
    remainder[1] <= numerator[21:10];
    bits[1] <= numerator[9:0];
    divisor[1] <= divisor[0];
    negative[1] <= negative[0];
  end

  // restoring stages; bits shifts dividend bits out at the top and quotient bits in below
  logic [12:0] trial [STAGES-1];
  logic        fits [STAGES-1];

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    assign trial[stage] = {remainder[stage], bits[stage][BITS-1]} - {1'b0, divisor[stage]};
    assign fits[stage] = !trial[stage][12];

    if (stage < STAGES - 2) begin : g_next
      always_ff @(posedge clk) begin
        remainder[stage+1] <= fits[stage] ? trial[stage][11:0] : {remainder[stage][10:0], bits[stage][BITS-1]};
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

endmodule
