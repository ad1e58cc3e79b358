// Point sequencing and bank read addresses of the search partition.
// Each FIFO word holds two points, and each point takes two cycles: in the
// first every bank reads the word holding column X0 and in the second the
// word after it, always from the row among Y0 to Y0 + 3 that falls in that
// bank. Words or rows outside the 128 x 128 map are flagged so that the
// aligners read them as 15.
module part_address_gen (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      win_x,
  input  logic [7:0]      win_y,
  input  logic            win_start,

  input  logic            fifo_empty,
  input  logic [32:0]     fifo_head,
  output logic            fifo_pop,

  output logic            read_req,
  output logic [3:0][7:0] read_addr,

  output logic [3:0]      capture_outside,
  output logic [3:0]      capture_shift,
  output logic [1:0]      capture_rotate,
  output logic            capture_second,
  output logic            capture_last
);

  logic [7:0] origin_x;
  logic [7:0] origin_y;

  logic       second;
  logic       upper;

  logic [7:0] point_x;
  logic [7:0] point_y;
  logic       point_last;
  logic       point_second;
  logic       point_valid;

  logic [8:0] map_x;
  logic [8:0] map_y;
  logic       map_last;
  logic       map_second;
  logic       map_valid;

  logic [5:0] word;
  logic [3:0] outside_next;

  logic [3:0] read_outside;
  logic [3:0] read_shift;
  logic [1:0] read_rotate;
  logic       read_second;
  logic       read_last;

  logic [3:0] macro_outside;
  logic [3:0] macro_shift;
  logic [1:0] macro_rotate;
  logic       macro_second;
  logic       macro_last;

  // window origin
  always_ff @(posedge clk) begin
    if (win_start) begin
      origin_x <= win_x;
      origin_y <= win_y;
    end
  end

  // two cycles a point, two points a word
  assign fifo_pop = second & upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      upper <= 1'b0;
    end else begin
      second <= ~second & ~fifo_empty;
      if (second)
        upper <= ~upper;
    end
  end

  // point select
  // The head word and its half stay put for both cycles of a point, so the
  // point registers load every cycle.
  always_ff @(posedge clk) begin
    point_x <= upper ? fifo_head[23:16] : fifo_head[7:0];
    point_y <= upper ? fifo_head[31:24] : fifo_head[15:8];
    point_last <= upper & fifo_head[32];
    point_second <= second;
  end

  // map position of the window's corner
  always_ff @(posedge clk) begin
    map_x <= {1'b0, point_x} + {1'b0, origin_x};
    map_y <= {1'b0, point_y} + {1'b0, origin_y};
    map_last <= point_last;
    map_second <= point_second;
  end

  // valid along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      map_valid <= 1'b0;
      read_req <= 1'b0;
      read_second <= 1'b0;
      macro_second <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      point_valid <= ~fifo_empty;
      map_valid <= point_valid;
      read_req <= map_valid;
      read_second <= map_valid & map_second;
      macro_second <= read_second;
      capture_second <= macro_second;
    end
  end

  // bank addresses
  assign word = {1'b0, map_x[8:4]} + 6'(map_second);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0] group;

    // Bank b holds the next group of four rows when b is below Y0 mod 4.
    assign group = {1'b0, map_y[8:2]} + 8'(2'(bank) < map_y[1:0]);
    assign outside_next[bank] = (word > 6'd7) | (group > 8'd31);

    always_ff @(posedge clk) begin
      read_addr[bank] <= {group[4:0], word[2:0]};
    end
  end

  // side information, delayed to meet the captured read data
  always_ff @(posedge clk) begin
    read_outside <= outside_next;
    read_shift <= map_x[3:0];
    read_rotate <= map_y[1:0];
    read_last <= map_last;

    macro_outside <= read_outside;
    macro_shift <= read_shift;
    macro_rotate <= read_rotate;
    macro_last <= read_last;

    capture_outside <= macro_outside;
    capture_shift <= macro_shift;
    capture_rotate <= macro_rotate;
    capture_last <= macro_last;
  end

endmodule
