// Map broadcast of the 1,024 map words in row order, one a cycle
module img_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  output logic        busy,
  output logic        done,

  output logic        even_req,
  output logic        odd_req,
  output logic [8:0]  map_addr,
  input  logic [63:0] even_rdata,
  input  logic [63:0] odd_rdata,

  output logic        map_wr_valid,
  output logic [9:0]  map_wr_addr,
  output logic [63:0] map_wr_data
);

  logic       reading;
  logic [9:0] read_addr;
  logic       wait_valid;
  logic [9:0] wait_addr;
  logic       data_valid;
  logic [9:0] data_addr;

  // even rows in one macro, odd rows in the other
  assign even_req = reading & ~read_addr[3];
  assign odd_req = reading & read_addr[3];
  assign map_addr = {read_addr[9:4], read_addr[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      reading <= 1'b0;
      read_addr <= '0;
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
      map_wr_valid <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
      reading <= 1'b0;
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
      map_wr_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        reading <= 1'b1;
        read_addr <= '0;
      end else if (reading) begin
        read_addr <= read_addr + 10'd1;
        if (read_addr == 10'd1023)
          reading <= 1'b0;
      end
      wait_valid <= reading;
      data_valid <= wait_valid;
      map_wr_valid <= data_valid;
      done <= data_valid & (data_addr == 10'd1023);
      if (data_valid && data_addr == 10'd1023)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    wait_addr <= read_addr;
    data_addr <= wait_addr;
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      map_wr_addr <= data_addr;
      map_wr_data <= data_addr[3] ? odd_rdata : even_rdata;
    end
  end

endmodule
