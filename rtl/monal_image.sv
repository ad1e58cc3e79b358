// Image pipeline of the top level. Pixels are captured, binned, thresholded
// and opened, and the cropped silhouette goes to u_sil together with the
// centroid. The chamfer then builds the distance map in u_map_even and
// u_map_odd, and the broadcast sends it to the partitions. Each macro has a
// multiplexer in front that serves the refine's read port and the memory
// window first, then whichever engine owns the macro at the time.
module monal_image (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [15:0] pix_data,

  // configuration, core registers
  input  logic [19:0] cfg_threshold,
  input  logic [5:0]  cfg_crop_x,
  input  logic        cfg_track,

  // commands and conditions from the control side
  input  logic        cmd_arm,
  input  logic        cmd_disarm,
  input  logic        cmd_load_done,
  input  logic        sil_in_use,
  input  logic        partitions_on,
  input  logic        search_busy,
  input  logic        cmd_rebroadcast,
  input  logic        map_unload,
  input  logic        bist_clear_flags,
  input  logic        window_active,

  // status
  output logic        armed,
  output logic        capture_busy,
  output logic        frame_accept,
  output logic        frame_end,
  output logic        broadcast_start,
  output logic        sil_valid,
  output logic        chamfer_busy,
  output logic        map_valid,
  output logic        broadcast_busy,
  output logic        map_loaded,
  output logic        evt_map_ready,
  output logic        evt_rebroadcast_done,
  output logic        evt_fifo_overflow,
  output logic        evt_load_refused,
  output logic [15:0] frames_dropped,
  output logic [15:0] frames_aborted,
  output logic [7:0]  centroid_x,
  output logic [7:0]  centroid_y,
  output logic        centroid_valid,
  output logic [5:0]  crop_x_held,

  // map broadcast to the four partitions
  output logic        map_wr_valid,
  output logic [9:0]  map_wr_addr,
  output logic [63:0] map_wr_data,

  // u_sil read port of the refine
  input  logic        sil_rd_req,
  input  logic [7:0]  sil_rd_addr,
  output logic [63:0] sil_rd_data,

  // memory window, mw_sel 0 to 3 picks u_rowacc, u_sil, u_map_even, u_map_odd
  input  logic        mw_req,
  input  logic        mw_we,
  input  logic [1:0]  mw_sel,
  input  logic [8:0]  mw_addr,
  input  logic [63:0] mw_wdata,
  output logic [63:0] mw_rdata,
  output logic        mw_rvalid,

  // BIST bus, bist_fail bits in the order of mw_sel
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic        bist_check,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_fail
);

  // capture and frame control
  logic        word_take;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sof;
  logic        fifo_live;
  logic        overflow;

  logic        bin_valid;
  logic [63:0] bin_data;
  logic [7:0]  bin_col;
  logic [1:0]  bin_phase;
  logic        frame_clear;
  logic        frame_start;
  logic        tail_done;

  // binning, opening and crop
  logic         acc_req;
  logic         acc_we;
  logic [7:0]   acc_addr;
  logic [19:0]  acc_wdata;
  logic         sum_valid;
  logic [19:0]  sum;
  logic         crop_idle;
  logic         row_valid;
  logic [6:0]   row_index;
  logic [159:0] opened;
  logic         crop_sil_req;
  logic [7:0]   crop_sil_addr;
  logic [63:0]  crop_sil_wdata;

  // chamfer and broadcast
  logic        chamfer_start;
  logic        chamfer_running;
  logic        chamfer_done;
  logic        chamfer_sil_req;
  logic [7:0]  chamfer_sil_addr;
  logic        chamfer_even_req;
  logic        chamfer_even_we;
  logic [8:0]  chamfer_even_addr;
  logic [63:0] chamfer_map_wdata;
  logic        chamfer_odd_req;
  logic        chamfer_odd_we;
  logic [8:0]  chamfer_odd_addr;
  logic        broadcast_done;
  logic        broadcast_even_req;
  logic        broadcast_odd_req;
  logic [8:0]  broadcast_addr;

  // macro ports
  logic        rowacc_req;
  logic        rowacc_we;
  logic [7:0]  rowacc_addr;
  logic [31:0] rowacc_wdata;
  logic [31:0] rowacc_rdata;
  logic        sil_req;
  logic        sil_we;
  logic [7:0]  sil_addr;
  logic [63:0] sil_wdata;
  logic [63:0] sil_rdata;
  logic        even_req;
  logic        even_we;
  logic [8:0]  even_addr;
  logic [63:0] even_wdata;
  logic [63:0] even_rdata;
  logic        odd_req;
  logic        odd_we;
  logic [8:0]  odd_addr;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;

  // memory window
  logic       window_rowacc;
  logic       window_sil;
  logic       window_even;
  logic       window_odd;
  logic [1:0] window_read;
  logic [1:0] window_sel_first;
  logic [1:0] window_sel_second;

  img_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_data   (pix_data),
    .word_take  (word_take),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sof   (word_sof),
    .fifo_live  (fifo_live),
    .overflow   (overflow)
  );

  assign evt_fifo_overflow = overflow;

  img_frame u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .fifo_live      (fifo_live),
    .overflow       (overflow),
    .word_take      (word_take),
    .cmd_arm        (cmd_arm),
    .cmd_disarm     (cmd_disarm),
    .sil_in_use     (sil_in_use),
    .chamfer_busy   (chamfer_busy),
    .cfg_crop_x     (cfg_crop_x),
    .cfg_track      (cfg_track),
    .centroid_x     (centroid_x),
    .tail_done      (tail_done),
    .bin_valid      (bin_valid),
    .bin_data       (bin_data),
    .bin_col        (bin_col),
    .bin_phase      (bin_phase),
    .accept         (frame_accept),
    .frame_clear    (frame_clear),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .armed          (armed),
    .capture_busy   (capture_busy),
    .frames_dropped (frames_dropped),
    .frames_aborted (frames_aborted),
    .crop_x         (crop_x_held)
  );

  img_binning u_binning (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_clear (frame_clear),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .bin_col     (bin_col),
    .bin_phase   (bin_phase),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (rowacc_rdata[19:0]),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  img_open u_open (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_clear   (frame_clear),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .cfg_threshold (cfg_threshold),
    .crop_idle     (crop_idle),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .opened        (opened)
  );

  img_crop u_crop (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_clear    (frame_clear),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .opened         (opened),
    .crop_x         (crop_x_held),
    .crop_idle      (crop_idle),
    .sil_req        (crop_sil_req),
    .sil_addr       (crop_sil_addr),
    .sil_wdata      (crop_sil_wdata),
    .tail_done      (tail_done),
    .centroid_x     (centroid_x),
    .centroid_y     (centroid_y),
    .centroid_valid (centroid_valid)
  );

  img_schedule u_schedule (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_accept         (frame_accept),
    .frame_start          (frame_start),
    .frame_end            (frame_end),
    .capture_busy         (capture_busy),
    .cmd_load_done        (cmd_load_done),
    .sil_in_use           (sil_in_use),
    .partitions_on        (partitions_on),
    .search_busy          (search_busy),
    .cmd_rebroadcast      (cmd_rebroadcast),
    .map_unload           (map_unload),
    .bist_clear_flags     (bist_clear_flags),
    .window_active        (window_active),
    .chamfer_start        (chamfer_start),
    .chamfer_done         (chamfer_done),
    .broadcast_start      (broadcast_start),
    .broadcast_busy       (broadcast_busy),
    .broadcast_done       (broadcast_done),
    .sil_valid            (sil_valid),
    .map_valid            (map_valid),
    .map_loaded           (map_loaded),
    .chamfer_busy         (chamfer_busy),
    .evt_map_ready        (evt_map_ready),
    .evt_rebroadcast_done (evt_rebroadcast_done),
    .evt_load_refused     (evt_load_refused)
  );

  img_chamfer u_chamfer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (chamfer_start),
    .busy       (chamfer_running),
    .done       (chamfer_done),
    .sil_req    (chamfer_sil_req),
    .sil_addr   (chamfer_sil_addr),
    .sil_rdata  (sil_rdata),
    .even_req   (chamfer_even_req),
    .even_we    (chamfer_even_we),
    .even_addr  (chamfer_even_addr),
    .even_rdata (even_rdata),
    .odd_req    (chamfer_odd_req),
    .odd_we     (chamfer_odd_we),
    .odd_addr   (chamfer_odd_addr),
    .odd_rdata  (odd_rdata),
    .map_wdata  (chamfer_map_wdata)
  );

  img_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (broadcast_start),
    .abort        (map_unload),
    .busy         (broadcast_busy),
    .done         (broadcast_done),
    .even_req     (broadcast_even_req),
    .odd_req      (broadcast_odd_req),
    .map_addr     (broadcast_addr),
    .even_rdata   (even_rdata),
    .odd_rdata    (odd_rdata),
    .map_wr_valid (map_wr_valid),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data)
  );

  // owner multiplexers
  assign window_rowacc = mw_req & (mw_sel == 2'd0);
  assign window_sil = mw_req & (mw_sel == 2'd1);
  assign window_even = mw_req & (mw_sel == 2'd2);
  assign window_odd = mw_req & (mw_sel == 2'd3);

  assign rowacc_req = window_rowacc | acc_req;
  assign rowacc_we = window_rowacc ? mw_we : acc_we;
  assign rowacc_addr = window_rowacc ? mw_addr[7:0] : acc_addr;
  assign rowacc_wdata = window_rowacc ? mw_wdata[31:0] : {12'd0, acc_wdata};

  assign sil_req = sil_rd_req | window_sil | crop_sil_req | chamfer_sil_req;
  assign sil_we = ~sil_rd_req & (window_sil ? mw_we : crop_sil_req);
  assign sil_addr = sil_rd_req ? sil_rd_addr : window_sil ? mw_addr[7:0] : crop_sil_req ? crop_sil_addr : chamfer_sil_addr;
  assign sil_wdata = window_sil ? mw_wdata : crop_sil_wdata;

  assign even_req = window_even | chamfer_even_req | broadcast_even_req;
  assign even_we = window_even ? mw_we : chamfer_even_we;
  assign even_addr = window_even ? mw_addr : chamfer_running ? chamfer_even_addr : broadcast_addr;
  assign even_wdata = window_even ? mw_wdata : chamfer_map_wdata;

  assign odd_req = window_odd | chamfer_odd_req | broadcast_odd_req;
  assign odd_we = window_odd ? mw_we : chamfer_odd_we;
  assign odd_addr = window_odd ? mw_addr : chamfer_running ? chamfer_odd_addr : broadcast_addr;
  assign odd_wdata = window_odd ? mw_wdata : chamfer_map_wdata;

  // window read data, two cycles after the request like the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_read <= '0;
    else
      window_read <= {window_read[0], mw_req & ~mw_we};
  end

  always_ff @(posedge clk) begin
    window_sel_first <= mw_sel;
    window_sel_second <= window_sel_first;
  end

  assign mw_rvalid = window_read[1];

  always_comb begin
    case (window_sel_second)
      2'd0: mw_rdata = {32'd0, rowacc_rdata};
      2'd1: mw_rdata = sil_rdata;
      2'd2: mw_rdata = even_rdata;
      default: mw_rdata = odd_rdata;
    endcase
  end

  assign sil_rd_data = sil_rdata;

  // memories
  monal_sram #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_rowacc (
    .clk        (clk),
    .req        (rowacc_req),
    .we         (rowacc_we),
    .addr       (rowacc_addr),
    .wdata      (rowacc_wdata),
    .rdata      (rowacc_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[0])
  );

  monal_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_sil (
    .clk        (clk),
    .req        (sil_req),
    .we         (sil_we),
    .addr       (sil_addr),
    .wdata      (sil_wdata),
    .rdata      (sil_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[1])
  );

  monal_sram #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_map_even (
    .clk        (clk),
    .req        (even_req),
    .we         (even_we),
    .addr       (even_addr),
    .wdata      (even_wdata),
    .rdata      (even_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[2])
  );

  monal_sram #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_map_odd (
    .clk        (clk),
    .req        (odd_req),
    .we         (odd_we),
    .addr       (odd_addr),
    .wdata      (odd_wdata),
    .rdata      (odd_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[3])
  );

endmodule
