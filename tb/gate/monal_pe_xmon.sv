// Unknown-value monitor on the always-on side of monal_pe
`timescale 1ns / 1ps

`ifndef XMON_DUT
`define XMON_DUT monal_pe_tb.dut
`endif

module monal_pe_xmon;

  // Position of a register bit in its RTL signal (used by the RTL list only)
  function automatic int aon_offset(int dimensions, int left, int right, int bits, int used, string name);
    int offset = dimensions == 1 ? right : 0;
    if (dimensions == 1 && left < right)
      $fatal(1, "XMON FAIL: %s has an ascending range, which the register list does not map", name);
    if (used - offset > bits)
      $fatal(1, "XMON FAIL: bit %0d of %s is named in the netlist, beyond its %0d bits", used - 1, name, bits);
    return offset;
  endfunction

  // always-on registers, generated from the netlist
  `include "aon_flops.svh"

  // Outputs that must be known at every instant. scan_out is left out: it
  // carries the last register of each chain, which holds meaningful data only
  // in shift mode, and a data register there may be unknown in functional use.
  wire [24:0] control_out = {
    `XMON_DUT.mem_arvalid, `XMON_DUT.mem_arlen, `XMON_DUT.mem_arsize, `XMON_DUT.mem_arburst,
    `XMON_DUT.mem_rready, `XMON_DUT.thru_in_ready, `XMON_DUT.thru_out_valid,
    `XMON_DUT.axil_aclk, `XMON_DUT.axil_awready, `XMON_DUT.axil_wready, `XMON_DUT.axil_bvalid,
    `XMON_DUT.axil_arready, `XMON_DUT.axil_rvalid, `XMON_DUT.irq, `XMON_DUT.srch_pwr_req
  };

  // Payloads, which AXI and the through bus leave undefined while their valid is low
  wire [31:0]  araddr = `XMON_DUT.mem_araddr;
  wire [127:0] thru_data = `XMON_DUT.thru_out_data;
  wire [1:0]   bresp = `XMON_DUT.axil_bresp;
  wire [31:0]  rdata = `XMON_DUT.axil_rdata;
  wire [1:0]   rresp = `XMON_DUT.axil_rresp;

  wire rst_n = `XMON_DUT.rst_n;
  wire axil_rst_n = `XMON_DUT.axil_rst_n;
  wire pix_rst_n = `XMON_DUT.pix_rst_n;

  localparam int REPORT_LIMIT = 20;
  bit armed = 0;
  int violations = 0;
  int reported = 0;
  longint samples = 0;
  bit [AON_FLOPS-1:0] flagged = '0;

  // Violations by register signal or output, for the summary
  int by_source [string];
  time first_seen [string];

  function automatic string signal_of(string name);
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == "[")
        return name.substr(0, i - 1);
    return name;
  endfunction

  function automatic void violation(string source, string message);
    violations++;
    if (by_source.exists(source))
      by_source[source]++;
    else begin
      by_source[source] = 1;
      first_seen[source] = $time;
    end
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("XMON FAIL %0t: %s", $time, message);
    end
    if (violations == 1)
      $error("unknown value on the always-on side");
  endfunction

  // An X or Z bit reads as 0 both in aon_q and in its complement once they
  // are taken as two-state values, which marks it.
  function automatic bit [AON_FLOPS-1:0] unknown_flops();
    bit [AON_FLOPS-1:0] ones = aon_q;
    bit [AON_FLOPS-1:0] zeros = ~aon_q;
    return ~(ones | zeros);
  endfunction

  // Once the resets have been applied, a register with a reset is never
  // unknown, and no register that has held a known value becomes unknown
  // again. Registers without a reset may stay unknown until first loaded.
  // Each register is reported once.
  bit [AON_FLOPS-1:0] known_once = '0;

  task automatic check_flops();
    bit [AON_FLOPS-1:0] unknown;
    bit [AON_FLOPS-1:0] bad;
    samples++;
    if (!$isunknown(aon_q)) begin
      known_once = '1;
      return;
    end
    unknown = unknown_flops();
    bad = unknown & (AON_HAS_RESET | known_once) & ~flagged;
    known_once |= ~unknown;
    if (bad == 0)
      return;
    flagged |= bad;
    for (int i = 0; i < AON_FLOPS; i++)
      if (bad[i])
        violation({"register ", signal_of(aon_name[i])},
                  $sformatf("always-on register %s %s", aon_name[i], AON_HAS_RESET[i] ? "has a reset and is unknown" : "was known and became unknown"));
  endtask

  task automatic check_output(string name, logic [7:0] value);
    if ($isunknown(value))
      violation({"output ", name}, $sformatf("output %s is %b", name, value));
  endtask

  task automatic check_outputs();
    if ($isunknown(control_out)) begin
      check_output("mem_arvalid", `XMON_DUT.mem_arvalid);
      check_output("mem_arlen", `XMON_DUT.mem_arlen);
      check_output("mem_arsize", `XMON_DUT.mem_arsize);
      check_output("mem_arburst", `XMON_DUT.mem_arburst);
      check_output("mem_rready", `XMON_DUT.mem_rready);
      check_output("thru_in_ready", `XMON_DUT.thru_in_ready);
      check_output("thru_out_valid", `XMON_DUT.thru_out_valid);
      check_output("axil_aclk", `XMON_DUT.axil_aclk);
      check_output("axil_awready", `XMON_DUT.axil_awready);
      check_output("axil_wready", `XMON_DUT.axil_wready);
      check_output("axil_bvalid", `XMON_DUT.axil_bvalid);
      check_output("axil_arready", `XMON_DUT.axil_arready);
      check_output("axil_rvalid", `XMON_DUT.axil_rvalid);
      check_output("irq", `XMON_DUT.irq);
      check_output("srch_pwr_req", `XMON_DUT.srch_pwr_req);
    end
    if (`XMON_DUT.mem_arvalid === 1'b1 && $isunknown(araddr))
      violation("output mem_araddr", $sformatf("mem_araddr is %h while mem_arvalid is high", araddr));
    if (`XMON_DUT.thru_out_valid === 1'b1 && $isunknown(thru_data))
      violation("output thru_out_data", $sformatf("thru_out_data is %h while thru_out_valid is high", thru_data));
    if (`XMON_DUT.axil_bvalid === 1'b1 && $isunknown(bresp))
      violation("output axil_bresp", $sformatf("axil_bresp is %b while axil_bvalid is high", bresp));
    if (`XMON_DUT.axil_rvalid === 1'b1 && $isunknown({rdata, rresp}))
      violation("output axil_rdata", $sformatf("axil_rdata %h, axil_rresp %b while axil_rvalid is high", rdata, rresp));
  endtask

  // Unknown registers by class, for the record of a checkpoint
  function automatic void census(string what);
    bit [AON_FLOPS-1:0] unknown = unknown_flops();
    int with_reset = 0;
    int without_reset = 0;
    for (int i = 0; i < AON_FLOPS; i++)
      if (unknown[i]) begin
        if (AON_HAS_RESET[i])
          with_reset++;
        else
          without_reset++;
      end
    $display("XMON NOTE %0t: %s: %0d of %0d registers with a reset and %0d of %0d without one are unknown",
             $time, what, with_reset, $countones(AON_HAS_RESET), without_reset, AON_FLOPS - $countones(AON_HAS_RESET));
  endfunction

  // Checks start once each reset pin has been low and then high
  initial begin
    wait (rst_n === 1'b0 && axil_rst_n === 1'b0 && pix_rst_n === 1'b0);
    wait (rst_n === 1'b1 && axil_rst_n === 1'b1 && pix_rst_n === 1'b1);
    armed = 1;
    census("resets released");
    check_flops();
    check_outputs();
  end

  // Registers are sampled half a period after each active edge
  always @(negedge `XMON_DUT.clk)
    if (armed)
      check_flops();

  always @(negedge `XMON_DUT.pix_clk)
    if (armed)
      check_flops();

  // Outputs are checked 1 ps after any change, once the time step has settled
  bit output_pending = 0;

  always @(control_out or araddr or thru_data or bresp or rdata or rresp)
    output_pending = 1;

  always begin
    wait (output_pending);
    #0.001;
    output_pending = 0;
    if (armed)
      check_outputs();
  end

  final begin
    if (!armed)
      $display("XMON FAIL: the resets were never applied and released, nothing was checked");
    else if (violations == 0)
      $display("XMON PASS: %0d samples of %0d always-on registers (%0d with a reset), no unknown register or output",
               samples, AON_FLOPS, $countones(AON_HAS_RESET));
    else begin
      foreach (by_source[source])
        $display("XMON FAIL summary: %s, %0d times, first at %0t", source, by_source[source], first_seen[source]);
      $display("XMON FAIL: %0d unknown values on the always-on side", violations);
    end
  end

endmodule
