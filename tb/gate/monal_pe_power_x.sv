// VDD_SRCH off in simulation: partition outputs unknown, bank content lost
`timescale 1ns / 1ps

`ifndef XMON_DUT
`define XMON_DUT monal_pe_tb.dut
`endif

`ifndef XMON_SWITCH
`define XMON_SWITCH monal_pe_tb.switch_model
`endif

`ifdef XMON_NETLIST
`define BANK(part, bank) `XMON_DUT.part.\u_bank``bank``.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define ROWACC `XMON_DUT.\u_image.u_rowacc.g_256x32.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SIL `XMON_DUT.\u_image.u_sil.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define CAND `XMON_DUT.\u_cand.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define MAP_EVEN `XMON_DUT.\u_image.u_map_even.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define MAP_ODD `XMON_DUT.\u_image.u_map_odd.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`else
`define BANK(part, bank) `XMON_DUT.part.u_bank``bank``.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`define ROWACC `XMON_DUT.u_image.u_rowacc.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SIL `XMON_DUT.u_image.u_sil.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`define CAND `XMON_DUT.u_cand.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`define MAP_EVEN `XMON_DUT.u_image.u_map_even.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`define MAP_ODD `XMON_DUT.u_image.u_map_odd.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist
`endif

`define FORCE_OUTPUTS(part) \
  force `XMON_DUT.part.pt_ready = 1'bx; \
  force `XMON_DUT.part.score_valid = 1'bx; \
  force `XMON_DUT.part.score_value = 12'bx; \
  force `XMON_DUT.part.score_tx = 4'bx; \
  force `XMON_DUT.part.score_ty = 2'bx; \
  force `XMON_DUT.part.bist_done = 1'bx; \
  force `XMON_DUT.part.bist_fail = 4'bx; \
  force `XMON_DUT.part.scan_out = 4'bx;

`define RELEASE_OUTPUTS(part) \
  release `XMON_DUT.part.pt_ready; \
  release `XMON_DUT.part.score_valid; \
  release `XMON_DUT.part.score_value; \
  release `XMON_DUT.part.score_tx; \
  release `XMON_DUT.part.score_ty; \
  release `XMON_DUT.part.bist_done; \
  release `XMON_DUT.part.bist_fail; \
  release `XMON_DUT.part.scan_out;

`define CLEAR_BANKS(part) \
  for (int word = 0; word < 256; word++) begin \
    `BANK(part, 0).memory[word] = 'x; \
    `BANK(part, 1).memory[word] = 'x; \
    `BANK(part, 2).memory[word] = 'x; \
    `BANK(part, 3).memory[word] = 'x; \
  end \
  `BANK(part, 0).dr_r = 'x; \
  `BANK(part, 1).dr_r = 'x; \
  `BANK(part, 2).dr_r = 'x; \
  `BANK(part, 3).dr_r = 'x;

module monal_pe_power_x;

  int power_offs = 0;
  realtime off_since = 0;
  realtime off_total = 0;
  bit was_on = 0;

  task automatic switch_off();
    `FORCE_OUTPUTS(u_part0)
    `FORCE_OUTPUTS(u_part1)
    `FORCE_OUTPUTS(u_part2)
    `FORCE_OUTPUTS(u_part3)
    `CLEAR_BANKS(u_part0)
    `CLEAR_BANKS(u_part1)
    `CLEAR_BANKS(u_part2)
    `CLEAR_BANKS(u_part3)
    off_since = $realtime;
    if (was_on) begin
      power_offs++;
      $display("POWERX NOTE %0t: VDD_SRCH off, partition outputs unknown and banks cleared", $time);
    end
    was_on = 0;
  endtask

  task automatic switch_on();
    `RELEASE_OUTPUTS(u_part0)
    `RELEASE_OUTPUTS(u_part1)
    `RELEASE_OUTPUTS(u_part2)
    `RELEASE_OUTPUTS(u_part3)
    off_total += $realtime - off_since;
    was_on = 1;
    $display("POWERX NOTE %0t: VDD_SRCH on", $time);
  endtask

  // The always-on SRAMs start with arbitrary words and output latches, as
  // they do in silicon. With the registers also started at random values,
  // an unknown value on the always-on side can then only have come from the
  // partitions. (The image pipeline reads words that it has not written and
  // discards them, such as the neighbour row above row 0 in the chamfer.)
  initial begin
    for (int word = 0; word < 512; word++) begin
      if (word < 256) begin
        `ROWACC.memory[word] = $urandom;
        `SIL.memory[word] = {$urandom, $urandom};
        `CAND.memory[word] = {$urandom, $urandom};
      end
      `MAP_EVEN.memory[word] = {$urandom, $urandom};
      `MAP_ODD.memory[word] = {$urandom, $urandom};
    end
    `ROWACC.dr_r = $urandom;
    `SIL.dr_r = {$urandom, $urandom};
    `CAND.dr_r = {$urandom, $urandom};
    `MAP_EVEN.dr_r = {$urandom, $urandom};
    `MAP_ODD.dr_r = {$urandom, $urandom};
  end

  // The switch model's power-good is the supply itself here
  initial
    forever begin
      if (`XMON_SWITCH.good !== 1'b1)
        switch_off();
      else
        switch_on();
      @(`XMON_SWITCH.good);
    end

  final begin
    if (power_offs == 0)
      $display("POWERX FAIL: VDD_SRCH was never switched off after being on, so no power cycle was checked");
    else
      $display("POWERX PASS: %0d power cycles, partition outputs unknown for %0.0f ns in all", power_offs, off_total);
  end

endmodule
