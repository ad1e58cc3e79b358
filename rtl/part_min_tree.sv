// Pipelined minimum over the lane sums of one template.
// Pairs of sums are compared level by level, the lower index winning a tie,
// and a register follows every second level. Lanes beyond LANES, when
// WINDOW_ROWS is 3, are filled with 4095, above any real sum. The last
// level loads the score registers, which hold until the next template.
module part_min_tree
  import monal_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0][11:0] sums,
  input  logic                   sums_valid,

  output logic                   score_valid,
  output logic [11:0]            score_value,
  output logic [3:0]             score_tx,
  output logic [1:0]             score_ty
);

  localparam int LEVELS = $clog2(LANES);
  localparam int STAGES = (LEVELS - 1) / 2;

  logic [STAGES-1:0] stage_valid;

  // compare levels
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    localparam int NODES = (1 << LEVELS) >> level;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [11:0]      left_value;
      logic [11:0]      right_value;
      logic [level-1:0] left_index;
      logic [level-1:0] right_index;
      logic             take_right;
      logic [11:0]      value;
      logic [level-1:0] index;

      if (level == 1) begin : g_leaf
        assign left_value = (2 * node < LANES) ? sums[2 * node] : 12'hFFF;
        assign right_value = (2 * node + 1 < LANES) ? sums[2 * node + 1] : 12'hFFF;
        assign left_index = 1'b0;
        assign right_index = 1'b1;
      end else begin : g_inner
        assign left_value = g_level[level - 1].g_node[2 * node].value;
        assign right_value = g_level[level - 1].g_node[2 * node + 1].value;
        assign left_index = {1'b0, g_level[level - 1].g_node[2 * node].index};
        assign right_index = {1'b1, g_level[level - 1].g_node[2 * node + 1].index};
      end

      assign take_right = (right_value < left_value);

      if (level % 2 == 0) begin : g_register
        always_ff @(posedge clk) begin
          value <= take_right ? right_value : left_value;
          index <= take_right ? right_index : left_index;
        end
      end else begin : g_pass
        assign value = take_right ? right_value : left_value;
        assign index = take_right ? right_index : left_index;
      end
    end
  end

  // valid through the registered levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], sums_valid};
  end

  // root and score registers
  logic [11:0]       root_left_value;
  logic [11:0]       root_right_value;
  logic [LEVELS-1:0] root_left_index;
  logic [LEVELS-1:0] root_right_index;
  logic              root_take_right;
  logic [LEVELS-1:0] root_index;

  assign root_left_value = g_level[LEVELS - 1].g_node[0].value;
  assign root_right_value = g_level[LEVELS - 1].g_node[1].value;
  assign root_left_index = {1'b0, g_level[LEVELS - 1].g_node[0].index};
  assign root_right_index = {1'b1, g_level[LEVELS - 1].g_node[1].index};
  assign root_take_right = (root_right_value < root_left_value);
  assign root_index = root_take_right ? root_right_index : root_left_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_value <= '0;
      score_tx <= '0;
      score_ty <= '0;
    end else begin
      score_valid <= stage_valid[STAGES-1];
      if (stage_valid[STAGES-1]) begin
        score_value <= root_take_right ? root_right_value : root_left_value;
        score_tx <= root_index[3:0];
        score_ty <= 2'(root_index >> 4);
      end
    end
  end

endmodule
