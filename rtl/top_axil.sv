// AXI4-Lite subordinate on the divided clock.
// Addresses and data are held here and handed to the core registers one
// access at a time as a strobe that lasts one divided cycle. The answer is
// taken at the next divided edge and given two edges later, once the core
// reset's synchronizer has shown whether a reset reached the access. While
// either side is in reset nothing is accepted, and an access that a core
// reset reaches is answered SLVERR.
module top_axil (
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        clock_rst_n,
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
  logic        answer_wait;
  logic        answer_last;
  logic        answer_write;
  logic        answer_spoiled;
  logic        answer_bad;
  logic        power_flop;

  // Ready waits for the synchronized reset as well, because the flops below
  // ignore a handshake until it has left the synchronizer.
  assign awready = !aw_held && core_active && rst_n;
  assign wready = !w_held && core_active && rst_n;
  assign arready = !ar_held && core_active && rst_n;

  assign write_pending = aw_held && w_held && !bvalid && !strobe && !answer_wait;
  assign read_pending = ar_held && !rvalid && !strobe && !answer_wait;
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
        if (!strobe_write)
          rdata <= core_rdata;
      end else if (answer_wait) begin
        if (answer_last && answer_write) begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          write_spoiled <= 1'b0;
          bvalid <= 1'b1;
          bresp <= answer_bad ? SLVERR : OKAY;
        end else if (answer_last) begin
          ar_held <= 1'b0;
          read_spoiled <= 1'b0;
          rvalid <= 1'b1;
          rresp <= answer_bad ? SLVERR : OKAY;
          if (answer_bad)
            rdata <= '0;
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

  // A core reset reaches this side through a two-flop synchronizer, so the
  // data taken at the strobe's end are used only if core_active is still
  // high two edges later. By then it shows any reset that began before the
  // data were taken.
  assign answer_bad = answer_spoiled || !core_active;

  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_wait <= 1'b0;
      answer_last <= 1'b0;
      answer_write <= 1'b0;
      answer_spoiled <= 1'b0;
    end else if (strobe) begin
      answer_wait <= 1'b1;
      answer_last <= 1'b0;
      answer_write <= strobe_write;
      answer_spoiled <= !core_active;
    end else if (answer_wait) begin
      answer_last <= 1'b1;
      answer_spoiled <= answer_bad;
      if (answer_last)
        answer_wait <= 1'b0;
    end
  end

  // The core samples the strobe on its own clock, so it is cleared only at a
  // divided edge. The asynchronous clear acts only while both resets are
  // asserted, when this clock is stopped.
  always_ff @(posedge axil_clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
      strobe <= 1'b0;
      strobe_write <= 1'b0;
    end else if (!rst_n || !core_active || strobe) begin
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
  always_ff @(posedge axil_clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
      irq <= 1'b0;
      power_flop <= 1'b0;
    end else if (!core_active) begin
      irq <= 1'b0;
      power_flop <= 1'b0;
    end else begin
      irq <= irq_level;
      power_flop <= power_request;
    end
  end

  assign srch_pwr_req = power_flop | test_mode;

endmodule
