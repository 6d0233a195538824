// Threshold and survivor count of a window, one coefficient column a cycle. AC coefficients whose
// magnitude is below the window's threshold are zeroed and DC is kept. The survivors are counted
// over the eight columns, and the count N stands at the output in the cycle that count_done is
// high. The weight floor(64 / (1 + N)) is held from the cycle after that for eight cycles.
module dnr_threshold_count (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                load,
  input  logic [dnr_pkg::THRESHOLD_BITS-1:0]  load_threshold,
  input  logic                                in_valid,
  input  logic [2:0]                          in_index,
  input  logic [8*dnr_pkg::COEF_BITS-1:0]     in_data,
  output logic                                out_valid,
  output logic [2:0]                          out_index,
  output logic [8*dnr_pkg::COEF_BITS-1:0]     out_data,
  output logic [dnr_pkg::WEIGHT_BITS-1:0]     weight,
  output logic [5:0]                          count,
  output logic                                count_done
);

  localparam int COEF_BITS = dnr_pkg::COEF_BITS;
  localparam int THRESHOLD_BITS = dnr_pkg::THRESHOLD_BITS;

  // threshold queue
  // A threshold is loaded with row 0 and used 14 cycles later, so up to three windows can be
  // waiting. The slot pointers are one-hot.
  logic [THRESHOLD_BITS-1:0] queue [3];
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic last_column;

  assign last_column = in_valid && in_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
    end else begin
      if (load) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (last_column) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (load && write_slot[k]) begin
        queue[k] <= load_threshold;
      end
    end
  end

  logic [THRESHOLD_BITS-1:0] threshold;

  always_comb begin
    threshold = '0;
    for (int k = 0; k < 3; k++) begin
      threshold = threshold | (queue[k] & {THRESHOLD_BITS{read_slot[k]}});
    end
  end

  // compare and zero
  logic signed [COEF_BITS-1:0] coef [8];
  logic [COEF_BITS-1:0] magnitude [8];
  logic [7:0] below;
  logic [7:0] survives;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coef[k] = in_data[COEF_BITS*k +: COEF_BITS];
      magnitude[k] = coef[k] < 0 ? -coef[k] : coef[k];
      below[k] = magnitude[k] < threshold;
      survives[k] = !below[k] && coef[k] != 0;
    end
    if (in_index == 3'd0) begin
      below[0] = 1'b0;
      survives[0] = 1'b0;
    end
  end

  logic valid_q;
  logic [2:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index_q <= '0;
    end else begin
      valid_q <= in_valid;
      index_q <= in_index;
    end
  end

  logic [7:0] survives_q;

  always_ff @(posedge clk) begin
    survives_q <= survives;
    for (int k = 0; k < 8; k++) begin
      out_data[COEF_BITS*k +: COEF_BITS] <= below[k] ? '0 : coef[k];
    end
  end

  assign out_valid = valid_q;
  assign out_index = index_q;

  // survivor count
  logic [3:0] column_count;

  always_comb begin
    column_count = '0;
    for (int k = 0; k < 8; k++) begin
      column_count = column_count + 4'(survives_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      count <= (index_q == 3'd0 ? 6'd0 : count) + 6'(column_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_done <= 1'b0;
    end else begin
      count_done <= valid_q && index_q == 3'd7;
    end
  end

  // weight floor(64 / (1 + N))
  always_ff @(posedge clk) begin
    if (count_done) begin
      case (count) inside
        6'd0:            weight <= 7'd64;
        6'd1:            weight <= 7'd32;
        6'd2:            weight <= 7'd21;
        6'd3:            weight <= 7'd16;
        6'd4:            weight <= 7'd12;
        6'd5:            weight <= 7'd10;
        6'd6:            weight <= 7'd9;
        6'd7:            weight <= 7'd8;
        6'd8:            weight <= 7'd7;
        6'd9:            weight <= 7'd6;
        [6'd10:6'd11]:   weight <= 7'd5;
        [6'd12:6'd15]:   weight <= 7'd4;
        [6'd16:6'd20]:   weight <= 7'd3;
        [6'd21:6'd31]:   weight <= 7'd2;
        default:         weight <= 7'd1;
      endcase
    end
  end

endmodule
