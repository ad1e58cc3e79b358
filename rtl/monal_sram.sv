// Single-port SRAM wrapper with its BIST port and a sticky compare
module monal_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64
) (
  input  logic                     clk,

  // functional port; rdata is registered at the pin edge, two cycles after req
  input  logic                     req,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,

  // shared BIST bus; addresses at or above DEPTH are skipped
  input  logic                     bist_en,
  input  logic                     bist_clear,
  input  logic                     bist_req,
  input  logic                     bist_we,
  input  logic                     bist_check,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_data,
  output logic                     bist_fail
);

  localparam int AW = $clog2(DEPTH);

  logic             bist_en_q;
  logic             bist_in_range;
  logic             macro_men;
  logic             macro_bist_men;
  logic [WIDTH-1:0] macro_dout;
  logic [1:0]       check_pipe;
  logic [1:0]       expect_pipe;

  // the functional enable stays low for a cycle either side of a BIST_EN change
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
  end

  assign macro_men = req & ~bist_en & ~bist_en_q;
  assign bist_in_range = ({1'b0, bist_addr} < 10'(DEPTH));
  assign macro_bist_men = bist_req & bist_in_range;

  // read data capture at the pin edge
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // BIST compare, two cycles behind the read
  always_ff @(posedge clk) begin
    check_pipe <= {check_pipe[0], bist_check & macro_bist_men & ~bist_we};
    expect_pipe <= {expect_pipe[0], bist_data};
  end

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check_pipe[1] && (rdata != {WIDTH{expect_pipe[1]}}))
      bist_fail <= 1'b1;
  end

  generate
    if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (~bist_we),
        .A_BIST_ADDR (bist_addr[AW-1:0]),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (~bist_we),
        .A_BIST_ADDR (bist_addr[AW-1:0]),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end else begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (~bist_we),
        .A_BIST_ADDR (bist_addr[AW-1:0]),
        .A_BIST_DIN  ({WIDTH{bist_data}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate

endmodule
