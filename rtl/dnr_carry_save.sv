// Carry-save tree of 3:2 compressors, TERMS addends down to a sum and a carry word (modulo 2^WIDTH).
// Each instance compresses one level and hands the rest to an instance of itself.
module dnr_carry_save #(
  parameter int TERMS = 3,
  parameter int WIDTH = 16
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  localparam int GROUPS = TERMS / 3;
  localparam int LEFT = TERMS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (TERMS == 1) begin : g_one
    assign sum = terms[0];
    assign carry = '0;
  end else if (TERMS == 2) begin : g_two
    assign sum = terms[0];
    assign carry = terms[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = terms[3*g];
      assign b = terms[3*g+1];
      assign c = terms[3*g+2];
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                               | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = terms[3*GROUPS+r];
    end

    dnr_carry_save #(
      .TERMS (NEXT),
      .WIDTH (WIDTH)
    ) u_rest (
      .terms (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
