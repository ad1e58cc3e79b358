// Resets from an unknown start, with the unknown-value monitor watching
`timescale 1ns / 1ps

module monal_pe_xcheck_tb;

  localparam int RST_CORE_CYCLES = 16;
  localparam int RST_AXIL_CYCLES = 4;
  localparam int RST_PIX_CYCLES = 4;
  localparam bit [31:0] ID_VALUE = 32'h4D50_4501;
  localparam realtime SKEW = 1.0;

  logic clk = 0;
  logic pix_clk = 0;

  always #4.0 clk = ~clk;

  initial begin
    #3.3;
    forever #20.0 pix_clk = ~pix_clk;
  end

  // Every input starts unknown. Payloads stay unknown whenever their valid
  // is low, except the template store's read data.
  logic         rst_n = 'x;
  logic         axil_rst_n = 'x;
  logic         pix_rst_n = 'x;
  logic         scan_en = 'x;
  logic         test_mode = 'x;
  logic [23:0]  scan_in = 'x;
  logic         mem_arready = 'x;
  logic         mem_rvalid = 'x;
  logic [31:0]  mem_rdata = 'x;
  logic [1:0]   mem_rresp = 'x;
  logic         mem_rlast = 'x;
  logic         thru_in_valid = 'x;
  logic [127:0] thru_in_data = 'x;
  logic         thru_out_ready = 'x;
  logic         pix_valid = 'x;
  logic         pix_sof = 'x;
  logic [15:0]  pix_data = 'x;

  wire         mem_arvalid;
  wire  [31:0] mem_araddr;
  wire  [7:0]  mem_arlen;
  wire  [2:0]  mem_arsize;
  wire  [1:0]  mem_arburst;
  wire         mem_rready;
  wire         thru_in_ready;
  wire         thru_out_valid;
  wire [127:0] thru_out_data;
  wire         axil_aclk;
  wire         axil_awvalid;
  wire         axil_awready;
  wire  [11:0] axil_awaddr;
  wire         axil_wvalid;
  wire         axil_wready;
  wire  [31:0] axil_wdata;
  wire  [3:0]  axil_wstrb;
  wire         axil_bvalid;
  wire         axil_bready;
  wire  [1:0]  axil_bresp;
  wire         axil_arvalid;
  wire         axil_arready;
  wire  [11:0] axil_araddr;
  wire         axil_rvalid;
  wire         axil_rready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         irq;
  wire         srch_pwr_req;
  wire         srch_pwr_good;
  wire  [23:0] scan_out;

  monal_pe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .thru_in_valid  (thru_in_valid),
    .thru_in_ready  (thru_in_ready),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_ready (thru_out_ready),
    .thru_out_data  (thru_out_data),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_data       (pix_data),
    .axil_aclk      (axil_aclk),
    .axil_rst_n     (axil_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq),
    .srch_pwr_req   (srch_pwr_req),
    .srch_pwr_good  (srch_pwr_good),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  monal_axil_manager axil (
    .aclk    (axil_aclk),
    .aresetn (axil_rst_n),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  monal_power_switch switch_model (
    .request   (srch_pwr_req),
    .test_mode (test_mode),
    .good      (srch_pwr_good)
  );

  // Template store: every burst is answered with four beats, two cycles
  // apart, with words that follow from their address. Read data is 0
  // between beats, as the chip's port gives defined levels there and the
  // design takes mem_rdata at every cycle.
  bit store_on = 0;
  int store_bursts [$];
  int store_beat = 0;
  bit store_gap = 0;

  function automatic bit [31:0] store_word(int word);
    return {8'(word % 97), 8'((3 * word) % 101), 8'((7 * word) % 89), 8'((5 * word) % 103)};
  endfunction

  always @(posedge clk) begin
    if (store_on && rst_n === 1'b1) begin
      if (mem_arvalid === 1'b1 && mem_arready === 1'b1)
        store_bursts.push_back(int'(mem_araddr[31:2]));
      if (mem_rvalid === 1'b1 && mem_rready === 1'b1) begin
        store_beat++;
        if (store_beat == 4) begin
          store_beat = 0;
          void'(store_bursts.pop_front());
        end
      end
      store_gap = !store_gap;
      if (store_bursts.size() > 0 && store_gap && (mem_rvalid !== 1'b1 || mem_rready === 1'b1)) begin
        mem_rvalid <= #SKEW 1'b1;
        mem_rdata <= #SKEW store_word(store_bursts[0] + store_beat);
        mem_rresp <= #SKEW 2'b00;
        mem_rlast <= #SKEW store_beat == 3;
      end else if (mem_rvalid !== 1'b1 || mem_rready === 1'b1) begin
        mem_rvalid <= #SKEW 1'b0;
        mem_rdata <= #SKEW '0;
        mem_rlast <= #SKEW 1'b0;
      end
    end else if (store_on) begin
      store_bursts.delete();
      store_beat = 0;
      mem_rvalid <= #SKEW 1'b0;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("XCHECK FAIL %0t: %s", $time, message);
  endfunction

  // Through bus traffic with unknown data between beats
  bit thru_on = 0;
  int thru_sent = 0;
  int thru_delivered = 0;

  always @(posedge clk) begin
    if (thru_on && rst_n === 1'b1) begin
      if (thru_in_valid === 1'b1 && thru_in_ready === 1'b1)
        thru_sent++;
      if (thru_out_valid === 1'b1 && thru_out_ready === 1'b1)
        thru_delivered++;
      if (thru_in_valid !== 1'b1 || thru_in_ready === 1'b1) begin
        if ($urandom_range(99) < 40) begin
          thru_in_valid <= #SKEW 1'b1;
          thru_in_data <= #SKEW {$urandom, $urandom, $urandom, $urandom};
        end else begin
          thru_in_valid <= #SKEW 1'b0;
          thru_in_data <= #SKEW 'x;
        end
      end
      thru_out_ready <= #SKEW $urandom_range(99) < 70;
    end
  end

  // Register access through the manager model, which keeps two-state data,
  // so the read word is also taken here in four states
  logic [31:0] read_word;
  bit unknown_read [bit [11:0]];

  always @(negedge axil_aclk)
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1)
      read_word = axil_rdata;

  task automatic reg_access(bit is_write, bit [11:0] address, bit [31:0] data_in, output bit [31:0] data_out);
    axil.request_write = is_write;
    axil.request_address = address;
    axil.request_data = data_in;
    axil.request_strobe = 4'hF;
    axil.request = 1;
    wait (!axil.request);
    data_out = axil.result_data;
    if (axil.aborted || axil.result_response != 0)
      fail($sformatf("%s of 0x%03h did not complete with OKAY", is_write ? "write" : "read", address));
    else if (!is_write && $isunknown(read_word) && !unknown_read.exists(address)) begin
      unknown_read[address] = 1;
      $display("XCHECK NOTE %0t: register 0x%03h reads %h", $time, address, read_word);
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_access(0, address, 0, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic wait_power(int state, int limit, string what);
    bit [31:0] status;
    repeat (limit / 8) begin
      reg_access(0, 12'h008, 0, status);
      if (status[15:13] == state)
        return;
    end
    fail($sformatf("%s: power state %0d not reached", what, state));
  endtask

  task automatic wait_status(bit [31:0] bits, int limit, string what);
    bit [31:0] status;
    repeat (limit / 8) begin
      reg_access(0, 12'h008, 0, status);
      if ((status & bits) == bits)
        return;
    end
    fail($sformatf("%s: STATUS bits 0x%08h not set", what, bits));
  endtask

  task automatic wait_irq(bit [31:0] bits, int limit, string what);
    bit [31:0] status;
    repeat (limit / 8) begin
      reg_access(0, 12'h010, 0, status);
      if ((status & bits) == bits) begin
        reg_write(12'h010, bits);
        return;
      end
    end
    fail($sformatf("%s: IRQ_STATUS bits 0x%02h not set", what, bits));
  endtask

  // Small square target, rows and columns 60 to 67
  function automatic bit [63:0] target_word(int address);
    bit [127:0] row = '0;
    if (address / 2 >= 60 && address / 2 < 68)
      row[67:60] = '1;
    return address % 2 == 0 ? row[63:0] : row[127:64];
  endfunction

  // Every word of u_sil is written, so that the silhouette and its map are
  // known. The data registers are written only where the word changes.
  task automatic load_target(string what);
    bit [63:0] word;
    bit [63:0] written = '0;
    reg_write(12'h050, 1);
    reg_write(12'h058, 0);
    reg_write(12'h05C, 0);
    for (int address = 0; address < 256; address++) begin
      word = target_word(address);
      if (word[31:0] != written[31:0])
        reg_write(12'h058, word[31:0]);
      if (word[63:32] != written[63:32])
        reg_write(12'h05C, word[63:32]);
      written = word;
      reg_write(12'h054, address);
      reg_write(12'h060, 1);
    end

    // The chamfer's first row takes the odd map half's output without a
    // read, and the kit's memory model gives unknown data until its first
    // read, so each map half is written and read once.
    for (int memory = 2; memory < 4; memory++) begin
      reg_write(12'h050, memory);
      reg_write(12'h058, 0);
      reg_write(12'h05C, 0);
      reg_write(12'h054, 0);
      reg_write(12'h060, 1);
      reg_write(12'h060, 2);
      repeat (8)
        @(posedge clk);
      expect_reg(12'h064, 32'hFFFF_FFFF, 0, {what, ", map word read"});
      expect_reg(12'h068, 32'hFFFF_FFFF, 0, {what, ", map word read"});
    end
    expect_reg(12'h00C, 32'h0000_0044, 0, {what, ", window access"});
    reg_write(12'h004, 32'h08);
    expect_reg(12'h00C, 32'h0000_0044, 0, {what, ", LOAD_DONE"});
  endtask

  // A search of four templates and its refine, on the map of a target
  // loaded through the memory window. RESULT_4 to RESULT_7 lie past the
  // record count, so every bit of them must be known and read 0.
  task automatic short_refine(string what);
    bit [31:0] data;
    load_target(what);
    wait_status(32'h0000_0050, 200000, {what, ", map"});
    reg_write(12'h030, 32'h0000_4000);
    reg_write(12'h034, 4);
    reg_write(12'h038, 32'h0000_1412);
    reg_write(12'h03C, 32'h0001_0000);
    reg_write(12'h004, 32'h02);
    wait_irq(32'h04, 200000, {what, ", refine"});
    expect_reg(12'h0C0, 32'h8000_00F0, 32'h8000_0040, {what, ", RESULT_INFO"});
    for (int i = 4; i < 8; i++)
      for (int half = 0; half < 2; half++) begin
        reg_access(0, 12'h080 + 8 * i + 4 * half, 0, data);
        if ($isunknown(read_word))
          fail($sformatf("%s: RESULT_%0d_%s reads %h", what, i, half == 0 ? "A" : "B", read_word));
        else if (read_word != 0)
          fail($sformatf("%s: RESULT_%0d_%s reads 0x%08h, expected 0", what, i, half == 0 ? "A" : "B", read_word));
      end
    reg_write(12'h010, 32'h7F);
  endtask

  // Resets, asserted and released between clock edges

  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 0;
    repeat (RST_CORE_CYCLES)
      @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_axil_rst_n();
    @(negedge axil_aclk);
    axil_rst_n = 0;
    repeat (RST_AXIL_CYCLES)
      @(negedge axil_aclk);
    axil_rst_n = 1;
  endtask

  task automatic pulse_pix_rst_n();
    @(negedge pix_clk);
    pix_rst_n = 0;
    repeat (RST_PIX_CYCLES)
      @(negedge pix_clk);
    pix_rst_n = 1;
  endtask

  // Every listed register is read once
  localparam bit [11:0] REGISTERS [46] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028,
    12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h050, 12'h054, 12'h058,
    12'h05C, 12'h060, 12'h064, 12'h068, 12'h070, 12'h074, 12'h080, 12'h084, 12'h088, 12'h08C,
    12'h090, 12'h094, 12'h098, 12'h09C, 12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC, 12'h0B0, 12'h0B4,
    12'h0B8, 12'h0BC, 12'h0C0, 12'h0C4, 12'h0C8, 12'hFFC
  };

  task automatic exercise(string what);
    bit [31:0] unused;
    expect_reg(12'h000, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_write(12'h014, 32'h7F);
    expect_reg(12'h014, 32'hFFFF_FFFF, 32'h7F, what);
    foreach (REGISTERS[i])
      reg_access(0, REGISTERS[i], 0, unused);
    repeat (20)
      @(posedge clk);
  endtask

  // Assertions in the design hold only once a reset has been applied
  initial begin
    $assertoff;
    repeat (3)
      @(negedge clk);

    // All three resets together, each at its minimum length
    @(negedge clk);
    $asserton;
    rst_n = 0;
    axil_rst_n = 0;
    pix_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    mem_arready = 1;
    mem_rvalid = 0;
    store_on = 1;
    thru_in_valid = 0;
    thru_out_ready = 1;
    pix_valid = 0;
    pix_sof = 0;
    fork
      begin
        repeat (RST_CORE_CYCLES)
          @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (RST_AXIL_CYCLES)
          @(negedge axil_aclk);
        axil_rst_n = 1;
      end
      begin
        repeat (RST_PIX_CYCLES)
          @(negedge pix_clk);
        pix_rst_n = 1;
      end
    join

    thru_on = 1;
    exercise("after the first reset");

    // A power cycle of the partitions, which start from unknown state
    reg_write(12'h018, 1);
    wait_power(4, 4000, "power-up");
    exercise("partitions on");
    short_refine("refine of four records");
    exercise("after the refine");
    reg_write(12'h018, 0);
    wait_power(0, 4000, "power-down");

    pulse_rst_n();
    monal_pe_xmon.census("after rst_n alone");
    exercise("after rst_n alone");

    pulse_axil_rst_n();
    monal_pe_xmon.census("after axil_rst_n alone");
    exercise("after axil_rst_n alone");

    pulse_pix_rst_n();
    monal_pe_xmon.census("after pix_rst_n alone");
    exercise("after pix_rst_n alone");

    errors += axil.errors + switch_model.errors;
    if (thru_delivered == 0)
      fail("no through bus beat was delivered");
    if (errors == 0)
      $display("XCHECK PASS: %0d through bus beats sent, %0d delivered", thru_sent, thru_delivered);
    else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("reset bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not end");
    $finish;
  end

endmodule
