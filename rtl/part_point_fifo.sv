// Point FIFO of the search partition, 32 template words in flip-flops
module part_point_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [32:0] push_word,

  input  logic        pop,
  output logic        empty,
  output logic [32:0] head,

  output logic        ready
);

  logic [32:0] entries [32];
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [5:0]  used;
  logic [5:0]  used_next;

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entries[write_index] <= push_word;
  end

  assign head = entries[read_index];
  assign empty = (used == 6'd0);
  assign used_next = used + 6'(push) - 6'(pop);

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
      ready <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 5'd1;
      if (pop)
        read_index <= read_index + 5'd1;
      used <= used_next;
      ready <= (used_next <= 6'd16);
    end
  end

  // The sender keeps at most 8 words outstanding and asks only while ready.
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !push || pop || (used != 6'd32));

endmodule
