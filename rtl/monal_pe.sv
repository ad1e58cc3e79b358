// Monal-PE top level: image pipeline, control and the four search partitions
module monal_pe
  import monal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // template store, AXI4 read
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [31:0]  mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // through bus
  input  logic         thru_in_valid,
  output logic         thru_in_ready,
  input  logic [127:0] thru_in_data,
  output logic         thru_out_valid,
  input  logic         thru_out_ready,
  output logic [127:0] thru_out_data,

  // pixel port
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [15:0]  pix_data,

  // AXI4-Lite registers
  output logic         axil_aclk,
  input  logic         axil_rst_n,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,
  output logic         srch_pwr_req,
  input  logic         srch_pwr_good,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // clocks and resets
  logic                              axil_clk;
  logic                              axil_phase;
  logic                              divider_rst_n;
  logic                              core_rst_n;
  logic                              axil_side_rst_n;
  logic                              core_active;
  logic                              power_good;

  // AXI4-Lite to registers
  logic                              strobe;
  logic                              strobe_write;
  logic [11:0]                       strobe_addr;
  logic [31:0]                       strobe_wdata;
  logic [31:0]                       core_rdata;
  logic                              irq_level;

  // image pipeline
  logic [19:0]                       cfg_threshold;
  logic [5:0]                        cfg_crop_x;
  logic                              cfg_track;
  logic                              cmd_arm;
  logic                              cmd_disarm;
  logic                              cmd_load_done;
  logic                              armed;
  logic                              capture_busy;
  logic                              frame_accept;
  logic                              frame_end;
  logic                              broadcast_start;
  logic                              sil_valid;
  logic                              chamfer_busy;
  logic                              map_valid;
  logic                              broadcast_busy;
  logic                              map_loaded;
  logic                              evt_map_ready;
  logic                              evt_rebroadcast_done;
  logic                              evt_fifo_overflow;
  logic                              evt_load_refused;
  logic [15:0]                       frames_dropped;
  logic [15:0]                       frames_aborted;
  logic [7:0]                        centroid_x;
  logic [7:0]                        centroid_y;
  logic                              centroid_valid;
  logic [5:0]                        crop_x_held;
  logic                              map_wr_valid;
  logic [9:0]                        map_wr_addr;
  logic [63:0]                       map_wr_data;
  logic                              sil_rd_req;
  logic [7:0]                        sil_rd_addr;
  logic [63:0]                       sil_rd_data;
  logic                              sil_in_use;

  // power sequencer
  logic                              power_on;
  logic [2:0]                        power_state;
  logic                              power_request;
  logic                              clock_run;
  logic                              seq_part_rst_n;
  logic                              seq_clamp_pass;
  logic                              partitions_on;
  logic                              power_pending;
  logic                              power_lost;
  logic                              cmd_rebroadcast;
  logic                              map_unload;
  logic                              evt_power_on;
  logic                              evt_power_off;

  // search, sorter and read manager
  logic [31:4]                       template_base_reg;
  logic [15:0]                       template_count_reg;
  logic [7:0]                        window_x_reg;
  logic [7:0]                        window_y_reg;
  logic [31:4]                       sil_base_reg;
  logic                              search_start;
  logic                              search_busy;
  logic                              list_pending;
  logic [7:0]                        search_number;
  logic [31:0]                       search_cycles;
  logic                              evt_search_done;
  logic                              evt_mem_error;
  logic [31:4]                       template_base;
  logic [15:0]                       template_count;
  logic                              fetch_enable;
  logic                              fetch_idle;
  logic [7:0]                        win_x;
  logic [7:0]                        win_y;
  logic                              win_start;
  logic                              list_load;
  logic [CANDIDATES-1:0][15:0]       list_template;
  logic [CANDIDATES-1:0][11:0]       list_score;
  logic [CANDIDATES-1:0][3:0]        list_tx;
  logic [CANDIDATES-1:0][1:0]        list_ty;
  logic [3:0]                        list_count;
  logic [31:4]                       list_sil_base;

  // refine
  logic                              refine_busy;
  logic                              evt_refine_done;
  logic                              fetch_start;
  logic [31:4]                       fetch_base;
  logic                              beat_valid;
  logic [31:0]                       beat_data;
  logic                              refine_cand_req;
  logic                              refine_cand_we;
  logic [7:0]                        refine_cand_addr;
  logic [63:0]                       refine_cand_wdata;
  logic                              results_valid;
  logic [CANDIDATES-1:0][15:0]       result_template;
  logic [CANDIDATES-1:0][11:0]       result_score;
  logic [CANDIDATES-1:0][3:0]        result_tx;
  logic [CANDIDATES-1:0][1:0]        result_ty;
  logic [CANDIDATES-1:0][14:0]       result_mismatch;
  logic [CANDIDATES-1:0][1:0]        result_ex;
  logic [CANDIDATES-1:0][1:0]        result_ey;
  logic [3:0]                        result_count;
  logic [2:0]                        result_best;
  logic [7:0]                        result_number;
  logic [7:0]                        result_wx;
  logic [7:0]                        result_wy;

  // u_cand
  logic                              cand_req;
  logic                              cand_we;
  logic [7:0]                        cand_addr;
  logic [63:0]                       cand_wdata;
  logic [63:0]                       cand_rdata;
  logic                              cand_bist_fail;

  // memory BIST
  logic                              bist_start;
  logic                              bist_busy;
  logic                              bist_done;
  logic [20:0]                       bist_fail;
  logic [20:0]                       bist_notrun;
  logic                              evt_bist_done;
  logic                              bist_en;
  logic                              bist_clear;
  logic                              bist_req;
  logic                              bist_we;
  logic                              bist_check;
  logic [8:0]                        bist_addr;
  logic                              bist_data;
  logic [3:0]                        image_bist_fail;
  logic                              part_bist_start;

  // memory window
  logic [2:0]                        window_select;
  logic [8:0]                        window_addr;
  logic [63:0]                       window_wdata;
  logic                              window_write;
  logic                              window_read;
  logic                              window_busy;
  logic                              window_active;
  logic [63:0]                       window_rdata;
  logic                              mw_req;
  logic                              mw_we;
  logic [1:0]                        mw_sel;
  logic [8:0]                        mw_addr;
  logic [63:0]                       mw_wdata;
  logic [63:0]                       mw_rdata;
  logic                              mw_rvalid;
  logic                              window_cand_req;
  logic                              window_cand_we;
  logic [7:0]                        window_cand_addr;
  logic [63:0]                       window_cand_wdata;

  // partitions
  logic [PARTITIONS-1:0]             part_clk;
  logic                              part_clock_enable;
  logic                              part_rst_n;
  logic                              clamp_pass;
  logic [PARTITIONS-1:0]             pt_valid;
  logic [PARTITIONS-1:0][31:0]       pt_data;
  logic [PARTITIONS-1:0]             pt_last;
  logic [PARTITIONS-1:0]             raw_pt_ready;
  logic [PARTITIONS-1:0]             raw_score_valid;
  logic [PARTITIONS-1:0][11:0]       raw_score_value;
  logic [PARTITIONS-1:0][3:0]        raw_score_tx;
  logic [PARTITIONS-1:0][1:0]        raw_score_ty;
  logic [PARTITIONS-1:0]             raw_bist_done;
  logic [PARTITIONS-1:0][3:0]        raw_bist_fail;
  logic [PARTITIONS-1:0][3:0]        raw_scan_out;
  logic [PARTITIONS-1:0]             pt_ready;
  logic [PARTITIONS-1:0]             score_valid;
  logic [PARTITIONS-1:0][11:0]       score_value;
  logic [PARTITIONS-1:0][3:0]        score_tx;
  logic [PARTITIONS-1:0][1:0]        score_ty;
  logic [PARTITIONS-1:0]             part_bist_done;
  logic [PARTITIONS*4-1:0]           part_bist_fail;
  logic [PARTITIONS-1:0][3:0]        part_scan_out;

  // through bus
  logic                              thru_mid_valid;
  logic                              thru_mid_ready;
  logic [127:0]                      thru_mid_data;

  // core reset
  monal_reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The divider is reset only while both rst_n and axil_rst_n are asserted,
  // so the forwarded clock keeps running through either reset alone and the
  // AXI4-Lite side can answer an access that a core reset cut short.
  monal_reset_sync u_divider_rst (
    .clk       (clk),
    .rst_in_n  (rst_n | axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (divider_rst_n)
  );

  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n)
      axil_phase <= 1'b0;
    else
      axil_phase <= !axil_phase;
  end

  monal_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (axil_phase | test_mode),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  assign axil_aclk = axil_clk;

  // AXI4-Lite side resets
  monal_reset_sync u_axil_rst (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axil_side_rst_n)
  );

  // The AXI4-Lite side sees the core reset, its assertion too, only at its
  // own clock edges, so its handshake never changes between them.
  monal_sync u_core_sync_axil (
    .clk      (axil_clk),
    .rst_n    (divider_rst_n),
    .data_in  (rst_n),
    .data_out (core_active)
  );

  monal_sync #(.RESET_VALUE(1'b1)) u_power_good_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (srch_pwr_good),
    .data_out (power_good)
  );

  // register port
  top_axil u_axil (
    .axil_clk      (axil_clk),
    .rst_n         (axil_side_rst_n),
    .clock_rst_n   (divider_rst_n),
    .core_active   (core_active),
    .test_mode     (test_mode),
    .awvalid       (axil_awvalid),
    .awready       (axil_awready),
    .awaddr        (axil_awaddr),
    .wvalid        (axil_wvalid),
    .wready        (axil_wready),
    .wdata         (axil_wdata),
    .wstrb         (axil_wstrb),
    .bvalid        (axil_bvalid),
    .bready        (axil_bready),
    .bresp         (axil_bresp),
    .arvalid       (axil_arvalid),
    .arready       (axil_arready),
    .araddr        (axil_araddr),
    .rvalid        (axil_rvalid),
    .rready        (axil_rready),
    .rdata         (axil_rdata),
    .rresp         (axil_rresp),
    .strobe        (strobe),
    .strobe_write  (strobe_write),
    .strobe_addr   (strobe_addr),
    .strobe_wdata  (strobe_wdata),
    .core_rdata    (core_rdata),
    .irq_level     (irq_level),
    .power_request (power_request),
    .irq           (irq),
    .srch_pwr_req  (srch_pwr_req)
  );

  // Each access strobe must change only at a divided edge, which the core
  // sees as a phase-0 cycle. Otherwise it would be taken twice or not at all.
  strobe_on_divided_edge: assert property (
    @(posedge clk) disable iff (!core_rst_n || !axil_side_rst_n || test_mode) !$stable(strobe) |-> !axil_phase
  );

  top_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .phase              (axil_phase),
    .strobe             (strobe),
    .strobe_write       (strobe_write),
    .strobe_addr        (strobe_addr),
    .strobe_wdata       (strobe_wdata),
    .read_data          (core_rdata),
    .armed              (armed),
    .capture_busy       (capture_busy),
    .frame_accept       (frame_accept),
    .frame_end          (frame_end),
    .broadcast_start    (broadcast_start),
    .sil_valid          (sil_valid),
    .chamfer_busy       (chamfer_busy),
    .map_valid          (map_valid),
    .broadcast_busy     (broadcast_busy),
    .map_loaded         (map_loaded),
    .evt_map_ready      (evt_map_ready),
    .evt_fifo_overflow  (evt_fifo_overflow),
    .evt_load_refused   (evt_load_refused),
    .frames_dropped     (frames_dropped),
    .frames_aborted     (frames_aborted),
    .centroid_x         (centroid_x),
    .centroid_y         (centroid_y),
    .centroid_valid     (centroid_valid),
    .crop_x_held        (crop_x_held),
    .threshold          (cfg_threshold),
    .crop_x             (cfg_crop_x),
    .track              (cfg_track),
    .cmd_arm            (cmd_arm),
    .cmd_disarm         (cmd_disarm),
    .cmd_load_done      (cmd_load_done),
    .power_state        (power_state),
    .power_good         (power_good),
    .power_pending      (power_pending),
    .partitions_on      (partitions_on),
    .evt_power_on       (evt_power_on),
    .evt_power_off      (evt_power_off),
    .power_lost         (power_lost),
    .power_on           (power_on),
    .search_busy        (search_busy),
    .list_pending       (list_pending),
    .refine_busy        (refine_busy),
    .search_cycles      (search_cycles),
    .search_number      (search_number),
    .evt_search_done    (evt_search_done),
    .evt_refine_done    (evt_refine_done),
    .evt_mem_error      (evt_mem_error),
    .template_base      (template_base_reg),
    .template_count     (template_count_reg),
    .window_x           (window_x_reg),
    .window_y           (window_y_reg),
    .sil_base           (sil_base_reg),
    .search_start       (search_start),
    .results_valid      (results_valid),
    .result_template    (result_template),
    .result_score       (result_score),
    .result_tx          (result_tx),
    .result_ty          (result_ty),
    .result_mismatch    (result_mismatch),
    .result_ex          (result_ex),
    .result_ey          (result_ey),
    .result_count       (result_count),
    .result_best        (result_best),
    .result_number      (result_number),
    .result_wx          (result_wx),
    .result_wy          (result_wy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_notrun        (bist_notrun),
    .evt_bist_done      (evt_bist_done),
    .bist_start         (bist_start),
    .window_busy        (window_busy),
    .window_rdata       (window_rdata),
    .window_select      (window_select),
    .window_addr        (window_addr),
    .window_wdata       (window_wdata),
    .window_write       (window_write),
    .window_read        (window_read),
    .irq_level          (irq_level)
  );

  // power sequencer
  top_power_seq u_power_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .power_on         (power_on),
    .power_good       (power_good),
    .search_busy      (search_busy),
    .broadcast_busy   (broadcast_busy),
    .bist_busy        (bist_busy),
    .rebroadcast_done (evt_rebroadcast_done),
    .state            (power_state),
    .request          (power_request),
    .clock_run        (clock_run),
    .part_rst_n       (seq_part_rst_n),
    .clamp_pass       (seq_clamp_pass),
    .partitions_on    (partitions_on),
    .change_pending   (power_pending),
    .power_lost       (power_lost),
    .cmd_rebroadcast  (cmd_rebroadcast),
    .map_unload       (map_unload),
    .evt_power_on     (evt_power_on),
    .evt_power_off    (evt_power_off)
  );

  // test mode runs the partitions from the pins
  assign part_clock_enable = clock_run | test_mode;
  assign part_rst_n = test_mode ? rst_n : seq_part_rst_n;
  // A fall of power-good clamps at once: the synchronizer and the
  // sequencer take three core cycles, in which a collapsing VDD_SRCH would
  // reach the core through open clamps.
  assign clamp_pass = (seq_clamp_pass & srch_pwr_good) | test_mode;

  // image pipeline
  // A search and a BIST hold the silhouette from their start pulses on.
  assign sil_in_use = search_busy | list_pending | refine_busy | search_start | bist_start | bist_busy;
  assign window_active = window_write | window_read | window_busy;

  monal_image u_image (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .pix_valid            (pix_valid),
    .pix_sof              (pix_sof),
    .pix_data             (pix_data),
    .cfg_threshold        (cfg_threshold),
    .cfg_crop_x           (cfg_crop_x),
    .cfg_track            (cfg_track),
    .cmd_arm              (cmd_arm),
    .cmd_disarm           (cmd_disarm),
    .cmd_load_done        (cmd_load_done),
    .sil_in_use           (sil_in_use),
    .partitions_on        (partitions_on),
    .search_busy          (search_busy),
    .cmd_rebroadcast      (cmd_rebroadcast),
    .map_unload           (map_unload),
    .bist_clear_flags     (bist_start),
    .window_active        (window_active),
    .armed                (armed),
    .capture_busy         (capture_busy),
    .frame_accept         (frame_accept),
    .frame_end            (frame_end),
    .broadcast_start      (broadcast_start),
    .sil_valid            (sil_valid),
    .chamfer_busy         (chamfer_busy),
    .map_valid            (map_valid),
    .broadcast_busy       (broadcast_busy),
    .map_loaded           (map_loaded),
    .evt_map_ready        (evt_map_ready),
    .evt_rebroadcast_done (evt_rebroadcast_done),
    .evt_fifo_overflow    (evt_fifo_overflow),
    .evt_load_refused     (evt_load_refused),
    .frames_dropped       (frames_dropped),
    .frames_aborted       (frames_aborted),
    .centroid_x           (centroid_x),
    .centroid_y           (centroid_y),
    .centroid_valid       (centroid_valid),
    .crop_x_held          (crop_x_held),
    .map_wr_valid         (map_wr_valid),
    .map_wr_addr          (map_wr_addr),
    .map_wr_data          (map_wr_data),
    .sil_rd_req           (sil_rd_req),
    .sil_rd_addr          (sil_rd_addr),
    .sil_rd_data          (sil_rd_data),
    .mw_req               (mw_req),
    .mw_we                (mw_we),
    .mw_sel               (mw_sel),
    .mw_addr              (mw_addr),
    .mw_wdata             (mw_wdata),
    .mw_rdata             (mw_rdata),
    .mw_rvalid            (mw_rvalid),
    .bist_en              (bist_en),
    .bist_clear           (bist_clear),
    .bist_req             (bist_req),
    .bist_we              (bist_we),
    .bist_check           (bist_check),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_fail            (image_bist_fail)
  );

  // search
  top_search u_search (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (search_start),
    .abort              (power_lost),
    .template_base_reg  (template_base_reg),
    .template_count_reg (template_count_reg),
    .window_x_reg       (window_x_reg),
    .window_y_reg       (window_y_reg),
    .sil_base_reg       (sil_base_reg),
    .template_base      (template_base),
    .template_count     (template_count),
    .fetch_enable       (fetch_enable),
    .fetch_idle         (fetch_idle),
    .win_x              (win_x),
    .win_y              (win_y),
    .win_start          (win_start),
    .score_valid        (score_valid),
    .score_value        (score_value),
    .score_tx           (score_tx),
    .score_ty           (score_ty),
    .busy               (search_busy),
    .list_pending       (list_pending),
    .search_number      (search_number),
    .search_cycles      (search_cycles),
    .evt_search_done    (evt_search_done),
    .refine_busy        (refine_busy),
    .list_load          (list_load),
    .list_template      (list_template),
    .list_score         (list_score),
    .list_tx            (list_tx),
    .list_ty            (list_ty),
    .list_count         (list_count),
    .list_sil_base      (list_sil_base)
  );

  // template read manager
  top_fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .search_start      (win_start),
    .search_enable     (fetch_enable),
    .template_base     (template_base),
    .rounds            (template_count[15:2]),
    .search_idle       (fetch_idle),
    .refine_start      (fetch_start),
    .refine_base       (fetch_base),
    .refine_beat_valid (beat_valid),
    .refine_beat_data  (beat_data),
    .pt_ready          (pt_ready),
    .pt_valid          (pt_valid),
    .pt_data           (pt_data),
    .pt_last           (pt_last),
    .mem_arvalid       (mem_arvalid),
    .mem_arready       (mem_arready),
    .mem_araddr        (mem_araddr),
    .mem_rvalid        (mem_rvalid),
    .mem_rready        (mem_rready),
    .mem_rdata         (mem_rdata),
    .mem_rresp         (mem_rresp),
    .mem_rlast         (mem_rlast),
    .evt_mem_error     (evt_mem_error)
  );

  // four-beat INCR bursts of words
  assign mem_arlen = 8'd3;
  assign mem_arsize = 3'd2;
  assign mem_arburst = 2'd1;

  // refine
  top_refine u_refine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .list_load       (list_load),
    .list_template   (list_template),
    .list_score      (list_score),
    .list_tx         (list_tx),
    .list_ty         (list_ty),
    .list_count      (list_count),
    .list_wx         (win_x),
    .list_wy         (win_y),
    .list_sil_base   (list_sil_base),
    .list_number     (search_number),
    .fetch_start     (fetch_start),
    .fetch_base      (fetch_base),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .cand_req        (refine_cand_req),
    .cand_we         (refine_cand_we),
    .cand_addr       (refine_cand_addr),
    .cand_wdata      (refine_cand_wdata),
    .cand_rdata      (cand_rdata),
    .sil_rd_req      (sil_rd_req),
    .sil_rd_addr     (sil_rd_addr),
    .sil_rd_data     (sil_rd_data),
    .busy            (refine_busy),
    .evt_done        (evt_refine_done),
    .results_valid   (results_valid),
    .result_template (result_template),
    .result_score    (result_score),
    .result_tx       (result_tx),
    .result_ty       (result_ty),
    .result_mismatch (result_mismatch),
    .result_ex       (result_ex),
    .result_ey       (result_ey),
    .result_count    (result_count),
    .result_best     (result_best),
    .result_number   (result_number),
    .result_wx       (result_wx),
    .result_wy       (result_wy)
  );

  // u_cand belongs to the refine, or to the window while every engine is idle
  assign cand_req = refine_cand_req | window_cand_req;
  assign cand_we = window_cand_req ? window_cand_we : refine_cand_we;
  assign cand_addr = window_cand_req ? window_cand_addr : refine_cand_addr;
  assign cand_wdata = window_cand_req ? window_cand_wdata : refine_cand_wdata;

  monal_sram #(.DEPTH(256), .WIDTH(64)) u_cand (
    .clk        (clk),
    .req        (cand_req),
    .we         (cand_we),
    .addr       (cand_addr),
    .wdata      (cand_wdata),
    .rdata      (cand_rdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (cand_bist_fail)
  );

  // memory BIST
  top_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .partitions_on (partitions_on),
    .image_fail    (image_bist_fail),
    .cand_fail     (cand_bist_fail),
    .part_done     (part_bist_done),
    .part_fail     (part_bist_fail),
    .part_start    (part_bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .notrun        (bist_notrun),
    .evt_done      (evt_bist_done),
    .bist_en       (bist_en),
    .bist_clear    (bist_clear),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_check    (bist_check),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data)
  );

  // memory window
  top_mem_window u_mem_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write        (window_write),
    .read         (window_read),
    .select       (window_select),
    .addr         (window_addr),
    .wdata        (window_wdata),
    .busy         (window_busy),
    .rdata        (window_rdata),
    .image_req    (mw_req),
    .image_we     (mw_we),
    .image_sel    (mw_sel),
    .image_addr   (mw_addr),
    .image_wdata  (mw_wdata),
    .image_rdata  (mw_rdata),
    .image_rvalid (mw_rvalid),
    .cand_req     (window_cand_req),
    .cand_we      (window_cand_we),
    .cand_addr    (window_cand_addr),
    .cand_wdata   (window_cand_wdata),
    .cand_rdata   (cand_rdata)
  );

  // partition 0
  monal_clock_gate u_part_gate0 (
    .clk         (clk),
    .enable      (part_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk[0])
  );

  search_partition u_part0 (
    .clk          (part_clk[0]),
    .rst_n        (part_rst_n),
    .map_wr_valid (map_wr_valid),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .pt_valid     (pt_valid[0]),
    .pt_data      (pt_data[0]),
    .pt_last      (pt_last[0]),
    .pt_ready     (raw_pt_ready[0]),
    .win_x        (win_x),
    .win_y        (win_y),
    .win_start    (win_start),
    .score_valid  (raw_score_valid[0]),
    .score_value  (raw_score_value[0]),
    .score_tx     (raw_score_tx[0]),
    .score_ty     (raw_score_ty[0]),
    .bist_start   (part_bist_start),
    .bist_done    (raw_bist_done[0]),
    .bist_fail    (raw_bist_fail[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[8+:4]),
    .scan_out     (raw_scan_out[0])
  );

  top_part_clamp u_clamp0 (
    .pass           (clamp_pass),
    .pt_ready_in    (raw_pt_ready[0]),
    .score_valid_in (raw_score_valid[0]),
    .score_value_in (raw_score_value[0]),
    .score_tx_in    (raw_score_tx[0]),
    .score_ty_in    (raw_score_ty[0]),
    .bist_done_in   (raw_bist_done[0]),
    .bist_fail_in   (raw_bist_fail[0]),
    .scan_out_in    (raw_scan_out[0]),
    .pt_ready       (pt_ready[0]),
    .score_valid    (score_valid[0]),
    .score_value    (score_value[0]),
    .score_tx       (score_tx[0]),
    .score_ty       (score_ty[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[3:0]),
    .scan_out       (part_scan_out[0])
  );

  // partition 1
  monal_clock_gate u_part_gate1 (
    .clk         (clk),
    .enable      (part_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk[1])
  );

  search_partition u_part1 (
    .clk          (part_clk[1]),
    .rst_n        (part_rst_n),
    .map_wr_valid (map_wr_valid),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .pt_valid     (pt_valid[1]),
    .pt_data      (pt_data[1]),
    .pt_last      (pt_last[1]),
    .pt_ready     (raw_pt_ready[1]),
    .win_x        (win_x),
    .win_y        (win_y),
    .win_start    (win_start),
    .score_valid  (raw_score_valid[1]),
    .score_value  (raw_score_value[1]),
    .score_tx     (raw_score_tx[1]),
    .score_ty     (raw_score_ty[1]),
    .bist_start   (part_bist_start),
    .bist_done    (raw_bist_done[1]),
    .bist_fail    (raw_bist_fail[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[12+:4]),
    .scan_out     (raw_scan_out[1])
  );

  top_part_clamp u_clamp1 (
    .pass           (clamp_pass),
    .pt_ready_in    (raw_pt_ready[1]),
    .score_valid_in (raw_score_valid[1]),
    .score_value_in (raw_score_value[1]),
    .score_tx_in    (raw_score_tx[1]),
    .score_ty_in    (raw_score_ty[1]),
    .bist_done_in   (raw_bist_done[1]),
    .bist_fail_in   (raw_bist_fail[1]),
    .scan_out_in    (raw_scan_out[1]),
    .pt_ready       (pt_ready[1]),
    .score_valid    (score_valid[1]),
    .score_value    (score_value[1]),
    .score_tx       (score_tx[1]),
    .score_ty       (score_ty[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[7:4]),
    .scan_out       (part_scan_out[1])
  );

  // partition 2
  monal_clock_gate u_part_gate2 (
    .clk         (clk),
    .enable      (part_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk[2])
  );

  search_partition u_part2 (
    .clk          (part_clk[2]),
    .rst_n        (part_rst_n),
    .map_wr_valid (map_wr_valid),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .pt_valid     (pt_valid[2]),
    .pt_data      (pt_data[2]),
    .pt_last      (pt_last[2]),
    .pt_ready     (raw_pt_ready[2]),
    .win_x        (win_x),
    .win_y        (win_y),
    .win_start    (win_start),
    .score_valid  (raw_score_valid[2]),
    .score_value  (raw_score_value[2]),
    .score_tx     (raw_score_tx[2]),
    .score_ty     (raw_score_ty[2]),
    .bist_start   (part_bist_start),
    .bist_done    (raw_bist_done[2]),
    .bist_fail    (raw_bist_fail[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[16+:4]),
    .scan_out     (raw_scan_out[2])
  );

  top_part_clamp u_clamp2 (
    .pass           (clamp_pass),
    .pt_ready_in    (raw_pt_ready[2]),
    .score_valid_in (raw_score_valid[2]),
    .score_value_in (raw_score_value[2]),
    .score_tx_in    (raw_score_tx[2]),
    .score_ty_in    (raw_score_ty[2]),
    .bist_done_in   (raw_bist_done[2]),
    .bist_fail_in   (raw_bist_fail[2]),
    .scan_out_in    (raw_scan_out[2]),
    .pt_ready       (pt_ready[2]),
    .score_valid    (score_valid[2]),
    .score_value    (score_value[2]),
    .score_tx       (score_tx[2]),
    .score_ty       (score_ty[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[11:8]),
    .scan_out       (part_scan_out[2])
  );

  // partition 3
  monal_clock_gate u_part_gate3 (
    .clk         (clk),
    .enable      (part_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk[3])
  );

  search_partition u_part3 (
    .clk          (part_clk[3]),
    .rst_n        (part_rst_n),
    .map_wr_valid (map_wr_valid),
    .map_wr_addr  (map_wr_addr),
    .map_wr_data  (map_wr_data),
    .pt_valid     (pt_valid[3]),
    .pt_data      (pt_data[3]),
    .pt_last      (pt_last[3]),
    .pt_ready     (raw_pt_ready[3]),
    .win_x        (win_x),
    .win_y        (win_y),
    .win_start    (win_start),
    .score_valid  (raw_score_valid[3]),
    .score_value  (raw_score_value[3]),
    .score_tx     (raw_score_tx[3]),
    .score_ty     (raw_score_ty[3]),
    .bist_start   (part_bist_start),
    .bist_done    (raw_bist_done[3]),
    .bist_fail    (raw_bist_fail[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[20+:4]),
    .scan_out     (raw_scan_out[3])
  );

  top_part_clamp u_clamp3 (
    .pass           (clamp_pass),
    .pt_ready_in    (raw_pt_ready[3]),
    .score_valid_in (raw_score_valid[3]),
    .score_value_in (raw_score_value[3]),
    .score_tx_in    (raw_score_tx[3]),
    .score_ty_in    (raw_score_ty[3]),
    .bist_done_in   (raw_bist_done[3]),
    .bist_fail_in   (raw_bist_fail[3]),
    .scan_out_in    (raw_scan_out[3]),
    .pt_ready       (pt_ready[3]),
    .score_valid    (score_valid[3]),
    .score_value    (score_value[3]),
    .score_tx       (score_tx[3]),
    .score_ty       (score_ty[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[15:12]),
    .scan_out       (part_scan_out[3])
  );

  // top chains are stitched in layout
  assign scan_out = {part_scan_out, 8'd0};

  // through bus, north stage and south stage
  top_thru_slice #(.WIDTH(128)) u_thru_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (thru_in_valid),
    .in_ready  (thru_in_ready),
    .in_data   (thru_in_data),
    .out_valid (thru_mid_valid),
    .out_ready (thru_mid_ready),
    .out_data  (thru_mid_data)
  );

  top_thru_slice #(.WIDTH(128)) u_thru_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (thru_mid_valid),
    .in_ready  (thru_mid_ready),
    .in_data   (thru_mid_data),
    .out_valid (thru_out_valid),
    .out_ready (thru_out_ready),
    .out_data  (thru_out_data)
  );

endmodule
