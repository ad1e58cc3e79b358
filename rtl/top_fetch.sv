// Template read manager and point distribution.
// Bursts of four words go out at most every fourth cycle, in turn to the
// partitions that have room, and the silhouette fetch of the refine goes
// first whenever it needs words. Every burst's destination is queued at
// issue, and the in-order read data is routed by the head of that queue.
module top_fetch
  import monal_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // search
  input  logic                             search_start,
  input  logic                             search_enable,
  input  logic [31:4]                      template_base,
  input  logic [13:0]                      rounds,
  output logic                             search_idle,

  // refine
  input  logic                             refine_start,
  input  logic [31:4]                      refine_base,
  output logic                             refine_beat_valid,
  output logic [31:0]                      refine_beat_data,

  // partitions
  input  logic [PARTITIONS-1:0]            pt_ready,
  output logic [PARTITIONS-1:0]            pt_valid,
  output logic [PARTITIONS-1:0][31:0]      pt_data,
  output logic [PARTITIONS-1:0]            pt_last,

  // AXI4 read
  output logic                             mem_arvalid,
  input  logic                             mem_arready,
  output logic [31:0]                      mem_araddr,
  input  logic                             mem_rvalid,
  output logic                             mem_rready,
  input  logic [31:0]                      mem_rdata,
  input  logic [1:0]                       mem_rresp,
  input  logic                             mem_rlast,
  output logic                             evt_mem_error
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [2:0] TO_REFINE = 3'd4;

  // issue state
  logic [PARTITIONS-1:0]            ready_q;
  logic [PARTITIONS-1:0][13:0]      round;
  logic [PARTITIONS-1:0][4:0]       burst;
  logic [PARTITIONS-1:0][1:0]       outstanding;
  logic [1:0]                       turn;
  logic [1:0]                       gap;
  logic                             refine_active;
  logic [6:0]                       refine_burst;
  logic                             slot_free;
  logic                             turn_eligible;
  logic                             issue_refine;
  logic                             issue_search;
  logic [27:0]                      issue_base;
  logic [20:0]                      issue_offset;
  logic [31:4]                      burst_address;

  // destination queue
  logic [QUEUE_DEPTH-1:0][2:0]      queue;
  logic [2:0]                       queue_write;
  logic [2:0]                       queue_read;
  logic [3:0]                       queue_count;
  logic [2:0]                       head;
  logic                             beat_done;

  // captured read data
  logic                             r_valid;
  logic [31:0]                      r_data;
  logic [1:0]                       r_resp;
  logic                             r_last;
  logic [PARTITIONS-1:0][6:0]       word_count;

  assign slot_free = (gap == 2'd0) && !mem_arvalid && (queue_count != 4'(QUEUE_DEPTH));
  assign turn_eligible = search_enable && (round[turn] != rounds) && (outstanding[turn] != 2'd2) && ready_q[turn];
  assign issue_refine = slot_free && refine_active;
  assign issue_search = slot_free && !refine_active && turn_eligible && !search_start;

  // template t = 4k + p at burst 32 t, burst b within it, in 16-byte units
  assign issue_base = refine_active ? refine_base : template_base;
  assign issue_offset = refine_active ? {14'd0, refine_burst} : {round[turn], turn, burst[turn]};

  // bursts start on 16-byte boundaries, so none crosses a 4 KB one
  assign mem_araddr = {burst_address, 4'd0};

  assign head = queue[queue_read];
  assign beat_done = r_valid && r_last;

  // address channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_arvalid <= 1'b0;
      gap <= '0;
      turn <= '0;
      refine_active <= 1'b0;
      refine_burst <= '0;
      ready_q <= '0;
    end else begin
      ready_q <= pt_ready;
      if (mem_arvalid && mem_arready)
        mem_arvalid <= 1'b0;
      if (gap != 2'd0)
        gap <= gap - 2'd1;

      if (refine_start) begin
        refine_active <= 1'b1;
        refine_burst <= '0;
      end

      if (issue_refine || issue_search) begin
        mem_arvalid <= 1'b1;
        gap <= 2'd3;
      end

      if (issue_refine) begin
        refine_burst <= refine_burst + 7'd1;
        if (refine_burst == 7'd127)
          refine_active <= 1'b0;
      end

      // a partition that can't take a burst gives up its turn
      if (search_start)
        turn <= '0;
      else if (slot_free && !refine_active)
        turn <= turn + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_refine || issue_search)
      burst_address <= issue_base + 28'(issue_offset);
  end

  // per-partition progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
      burst <= '0;
      outstanding <= '0;
      word_count <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (search_start) begin
          round[p] <= '0;
          burst[p] <= '0;
          word_count[p] <= '0;
        end else if (issue_search && (turn == 2'(p))) begin
          burst[p] <= burst[p] + 5'd1;
          if (burst[p] == 5'd31)
            round[p] <= round[p] + 14'd1;
        end

        if (r_valid && (head == 3'(p)))
          word_count[p] <= word_count[p] + 7'd1;

        if ((issue_search && (turn == 2'(p))) && !(beat_done && (head == 3'(p))))
          outstanding[p] <= outstanding[p] + 2'd1;
        else if (!(issue_search && (turn == 2'(p))) && (beat_done && (head == 3'(p))))
          outstanding[p] <= outstanding[p] - 2'd1;
      end
    end
  end

  assign search_idle = (outstanding == '0);

  // destination queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (issue_refine || issue_search)
        queue_write <= queue_write + 3'd1;
      if (beat_done)
        queue_read <= queue_read + 3'd1;
      if ((issue_refine || issue_search) && !beat_done)
        queue_count <= queue_count + 4'd1;
      else if (!(issue_refine || issue_search) && beat_done)
        queue_count <= queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_refine)
      queue[queue_write] <= TO_REFINE;
    else if (issue_search)
      queue[queue_write] <= {1'b0, turn};
  end

  // read data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      r_valid <= mem_rvalid && mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= mem_rdata;
    r_resp <= mem_rresp;
    r_last <= mem_rlast;
  end

  // routing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= '0;
      pt_last <= '0;
      refine_beat_valid <= 1'b0;
      evt_mem_error <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        pt_valid[p] <= r_valid && (head == 3'(p));
        pt_last[p] <= r_valid && (head == 3'(p)) && (word_count[p] == 7'd127);
      end
      refine_beat_valid <= r_valid && (head == TO_REFINE);
      evt_mem_error <= r_valid && (r_resp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (r_valid && (head == 3'(p)))
        pt_data[p] <= r_data;
    end
    refine_beat_data <= r_data;
  end

endmodule
