// Search partition: map banks, point FIFO, score lanes and minimum tree.
// The map arrives as rows, and row r is written to bank r mod 4. Every
// template point is scored in two cycles, in which each bank reads two
// neighbouring words of its row, the aligners cut out the window's 16
// columns and the rows are rotated onto the 16 x WINDOW_ROWS lanes. At a
// template's end the lane sums go to a shadow and the minimum tree reports
// the best translation while the next template runs.
module search_partition (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        map_wr_valid,
  input  logic [9:0]  map_wr_addr,
  input  logic [63:0] map_wr_data,

  input  logic        pt_valid,
  input  logic [31:0] pt_data,
  input  logic        pt_last,
  output logic        pt_ready,

  input  logic [7:0]  win_x,
  input  logic [7:0]  win_y,
  input  logic        win_start,

  output logic        score_valid,
  output logic [11:0] score_value,
  output logic [3:0]  score_tx,
  output logic [1:0]  score_ty,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import monal_pkg::*;

  logic                         map_wr_valid_q;
  logic [9:0]                   map_wr_addr_q;
  logic [63:0]                  map_wr_data_q;
  logic                         pt_valid_q;
  logic [31:0]                  pt_data_q;
  logic                         pt_last_q;
  logic [7:0]                   win_x_q;
  logic [7:0]                   win_y_q;
  logic                         win_start_q;
  logic                         bist_start_q;

  logic                         fifo_empty;
  logic [32:0]                  fifo_head;
  logic                         fifo_pop;

  logic                         read_req;
  logic [3:0][7:0]              read_addr;
  logic [3:0]                   capture_outside;
  logic [3:0]                   capture_shift;
  logic [1:0]                   capture_rotate;
  logic                         capture_second;
  logic                         capture_last;

  logic [7:0]                   write_addr;
  logic [3:0]                   bank_req;
  logic [3:0][7:0]              bank_addr;
  logic [3:0][63:0]             bank_rdata;
  logic [3:0]                   bank_fail;
  logic [3:0][63:0]             aligned;

  logic [WINDOW_ROWS-1:0][63:0] rows;
  logic                         rows_valid;
  logic                         rows_last;
  logic [LANES-1:0][11:0]       sums;
  logic                         sums_valid;

  logic                         bist_en;
  logic                         bist_clear;
  logic                         bist_req;
  logic                         bist_we;
  logic                         bist_check;
  logic [8:0]                   bist_addr;
  logic                         bist_data;
  logic                         bist_end;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wr_valid_q <= 1'b0;
      pt_valid_q <= 1'b0;
      win_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      map_wr_valid_q <= map_wr_valid;
      pt_valid_q <= pt_valid;
      win_start_q <= win_start;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    map_wr_addr_q <= map_wr_addr;
    map_wr_data_q <= map_wr_data;
    pt_data_q <= pt_data;
    pt_last_q <= pt_last;
    win_x_q <= win_x;
    win_y_q <= win_y;
  end

  // point FIFO
  part_point_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pt_valid_q),
    .push_word ({pt_last_q, pt_data_q}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head      (fifo_head),
    .ready     (pt_ready)
  );

  // address generation
  part_address_gen u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_x           (win_x_q),
    .win_y           (win_y_q),
    .win_start       (win_start_q),
    .fifo_empty      (fifo_empty),
    .fifo_head       (fifo_head),
    .fifo_pop        (fifo_pop),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .capture_outside (capture_outside),
    .capture_shift   (capture_shift),
    .capture_rotate  (capture_rotate),
    .capture_second  (capture_second),
    .capture_last    (capture_last)
  );

  // Map writes and searches never overlap, so a write takes the bank port
  // whenever it comes.
  assign write_addr = {map_wr_addr_q[9:5], map_wr_addr_q[2:0]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    assign bank_req[bank] = (map_wr_valid_q & (map_wr_addr_q[4:3] == 2'(bank))) | read_req;
    assign bank_addr[bank] = map_wr_valid_q ? write_addr : read_addr[bank];
  end

  // map banks, row r in bank r mod 4
  monal_sram #(.DEPTH(256), .WIDTH(64)) u_bank0 (
    .clk        (clk),
    .req        (bank_req[0]),
    .we         (map_wr_valid_q),
    .addr       (bank_addr[0]),
    .wdata      (map_wr_data_q),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bank_fail[0])
  );

  monal_sram #(.DEPTH(256), .WIDTH(64)) u_bank1 (
    .clk        (clk),
    .req        (bank_req[1]),
    .we         (map_wr_valid_q),
    .addr       (bank_addr[1]),
    .wdata      (map_wr_data_q),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bank_fail[1])
  );

  monal_sram #(.DEPTH(256), .WIDTH(64)) u_bank2 (
    .clk        (clk),
    .req        (bank_req[2]),
    .we         (map_wr_valid_q),
    .addr       (bank_addr[2]),
    .wdata      (map_wr_data_q),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bank_fail[2])
  );

  monal_sram #(.DEPTH(256), .WIDTH(64)) u_bank3 (
    .clk        (clk),
    .req        (bank_req[3]),
    .we         (map_wr_valid_q),
    .addr       (bank_addr[3]),
    .wdata      (map_wr_data_q),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bank_fail[3])
  );

  // hold and align, one beside each bank
  part_bank_align u_align0 (
    .clk     (clk),
    .capture (bank_rdata[0]),
    .outside (capture_outside[0]),
    .shift   (capture_shift),
    .aligned (aligned[0])
  );

  part_bank_align u_align1 (
    .clk     (clk),
    .capture (bank_rdata[1]),
    .outside (capture_outside[1]),
    .shift   (capture_shift),
    .aligned (aligned[1])
  );

  part_bank_align u_align2 (
    .clk     (clk),
    .capture (bank_rdata[2]),
    .outside (capture_outside[2]),
    .shift   (capture_shift),
    .aligned (aligned[2])
  );

  part_bank_align u_align3 (
    .clk     (clk),
    .capture (bank_rdata[3]),
    .outside (capture_outside[3]),
    .shift   (capture_shift),
    .aligned (aligned[3])
  );

  // rotation, lanes and minimum
  part_rotate u_rotate (
    .clk            (clk),
    .rst_n          (rst_n),
    .aligned        (aligned),
    .capture_rotate (capture_rotate),
    .capture_second (capture_second),
    .capture_last   (capture_last),
    .rows           (rows),
    .rows_valid     (rows_valid),
    .rows_last      (rows_last)
  );

  part_lanes u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (win_start_q),
    .rows       (rows),
    .rows_valid (rows_valid),
    .rows_last  (rows_last),
    .sums       (sums),
    .sums_valid (sums_valid)
  );

  part_min_tree u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .sums        (sums),
    .sums_valid  (sums_valid),
    .score_valid (score_valid),
    .score_value (score_value),
    .score_tx    (score_tx),
    .score_ty    (score_ty)
  );

  // memory BIST
  monal_bist #(.DEPTH(256)) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_q),
    .busy       (),
    .done       (bist_end),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // The banks' compare flops have no reset and hold X until the first BIST,
  // so the fail bits are passed only with done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_end;
      bist_fail <= bank_fail & {4{bist_end}};
    end
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
