// Full register slice with a skid register, so ready is a flop output
module top_thru_slice #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;

  assign in_fire = in_valid & in_ready;
  assign main_free = out_ready | ~out_valid;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free && skid_valid)
      out_data <= skid_data;
    else if (main_free && in_fire)
      out_data <= in_data;
    if (!main_free && in_fire)
      skid_data <= in_data;
  end

endmodule
