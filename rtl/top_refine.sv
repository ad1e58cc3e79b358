// Refine of a search's record list.
// For each record we fetch the template silhouette into u_cand, then make
// three passes over the 128 rows, one for each ey. Each row of u_cand is
// shifted into place in two pipelined steps and compared with the observed
// row at ex = -1, 0 and 1 at once, and the mismatch counts are accumulated.
// The least of the nine is kept per record, and the RESULT registers take
// the whole list when the last record is done.
module top_refine
  import monal_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // record list from the sorter
  input  logic                              list_load,
  input  logic [CANDIDATES-1:0][15:0]       list_template,
  input  logic [CANDIDATES-1:0][11:0]       list_score,
  input  logic [CANDIDATES-1:0][3:0]        list_tx,
  input  logic [CANDIDATES-1:0][1:0]        list_ty,
  input  logic [3:0]                        list_count,
  input  logic [7:0]                        list_wx,
  input  logic [7:0]                        list_wy,
  input  logic [31:4]                       list_sil_base,
  input  logic [7:0]                        list_number,

  // silhouette fetch
  output logic                              fetch_start,
  output logic [31:4]                       fetch_base,
  input  logic                              beat_valid,
  input  logic [31:0]                       beat_data,

  // u_cand and u_sil
  output logic                              cand_req,
  output logic                              cand_we,
  output logic [7:0]                        cand_addr,
  output logic [63:0]                       cand_wdata,
  input  logic [63:0]                       cand_rdata,
  output logic                              sil_rd_req,
  output logic [7:0]                        sil_rd_addr,
  input  logic [63:0]                       sil_rd_data,

  output logic                              busy,
  output logic                              evt_done,

  // results of the last completed refine
  output logic                              results_valid,
  output logic [CANDIDATES-1:0][15:0]       result_template,
  output logic [CANDIDATES-1:0][11:0]       result_score,
  output logic [CANDIDATES-1:0][3:0]        result_tx,
  output logic [CANDIDATES-1:0][1:0]        result_ty,
  output logic [CANDIDATES-1:0][14:0]       result_mismatch,
  output logic [CANDIDATES-1:0][1:0]        result_ex,
  output logic [CANDIDATES-1:0][1:0]        result_ey,
  output logic [3:0]                        result_count,
  output logic [2:0]                        result_best,
  output logic [7:0]                        result_number,
  output logic [7:0]                        result_wx,
  output logic [7:0]                        result_wy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PASS_START,
    PASS,
    DRAIN,
    EVALUATE,
    RECORD_END
  } state_t;

  state_t                           state;

  // own copy of the list
  logic [CANDIDATES-1:0][15:0]      work_template;
  logic [CANDIDATES-1:0][11:0]      work_score;
  logic [CANDIDATES-1:0][3:0]       work_tx;
  logic [CANDIDATES-1:0][1:0]       work_ty;
  logic [CANDIDATES-1:0][14:0]      work_mismatch;
  logic [CANDIDATES-1:0][1:0]       work_ex;
  logic [CANDIDATES-1:0][1:0]       work_ey;
  logic [3:0]                       work_count;
  logic [7:0]                       work_wx;
  logic [7:0]                       work_wy;
  logic [31:4]                      work_sil_base;
  logic [7:0]                       work_number;

  // record in work
  logic [2:0]                       record;
  logic [8:0]                       beat;
  logic [31:0]                      low_word;
  logic [1:0]                       pass;
  logic [7:0]                       issue;
  logic [8:0]                       shift;
  logic [9:0]                       row_offset;
  logic [9:0]                       cand_row;
  logic                             cand_in_range;
  logic [1:0]                       evaluate_step;
  logic [14:0]                      record_best;
  logic [1:0]                       record_ex;
  logic [1:0]                       record_ey;
  logic [2:0]                       best_record;
  logic [14:0]                      best_mismatch;

  // compare pipeline
  logic [2:0]                       tag_valid;
  logic [2:0]                       tag_high;
  logic [2:0]                       tag_in_range;
  logic [2:0]                       tag_last;
  logic [63:0]                      obs_low;
  logic [63:0]                      cand_low;
  logic                             row_valid;
  logic                             row_last;
  logic [127:0]                     obs_row;
  logic [127:0]                     cand_row_bits;
  logic                             shift1_valid;
  logic                             shift1_last;
  logic [127:0]                     shift1_obs;
  logic [129:0]                     shift1_cand;
  logic                             shift2_valid;
  logic                             shift2_last;
  logic [127:0]                     shift2_obs;
  logic [129:0]                     shift2_cand;
  logic                             chunk_valid;
  logic                             chunk_last;
  logic [2:0][7:0][4:0]             chunk_count;
  logic                             sum_valid;
  logic                             sum_last;
  logic [2:0][7:0]                  row_count;
  logic [2:0][14:0]                 total;
  logic                             pass_done;

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++)
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    for (int i = 0; i < 4; i++)
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    for (int i = 0; i < 2; i++)
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  function automatic logic [7:0] sum8(input logic [7:0][4:0] counts);
    logic [3:0][5:0] pairs;
    logic [1:0][6:0] quads;
    for (int i = 0; i < 4; i++)
      pairs[i] = {1'b0, counts[2 * i]} + {1'b0, counts[2 * i + 1]};
    for (int i = 0; i < 2; i++)
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // The cycle of the list copy counts as busy, so the records stay in use
  // from the search's end to the end of their refine.
  assign busy = (state != IDLE) || list_load;

  // template row for observed row Y = issue[7:1] is Y - (wy + ty + ey)
  assign cand_row = {3'd0, issue[7:1]} - row_offset;
  assign cand_in_range = (cand_row[9:7] == 3'd0);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fetch_start <= 1'b0;
      evt_done <= 1'b0;
      results_valid <= 1'b0;
      record <= '0;
      beat <= '0;
      pass <= '0;
      issue <= '0;
      evaluate_step <= '0;
    end else begin
      fetch_start <= 1'b0;
      evt_done <= 1'b0;

      case (state)
        IDLE: begin
          if (list_load) begin
            state <= FETCH;
            record <= '0;
            beat <= '0;
            fetch_start <= 1'b1;
          end
        end

        FETCH: begin
          if (beat_valid) begin
            beat <= beat + 9'd1;
            if (beat == 9'd511) begin
              state <= PASS_START;
              pass <= '0;
            end
          end
        end

        PASS_START: begin
          state <= PASS;
          issue <= '0;
        end

        PASS: begin
          issue <= issue + 8'd1;
          if (issue == 8'd255)
            state <= DRAIN;
        end

        DRAIN: begin
          if (pass_done) begin
            state <= EVALUATE;
            evaluate_step <= '0;
          end
        end

        EVALUATE: begin
          evaluate_step <= evaluate_step + 2'd1;
          if (evaluate_step == 2'd2) begin
            pass <= pass + 2'd1;
            state <= (pass == 2'd2) ? RECORD_END : PASS_START;
          end
        end

        RECORD_END: begin
          record <= record + 3'd1;
          if ({1'b0, record} == work_count - 4'd1) begin
            state <= IDLE;
            evt_done <= 1'b1;
            results_valid <= 1'b1;
          end else begin
            state <= FETCH;
            beat <= '0;
            fetch_start <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The sorter's entries past the record count have no reset value, so the
  // copy takes 0 for them, and their results read 0.
  always_ff @(posedge clk) begin
    if (state == IDLE && list_load) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i < int'(list_count)) begin
          work_template[i] <= list_template[i];
          work_score[i] <= list_score[i];
          work_tx[i] <= list_tx[i];
          work_ty[i] <= list_ty[i];
        end else begin
          work_template[i] <= '0;
          work_score[i] <= '0;
          work_tx[i] <= '0;
          work_ty[i] <= '0;
        end
      end
      work_count <= list_count;
      work_wx <= list_wx;
      work_wy <= list_wy;
      work_sil_base <= list_sil_base;
      work_number <= list_number;
    end
    fetch_base <= work_sil_base + {5'd0, work_template[record], 7'd0};
    shift <= {1'b0, work_wx} + {5'd0, work_tx[record]} + 9'd1;
    row_offset <= {2'd0, work_wy} + {8'd0, work_ty[record]} + {8'd0, pass} - 10'd1;
  end

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_req <= 1'b0;
      sil_rd_req <= 1'b0;
    end else begin
      cand_req <= ((state == FETCH) && beat_valid && beat[0]) || ((state == PASS) && cand_in_range);
      sil_rd_req <= (state == PASS);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FETCH) && beat_valid && !beat[0])
      low_word <= beat_data;
    cand_we <= (state == FETCH);
    cand_addr <= (state == FETCH) ? beat[8:1] : {cand_row[6:0], issue[0]};
    cand_wdata <= {beat_data, low_word};
    sil_rd_addr <= issue;
  end

  // Read data comes two cycles after the request, so a tag travels with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], (state == PASS)};
    end
  end

  always_ff @(posedge clk) begin
    tag_high <= {tag_high[1:0], issue[0]};
    tag_in_range <= {tag_in_range[1:0], cand_in_range};
    tag_last <= {tag_last[1:0], (issue == 8'd255)};
  end

  // row assembly and shift, compare, count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      shift1_valid <= 1'b0;
      shift2_valid <= 1'b0;
      chunk_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      row_valid <= tag_valid[2] && tag_high[2];
      shift1_valid <= row_valid;
      shift2_valid <= shift1_valid;
      chunk_valid <= shift2_valid;
      sum_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_high[2]) begin
      obs_low <= sil_rd_data;
      cand_low <= tag_in_range[2] ? cand_rdata : 64'd0;
    end
    obs_row <= {sil_rd_data, obs_low};
    cand_row_bits <= {tag_in_range[2] ? cand_rdata : 64'd0, cand_low};
    row_last <= tag_last[2];

    // bit j of the shifted row is template column j - (wx + tx + 1)
    shift1_obs <= obs_row;
    shift1_cand <= {2'd0, cand_row_bits} << shift[3:0];
    shift1_last <= row_last;

    shift2_obs <= shift1_obs;
    shift2_cand <= shift1_cand << {shift[8:4], 4'd0};
    shift2_last <= shift1_last;

    // ex = -1, 0, 1 read bits X + 2, X + 1 and X of the shifted row
    for (int e = 0; e < 3; e++) begin
      for (int c = 0; c < 8; c++) begin
        chunk_count[e][c] <= count16(shift2_obs[16 * c +: 16] ^ shift2_cand[(2 - e) + 16 * c +: 16]);
      end
    end
    chunk_last <= shift2_last;

    for (int e = 0; e < 3; e++)
      row_count[e] <= sum8(chunk_count[e]);
    sum_last <= chunk_last;
  end

  // accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= sum_valid && sum_last;
      for (int e = 0; e < 3; e++) begin
        if (state == PASS_START)
          total[e] <= '0;
        else if (sum_valid)
          total[e] <= total[e] + {7'd0, row_count[e]};
      end
    end
  end

  // least of the nine, the first in (ey, ex) order on a tie
  always_ff @(posedge clk) begin
    if ((state == FETCH) && beat_valid && (beat == 9'd511))
      record_best <= '1;
    else if ((state == EVALUATE) && (total[evaluate_step] < record_best)) begin
      record_best <= total[evaluate_step];
      record_ex <= evaluate_step;
      record_ey <= pass;
    end

    if (state == IDLE && list_load) begin
      work_mismatch <= '0;
      work_ex <= '0;
      work_ey <= '0;
    end

    if (state == RECORD_END) begin
      work_mismatch[record] <= record_best;
      work_ex[record] <= record_ex;
      work_ey[record] <= record_ey;
      if ((record == 3'd0) || (record_best < best_mismatch)) begin
        best_mismatch <= record_best;
        best_record <= record;
      end
    end
  end

  // results of the completed refine, zero until the first one ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_template <= '0;
      result_score <= '0;
      result_tx <= '0;
      result_ty <= '0;
      result_mismatch <= '0;
      result_ex <= '0;
      result_ey <= '0;
      result_count <= '0;
      result_number <= '0;
      result_wx <= '0;
      result_wy <= '0;
      result_best <= '0;
    end else if ((state == RECORD_END) && ({1'b0, record} == work_count - 4'd1)) begin
      result_template <= work_template;
      result_score <= work_score;
      result_tx <= work_tx;
      result_ty <= work_ty;
      result_mismatch <= work_mismatch;
      result_ex <= work_ex;
      result_ey <= work_ey;
      result_count <= work_count;
      result_number <= work_number;
      result_wx <= work_wx;
      result_wy <= work_wy;
      result_mismatch[record] <= record_best;
      result_ex[record] <= record_ex;
      result_ey[record] <= record_ey;
      result_best <= ((record == 3'd0) || (record_best < best_mismatch)) ? record : best_record;
    end
  end

endmodule
