// 4x4 binning, four pixels summed and four rows accumulated in u_rowacc
module img_binning (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_clear,

  input  logic        bin_valid,
  input  logic [63:0] bin_data,
  input  logic [7:0]  bin_col,
  input  logic [1:0]  bin_phase,

  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [19:0] acc_wdata,
  input  logic [19:0] acc_rdata,

  output logic        sum_valid,
  output logic [19:0] sum
);

  logic        sum_stage_valid;
  logic [17:0] pixel_sum;
  logic [7:0]  sum_stage_col;
  logic [1:0]  sum_stage_phase;
  logic        wait_stage_valid;
  logic [17:0] wait_stage_sum;
  logic [7:0]  wait_stage_col;
  logic [1:0]  wait_stage_phase;
  logic        acc_stage_valid;
  logic [19:0] acc_stage_sum;
  logic [7:0]  acc_stage_col;
  logic [1:0]  acc_stage_phase;
  logic        read_now;
  logic        write_now;

  // four pixels of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid <= 1'b0;
      wait_stage_valid <= 1'b0;
      acc_stage_valid <= 1'b0;
    end else begin
      sum_stage_valid <= bin_valid;
      wait_stage_valid <= sum_stage_valid & ~frame_clear;
      acc_stage_valid <= wait_stage_valid & ~frame_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      pixel_sum <= (18'(bin_data[15:0]) + 18'(bin_data[31:16])) + (18'(bin_data[47:32]) + 18'(bin_data[63:48]));
      sum_stage_col <= bin_col;
      sum_stage_phase <= bin_phase;
    end
  end

  // align with the accumulator read issued at the input
  always_ff @(posedge clk) begin
    wait_stage_sum <= pixel_sum;
    wait_stage_col <= sum_stage_col;
    wait_stage_phase <= sum_stage_phase;
  end

  always_ff @(posedge clk) begin
    acc_stage_sum <= ((wait_stage_phase == 2'd0) ? 20'd0 : acc_rdata) + 20'(wait_stage_sum);
    acc_stage_col <= wait_stage_col;
    acc_stage_phase <= wait_stage_phase;
  end

  // read on rows 1 to 3 of a group, write back on rows 0 to 2
  assign read_now = bin_valid & (bin_phase != 2'd0);
  assign write_now = acc_stage_valid & (acc_stage_phase != 2'd3);

  assign acc_req = read_now | write_now;
  assign acc_we = write_now;
  assign acc_addr = write_now ? acc_stage_col : bin_col;
  assign acc_wdata = acc_stage_sum;

  assign sum_valid = acc_stage_valid & (acc_stage_phase == 2'd3);
  assign sum = acc_stage_sum;

endmodule
