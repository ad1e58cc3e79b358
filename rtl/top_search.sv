// Search control and sorter.
// A search takes its parameters at the start, sends the window to the
// partitions and counts the scores in. Scores are held one per partition and
// inserted one a cycle into an eight-entry list kept in (score, template)
// order. At the end the list goes to the refine, or waits there while the
// refine is still busy with the previous one.
module top_search
  import monal_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              start,
  input  logic                              abort,
  input  logic [31:4]                       template_base_reg,
  input  logic [15:0]                       template_count_reg,
  input  logic [7:0]                        window_x_reg,
  input  logic [7:0]                        window_y_reg,
  input  logic [31:4]                       sil_base_reg,

  // read manager
  output logic [31:4]                       template_base,
  output logic [15:0]                       template_count,
  output logic                              fetch_enable,
  input  logic                              fetch_idle,

  // partitions
  output logic [7:0]                        win_x,
  output logic [7:0]                        win_y,
  output logic                              win_start,
  input  logic [PARTITIONS-1:0]             score_valid,
  input  logic [PARTITIONS-1:0][11:0]       score_value,
  input  logic [PARTITIONS-1:0][3:0]        score_tx,
  input  logic [PARTITIONS-1:0][1:0]        score_ty,

  // status
  output logic                              busy,
  output logic                              list_pending,
  output logic [7:0]                        search_number,
  output logic [31:0]                       search_cycles,
  output logic                              evt_search_done,

  // record list for the refine
  input  logic                              refine_busy,
  output logic                              list_load,
  output logic [CANDIDATES-1:0][15:0]       list_template,
  output logic [CANDIDATES-1:0][11:0]       list_score,
  output logic [CANDIDATES-1:0][3:0]        list_tx,
  output logic [CANDIDATES-1:0][1:0]        list_ty,
  output logic [3:0]                        list_count,
  output logic [31:4]                       list_sil_base
);

  logic                                running;
  logic                                aborting;
  logic [15:0]                         scores_in;
  logic                                last_score;

  // held scores
  logic [PARTITIONS-1:0]               held;
  logic [PARTITIONS-1:0][11:0]         held_score;
  logic [PARTITIONS-1:0][3:0]          held_tx;
  logic [PARTITIONS-1:0][1:0]          held_ty;
  logic [PARTITIONS-1:0][13:0]         held_round;
  logic [PARTITIONS-1:0][13:0]         round;

  // insertion
  logic                                insert;
  logic [1:0]                          pick;
  logic [11:0]                         new_score;
  logic [15:0]                         new_template;
  logic [3:0]                          new_tx;
  logic [1:0]                          new_ty;
  logic [CANDIDATES-1:0]               entry_valid;
  logic [CANDIDATES-1:0]               goes_before;

  assign busy = running || aborting;
  assign fetch_enable = running;
  assign list_count = (template_count > 16'd8) ? 4'd8 : template_count[3:0];

  // lowest partition with a held score
  always_comb begin
    pick = '0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (held[p])
        pick = 2'(p);
    end
  end

  assign insert = |held;
  assign new_score = held_score[pick];
  assign new_template = {held_round[pick], pick};
  assign new_tx = held_tx[pick];
  assign new_ty = held_ty[pick];
  assign last_score = insert && (scores_in == template_count - 16'd1);

  // the new record goes before every entry that is empty or greater
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      goes_before[i] = !entry_valid[i]
                     || (new_score < list_score[i])
                     || ((new_score == list_score[i]) && (new_template < list_template[i]));
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      aborting <= 1'b0;
      list_pending <= 1'b0;
      list_load <= 1'b0;
      evt_search_done <= 1'b0;
      win_start <= 1'b0;
      search_number <= '0;
      search_cycles <= '0;
      scores_in <= '0;
    end else begin
      list_load <= 1'b0;
      evt_search_done <= 1'b0;
      win_start <= start;

      if (start) begin
        running <= 1'b1;
        search_number <= search_number + 8'd1;
        search_cycles <= '0;
        scores_in <= '0;
      end else if (running && abort) begin
        running <= 1'b0;
        aborting <= 1'b1;
      end else if (running) begin
        search_cycles <= search_cycles + 32'd1;
        if (insert)
          scores_in <= scores_in + 16'd1;
        if (last_score) begin
          running <= 1'b0;
          evt_search_done <= 1'b1;
          if (refine_busy)
            list_pending <= 1'b1;
          else
            list_load <= 1'b1;
        end
      end

      // bursts already asked for still come back after an abort
      if (aborting && fetch_idle)
        aborting <= 1'b0;

      if (list_pending && !refine_busy) begin
        list_pending <= 1'b0;
        list_load <= 1'b1;
      end
    end
  end

  // parameters taken at the start
  always_ff @(posedge clk) begin
    if (start) begin
      template_base <= template_base_reg;
      template_count <= template_count_reg;
      win_x <= window_x_reg;
      win_y <= window_y_reg;
      list_sil_base <= sil_base_reg;
    end
  end

  // one held score per partition, which sends one per 512 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      round <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (start || !running) begin
          held[p] <= 1'b0;
          round[p] <= '0;
        end else if (score_valid[p]) begin
          held[p] <= 1'b1;
          round[p] <= round[p] + 14'd1;
        end else if (insert && (pick == 2'(p))) begin
          held[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (score_valid[p]) begin
        held_score[p] <= score_value[p];
        held_tx[p] <= score_tx[p];
        held_ty[p] <= score_ty[p];
        held_round[p] <= round[p];
      end
    end
  end

  // sorted list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (start) begin
      entry_valid <= '0;
    end else if (running && insert) begin
      // The valid entries are always a prefix of the list, one longer per insert.
      entry_valid <= {entry_valid[CANDIDATES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (running && insert && goes_before[0]) begin
      list_score[0] <= new_score;
      list_template[0] <= new_template;
      list_tx[0] <= new_tx;
      list_ty[0] <= new_ty;
    end
    for (int i = 1; i < CANDIDATES; i++) begin
      if (running && insert && goes_before[i - 1]) begin
        list_score[i] <= list_score[i - 1];
        list_template[i] <= list_template[i - 1];
        list_tx[i] <= list_tx[i - 1];
        list_ty[i] <= list_ty[i - 1];
      end else if (running && insert && goes_before[i]) begin
        list_score[i] <= new_score;
        list_template[i] <= new_template;
        list_tx[i] <= new_tx;
        list_ty[i] <= new_ty;
      end
    end
  end

  // a partition never sends a score while its last one is still held
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    score_held_once: assert property (
      @(posedge clk) disable iff (!rst_n) (running && score_valid[p]) |-> (!held[p] || (insert && (pick == 2'(p))))
    );
  end

endmodule
