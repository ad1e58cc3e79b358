// Power sequencer of the search domain.
// Going on, it raises the switch request, waits for power-good, runs the
// partition clock with reset held for 8 cycles, releases reset and clamps,
// and has the image pipeline rebroadcast a valid map before it reports ON.
// Going off, it clamps, stops the clock, asserts reset, drops the request and
// waits for power-good to fall. A loss of power-good while up clamps at once.
module top_power_seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       power_on,
  input  logic       power_good,
  input  logic       search_busy,
  input  logic       broadcast_busy,
  input  logic       bist_busy,
  input  logic       rebroadcast_done,

  output logic [2:0] state,
  output logic       request,
  output logic       clock_run,
  output logic       part_rst_n,
  output logic       clamp_pass,
  output logic       partitions_on,
  output logic       change_pending,
  output logic       power_lost,
  output logic       cmd_rebroadcast,
  output logic       map_unload,
  output logic       evt_power_on,
  output logic       evt_power_off
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAIT_GOOD = 3'd1;
  localparam logic [2:0] RESET_HOLD = 3'd2;
  localparam logic [2:0] BROADCAST = 3'd3;
  localparam logic [2:0] ON = 3'd4;
  localparam logic [2:0] STOPPING = 3'd5;
  localparam logic [2:0] WAIT_OFF = 3'd6;

  logic [2:0] step;
  logic       announce_off;
  logic       up;
  logic       stop_allowed;

  assign up = (state == RESET_HOLD) || (state == BROADCAST) || (state == ON);
  assign stop_allowed = !power_on && !search_busy && !broadcast_busy && !bist_busy;
  assign power_lost = up && !power_good;
  assign partitions_on = (state == ON);
  assign change_pending = power_on ? (state != ON) : (state != OFF);

  // The reset state keeps the domain clamped and waits for power-good to
  // fall, because a core reset alone can come while the switch is still on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_OFF;
      request <= 1'b0;
      clock_run <= 1'b0;
      part_rst_n <= 1'b0;
      clamp_pass <= 1'b0;
      step <= '0;
      announce_off <= 1'b0;
      cmd_rebroadcast <= 1'b0;
      map_unload <= 1'b0;
      evt_power_on <= 1'b0;
      evt_power_off <= 1'b0;
    end else begin
      cmd_rebroadcast <= 1'b0;
      map_unload <= 1'b0;
      evt_power_on <= 1'b0;
      evt_power_off <= 1'b0;

      if (power_lost) begin
        state <= WAIT_OFF;
        request <= 1'b0;
        clock_run <= 1'b0;
        part_rst_n <= 1'b0;
        clamp_pass <= 1'b0;
        map_unload <= 1'b1;
        announce_off <= 1'b1;
      end else begin
        case (state)
          OFF: begin
            if (power_on) begin
              state <= WAIT_GOOD;
              request <= 1'b1;
            end
          end

          WAIT_GOOD: begin
            if (power_good) begin
              state <= RESET_HOLD;
              clock_run <= 1'b1;
              step <= '0;
            end
          end

          RESET_HOLD: begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
              state <= BROADCAST;
              part_rst_n <= 1'b1;
              clamp_pass <= 1'b1;
              cmd_rebroadcast <= 1'b1;
            end
          end

          BROADCAST: begin
            if (rebroadcast_done) begin
              state <= ON;
              evt_power_on <= 1'b1;
            end
          end

          ON: begin
            if (stop_allowed) begin
              state <= STOPPING;
              clamp_pass <= 1'b0;
              map_unload <= 1'b1;
              announce_off <= 1'b1;
              step <= '0;
            end
          end

          // clamp, then stop the clock, then reset, one cycle apart
          STOPPING: begin
            step <= step + 3'd1;
            if (step == 3'd0)
              clock_run <= 1'b0;
            if (step == 3'd1)
              part_rst_n <= 1'b0;
            if (step == 3'd2) begin
              state <= WAIT_OFF;
              request <= 1'b0;
            end
          end

          WAIT_OFF: begin
            if (!power_good) begin
              state <= OFF;
              evt_power_off <= announce_off;
              announce_off <= 1'b0;
            end
          end

          default: state <= WAIT_OFF;
        endcase
      end
    end
  end

endmodule
