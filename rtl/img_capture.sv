// Pixel capture, four pixels a word, across the FIFO to the core clock
module img_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [15:0] pix_data,

  input  logic        word_take,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_sof,
  output logic        fifo_live,
  output logic        overflow
);

  logic        wr_rst_n;
  logic        rd_rst_n;
  logic [1:0]  delay_valid;
  logic [1:0]  delay_sof;
  logic [1:0][15:0] delay_data;
  logic        pixel_valid;
  logic        pixel_sof;
  logic [15:0] pixel_data;
  logic [1:0]  position;
  logic [47:0] held_pixels;
  logic        held_sof;
  logic        wr_en;
  logic        wr_overflow;
  logic        overflow_toggle;
  logic        overflow_synced;
  logic        overflow_seen;
  logic        rd_live;

  // either reset empties both sides
  monal_reset_sync u_wr_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n & rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  monal_reset_sync u_rd_reset (
    .clk       (clk),
    .rst_in_n  (rst_n & wr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  // The pixel inputs are delayed by the two stages of u_wr_reset, so a
  // pix_sof in the first cycle after a reset ends reaches the packing just
  // as its reset is released. The stages have no reset for that reason.
  always_ff @(posedge pix_clk) begin
    delay_valid <= {delay_valid[0], pix_valid};
    delay_sof <= {delay_sof[0], pix_sof};
    delay_data <= {delay_data[0], pix_data};
  end

  assign pixel_valid = delay_valid[1];
  assign pixel_sof = delay_sof[1];
  assign pixel_data = delay_data[1];

  // packing
  assign wr_en = pixel_valid & ~pixel_sof & (position == 2'd3);

  always_ff @(posedge pix_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      position <= '0;
      held_sof <= 1'b0;
    end else if (pixel_valid) begin
      if (pixel_sof) begin
        position <= 2'd1;
        held_sof <= 1'b1;
      end else begin
        position <= position + 2'd1;
        if (position == 2'd3)
          held_sof <= 1'b0;
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (pixel_valid)
      held_pixels <= {pixel_data, held_pixels[47:16]};
  end

  img_async_fifo #(
    .WIDTH (65)
  ) u_fifo (
    .wr_clk      (pix_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_en       (wr_en),
    .wr_data     ({held_sof, pixel_data, held_pixels}),
    .wr_overflow (wr_overflow),
    .rd_clk      (clk),
    .rd_rst_n    (rd_rst_n),
    .rd_en       (word_take),
    .rd_valid    (word_valid),
    .rd_data     ({word_sof, word_data})
  );

  // overflow event to the core clock
  always_ff @(posedge pix_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      overflow_toggle <= 1'b0;
    else if (wr_overflow)
      overflow_toggle <= ~overflow_toggle;
  end

  monal_sync u_overflow_sync (
    .clk      (clk),
    .rst_n    (rd_rst_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_synced)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      overflow <= overflow_synced ^ overflow_seen;
    end
  end

  // the core side sees the FIFO reset as a level
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_live <= 1'b0;
    else
      rd_live <= 1'b1;
  end

  monal_sync u_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rd_live),
    .data_out (fifo_live)
  );

endmodule
