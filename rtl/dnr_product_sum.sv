// Sum of four constant products in carry-save form: sum + carry + bias = COEF0*x0 + .. + COEF3*x3.
// Every set bit of a coefficient gives one shifted copy of its input, and a negative coefficient
// gives inverted copies, whose missing +1 each is collected in the constant bias.
module dnr_product_sum #(
  parameter int IN_BITS = 16,
  parameter int WIDTH = 26,
  parameter int COEF0 = 0,
  parameter int COEF1 = 0,
  parameter int COEF2 = 0,
  parameter int COEF3 = 0
) (
  input  logic [4*IN_BITS-1:0] in_data,
  output logic [WIDTH-1:0]     sum,
  output logic [WIDTH-1:0]     carry,
  output logic [WIDTH-1:0]     bias
);

  function automatic int coefficient(int i);
    case (i)
      0: return COEF0;
      1: return COEF1;
      2: return COEF2;
      default: return COEF3;
    endcase
  endfunction

  function automatic int magnitude(int i);
    return coefficient(i) < 0 ? -coefficient(i) : coefficient(i);
  endfunction

  function automatic int ones(int value);
    int total;
    total = 0;
    for (int b = 0; b < 8; b++) begin
      total += (value >> b) & 1;
    end
    return total;
  endfunction

  function automatic int first_term(int i);
    int total;
    total = 0;
    for (int j = 0; j < i; j++) begin
      total += ones(magnitude(j));
    end
    return total;
  endfunction

  function automatic int negative_terms();
    int total;
    total = 0;
    for (int j = 0; j < 4; j++) begin
      if (coefficient(j) < 0) begin
        total += ones(magnitude(j));
      end
    end
    return total;
  endfunction

  localparam int TERMS = first_term(4);

  logic [TERMS-1:0][WIDTH-1:0] terms;

  for (genvar i = 0; i < 4; i++) begin : g_input
    logic signed [WIDTH-1:0] value;

    assign value = WIDTH'($signed(in_data[IN_BITS*i +: IN_BITS]));

    for (genvar b = 0; b < 8; b++) begin : g_bit
      if (((magnitude(i) >> b) & 1) == 1) begin : g_term
        localparam int SLOT = first_term(i) + ones(magnitude(i) & ((1 << b) - 1));

        if (coefficient(i) < 0) begin : g_minus
          assign terms[SLOT] = ~(value <<< b);
        end else begin : g_plus
          assign terms[SLOT] = value <<< b;
        end
      end
    end
  end

  dnr_carry_save #(
    .TERMS (TERMS),
    .WIDTH (WIDTH)
  ) u_tree (
    .terms (terms),
    .sum   (sum),
    .carry (carry)
  );

  assign bias = WIDTH'(negative_terms());

endmodule
