// Hold register and aligner of one map bank
module part_bank_align (
  input  logic        clk,

  input  logic [63:0] capture,
  input  logic        outside,
  input  logic [3:0]  shift,

  output logic [63:0] aligned
);

  logic [63:0]  word;
  logic [63:0]  hold;
  logic [127:0] pair;

  // A word outside the map reads as all ones, that is 15 in every column.
  assign word = capture | {64{outside}};

  // the first word of a point waits here for the second
  always_ff @(posedge clk) begin
    hold <= word;
  end

  // columns X0 to X0 + 15 out of the two words
  assign pair = {word, hold};

  always_ff @(posedge clk) begin
    aligned <= 64'(pair >> {shift, 2'b00});
  end

endmodule
