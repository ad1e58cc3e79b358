// March C- engine driving the shared BIST bus of the SRAM wrappers.
// The six elements run over addresses 0 to DEPTH-1, each read checked in the
// wrapper two cycles later. BIST_EN rises a cycle before the first access and
// falls two cycles after the last check, so the wrappers can hold the
// functional enable low around each change.
module monal_bist #(
  parameter int DEPTH = 512
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,

  output logic       bist_en,
  output logic       bist_clear,
  output logic       bist_req,
  output logic       bist_we,
  output logic       bist_check,
  output logic [8:0] bist_addr,
  output logic       bist_data
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] index;
  logic       second_op;
  logic [2:0] drain_count;
  logic       last_address;
  logic       descending;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;

  // element 0 writes 0; 1 to 4 read then write; 5 reads 0
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_reads = (element != 3'd0);
  assign element_writes = (element != 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_address = (index == 9'(DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      index <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            done <= 1'b0;
          end
        end

        ENTER: begin
          state <= MARCH;
          element <= '0;
          index <= '0;
          second_op <= 1'b0;
        end

        MARCH: begin
          if (element_reads && element_writes && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_address) begin
              index <= '0;
              if (element == 3'd5)
                state <= DRAIN;
              else
                element <= element + 3'd1;
            end else begin
              index <= index + 9'd1;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd3)
            state <= LEAVE;
        end

        LEAVE: begin
          state <= IDLE;
          drain_count <= '0;
          done <= 1'b1;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign bist_en = (state == ENTER) || (state == MARCH) || (state == DRAIN);
  assign bist_clear = (state == ENTER);
  assign bist_req = (state == MARCH);
  assign bist_addr = descending ? 9'(DEPTH - 1) - index : index;
  assign bist_we = (state == MARCH) && (element_writes && (!element_reads || second_op));
  assign bist_check = (state == MARCH) && element_reads && !second_op;
  assign bist_data = bist_we ? (element != 3'd0) & ~read_value : read_value;

endmodule
