// 8x8 shift-register transpose between a row engine and a column engine. A window's eight words
// shift in over eight cycles, and in the next eight the array shifts the other way, which puts the
// window out transposed while the next window shifts in. Windows therefore alternate between
// shifting up (in at row 7, out at row 0) and shifting left (in at column 7, out at column 0).
// The array stands in for the last register of the engine in front, and the output edge has a
// register of its own.
module dnr_transpose #(
  parameter int WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [2:0]         in_index,
  input  logic [8*WIDTH-1:0] in_data,
  output logic               out_valid,
  output logic [2:0]         out_index,
  output logic [8*WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [8][8];
  logic [WIDTH-1:0] in_word [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      in_word[k] = in_data[WIDTH*k +: WIDTH];
    end
  end

  // direction and read sequence
  logic shift_left;
  logic read_valid;
  logic [2:0] read_index;
  logic last_write;

  assign last_write = in_valid && in_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_left <= 1'b0;
      read_valid <= 1'b0;
      read_index <= '0;
    end else if (last_write) begin
      shift_left <= !shift_left;
      read_valid <= 1'b1;
      read_index <= '0;
    end else if (read_valid) begin
      read_valid <= read_index != 3'd7;
      read_index <= read_index + 3'd1;
    end
  end

  // shift array
  // The array shifts on every clock, also when no window needs it, so the cells need no hold
  // path. This is safe because a window's eight writes and eight reads come in sixteen
  // consecutive cycles.
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      logic [WIDTH-1:0] from_right;
      logic [WIDTH-1:0] from_below;

      if (j == 7) begin : g_right_edge
        assign from_right = in_word[i];
      end else begin : g_right_inner
        assign from_right = entry[i][j+1];
      end

      if (i == 7) begin : g_bottom_edge
        assign from_below = in_word[j];
      end else begin : g_bottom_inner
        assign from_below = entry[i+1][j];
      end

      always_ff @(posedge clk) begin
        entry[i][j] <= shift_left ? from_right : from_below;
      end
    end
  end

  // output register
  logic out_valid_q;
  logic [2:0] out_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_index_q <= '0;
    end else begin
      out_valid_q <= read_valid;
      out_index_q <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      out_data[WIDTH*k +: WIDTH] <= shift_left ? entry[k][0] : entry[0][k];
    end
  end

  assign out_valid = out_valid_q;
  assign out_index = out_index_q;

endmodule
