// VDD_SRCH off in simulation: partition outputs unknown, every register and bank word lost
`timescale 1ns / 1ps

`ifndef XMON_DUT
`define XMON_DUT monal_pe_tb.dut
`endif

`ifndef XMON_SWITCH
`define XMON_SWITCH monal_pe_tb.switch_model
`endif

`ifdef XMON_NETLIST
`define ROWACC `XMON_DUT.\u_image.u_rowacc.g_256x32.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SIL `XMON_DUT.\u_image.u_sil.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define CAND `XMON_DUT.\u_cand.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define MAP_EVEN `XMON_DUT.\u_image.u_map_even.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`define MAP_ODD `XMON_DUT.\u_image.u_map_odd.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist
`else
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

`define FLOPS `XMON_DUT.u_part0.u_power_x.PART_FLOPS
`define WORDS `XMON_DUT.u_part0.u_power_x.PART_WORDS

module monal_pe_power_x;

  localparam int COPIES = 4;

  int power_offs = 0;
  int losses = 0;
  int kept = 0;
  realtime off_since = 0;
  realtime off_total = 0;
  bit was_on = 0;

  function automatic string counts(int values [COPIES]);
    return $sformatf("%0d %0d %0d %0d", values[0], values[1], values[2], values[3]);
  endfunction

  // Every register and bank word of every copy must have gone unknown
  function automatic void check_lost(realtime at, string what, int flops [COPIES], int words [COPIES]);
    losses++;
    $display("POWERX NOTE %0t: %s, unknown in u_part0 to u_part3: registers %s of %0d, bank words %s of %0d",
             at, what, counts(flops), `FLOPS, counts(words), `WORDS);
    for (int copy = 0; copy < COPIES; copy++)
      if (flops[copy] != `FLOPS || words[copy] != `WORDS) begin
        kept++;
        $display("POWERX FAIL %0t: %s: u_part%0d kept %0d registers and %0d bank words", at, what, copy,
                 `FLOPS - flops[copy], `WORDS - words[copy]);
      end
  endfunction

  // The RTL's own assertions would judge the unknown state of a copy
  // without power, so they are off until the supply returns.
  task automatic switch_off();
    int flops [COPIES];
    int words [COPIES];
    $assertoff(0, `XMON_DUT.u_part0, `XMON_DUT.u_part1, `XMON_DUT.u_part2, `XMON_DUT.u_part3);
    `FORCE_OUTPUTS(u_part0)
    `FORCE_OUTPUTS(u_part1)
    `FORCE_OUTPUTS(u_part2)
    `FORCE_OUTPUTS(u_part3)
    off_since = $realtime;
    fork
      `XMON_DUT.u_part0.u_power_x.power_lost(flops[0], words[0]);
      `XMON_DUT.u_part1.u_power_x.power_lost(flops[1], words[1]);
      `XMON_DUT.u_part2.u_power_x.power_lost(flops[2], words[2]);
      `XMON_DUT.u_part3.u_power_x.power_lost(flops[3], words[3]);
    join
    if (was_on)
      power_offs++;
    check_lost(off_since, was_on ? "VDD_SRCH off" : "VDD_SRCH off at the start", flops, words);
    was_on = 0;
  endtask

  task automatic switch_on();
    int flops [COPIES];
    int words [COPIES];
    realtime on_since = $realtime;
    fork
      `XMON_DUT.u_part0.u_power_x.power_back(flops[0], words[0]);
      `XMON_DUT.u_part1.u_power_x.power_back(flops[1], words[1]);
      `XMON_DUT.u_part2.u_power_x.power_back(flops[2], words[2]);
      `XMON_DUT.u_part3.u_power_x.power_back(flops[3], words[3]);
    join
    `RELEASE_OUTPUTS(u_part0)
    `RELEASE_OUTPUTS(u_part1)
    `RELEASE_OUTPUTS(u_part2)
    `RELEASE_OUTPUTS(u_part3)
    $asserton(0, `XMON_DUT.u_part0, `XMON_DUT.u_part1, `XMON_DUT.u_part2, `XMON_DUT.u_part3);
    off_total += on_since - off_since;
    was_on = 1;
    check_lost(on_since, "VDD_SRCH on", flops, words);
  endtask

  // What is still unknown when the sequencer lets the copies run
  always @(posedge `XMON_DUT.u_part0.rst_n)
    if (was_on) begin
      int flops [COPIES];
      #0.002;
      flops[0] = `XMON_DUT.u_part0.u_power_x.unknown_flops();
      flops[1] = `XMON_DUT.u_part1.u_power_x.unknown_flops();
      flops[2] = `XMON_DUT.u_part2.u_power_x.unknown_flops();
      flops[3] = `XMON_DUT.u_part3.u_power_x.unknown_flops();
      $display("POWERX NOTE %0t: partition reset released, registers still unknown %s of %0d",
               $time, counts(flops), `FLOPS);
    end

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

  // The switch model's power-good is the supply itself here. The first
  // look waits 1 ps for the kit's start states to be drawn.
  initial begin
    #0.001;
    forever begin
      if (`XMON_SWITCH.good !== 1'b1)
        switch_off();
      else
        switch_on();
      @(`XMON_SWITCH.good);
    end
  end

  final begin
    if (power_offs == 0)
      $display("POWERX FAIL: VDD_SRCH was never switched off after being on, so no power cycle was checked");
    else if (kept != 0)
      $display("POWERX FAIL: %0d times a copy kept registers or bank words through a change of VDD_SRCH", kept);
    else
      $display("POWERX PASS: %0d power cycles, all %0d registers and %0d bank words of each copy unknown at each of %0d changes, partition outputs unknown for %0.0f ns in all",
               power_offs, `FLOPS, `WORDS, losses, off_total);
  end

endmodule
