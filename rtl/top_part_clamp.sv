// Clamps on every output of one search partition
module top_part_clamp (
  input  logic        pass,

  input  logic        pt_ready_in,
  input  logic        score_valid_in,
  input  logic [11:0] score_value_in,
  input  logic [3:0]  score_tx_in,
  input  logic [1:0]  score_ty_in,
  input  logic        bist_done_in,
  input  logic [3:0]  bist_fail_in,
  input  logic [3:0]  scan_out_in,

  output logic        pt_ready,
  output logic        score_valid,
  output logic [11:0] score_value,
  output logic [3:0]  score_tx,
  output logic [1:0]  score_ty,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic [3:0]  scan_out
);

  monal_clamp #(.WIDTH(1)) u_pt_ready (
    .data_in  (pt_ready_in),
    .pass     (pass),
    .data_out (pt_ready)
  );

  monal_clamp #(.WIDTH(1)) u_score_valid (
    .data_in  (score_valid_in),
    .pass     (pass),
    .data_out (score_valid)
  );

  monal_clamp #(.WIDTH(12)) u_score_value (
    .data_in  (score_value_in),
    .pass     (pass),
    .data_out (score_value)
  );

  monal_clamp #(.WIDTH(4)) u_score_tx (
    .data_in  (score_tx_in),
    .pass     (pass),
    .data_out (score_tx)
  );

  monal_clamp #(.WIDTH(2)) u_score_ty (
    .data_in  (score_ty_in),
    .pass     (pass),
    .data_out (score_ty)
  );

  monal_clamp #(.WIDTH(1)) u_bist_done (
    .data_in  (bist_done_in),
    .pass     (pass),
    .data_out (bist_done)
  );

  monal_clamp #(.WIDTH(4)) u_bist_fail (
    .data_in  (bist_fail_in),
    .pass     (pass),
    .data_out (bist_fail)
  );

  monal_clamp #(.WIDTH(4)) u_scan_out (
    .data_in  (scan_out_in),
    .pass     (pass),
    .data_out (scan_out)
  );

endmodule
