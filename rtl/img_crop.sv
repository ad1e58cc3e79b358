// Crop of the opened rows into the silhouette memory, and the centroid
module img_crop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_clear,

  input  logic         row_valid,
  input  logic [6:0]   row_index,
  input  logic [159:0] opened,
  input  logic [5:0]   crop_x,
  output logic         crop_idle,

  output logic         sil_req,
  output logic [7:0]   sil_addr,
  output logic [63:0]  sil_wdata,

  output logic         tail_done,
  output logic [7:0]   centroid_x,
  output logic [7:0]   centroid_y,
  output logic         centroid_valid
);

  logic [159:0] row_bits;
  logic [6:0]   row;
  logic         scanning;
  logic [7:0]   column;
  logic [7:0]   crop_column;
  logic [63:0]  collected;
  logic         write_pending;
  logic         write_half;
  logic [14:0]  count;
  logic [21:0]  sum_x;
  logic [21:0]  sum_y;
  logic         last_scan;
  logic         dividing;
  logic [2:0]   divide_step;
  logic [21:0]  divisor;
  logic [22:0]  trial_x;
  logic [22:0]  trial_y;
  logic [7:0]   quotient_x;
  logic [7:0]   quotient_y;

  assign crop_idle = ~scanning & ~write_pending;

  // scan of the row for the centroid, which also collects the cropped words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      column <= '0;
    end else if (frame_clear) begin
      scanning <= 1'b0;
      column <= '0;
    end else if (row_valid) begin
      scanning <= 1'b1;
    end else if (scanning) begin
      column <= (column == 8'd159) ? 8'd0 : column + 8'd1;
      scanning <= (column != 8'd159);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      row_bits <= opened;
      row <= row_index;
    end else if (scanning) begin
      row_bits <= {1'b0, row_bits[159:1]};
    end
  end

  // columns crop_x to crop_x + 127 go out as two words
  assign crop_column = column - 8'(crop_x);

  always_ff @(posedge clk) begin
    if (scanning && !crop_column[7])
      collected <= {row_bits[0], collected[63:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_half <= 1'b0;
    end else begin
      write_pending <= scanning & ~frame_clear & ~crop_column[7] & (crop_column[5:0] == 6'd63);
      write_half <= crop_column[6];
    end
  end

  assign sil_req = write_pending;
  assign sil_addr = {row, write_half};
  assign sil_wdata = collected;

  // restoring division, eight quotient bits since x < 160 and y < 128
  assign trial_x = {1'b0, sum_x} - {1'b0, divisor};
  assign trial_y = {1'b0, sum_y} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_scan <= 1'b0;
      dividing <= 1'b0;
      divide_step <= '0;
      tail_done <= 1'b0;
    end else if (frame_clear) begin
      last_scan <= 1'b0;
      dividing <= 1'b0;
      divide_step <= '0;
      tail_done <= 1'b0;
    end else begin
      last_scan <= scanning && (column == 8'd159) && (row == 7'd127);
      tail_done <= dividing & (divide_step == 3'd7);
      if (last_scan)
        dividing <= 1'b1;
      else if (divide_step == 3'd7)
        dividing <= 1'b0;
      if (dividing)
        divide_step <= divide_step + 3'd1;
    end
  end

  // the sums become the remainders while dividing
  always_ff @(posedge clk) begin
    if (frame_clear) begin
      count <= '0;
      sum_x <= '0;
      sum_y <= '0;
    end else if (dividing) begin
      if (!trial_x[22])
        sum_x <= trial_x[21:0];
      if (!trial_y[22])
        sum_y <= trial_y[21:0];
    end else if (scanning && row_bits[0]) begin
      count <= count + 15'd1;
      sum_x <= sum_x + 22'(column);
      sum_y <= sum_y + 22'(row);
    end
  end

  always_ff @(posedge clk) begin
    if (!dividing) begin
      divisor <= {count, 7'd0};
    end else begin
      divisor <= divisor >> 1;
      quotient_x <= {quotient_x[6:0], ~trial_x[22]};
      quotient_y <= {quotient_y[6:0], ~trial_y[22]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_x <= '0;
      centroid_y <= '0;
      centroid_valid <= 1'b0;
    end else if (tail_done && count != 15'd0) begin
      centroid_x <= quotient_x;
      centroid_y <= quotient_y;
      centroid_valid <= 1'b1;
    end
  end

endmodule
