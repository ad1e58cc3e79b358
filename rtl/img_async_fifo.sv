// Sixteen-entry asynchronous FIFO with Gray-coded pointers
module img_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_overflow,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] storage [16];

  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] wr_binary_next;
  logic [4:0] rd_gray_synced;
  logic       full;

  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] rd_binary_next;
  logic [4:0] wr_gray_synced;

  // write side
  assign full = (wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_overflow <= 1'b0;
    end else begin
      wr_overflow <= wr_en & full;
      if (wr_en && !full) begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !full)
      storage[wr_binary[3:0]] <= wr_data;
  end

  // read side
  assign rd_valid = (rd_gray != wr_gray_synced);
  assign rd_data = storage[rd_binary[3:0]];
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // pointer crossings
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    monal_sync u_wr_to_rd (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .data_in  (wr_gray[i]),
      .data_out (wr_gray_synced[i])
    );

    monal_sync u_rd_to_wr (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .data_in  (rd_gray[i]),
      .data_out (rd_gray_synced[i])
    );
  end

endmodule
