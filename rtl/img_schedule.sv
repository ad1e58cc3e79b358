// Silhouette and map flags, and the order of chamfer and broadcast
module img_schedule (
  input  logic clk,
  input  logic rst_n,

  input  logic frame_accept,
  input  logic frame_start,
  input  logic frame_end,
  input  logic capture_busy,
  input  logic cmd_load_done,
  input  logic sil_in_use,
  input  logic partitions_on,
  input  logic search_busy,
  input  logic cmd_rebroadcast,
  input  logic map_unload,
  input  logic bist_clear_flags,
  input  logic window_active,

  output logic chamfer_start,
  input  logic chamfer_done,
  output logic broadcast_start,
  input  logic broadcast_busy,
  input  logic broadcast_done,

  output logic sil_valid,
  output logic map_valid,
  output logic map_loaded,
  output logic chamfer_busy,
  output logic evt_map_ready,
  output logic evt_rebroadcast_done,
  output logic evt_load_refused
);

  logic load_accept;
  logic chamfer_pending;
  logic broadcast_free;
  logic auto_start;
  logic rebroadcast_pending;
  logic rebroadcast_running;
  logic rebroadcast_start;
  logic rebroadcast_empty;

  // chamfer_busy and capture_busy rise a cycle after a frame's end or start
  assign load_accept = cmd_load_done & ~sil_in_use & ~capture_busy & ~chamfer_busy & ~frame_accept & ~frame_end;

  // a chamfer waits for a running broadcast
  assign chamfer_start = chamfer_pending & ~broadcast_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chamfer_pending <= 1'b0;
      chamfer_busy <= 1'b0;
    end else begin
      if (frame_end || load_accept) begin
        chamfer_pending <= 1'b1;
        chamfer_busy <= 1'b1;
      end else begin
        if (chamfer_start)
          chamfer_pending <= 1'b0;
        if (chamfer_done)
          chamfer_busy <= 1'b0;
      end
    end
  end

  // Done is checked as well as busy, because busy falls in the cycle of done.
  // An unload also stops the broadcast itself and forgets a rebroadcast, or
  // one cut by a loss of power could end after the next power-up and report
  // that rebroadcast done before the banks were written again.
  // A window access that the register file has taken owns its macro until
  // it ends, so a broadcast waits for it.
  assign broadcast_free = ~broadcast_busy & ~broadcast_done & ~chamfer_busy & ~map_unload & ~window_active;
  assign auto_start = map_valid & ~map_loaded & partitions_on & ~search_busy & broadcast_free;
  assign rebroadcast_start = rebroadcast_pending & broadcast_free & map_valid;
  assign rebroadcast_empty = rebroadcast_pending & broadcast_free & ~map_valid;
  assign broadcast_start = auto_start | rebroadcast_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebroadcast_pending <= 1'b0;
      rebroadcast_running <= 1'b0;
      evt_rebroadcast_done <= 1'b0;
    end else begin
      evt_rebroadcast_done <= rebroadcast_empty | (rebroadcast_running & broadcast_done);
      if (cmd_rebroadcast)
        rebroadcast_pending <= 1'b1;
      else if (rebroadcast_start || rebroadcast_empty || map_unload)
        rebroadcast_pending <= 1'b0;
      if (rebroadcast_start)
        rebroadcast_running <= 1'b1;
      else if (broadcast_done || map_unload)
        rebroadcast_running <= 1'b0;
    end
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sil_valid <= 1'b0;
      map_valid <= 1'b0;
      map_loaded <= 1'b0;
      evt_map_ready <= 1'b0;
      evt_load_refused <= 1'b0;
    end else begin
      evt_map_ready <= chamfer_done;
      evt_load_refused <= cmd_load_done & ~load_accept;

      if (frame_end || load_accept)
        sil_valid <= 1'b1;
      else if (frame_start || bist_clear_flags)
        sil_valid <= 1'b0;

      if (chamfer_done)
        map_valid <= 1'b1;
      else if (frame_start || load_accept || bist_clear_flags)
        map_valid <= 1'b0;

      if (frame_start || load_accept || bist_clear_flags || map_unload)
        map_loaded <= 1'b0;
      else if (broadcast_done)
        map_loaded <= map_valid;
    end
  end

endmodule
