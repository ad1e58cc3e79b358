// Memory window: one word access to an image memory or u_cand
module top_mem_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        read,
  input  logic [2:0]  select,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic        busy,
  output logic [63:0] rdata,

  // image memories
  output logic        image_req,
  output logic        image_we,
  output logic [1:0]  image_sel,
  output logic [8:0]  image_addr,
  output logic [63:0] image_wdata,
  input  logic [63:0] image_rdata,
  input  logic        image_rvalid,

  // u_cand
  output logic        cand_req,
  output logic        cand_we,
  output logic [7:0]  cand_addr,
  output logic [63:0] cand_wdata,
  input  logic [63:0] cand_rdata
);

  logic       to_image;
  logic       to_cand;
  logic [2:0] cand_pending;
  logic       image_pending;

  assign to_image = (select[2] == 1'b0);
  assign to_cand = (select == 3'd4);

  // requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_req <= 1'b0;
      cand_req <= 1'b0;
    end else begin
      image_req <= (write || read) && to_image;
      cand_req <= (write || read) && to_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (write || read) begin
      image_we <= write;
      image_sel <= select[1:0];
      image_addr <= addr;
      image_wdata <= wdata;
      cand_we <= write;
      cand_addr <= addr[7:0];
      cand_wdata <= wdata;
    end
  end

  // read data: u_cand answers two cycles after its registered request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_pending <= '0;
      image_pending <= 1'b0;
      rdata <= '0;
    end else begin
      cand_pending <= {cand_pending[1:0], !write && read && to_cand};
      if (!write && read && to_image)
        image_pending <= 1'b1;
      else if (image_rvalid)
        image_pending <= 1'b0;
      if (cand_pending[2])
        rdata <= cand_rdata;
      else if (image_pending && image_rvalid)
        rdata <= image_rdata;
    end
  end

  assign busy = image_req || cand_req || image_pending || (|cand_pending);

endmodule
