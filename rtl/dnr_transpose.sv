// 8x8 flop transpose between the row and column engines.
// A window's eight words are written in eight cycles and read back transposed in the eight cycles
// after its last write. Windows alternate between writing rows and writing columns, so the next
// window can overwrite each line in the same cycle that the previous window's line is read from it.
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

  // orientation and read sequence
  logic write_by_column;
  logic read_by_column;
  logic read_valid;
  logic [2:0] read_index;
  logic last_write;

  assign last_write = in_valid && in_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_by_column <= 1'b0;
      read_by_column <= 1'b1;
      read_valid <= 1'b0;
      read_index <= '0;
    end else if (last_write) begin
      write_by_column <= !write_by_column;
      read_by_column <= !write_by_column;
      read_valid <= 1'b1;
      read_index <= '0;
    end else if (read_valid) begin
      read_valid <= read_index != 3'd7;
      read_index <= read_index + 3'd1;
    end
  end

  // entry writes
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      always_ff @(posedge clk) begin
        if (in_valid && in_index == (write_by_column ? 3'(j) : 3'(i))) begin
          entry[i][j] <= write_by_column ? in_word[i] : in_word[j];
        end
      end
    end
  end

  // transposed read
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_data[WIDTH*k +: WIDTH] = read_by_column ? entry[k][read_index] : entry[read_index][k];
    end
  end

  assign out_valid = read_valid;
  assign out_index = read_index;

endmodule
