// Frame control takes words from the FIFO, decides on each frame and feeds
// the binning. A word with the start-of-frame flag either starts an accepted
// frame or is counted as a dropped one. An accepted frame is aborted by an
// early start of frame, a FIFO reset or an overflow, and otherwise ends when
// the crop unit reports its last row after 81,920 words.
module img_frame (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_sof,
  input  logic        fifo_live,
  input  logic        overflow,
  output logic        word_take,

  input  logic        cmd_arm,
  input  logic        cmd_disarm,
  input  logic        sil_in_use,
  input  logic        chamfer_busy,
  input  logic [5:0]  cfg_crop_x,
  input  logic        cfg_track,
  input  logic [7:0]  centroid_x,
  input  logic        tail_done,

  output logic        bin_valid,
  output logic [63:0] bin_data,
  output logic [7:0]  bin_col,
  output logic [1:0]  bin_phase,

  output logic        accept,
  output logic        frame_clear,
  output logic        frame_start,
  output logic        frame_end,
  output logic        armed,
  output logic        capture_busy,
  output logic [15:0] frames_dropped,
  output logic [15:0] frames_aborted,
  output logic [5:0]  crop_x
);

  logic        receiving;
  logic [1:0]  take_gap;
  logic        held_valid;
  logic        held_sof;
  logic [63:0] held_data;
  logic [7:0]  col;
  logic [8:0]  row;
  logic        abort;
  logic        drop;
  logic        forward;
  logic        last_word;
  logic [7:0]  track_offset;
  logic [5:0]  next_crop_x;

  // one word every four cycles at most, the rate of the row accumulator
  assign word_take = word_valid & (take_gap == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take_gap <= '0;
    else if (word_take)
      take_gap <= 2'd3;
    else if (take_gap != 2'd0)
      take_gap <= take_gap - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= word_take;
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      held_sof <= word_sof;
      held_data <= word_data;
    end
  end

  // frame decision
  assign abort = receiving & ((held_valid & held_sof) | ~fifo_live | overflow);
  // chamfer_busy rises a cycle after frame_end
  assign accept = held_valid & held_sof & ~(capture_busy & ~abort) & armed & ~sil_in_use & ~chamfer_busy & ~frame_end;
  assign drop = held_valid & held_sof & ~accept;
  assign forward = accept | (receiving & held_valid & ~held_sof & ~abort);
  assign last_word = (col == 8'd159) && (row == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      capture_busy <= 1'b0;
      frame_clear <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      frame_clear <= accept | abort;
      frame_start <= accept;
      frame_end <= capture_busy & ~receiving & tail_done;

      if (accept) begin
        receiving <= 1'b1;
        capture_busy <= 1'b1;
      end else if (abort) begin
        receiving <= 1'b0;
        capture_busy <= 1'b0;
      end else if (forward && last_word) begin
        receiving <= 1'b0;
      end else if (!receiving && tail_done) begin
        capture_busy <= 1'b0;
      end
    end
  end

  // position of the next word
  always_ff @(posedge clk) begin
    if (accept) begin
      col <= 8'd1;
      row <= '0;
    end else if (forward) begin
      if (col == 8'd159) begin
        col <= '0;
        row <= row + 9'd1;
      end else begin
        col <= col + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= forward;
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      bin_data <= held_data;
      bin_col <= accept ? 8'd0 : col;
      bin_phase <= accept ? 2'd0 : row[1:0];
    end
  end

  // arming, ARM wins over DISARM and over the frame that consumes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (cmd_arm)
      armed <= 1'b1;
    else if (cmd_disarm || accept)
      armed <= 1'b0;
  end

  // frame counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped <= '0;
      frames_aborted <= '0;
    end else begin
      if (drop && frames_dropped != 16'hFFFF)
        frames_dropped <= frames_dropped + 16'd1;
      if (abort && frames_aborted != 16'hFFFF)
        frames_aborted <= frames_aborted + 16'd1;
    end
  end

  // crop column, fixed for the frame at its start
  assign track_offset = centroid_x - 8'd64;
  assign next_crop_x = cfg_track ? ((centroid_x < 8'd64) ? 6'd0 : (track_offset > 8'd32) ? 6'd32 : track_offset[5:0])
                                 : ((cfg_crop_x > 6'd32) ? 6'd32 : cfg_crop_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crop_x <= '0;
    else if (accept)
      crop_x <= next_crop_x;
  end

endmodule
