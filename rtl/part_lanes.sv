// Score lanes: one 12-bit accumulator per translation, and the shadow of the sums
module part_lanes
  import monal_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         restart,
  input  logic [WINDOW_ROWS-1:0][63:0] rows,
  input  logic                         rows_valid,
  input  logic                         rows_last,

  output logic [LANES-1:0][11:0]       sums,
  output logic                         sums_valid
);

  logic                    fresh;
  logic [LANES-1:0][11:0]  accumulator;

  // The first point of a template adds to zero instead of clearing the
  // accumulators, so the next template starts right after the last point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      sums_valid <= 1'b0;
    end else begin
      if (restart)
        fresh <= 1'b1;
      else if (rows_valid)
        fresh <= rows_last;
      sums_valid <= rows_valid & rows_last;
    end
  end

  // lane ty * 16 + tx
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  value;
    logic [11:0] total;

    assign value = rows[lane / 16][4 * (lane % 16) +: 4];
    assign total = (fresh ? 12'd0 : accumulator[lane]) + 12'(value);

    always_ff @(posedge clk) begin
      if (rows_valid)
        accumulator[lane] <= total;
      if (rows_valid & rows_last)
        sums[lane] <= total;
    end
  end

endmodule
