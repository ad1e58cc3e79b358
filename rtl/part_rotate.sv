// Row rotation from the four banks onto the lane rows
module part_rotate
  import monal_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0][63:0]             aligned,
  input  logic [1:0]                   capture_rotate,
  input  logic                         capture_second,
  input  logic                         capture_last,

  output logic [WINDOW_ROWS-1:0][63:0] rows,
  output logic                         rows_valid,
  output logic                         rows_last
);

  logic [1:0] aligned_rotate;
  logic       aligned_valid;
  logic       aligned_last;

  // side information of the aligned words
  always_ff @(posedge clk) begin
    aligned_rotate <= capture_rotate;
    aligned_last <= capture_last;
    rows_last <= aligned_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      aligned_valid <= capture_second;
      rows_valid <= aligned_valid;
    end
  end

  // lane row ty takes bank (Y0 + ty) mod 4
  for (genvar ty = 0; ty < WINDOW_ROWS; ty++) begin : g_row
    always_ff @(posedge clk) begin
      rows[ty] <= aligned[aligned_rotate + 2'(ty)];
    end
  end

endmodule
