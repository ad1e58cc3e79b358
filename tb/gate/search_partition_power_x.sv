// State of one partition copy lost while VDD_SRCH is off, bound into each copy
`timescale 1ns / 1ps

`ifdef XMON_NETLIST
`define PART_BANK(bank) search_partition.\u_bank``bank``.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`else
`define PART_BANK(bank) search_partition.u_bank``bank``.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`endif

module search_partition_power_x;

  localparam int BANK_DEPTH = 256;
  localparam int PART_WORDS = 4 * BANK_DEPTH;

  // Position of a register bit in its RTL signal (used by the RTL list only)
  function automatic int bit_offset(int dimensions, int left, int right, int bits, int used, string name);
    int offset = dimensions == 1 ? right : 0;
    if (dimensions == 1 && left < right)
      $fatal(1, "POWERX FAIL: %s has an ascending range, which the register list does not map", name);
    if (used - offset > bits)
      $fatal(1, "POWERX FAIL: bit %0d of %s is named in the netlist, beyond its %0d bits", used - 1, name, bits);
    return offset;
  endfunction

  // partition registers, generated from the netlist
  `include "part_flops.svh"

  bit off = 0;

  // failure demonstrations only
  bit withhold_reset = 0;
  bit skip_map = 0;
  bit map_pending = 0;

  initial begin
    withhold_reset = $test$plusargs("powerx_withhold_reset");
    skip_map = $test$plusargs("powerx_skip_map");
  end

  task automatic clear_banks();
    for (int word = 0; word < BANK_DEPTH; word++) begin
      `PART_BANK(0).memory[word] = 'x;
      `PART_BANK(1).memory[word] = 'x;
      `PART_BANK(2).memory[word] = 'x;
      `PART_BANK(3).memory[word] = 'x;
    end
    `PART_BANK(0).dr_r = 'x;
    `PART_BANK(1).dr_r = 'x;
    `PART_BANK(2).dr_r = 'x;
    `PART_BANK(3).dr_r = 'x;
  endtask

  function automatic int unknown_words();
    int count = 0;
    for (int word = 0; word < BANK_DEPTH; word++)
      count += $isunknown(`PART_BANK(0).memory[word]) + $isunknown(`PART_BANK(1).memory[word])
             + $isunknown(`PART_BANK(2).memory[word]) + $isunknown(`PART_BANK(3).memory[word]);
    return count;
  endfunction

  // A clock edge of the same instant may still load a register, so the
  // state is scrambled again 1 ps later, and counted once that has settled.
  task automatic power_lost(output int flops, output int words);
    off = 1;
    cut_resets();
    scramble_flops();
    clear_banks();
    #0.001;
    scramble_flops();
    clear_banks();
    #0.001;
    flops = unknown_flops();
    words = unknown_words();
  endtask

  // The supply comes back with arbitrary contents, and a reset still held
  // by the sequencer takes hold at once (the netlist) or at the first clock
  // (the RTL).
  task automatic power_back(output int flops, output int words);
    scramble_flops();
    clear_banks();
    #0.001;
    flops = unknown_flops();
    words = unknown_words();
    off = 0;
    map_pending = skip_map;
    restore_resets();
  endtask

  // Nothing the unpowered copy sees may leave it with known state. In the
  // RTL a fall of the reset would otherwise clear the registers while off.
  always @(search_partition.clk or search_partition.rst_n)
    if (off) begin
      #0.001;
      if (off)
        scramble_flops();
    end

  always @(posedge search_partition.rst_n)
    if (withhold_reset && !off) begin
      #0.001;
      scramble_flops();
      $display("POWERX NOTE %0t: %m: partition reset withheld, registers scrambled again", $time);
    end

  always @(posedge search_partition.win_start)
    if (map_pending) begin
      map_pending = 0;
      #0.001;
      clear_banks();
      $display("POWERX NOTE %0t: %m: rebroadcast skipped, banks cleared at the first window", $time);
    end

endmodule

bind search_partition search_partition_power_x u_power_x ();
