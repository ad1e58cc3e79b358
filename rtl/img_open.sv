// Threshold and 3x3 opening of the binned image, one 160-bit row at a time.
// Each binned row is thresholded into a row buffer. A step then erodes the
// middle of the last three rows and dilates the middle of the last three
// eroded rows, so opened row k comes out with input row k+2. Two steps on
// empty rows after row 127 flush the last two opened rows.
module img_open (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_clear,

  input  logic         sum_valid,
  input  logic [19:0]  sum,
  input  logic [19:0]  cfg_threshold,

  input  logic         crop_idle,
  output logic         row_valid,
  output logic [6:0]   row_index,
  output logic [159:0] opened
);

  logic [159:0] assembly;
  logic [7:0]   col;
  logic         row_ready;
  logic [7:0]   step;
  logic [1:0]   step_phase;
  logic         step_pending;
  logic         step_start;
  logic [159:0] bottom;
  logic [159:0] upper;
  logic [159:0] middle;
  logic [159:0] vertical_and;
  logic [159:0] eroded_upper;
  logic [159:0] eroded_middle;
  logic [159:0] eroded_lower;
  logic [159:0] vertical_or;

  // threshold, column 0 ends up in bit 0
  always_ff @(posedge clk) begin
    if (sum_valid)
      assembly <= {(sum > cfg_threshold), assembly[159:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col <= '0;
      row_ready <= 1'b0;
    end else if (frame_clear) begin
      col <= '0;
      row_ready <= 1'b0;
    end else begin
      if (sum_valid)
        col <= (col == 8'd159) ? 8'd0 : col + 8'd1;
      if (sum_valid && col == 8'd159)
        row_ready <= 1'b1;
      else if (step_start)
        row_ready <= 1'b0;
    end
  end

  // a step waits until the crop unit is done with the last row
  assign step_pending = (step < 8'd128) ? row_ready : (step < 8'd130);
  assign step_start = step_pending & crop_idle & (step_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_phase <= '0;
    end else if (frame_clear) begin
      step <= '0;
      step_phase <= '0;
    end else begin
      if (step_start) begin
        step <= step + 8'd1;
        step_phase <= 2'd1;
      end else if (step_phase != 2'd0) begin
        step_phase <= step_phase + 2'd1;
      end
    end
  end

  // erosion, rows and columns outside the image are clear
  assign bottom = (step < 8'd128) ? assembly : '0;
  assign vertical_and = upper & middle & bottom;

  always_ff @(posedge clk) begin
    if (frame_clear)
      middle <= '0;
    else if (step_start)
      middle <= bottom;
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      upper <= middle;
      eroded_lower <= vertical_and & {vertical_and[158:0], 1'b0} & {1'b0, vertical_and[159:1]};
      eroded_middle <= eroded_lower;
      eroded_upper <= eroded_middle;
    end
  end

  // dilation, taken by the crop unit in the cycle after the erosion
  assign vertical_or = eroded_upper | eroded_middle | eroded_lower;
  assign opened = vertical_or | {vertical_or[158:0], 1'b0} | {1'b0, vertical_or[159:1]};
  assign row_valid = (step_phase == 2'd1) && (step >= 8'd3);
  assign row_index = 7'(step - 8'd3);

endmodule
