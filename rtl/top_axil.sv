// AXI4-Lite subordinate on the divided clock.
// Addresses and data are held here and handed to the core registers one
// access at a time as a strobe that lasts one divided cycle, and the answer
// is taken at the next divided edge. While either side is in reset nothing
// is accepted, and an access held across a core reset is answered SLVERR.
module top_axil (
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        core_active,
  input  logic        test_mode,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // core registers
  output logic        strobe,
  output logic        strobe_write,
  output logic [11:0] strobe_addr,
  output logic [31:0] strobe_wdata,
  input  logic [31:0] core_rdata,

  // east outputs
  input  logic        irq_level,
  input  logic        power_request,
  output logic        irq,
  output logic        srch_pwr_req
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic        write_full;
  logic        write_spoiled;
  logic        read_spoiled;
  logic        last_write;
  logic        write_pending;
  logic        read_pending;
  logic        choose_write;
  logic        choose_read;
  logic        power_flop;

  // Ready waits for the synchronized reset as well, because the flops below
  // ignore a handshake until it has left the synchronizer.
  assign awready = !aw_held && core_active && rst_n;
  assign wready = !w_held && core_active && rst_n;
  assign arready = !ar_held && core_active && rst_n;

  assign write_pending = aw_held && w_held && !bvalid && !strobe;
  assign read_pending = ar_held && !rvalid && !strobe;
  assign choose_write = write_pending && (!read_pending || !last_write);
  assign choose_read = read_pending && !choose_write;

  assign strobe_addr = strobe_write ? aw_addr : ar_addr;

  // handshake and hand-off
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_spoiled <= 1'b0;
      read_spoiled <= 1'b0;
      last_write <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      if (awvalid && awready)
        aw_held <= 1'b1;
      if (wvalid && wready)
        w_held <= 1'b1;
      if (arvalid && arready)
        ar_held <= 1'b1;
      if (bvalid && bready)
        bvalid <= 1'b0;
      if (rvalid && rready)
        rvalid <= 1'b0;

      // a core reset while an access is held spoils it
      if (!core_active && (aw_held || w_held))
        write_spoiled <= 1'b1;
      if (!core_active && ar_held)
        read_spoiled <= 1'b1;

      if (strobe) begin
        if (strobe_write) begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          write_spoiled <= 1'b0;
          bvalid <= 1'b1;
          bresp <= OKAY;
        end else begin
          ar_held <= 1'b0;
          read_spoiled <= 1'b0;
          rvalid <= 1'b1;
          rresp <= OKAY;
          rdata <= core_rdata;
        end
      end else if (choose_write) begin
        last_write <= 1'b1;
        if (write_spoiled || !core_active || !write_full) begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          write_spoiled <= 1'b0;
          bvalid <= 1'b1;
          bresp <= SLVERR;
        end
      end else if (choose_read) begin
        last_write <= 1'b0;
        if (read_spoiled || !core_active) begin
          ar_held <= 1'b0;
          read_spoiled <= 1'b0;
          rvalid <= 1'b1;
          rresp <= SLVERR;
          rdata <= '0;
        end
      end
    end
  end

  // The core samples the strobe on its own clock, so an AXI4-Lite reset
  // clears it only at a divided edge. A core reset clears it at once, since
  // the registers behind it are then in reset too.
  always_ff @(posedge axil_clk or negedge core_active) begin
    if (!core_active) begin
      strobe <= 1'b0;
      strobe_write <= 1'b0;
    end else if (!rst_n || strobe) begin
      strobe <= 1'b0;
    end else if (choose_write && !write_spoiled && write_full) begin
      strobe <= 1'b1;
      strobe_write <= 1'b1;
    end else if (choose_read && !read_spoiled) begin
      strobe <= 1'b1;
      strobe_write <= 1'b0;
    end
  end

  // held address and data
  always_ff @(posedge axil_clk) begin
    if (awvalid && awready)
      aw_addr <= awaddr;
    if (wvalid && wready) begin
      strobe_wdata <= wdata;
      write_full <= (wstrb == 4'hF);
    end
    if (arvalid && arready)
      ar_addr <= araddr;
  end

  // East outputs leave from flops on the divided clock. The power request
  // follows the core reset only, so an AXI4-Lite reset alone keeps it.
  always_ff @(posedge axil_clk or negedge core_active) begin
    if (!core_active) begin
      irq <= 1'b0;
      power_flop <= 1'b0;
    end else begin
      irq <= irq_level;
      power_flop <= power_request;
    end
  end

  assign srch_pwr_req = power_flop | test_mode;

endmodule
