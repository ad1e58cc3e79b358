// Memory BIST control: the top's March engine and the partitions' own engines
module top_bist_ctrl
  import monal_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic                          partitions_on,
  input  logic [3:0]                    image_fail,
  input  logic                          cand_fail,
  input  logic [PARTITIONS-1:0]         part_done,
  input  logic [PARTITIONS*4-1:0]       part_fail,

  output logic                          part_start,
  output logic                          busy,
  output logic                          done,
  output logic [20:0]                   fail,
  output logic [20:0]                   notrun,
  output logic                          evt_done,

  output logic                          bist_en,
  output logic                          bist_clear,
  output logic                          bist_req,
  output logic                          bist_we,
  output logic                          bist_check,
  output logic [8:0]                    bist_addr,
  output logic                          bist_data
);

  logic engine_done;
  logic part_tested;
  logic finished;

  monal_bist #(.DEPTH(512)) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (),
    .done       (engine_done),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_check (bist_check),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // The partitions' banks are half as deep, so their done is settled long
  // before the top engine ends.
  assign finished = busy && engine_done && (!part_tested || (&part_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      part_start <= 1'b0;
      part_tested <= 1'b0;
      fail <= '0;
      notrun <= '0;
      evt_done <= 1'b0;
    end else begin
      part_start <= 1'b0;
      evt_done <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        part_start <= partitions_on;
        part_tested <= partitions_on;
        fail <= '0;
        notrun <= {{(PARTITIONS * 4){!partitions_on}}, 5'b0};
      end else if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
        evt_done <= 1'b1;
        fail <= {part_fail & {(PARTITIONS * 4){part_tested}}, cand_fail, image_fail};
      end else if (busy && part_tested && !partitions_on) begin
        // banks of a domain lost during the run count as not run
        part_tested <= 1'b0;
        notrun <= {{(PARTITIONS * 4){1'b1}}, 5'b0};
      end
    end
  end

endmodule
