// Register file on core_clk.
// The AXI4-Lite side presents one access at a time as a strobe held for a
// whole divided-clock cycle. We act on it only in the core cycle whose
// divider phase is 0, so it is taken exactly once. Commands are checked
// against the engines' state here and passed on as one-cycle pulses.
module top_regs
  import monal_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               phase,

  // access from the AXI4-Lite side
  input  logic                               strobe,
  input  logic                               strobe_write,
  input  logic [11:0]                        strobe_addr,
  input  logic [31:0]                        strobe_wdata,
  output logic [31:0]                        read_data,

  // image pipeline
  input  logic                               armed,
  input  logic                               capture_busy,
  input  logic                               frame_accept,
  input  logic                               frame_end,
  input  logic                               sil_valid,
  input  logic                               chamfer_busy,
  input  logic                               map_valid,
  input  logic                               broadcast_busy,
  input  logic                               broadcast_start,
  input  logic                               map_loaded,
  input  logic                               evt_map_ready,
  input  logic                               evt_fifo_overflow,
  input  logic                               evt_load_refused,
  input  logic [15:0]                        frames_dropped,
  input  logic [15:0]                        frames_aborted,
  input  logic [7:0]                         centroid_x,
  input  logic [7:0]                         centroid_y,
  input  logic                               centroid_valid,
  input  logic [5:0]                         crop_x_held,
  output logic [19:0]                        threshold,
  output logic [5:0]                         crop_x,
  output logic                               track,
  output logic                               cmd_arm,
  output logic                               cmd_disarm,
  output logic                               cmd_load_done,

  // power
  input  logic [2:0]                         power_state,
  input  logic                               power_good,
  input  logic                               power_pending,
  input  logic                               partitions_on,
  input  logic                               evt_power_on,
  input  logic                               evt_power_off,
  input  logic                               power_lost,
  output logic                               power_on,

  // search and refine
  input  logic                               search_busy,
  input  logic                               list_pending,
  input  logic                               refine_busy,
  input  logic [31:0]                        search_cycles,
  input  logic [7:0]                         search_number,
  input  logic                               evt_search_done,
  input  logic                               evt_refine_done,
  input  logic                               evt_mem_error,
  output logic [31:4]                        template_base,
  output logic [15:0]                        template_count,
  output logic [7:0]                         window_x,
  output logic [7:0]                         window_y,
  output logic [31:4]                        sil_base,
  output logic                               search_start,

  // results
  input  logic                               results_valid,
  input  logic [CANDIDATES-1:0][15:0]        result_template,
  input  logic [CANDIDATES-1:0][11:0]        result_score,
  input  logic [CANDIDATES-1:0][3:0]         result_tx,
  input  logic [CANDIDATES-1:0][1:0]         result_ty,
  input  logic [CANDIDATES-1:0][14:0]        result_mismatch,
  input  logic [CANDIDATES-1:0][1:0]         result_ex,
  input  logic [CANDIDATES-1:0][1:0]         result_ey,
  input  logic [3:0]                         result_count,
  input  logic [2:0]                         result_best,
  input  logic [7:0]                         result_number,
  input  logic [7:0]                         result_wx,
  input  logic [7:0]                         result_wy,

  // memory BIST
  input  logic                               bist_busy,
  input  logic                               bist_done,
  input  logic [20:0]                        bist_fail,
  input  logic [20:0]                        bist_notrun,
  input  logic                               evt_bist_done,
  output logic                               bist_start,

  // memory window
  input  logic                               window_busy,
  input  logic [63:0]                        window_rdata,
  output logic [2:0]                         window_select,
  output logic [8:0]                         window_addr,
  output logic [63:0]                        window_wdata,
  output logic                               window_write,
  output logic                               window_read,

  output logic                               irq_level
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_POWER = 12'h018;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_CROP = 12'h024;
  localparam logic [11:0] ADDR_CENTROID = 12'h028;
  localparam logic [11:0] ADDR_FRAMES = 12'h02C;
  localparam logic [11:0] ADDR_TEMPLATE_BASE = 12'h030;
  localparam logic [11:0] ADDR_TEMPLATE_COUNT = 12'h034;
  localparam logic [11:0] ADDR_WINDOW = 12'h038;
  localparam logic [11:0] ADDR_SIL_BASE = 12'h03C;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h040;
  localparam logic [11:0] ADDR_SEARCH_NUMBER = 12'h044;
  localparam logic [11:0] ADDR_MW_SELECT = 12'h050;
  localparam logic [11:0] ADDR_MW_ADDR = 12'h054;
  localparam logic [11:0] ADDR_MW_WDATA_LO = 12'h058;
  localparam logic [11:0] ADDR_MW_WDATA_HI = 12'h05C;
  localparam logic [11:0] ADDR_MW_CMD = 12'h060;
  localparam logic [11:0] ADDR_MW_RDATA_LO = 12'h064;
  localparam logic [11:0] ADDR_MW_RDATA_HI = 12'h068;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h070;
  localparam logic [11:0] ADDR_BIST_NOTRUN = 12'h074;
  localparam logic [11:0] ADDR_RESULT_INFO = 12'h0C0;
  localparam logic [11:0] ADDR_RESULT_WINDOW = 12'h0C4;
  localparam logic [31:0] ID_VALUE = 32'h4D50_4501;

  logic        write_act;
  logic        read_act;
  logic [31:0] wdata;
  logic [11:0] addr;

  logic        command_write;
  logic        arm_bit;
  logic        search_bit;
  logic        bist_bit;
  logic        load_bit;
  logic        disarm_bit;
  logic        sil_in_use;
  logic        load_starts;
  logic        engines_starting;
  logic        engines_idle;
  logic        search_ready;
  logic        count_valid;
  logic        search_accept;
  logic        bist_ready;
  logic        bist_accept;
  logic        window_request;
  logic        window_active;
  logic        window_ready;

  logic [6:0]  error;
  logic [6:0]  error_events;
  logic        search_refused;
  logic        bist_refused;
  logic        window_refused;
  logic        count_invalid;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [31:0] mw_wdata_lo;
  logic [31:0] mw_wdata_hi;

  logic        result_area;
  logic [2:0]  result_index;
  logic        result_valid_bit;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [31:0] status;
  logic [31:0] read_value;

  assign wdata = strobe_wdata;
  assign addr = strobe_addr;
  assign write_act = strobe && strobe_write && !phase;
  assign read_act = strobe && !strobe_write && !phase;

  // commands of one COMMAND write
  assign command_write = write_act && (addr == ADDR_COMMAND);
  assign arm_bit = command_write && wdata[0];
  assign search_bit = command_write && wdata[1];
  assign bist_bit = command_write && wdata[2];
  assign load_bit = command_write && wdata[3];
  assign disarm_bit = command_write && wdata[4];

  // LOAD_DONE comes before SEARCH and BIST in one write, and a load that
  // starts clears map_valid and starts the chamfer, so it refuses both. A
  // search or a BIST holds the silhouette from its acceptance on.
  assign sil_in_use = search_busy || list_pending || refine_busy || search_start || bist_start || bist_busy;
  assign load_starts = load_bit && !sil_in_use && !capture_busy && !chamfer_busy;

  // A frame, the chamfer after a frame and a broadcast raise their busy
  // flags a cycle after they are decided. A command in that cycle is refused,
  // since the engine owns the memories from the decision on.
  assign engines_starting = frame_accept || frame_end || broadcast_start;
  assign engines_idle = !capture_busy && !chamfer_busy && !broadcast_busy && !search_busy && !list_pending && !refine_busy && !bist_busy && !engines_starting;

  // A frame clears map_loaded two cycles after it is taken.
  assign search_ready = partitions_on && map_valid && map_loaded && !search_busy && !bist_busy && !list_pending && !load_starts && !frame_accept && !capture_busy;
  assign count_valid = (template_count != 16'd0) && (template_count[1:0] == 2'd0);
  assign search_accept = search_bit && search_ready && count_valid;

  // window access from its acceptance to its last macro cycle
  assign window_active = window_write || window_read || window_busy;

  assign bist_ready = engines_idle && !window_active && !power_pending && !load_starts && !search_accept;
  assign bist_accept = bist_bit && bist_ready;

  assign window_request = write_act && (addr == ADDR_MW_CMD) && (wdata[0] || wdata[1]);
  assign window_ready = engines_idle && !window_active;

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_arm <= 1'b0;
      cmd_disarm <= 1'b0;
      cmd_load_done <= 1'b0;
      search_start <= 1'b0;
      bist_start <= 1'b0;
      window_write <= 1'b0;
      window_read <= 1'b0;
      search_refused <= 1'b0;
      count_invalid <= 1'b0;
      bist_refused <= 1'b0;
      window_refused <= 1'b0;
    end else begin
      cmd_arm <= arm_bit;
      cmd_disarm <= disarm_bit && !arm_bit;  // DISARM then ARM leaves it armed
      cmd_load_done <= load_bit;
      search_start <= search_accept;
      bist_start <= bist_accept;
      window_write <= window_request && window_ready && wdata[0];
      window_read <= window_request && window_ready && !wdata[0];
      search_refused <= search_bit && !search_ready;
      count_invalid <= search_bit && search_ready && !count_valid;
      bist_refused <= bist_bit && !bist_ready;
      window_refused <= window_request && !window_ready;
    end
  end

  // sticky bits, where a clear and a new event together leave the bit set
  assign error_events = {evt_load_refused, evt_mem_error, count_invalid, evt_fifo_overflow, window_refused, bist_refused, search_refused};
  assign irq_events = {(|error_events), evt_power_off, evt_power_on, evt_bist_done, evt_refine_done, evt_search_done, evt_map_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_act && (addr == ADDR_ERROR))
        error <= (error & ~wdata[6:0]) | error_events;
      else
        error <= error | error_events;
      if (write_act && (addr == ADDR_IRQ_STATUS))
        irq_status <= (irq_status & ~wdata[6:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // read-write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      threshold <= 20'h08000;
      crop_x <= '0;
      track <= 1'b0;
      template_base <= '0;
      template_count <= '0;
      window_x <= '0;
      window_y <= '0;
      sil_base <= '0;
      window_select <= '0;
      window_addr <= '0;
      mw_wdata_lo <= '0;
      mw_wdata_hi <= '0;
    end else if (write_act) begin
      case (addr)
        ADDR_IRQ_ENABLE: irq_enable <= wdata[6:0];
        ADDR_THRESHOLD: threshold <= wdata[19:0];
        ADDR_CROP: begin
          crop_x <= wdata[5:0];
          track <= wdata[8];
        end
        ADDR_TEMPLATE_BASE: template_base <= wdata[31:4];
        ADDR_TEMPLATE_COUNT: template_count <= wdata[15:0];
        ADDR_WINDOW: begin
          window_x <= wdata[7:0];
          window_y <= wdata[15:8];
        end
        ADDR_SIL_BASE: sil_base <= wdata[31:4];
        ADDR_MW_SELECT: window_select <= wdata[2:0];
        ADDR_MW_ADDR: window_addr <= wdata[8:0];
        ADDR_MW_WDATA_LO: mw_wdata_lo <= wdata;
        ADDR_MW_WDATA_HI: mw_wdata_hi <= wdata;
        default: ;
      endcase
    end
  end

  // A loss of power-good clears the request, so the domain stays off until
  // software asks again. The loss wins over a write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      power_on <= 1'b0;
    else if (power_lost)
      power_on <= 1'b0;
    else if (write_act && (addr == ADDR_POWER))
      power_on <= wdata[0];
  end

  assign window_wdata = {mw_wdata_hi, mw_wdata_lo};

  // read side
  assign status = {14'd0, power_pending, power_good, power_state,
                   bist_done, bist_busy, list_pending, results_valid, refine_busy, search_busy,
                   map_loaded, broadcast_busy, map_valid, chamfer_busy, sil_valid, capture_busy, armed};

  assign result_area = (addr[11:6] == 6'd2) && (addr[1:0] == 2'd0);
  assign result_index = addr[5:3];
  assign result_valid_bit = results_valid && ({1'b0, result_index} < result_count);
  assign result_a = {result_valid_bit, 3'd0, result_score[result_index], result_template[result_index]};
  assign result_b = {4'd0, result_ey[result_index], result_ex[result_index], 1'b0,
                     result_mismatch[result_index], 2'd0, result_ty[result_index], result_tx[result_index]};

  always_comb begin
    read_value = '0;
    if (result_area) begin
      read_value = addr[2] ? result_b : result_a;
    end else begin
      case (addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = status;
        ADDR_ERROR: read_value = {25'd0, error};
        ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
        ADDR_POWER: read_value = {31'd0, power_on};
        ADDR_THRESHOLD: read_value = {12'd0, threshold};
        ADDR_CROP: read_value = {23'd0, track, 2'd0, crop_x};
        ADDR_CENTROID: read_value = {centroid_valid, 9'd0, crop_x_held, centroid_y, centroid_x};
        ADDR_FRAMES: read_value = {frames_aborted, frames_dropped};
        ADDR_TEMPLATE_BASE: read_value = {template_base, 4'd0};
        ADDR_TEMPLATE_COUNT: read_value = {16'd0, template_count};
        ADDR_WINDOW: read_value = {16'd0, window_y, window_x};
        ADDR_SIL_BASE: read_value = {sil_base, 4'd0};
        ADDR_SEARCH_CYCLES: read_value = search_cycles;
        ADDR_SEARCH_NUMBER: read_value = {24'd0, search_number};
        ADDR_MW_SELECT: read_value = {29'd0, window_select};
        ADDR_MW_ADDR: read_value = {23'd0, window_addr};
        ADDR_MW_WDATA_LO: read_value = mw_wdata_lo;
        ADDR_MW_WDATA_HI: read_value = mw_wdata_hi;
        ADDR_MW_RDATA_LO: read_value = window_rdata[31:0];
        ADDR_MW_RDATA_HI: read_value = window_rdata[63:32];
        ADDR_BIST_STATUS: read_value = {bist_done, 10'd0, bist_fail};
        ADDR_BIST_NOTRUN: read_value = {11'd0, bist_notrun};
        ADDR_RESULT_INFO: read_value = {results_valid, 15'd0, result_number, result_count, 1'b0, result_best};
        ADDR_RESULT_WINDOW: read_value = {16'd0, result_wy, result_wx};
        default: read_value = '0;
      endcase
    end
  end

  // No reset here: the AXI4-Lite side takes these flops on its own clock,
  // and a core reset must not change them between two core edges.
  always_ff @(posedge clk) begin
    if (read_act)
      read_data <= read_value;
  end

endmodule
