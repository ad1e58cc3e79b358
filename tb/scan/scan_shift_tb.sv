// Scan shift through every chain of a final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain count and lengths traced from the netlist
  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int WINDOW = 256;

  int max_length;
  int cycles;
  int seed;

  // Starts at 0 so that no X-to-0 change at time 0 reads as a falling edge.
  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  logic [CHAIN_COUNT-1:0] sent [$];
  logic [CHAIN_COUNT-1:0] seen [$];
  logic [31:0] lfsr [CHAIN_COUNT];

`ifdef SCAN_TOP
  monal_pe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .mem_arvalid   (),
    .mem_arready   (1'b0),
    .mem_araddr    (),
    .mem_arlen     (),
    .mem_arsize    (),
    .mem_arburst   (),
    .mem_rvalid    (1'b0),
    .mem_rready    (),
    .mem_rdata     (32'd0),
    .mem_rresp     (2'd0),
    .mem_rlast     (1'b0),
    .thru_in_valid (1'b0),
    .thru_in_ready (),
    .thru_in_data  (128'd0),
    .thru_out_valid(),
    .thru_out_ready(1'b0),
    .thru_out_data (),
    .pix_clk       (clk),
    .pix_rst_n     (1'b1),
    .pix_valid     (1'b0),
    .pix_sof       (1'b0),
    .pix_data      (16'd0),
    .axil_aclk     (),
    .axil_rst_n    (1'b1),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   (12'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_bvalid   (),
    .axil_bready   (1'b0),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   (12'd0),
    .axil_rvalid   (),
    .axil_rready   (1'b0),
    .axil_rdata    (),
    .axil_rresp    (),
    .irq           (),
    .srch_pwr_req  (),
    .srch_pwr_good (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  search_partition dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .map_wr_valid (1'b0),
    .map_wr_addr  (10'd0),
    .map_wr_data  (64'd0),
    .pt_valid     (1'b0),
    .pt_data      (32'd0),
    .pt_last      (1'b0),
    .pt_ready     (),
    .win_x        (8'd0),
    .win_y        (8'd0),
    .win_start    (1'b0),
    .score_valid  (),
    .score_value  (),
    .score_tx     (),
    .score_ty     (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Every clock of the shift mode runs at the same 40 ns, so the pixel clock
  // of the top is tied to clk.
  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  // one pseudo-random sequence per chain, so that a swap of two chains shows
  function automatic logic step(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 32'hA300_0001 : 32'h0);
    return bit_out;
  endfunction

  function automatic logic [CHAIN_COUNT-1:0] next_word();
    logic [CHAIN_COUNT-1:0] word;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      word[chain] = step(chain);
    return word;
  endfunction

  // Length after which a chain delivers some chain's sequence over at least
  // half the window, or -1. Used only to name the fault in the message.
  function automatic int delivered(int chain, int source, bit inverted);
    for (int length = 1; length <= cycles + 1 - WINDOW / 2; length++) begin
      bit agrees;
      agrees = 1'b1;
      for (int sample = length - 1; sample < cycles; sample++) begin
        if (seen[sample][chain] !== (sent[sample + 1 - length][source] ^ inverted)) begin
          agrees = 1'b0;
          break;
        end
      end
      if (agrees)
        return length;
    end
    return -1;
  endfunction

  initial begin
    int failures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    max_length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > max_length)
        max_length = CHAIN_LENGTH[chain];
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1) + 32'h0101_0101 * seed;
      if (lfsr[chain] == 0)
        lfsr[chain] = 32'h1;
    end
    cycles = max_length + WINDOW;

    // Shift mode from the first edge. The reset pins stay high, since the
    // synchronizers pass them straight through in test_mode.
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = next_word();
    sent.push_back(scan_in);

    // Sample and drive on the falling edge, half a period from either
    // rising edge, so no delay of the netlist or its models matters.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      scan_in = next_word();
      sent.push_back(scan_in);
    end

    // After n rising edges a chain of length L shows the bit sent before edge n - L + 1.
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int errors;
      int first;
      length = CHAIN_LENGTH[chain];
      errors = 0;
      first = -1;
      // Every flop starts unknown, so nothing known may leave the chain
      // before the first bit sent has passed all of its flops.
      for (int cycle = 1; cycle < length; cycle++) begin
        if (seen[cycle - 1][chain] !== 1'bx) begin
          errors++;
          if (first < 0)
            first = cycle;
        end
      end
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (seen[cycle - 1][chain] !== sent[cycle - length][chain]) begin
          errors++;
          if (first < 0)
            first = cycle;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: length %0d, first known at shift %0d, then %0d bits intact",
                 chain, length, length, cycles - length + 1);
        continue;
      end
      failures++;
      $display("chain %0d: length %0d, %0d of %0d samples wrong, first after shift %0d (got %b)",
               chain, length, errors, cycles, first, seen[first - 1][chain]);
      for (int source = 0; source < CHAIN_COUNT; source++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          int found;
          found = delivered(chain, source, inverted[0]);
          if (found > 0)
            $display("chain %0d: delivers %sthe sequence of chain %0d after %0d shifts",
                     chain, inverted ? "the inverse of " : "", source, found);
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d shifts", CHAIN_COUNT, cycles);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong", failures, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
