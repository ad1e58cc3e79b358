// Register-level runs around the events that clock gating must not lose
`timescale 1ns / 1ps

module gating_tb;

  import monal_model::*;

  // Registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_COMMAND = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ERROR = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_POWER = 12'h018;
  localparam bit [11:0] REG_THRESHOLD = 12'h020;
  localparam bit [11:0] REG_CROP = 12'h024;
  localparam bit [11:0] REG_FRAMES = 12'h02C;
  localparam bit [11:0] REG_TEMPLATE_BASE = 12'h030;
  localparam bit [11:0] REG_TEMPLATE_COUNT = 12'h034;
  localparam bit [11:0] REG_WINDOW = 12'h038;
  localparam bit [11:0] REG_SIL_BASE = 12'h03C;
  localparam bit [11:0] REG_SEARCH_NUMBER = 12'h044;
  localparam bit [11:0] REG_MW_SELECT = 12'h050;
  localparam bit [11:0] REG_MW_ADDR = 12'h054;
  localparam bit [11:0] REG_MW_WDATA_LO = 12'h058;
  localparam bit [11:0] REG_MW_WDATA_HI = 12'h05C;
  localparam bit [11:0] REG_MW_CMD = 12'h060;
  localparam bit [11:0] REG_MW_RDATA_LO = 12'h064;
  localparam bit [11:0] REG_MW_RDATA_HI = 12'h068;
  localparam bit [11:0] REG_BIST_STATUS = 12'h070;
  localparam bit [11:0] REG_BIST_NOTRUN = 12'h074;
  localparam bit [11:0] REG_RESULT = 12'h080;
  localparam bit [11:0] REG_RESULT_INFO = 12'h0C0;
  localparam bit [11:0] REG_RESULT_WINDOW = 12'h0C4;

  localparam bit [31:0] ID_VALUE = 32'h4D50_4501;

  localparam bit [31:0] CMD_ARM = 32'h01;
  localparam bit [31:0] CMD_SEARCH = 32'h02;
  localparam bit [31:0] CMD_BIST = 32'h04;
  localparam bit [31:0] CMD_LOAD_DONE = 32'h08;
  localparam bit [31:0] CMD_DISARM = 32'h10;

  localparam int ST_ARMED = 0;
  localparam int ST_CAPTURE_BUSY = 1;
  localparam int ST_SIL_VALID = 2;
  localparam int ST_CHAMFER_BUSY = 3;
  localparam int ST_MAP_VALID = 4;
  localparam int ST_BROADCAST_BUSY = 5;
  localparam int ST_MAP_LOADED = 6;
  localparam int ST_SEARCH_BUSY = 7;
  localparam int ST_REFINE_BUSY = 8;
  localparam int ST_RESULTS_VALID = 9;
  localparam int ST_LIST_PENDING = 10;
  localparam int ST_BIST_BUSY = 11;
  localparam int ST_BIST_DONE = 12;
  localparam int ST_POWER_GOOD = 16;

  localparam bit [31:0] ERR_SEARCH_REFUSED = 32'h01;
  localparam bit [31:0] ERR_WINDOW_REFUSED = 32'h04;

  localparam bit [31:0] IRQ_MAP_READY = 32'h01;
  localparam bit [31:0] IRQ_SEARCH_DONE = 32'h02;
  localparam bit [31:0] IRQ_REFINE_DONE = 32'h04;
  localparam bit [31:0] IRQ_BIST_DONE = 32'h08;
  localparam bit [31:0] IRQ_POWER_ON = 32'h10;
  localparam bit [31:0] IRQ_POWER_OFF = 32'h20;
  localparam bit [31:0] IRQ_ERROR = 32'h40;
  localparam bit [31:0] IRQ_ALL = 32'h7F;

  localparam int PWR_OFF = 0;
  localparam int PWR_BROADCAST = 3;
  localparam int PWR_ON = 4;

  localparam int MW_ROWACC = 0;
  localparam int MW_SIL = 1;
  localparam int MW_MAP_EVEN = 2;
  localparam int MW_MAP_ODD = 3;
  localparam int MW_CAND = 4;

  // Where the templates and their silhouettes sit in the store
  localparam bit [31:0] TEMPLATES_AT = 32'h0000_8000;
  localparam bit [31:0] SILHOUETTES_AT = 32'h0002_0000;

  localparam bit [19:0] FRAME_THRESHOLD = 20'h8_0000;
  localparam int FRAME_CROP = 12;

  // Clocks and resets

  real core_period = 8.0;
  real pixel_period = 40.0;
  logic clk = 0;
  logic pix_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [23:0] scan_in = 0;

  // Resets fall 1 ns in, as edges. The run only asks for a pixel reset,
  // through this flag, so that the port is driven here and not from a task.
  bit reset_phase = 1;
  bit pixel_reset = 0;
  logic rst_n = 1;
  logic axil_rst_n = 1;
  logic pix_rst_n = 1;

  initial begin
    #1;
    rst_n = 0;
    axil_rst_n = 0;
    pix_rst_n = 0;
    wait (!reset_phase);
    rst_n = 1;
    axil_rst_n = 1;
    pix_rst_n = 1;
    forever begin
      wait (pixel_reset);
      pix_rst_n = 0;
      wait (!pixel_reset);
      pix_rst_n = 1;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // Design

  wire         mem_arvalid;
  wire         mem_arready;
  wire  [31:0] mem_araddr;
  wire  [7:0]  mem_arlen;
  wire  [2:0]  mem_arsize;
  wire  [1:0]  mem_arburst;
  wire         mem_rvalid;
  wire         mem_rready;
  wire  [31:0] mem_rdata;
  wire  [1:0]  mem_rresp;
  wire         mem_rlast;
  wire         thru_in_valid;
  wire         thru_in_ready;
  wire [127:0] thru_in_data;
  wire         thru_out_valid;
  wire         thru_out_ready;
  wire [127:0] thru_out_data;
  wire         pix_valid;
  wire         pix_sof;
  wire  [15:0] pix_data;
  wire         axil_aclk;
  wire         axil_awvalid;
  wire         axil_awready;
  wire  [11:0] axil_awaddr;
  wire         axil_wvalid;
  wire         axil_wready;
  wire  [31:0] axil_wdata;
  wire  [3:0]  axil_wstrb;
  wire         axil_bvalid;
  wire         axil_bready;
  wire  [1:0]  axil_bresp;
  wire         axil_arvalid;
  wire         axil_arready;
  wire  [11:0] axil_araddr;
  wire         axil_rvalid;
  wire         axil_rready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         irq;
  wire         srch_pwr_req;
  wire         srch_pwr_good;
  wire  [23:0] scan_out;

  monal_pe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .thru_in_valid  (thru_in_valid),
    .thru_in_ready  (thru_in_ready),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_ready (thru_out_ready),
    .thru_out_data  (thru_out_data),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_data       (pix_data),
    .axil_aclk      (axil_aclk),
    .axil_rst_n     (axil_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq),
    .srch_pwr_req   (srch_pwr_req),
    .srch_pwr_good  (srch_pwr_good),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Models around the design

  monal_template_store store (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .arburst (mem_arburst),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready),
    .rdata   (mem_rdata),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast)
  );

  monal_thru_bus thru (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (thru_in_valid),
    .in_ready  (thru_in_ready),
    .in_data   (thru_in_data),
    .out_valid (thru_out_valid),
    .out_ready (thru_out_ready),
    .out_data  (thru_out_data)
  );

  monal_camera camera (
    .pix_clk   (pix_clk),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .pix_data  (pix_data)
  );

  monal_axil_manager axil (
    .aclk    (axil_aclk),
    .aresetn (axil_rst_n),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  monal_power_switch switch_model (
    .request   (srch_pwr_req),
    .test_mode (test_mode),
    .good      (srch_pwr_good)
  );

  // Failures

  string test_name = "overlap_frame";
  int seed = 1;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("error at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int all_errors();
    return errors + axil.errors + store.errors + thru.errors + switch_model.errors;
  endfunction

  // Unknown values: register read data, the controls on the pins, and each
  // partition's score while it is valid. A RESULT record beyond the count
  // defines only its valid bit, so the RESULT reads are checked where they
  // are made, from the last data seen here.
  logic [31:0] last_read_data;

  always @(negedge axil_aclk)
    if (axil_rst_n && axil_rvalid === 1'b1 && axil_rready) begin
      last_read_data = axil_rdata;
      if ($isunknown(axil_rresp) || ($isunknown(axil_rdata) && !(axil.request_address inside {[REG_RESULT:REG_RESULT + 12'h3F]})))
        error($sformatf("read of 0x%03h gave %h, with unknown bits", axil.request_address, axil_rdata));
    end

  always @(negedge clk)
    if (!reset_phase && $isunknown({mem_arvalid, mem_rready, thru_in_ready, thru_out_valid, irq, srch_pwr_req}))
      error("unknown value on a control output");

  wire [3:0] part_reset_n = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  wire [18:0] part_score [4];
  assign part_score[0] = {dut.u_part0.score_valid, dut.u_part0.score_value, dut.u_part0.score_tx, dut.u_part0.score_ty};
  assign part_score[1] = {dut.u_part1.score_valid, dut.u_part1.score_value, dut.u_part1.score_tx, dut.u_part1.score_ty};
  assign part_score[2] = {dut.u_part2.score_valid, dut.u_part2.score_value, dut.u_part2.score_tx, dut.u_part2.score_ty};
  assign part_score[3] = {dut.u_part3.score_valid, dut.u_part3.score_value, dut.u_part3.score_tx, dut.u_part3.score_ty};

  always @(negedge clk)
    for (int part = 0; part < 4; part++)
      if (part_reset_n[part] === 1'b1 && srch_pwr_good === 1'b1) begin
        if ($isunknown(part_score[part][18]))
          error($sformatf("u_part%0d score_valid unknown", part));
        else if (part_score[part][18] && $isunknown(part_score[part][17:0]))
          error($sformatf("u_part%0d score %h with unknown bits", part, part_score[part][17:0]));
      end

  // Template bursts asked for and not yet returned, counted on the edge
  // that takes each handshake
  int bursts_in_flight = 0;
  longint bursts_asked = 0;

  always @(posedge clk) begin
    if (mem_arvalid === 1'b1 && mem_arready === 1'b1) begin
      bursts_in_flight++;
      bursts_asked++;
    end
    if (mem_rvalid === 1'b1 && mem_rready === 1'b1 && mem_rlast === 1'b1) begin
      bursts_in_flight--;
      if (bursts_in_flight < 0)
        error("last beat of a burst that was never asked for");
    end
  end

  // Reference state

  sil_t observed;
  map_t distances;
  points_t points [TEMPLATE_SLOTS];
  sil_t silhouettes [TEMPLATE_SLOTS];
  int searches = 0;

  typedef struct {
    int number;
    search_t found;
    refine_t refined;
  } expected_t;

  class run;

    // Shapes, all moved by the seed

    static function shape_t template_shape(int t);
      shape_t shape;
      shape.center_x = 36 + (t % 5) * 2 + seed % 3;
      shape.center_y = 38 + (t % 4) * 2;
      shape.radius_u = 15 + (7 * t + seed) % 9;
      shape.radius_v = 9 + (5 * t + seed) % 6;
      shape.angle = (t + 3 * seed) % 16;
      shape.panel_length = t % 4 == 1 ? 0 : 24 + (t % 6) * 3;
      shape.panel_width = 2 + (t + seed) % 2;
      return shape;
    endfunction

    static function shape_t loaded_shape(int k);
      shape_t shape;
      shape.center_x = 56 + (7 * k + seed) % 13;
      shape.center_y = 58 + (5 * k + seed) % 11;
      shape.radius_u = 19 + (k + seed) % 5;
      shape.radius_v = 11 + (k + seed) % 4;
      shape.angle = (3 * k + seed) % 16;
      shape.panel_length = 28 + 2 * ((k + seed) % 6);
      shape.panel_width = 2 + k % 2;
      return shape;
    endfunction

    // Target of a camera frame, in full-resolution pixels
    static function shape_t frame_shape(int k);
      shape_t shape;
      shape.center_x = 300 + 16 * k + 4 * seed;
      shape.center_y = 248 + 8 * k;
      shape.radius_u = 76 - 4 * k;
      shape.radius_v = 46;
      shape.angle = 2 + k + seed;
      shape.panel_length = 140;
      shape.panel_width = 12;
      return shape;
    endfunction

    static function void store_templates();
      for (int t = 0; t < TEMPLATE_SLOTS; t++) begin
        silhouettes[t] = reference::draw_silhouette(template_shape(t));
        points[t] = reference::template_points(silhouettes[t]);
        for (int j = 0; j < TEMPLATE_WORDS; j++)
          store.memory[TEMPLATES_AT / 4 + TEMPLATE_WORDS * t + j] = reference::template_word(points[t], j);
        for (int j = 0; j < SIL_WORDS; j++)
          store.memory[SILHOUETTES_AT / 4 + SIL_WORDS * t + j] = reference::silhouette_word(silhouettes[t], j);
      end
    endfunction

    static function void hold(sil_t sil);
      observed = sil;
      distances = reference::distance_map(sil);
    endfunction

    static function void capture_model(shape_t target);
      image_t opened = reference::open_image(reference::threshold_image(reference::bin_frame(target), FRAME_THRESHOLD));
      hold(reference::crop_image(opened, reference::effective_crop(FRAME_CROP)));
    endfunction

    static function expected_t predict(int first, int count, int wx, int wy);
      expected_t expected;
      expected.number = searches;
      expected.found = reference::search(distances, points, first, count, wx, wy);
      expected.refined = reference::refine(observed, silhouettes, first, expected.found);
      return expected;
    endfunction

    // Time

    static task core_wait(int cycles);
      repeat (cycles)
        @(posedge clk);
    endtask

    // Register access

    static task access(bit is_write, bit [11:0] address, bit [31:0] data_in, output bit [31:0] data_out);
      axil.request_write = is_write;
      axil.request_address = address;
      axil.request_data = data_in;
      axil.request_strobe = 4'hF;
      axil.request = 1;
      wait (!axil.request);
      data_out = axil.result_data;
      if (axil.aborted)
        error($sformatf("access to 0x%03h did not complete", address));
      else if (axil.result_response != 0)
        error($sformatf("access to 0x%03h answered %0d", address, axil.result_response));
    endtask

    static task write(bit [11:0] address, bit [31:0] data);
      bit [31:0] unused;
      access(1, address, data, unused);
    endtask

    static task read(bit [11:0] address, output bit [31:0] data);
      access(0, address, 0, data);
    endtask

    static task expect_value(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      read(address, data);
      if ((data & mask) != (value & mask))
        error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h", what, address, data, value, mask));
    endtask

    static task command(bit [31:0] bits);
      write(REG_COMMAND, bits);
    endtask

    static task status(output bit [31:0] value);
      read(REG_STATUS, value);
    endtask

    static task expect_status(int bit_index, bit value, string what);
      expect_value(REG_STATUS, 1 << bit_index, value << bit_index, what);
    endtask

    static task wait_status(int bit_index, bit value, int limit, string what);
      bit [31:0] data;
      longint start = cycle;
      forever begin
        status(data);
        if (data[bit_index] == value)
          return;
        if (cycle - start > limit) begin
          error($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (0x%08h)", what, bit_index, value, limit, data));
          return;
        end
      end
    endtask

    static task wait_power(int state, int limit, string what);
      bit [31:0] data;
      longint start = cycle;
      forever begin
        status(data);
        if (data[15:13] == state)
          return;
        if (cycle - start > limit) begin
          error($sformatf("%s: power state %0d, not %0d, after %0d cycles", what, data[15:13], state, limit));
          return;
        end
      end
    endtask

    // ERROR must hold exactly these bits; they are cleared, and with them
    // the error interrupt
    static task expect_error(bit [31:0] bits, string what);
      bit [31:0] data;
      read(REG_ERROR, data);
      if (data != bits)
        error($sformatf("%s: ERROR 0x%02h, expected 0x%02h", what, data, bits));
      if (data != 0) begin
        write(REG_ERROR, data);
        expect_value(REG_ERROR, 32'hFFFF_FFFF, 0, {what, ", ERROR after clearing"});
        write(REG_IRQ_STATUS, IRQ_ERROR);
        expect_value(REG_IRQ_STATUS, IRQ_ERROR, 0, {what, ", error interrupt after clearing"});
      end
    endtask

    // An interrupt bit must be set, clear with one write, and stay clear. A
    // pulse that stays high sets it again at once. With nothing left in
    // IRQ_STATUS the irq pin must fall.
    static task take_irq(bit [31:0] bits, string what);
      bit [31:0] data;
      read(REG_IRQ_STATUS, data);
      if ((data & bits) != bits)
        error($sformatf("%s: IRQ_STATUS 0x%02h lacks 0x%02h", what, data, bits));
      write(REG_IRQ_STATUS, bits);
      read(REG_IRQ_STATUS, data);
      if ((data & bits) != 0)
        error($sformatf("%s: IRQ_STATUS 0x%02h right after clearing 0x%02h", what, data, bits));
      core_wait(16);
      read(REG_IRQ_STATUS, data);
      if ((data & bits) != 0)
        error($sformatf("%s: IRQ_STATUS 0x%02h set again after clearing 0x%02h", what, data, bits));
      if (data == 0) begin
        core_wait(4);
        if (irq !== 1'b0) begin
          read(REG_IRQ_STATUS, data);
          if (data == 0)
            error($sformatf("%s: irq high with IRQ_STATUS clear", what));
        end
      end
    endtask

    // Between events every interrupt bit must read clear and irq be low
    static task expect_quiet(string what);
      expect_value(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, {what, ", IRQ_STATUS"});
      if (irq !== 1'b0)
        error($sformatf("%s: irq %b with IRQ_STATUS clear", what, irq));
    endtask

    static task wait_irq(bit [31:0] bits, int limit, string what);
      bit [31:0] data;
      longint start = cycle;
      forever begin
        read(REG_IRQ_STATUS, data);
        if ((data & bits) == bits)
          break;
        if (cycle - start > limit) begin
          error($sformatf("%s: IRQ_STATUS 0x%02h lacks 0x%02h after %0d cycles", what, data, bits, limit));
          return;
        end
      end
      take_irq(bits, what);
    endtask

    // Memory window

    static task window_write(int address, bit [63:0] data);
      write(REG_MW_ADDR, address);
      write(REG_MW_WDATA_LO, data[31:0]);
      write(REG_MW_WDATA_HI, data[63:32]);
      write(REG_MW_CMD, 1);
    endtask

    static task window_read(int address, output bit [63:0] data);
      write(REG_MW_ADDR, address);
      write(REG_MW_CMD, 2);
      core_wait(8);
      read(REG_MW_RDATA_LO, data[31:0]);
      read(REG_MW_RDATA_HI, data[63:32]);
    endtask

    // u_rowacc is 32 bits wide and takes MW_WDATA_LO only
    static task window_check(int memory, int address, bit [63:0] value, string what);
      bit [63:0] data;
      bit [63:0] mask = memory == MW_ROWACC ? 64'hFFFF_FFFF : '1;
      window_read(address, data);
      if ((data & mask) != (value & mask))
        error($sformatf("%s: memory %0d word %0d reads %h, expected %h", what, memory, address, data & mask, value & mask));
    endtask

    static task load_silhouette(sil_t sil);
      write(REG_MW_SELECT, MW_SIL);
      for (int row = 0; row < CROP_SIZE; row++) begin
        window_write(2 * row, sil[row][63:0]);
        window_write(2 * row + 1, sil[row][127:64]);
      end
      command(CMD_LOAD_DONE);
      hold(sil);
    endtask

    static task wait_map(bit broadcast, string what);
      wait_status(ST_MAP_VALID, 1, 60000, {what, ", map_valid"});
      take_irq(IRQ_MAP_READY, {what, ", map_ready"});
      if (broadcast)
        wait_status(ST_MAP_LOADED, 1, 4000, {what, ", map_loaded"});
    endtask

    // Power

    static task power_up(string what);
      write(REG_POWER, 1);
      wait_power(PWR_ON, 20000, what);
      take_irq(IRQ_POWER_ON, {what, ", power_on"});
    endtask

    static task power_down(string what);
      write(REG_POWER, 0);
      wait_power(PWR_OFF, 20000, what);
      take_irq(IRQ_POWER_OFF, {what, ", power_off"});
    endtask

    // Search and refine

    static task program_search(int first, int count, int wx, int wy);
      write(REG_TEMPLATE_BASE, TEMPLATES_AT + 512 * first);
      write(REG_TEMPLATE_COUNT, count);
      write(REG_WINDOW, {16'b0, 8'(wy), 8'(wx)});
      write(REG_SIL_BASE, SILHOUETTES_AT + 2048 * first);
    endtask

    static task start_search(int first, int count, int wx, int wy, output expected_t expected, input string what);
      command(CMD_SEARCH);
      searches++;
      expected = predict(first, count, wx, wy);
      expect_value(REG_SEARCH_NUMBER, 32'hFF, searches, {what, ", search accepted"});
    endtask

    static task expect_refused_search(string what);
      command(CMD_SEARCH);
      expect_value(REG_SEARCH_NUMBER, 32'hFF, searches, {what, ", search number"});
      expect_error(ERR_SEARCH_REFUSED, what);
    endtask

    static task check_results(expected_t expected, string what);
      bit [31:0] data;
      for (int i = 0; i < RECORDS; i++) begin
        read(REG_RESULT + 8 * i, data);
        if (i < expected.found.count) begin
          if (data != reference::result_a(expected.found, i) || $isunknown(last_read_data))
            error($sformatf("%s: RESULT_%0d_A %h, expected 0x%08h", what, i, last_read_data, reference::result_a(expected.found, i)));
          read(REG_RESULT + 8 * i + 4, data);
          if (data != reference::result_b(expected.found, expected.refined, i) || $isunknown(last_read_data))
            error($sformatf("%s: RESULT_%0d_B %h, expected 0x%08h", what, i, last_read_data, reference::result_b(expected.found, expected.refined, i)));
        end else if (last_read_data[31] !== 1'b0)
          error($sformatf("%s: RESULT_%0d_A %h valid beyond %0d records", what, i, last_read_data, expected.found.count));
      end
      expect_value(REG_RESULT_INFO, 32'hFFFF_FFFF, {1'b1, 15'b0, 8'(expected.number), 4'(expected.found.count), 1'b0, 3'(expected.refined.best)}, {what, ", RESULT_INFO"});
      expect_value(REG_RESULT_WINDOW, 32'hFFFF_FFFF, {16'b0, 8'(expected.found.wy), 8'(expected.found.wx)}, {what, ", RESULT_WINDOW"});
      expect_status(ST_RESULTS_VALID, 1, {what, ", results_valid"});
    endtask

    static task search_and_check(int first, int count, int wx, int wy, output expected_t expected, input string what);
      program_search(first, count, wx, wy);
      start_search(first, count, wx, wy, expected, what);
      wait_irq(IRQ_SEARCH_DONE, 40000, {what, ", search_done"});
      wait_irq(IRQ_REFINE_DONE, 100000, {what, ", refine_done"});
      check_results(expected, what);
    endtask

    // Bring-up

    static task bring_up();
      core_wait(40);
      @(negedge clk);
      reset_phase = 0;
      core_wait(4);
      expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
      expect_value(REG_STATUS, 32'hFFFF_FFFF, 0, "STATUS after reset");
      write(REG_IRQ_ENABLE, IRQ_ALL);
      write(REG_THRESHOLD, FRAME_THRESHOLD);
      write(REG_CROP, FRAME_CROP);
    endtask

    // A frame of the given length while a search runs. The frame's start
    // finds the silhouette in use, so it is dropped and counted, and a
    // pending ARM stays set; every word must still be read out of the FIFO
    // without an overflow.
    static task frame_during_search(int pixels, int frame, string what);
      bit [31:0] frames;
      bit [31:0] data;
      read(REG_FRAMES, frames);
      fork
        camera.send_frame(frame_shape(frame), pixels);
      join_none
      #1;
      wait (!camera.sending);
      status(data);
      $display("%s: %0d pixels sent, STATUS 0x%08h after the last", what, pixels, data);
      if (!data[ST_SEARCH_BUSY])
        error($sformatf("%s: the search ended before the frame (STATUS 0x%08h)", what, data));
      core_wait(40);
      expect_value(REG_FRAMES, 32'hFFFF_FFFF, frames + 1, {what, ", one more frame dropped"});
      expect_status(ST_ARMED, 1, {what, ", ARM kept"});
      expect_error(0, what);
    endtask

    // Search 1 on 16 templates with an ARM and a frame while it runs, search
    // 2 during refine 1 with an ARM and a frame again, ending while the refine
    // still holds the list, then a third search once the list is copied.
    static task run_overlap_frame();
      expected_t first;
      expected_t second;
      expected_t third;
      bit [31:0] data;

      bring_up();
      power_up("power-up");
      load_silhouette(reference::draw_silhouette(loaded_shape(0)));
      wait_map(1, "load");

      program_search(0, 16, 20, 22);
      start_search(0, 16, 20, 22, first, "search 1");
      program_search(16, 8, 24, 18);
      command(CMD_ARM);
      expect_value(REG_STATUS, (1 << ST_ARMED) | (1 << ST_SEARCH_BUSY), (1 << ST_ARMED) | (1 << ST_SEARCH_BUSY), "ARM during search 1");
      frame_during_search(256, 0, "frame during search 1");
      wait_irq(IRQ_SEARCH_DONE, 40000, "search 1");
      command(CMD_DISARM);
      expect_status(ST_ARMED, 0, "DISARM after search 1");

      // The store's latency of 40 keeps search 2's bursts waiting behind
      // the refine's, so that search 2 runs over much of the refine.
      store.latency = 40;
      start_search(16, 8, 24, 18, second, "search 2");
      command(CMD_ARM);
      expect_value(REG_STATUS, (1 << ST_ARMED) | (1 << ST_SEARCH_BUSY) | (1 << ST_REFINE_BUSY),
                   (1 << ST_ARMED) | (1 << ST_SEARCH_BUSY) | (1 << ST_REFINE_BUSY), "ARM during search 2 and refine 1");
      frame_during_search(128, 1, "frame during search 2");
      wait_irq(IRQ_SEARCH_DONE, 40000, "search 2");
      store.latency = 16;
      status(data);
      $display("search 2 done, STATUS 0x%08h", data);
      if (!(data[ST_REFINE_BUSY] && data[ST_LIST_PENDING]))
        error($sformatf("search 2 did not end during refine 1 (STATUS 0x%08h)", data));
      expect_refused_search("search while the list is pending");

      wait_irq(IRQ_REFINE_DONE, 100000, "refine 1");
      check_results(first, "refine 1");
      expect_value(REG_STATUS, (1 << ST_LIST_PENDING) | (1 << ST_REFINE_BUSY), 1 << ST_REFINE_BUSY, "list of search 2 copied");

      program_search(8, 12, 16, 26);
      start_search(8, 12, 16, 26, third, "search 3");
      wait_irq(IRQ_SEARCH_DONE, 40000, "search 3");
      wait_irq(IRQ_REFINE_DONE, 100000, "refine 2");
      check_results(second, "refine 2");
      wait_irq(IRQ_REFINE_DONE, 100000, "refine 3");
      check_results(third, "refine 3");
      if (first.found.record[0].score == second.found.record[0].score && first.found.record[0].index == second.found.record[0].index)
        error("searches 1 and 2 have the same best record in the model, so a mixed list would pass");

      // The ARM written during search 2 was kept, so the next frame is taken.
      // It is cut by a pixel reset once the capture has started.
      expect_status(ST_ARMED, 1, "ARM kept after the refines");
      fork
        camera.send_frame(frame_shape(2), 4000);
      join_none
      #1;
      wait_status(ST_CAPTURE_BUSY, 1, 4000, "frame after the refines");
      expect_value(REG_STATUS, (1 << ST_ARMED) | (1 << ST_SIL_VALID) | (1 << ST_MAP_VALID) | (1 << ST_MAP_LOADED), 0, "capture started");
      wait (!camera.sending);
      @(negedge pix_clk);
      pixel_reset = 1;
      repeat (4)
        @(negedge pix_clk);
      pixel_reset = 0;
      core_wait(40);
      expect_value(REG_FRAMES, 32'hFFFF_FFFF, 32'h0001_0002, "two frames dropped, one aborted");
      expect_error(0, "end of overlap_frame");
    endtask

    // Power and broadcast events, each interrupt cleared as it comes

    // Power-up with the map valid: the sequencer must pass through its
    // rebroadcast, and SEARCH is written at the first STATUS that reads ON.
    static task power_up_and_search(int first, int count, int wx, int wy, output expected_t expected, input string what);
      bit [31:0] data;
      bit rebroadcast_seen = 0;
      longint start = cycle;
      program_search(first, count, wx, wy);
      expect_quiet({what, ", before power-up"});
      write(REG_POWER, 1);
      forever begin
        status(data);
        if (data[15:13] == PWR_BROADCAST && data[ST_BROADCAST_BUSY])
          rebroadcast_seen = 1;
        if (data[15:13] == PWR_ON)
          break;
        if (cycle - start > 20000) begin
          error($sformatf("%s: not ON after 20000 cycles (STATUS 0x%08h)", what, data));
          return;
        end
      end
      start_search(first, count, wx, wy, expected, what);
      $display("%s: search %0d written at the first STATUS that read ON, %0d cycles after POWER", what, searches, cycle - start);
      if (!rebroadcast_seen)
        error($sformatf("%s: no rebroadcast seen during power-up", what));
      if (!data[ST_MAP_LOADED])
        error($sformatf("%s: ON without map_loaded (STATUS 0x%08h)", what, data));
      take_irq(IRQ_POWER_ON, {what, ", power_on"});
      wait_irq(IRQ_SEARCH_DONE, 40000, {what, ", search_done"});
      wait_irq(IRQ_REFINE_DONE, 100000, {what, ", refine_done"});
      check_results(expected, what);
    endtask

    static task run_power_events();
      expected_t expected;
      int windows [6][2] = '{'{20, 22}, '{18, 26}, '{24, 20}, '{16, 16}, '{22, 24}, '{26, 18}};
      int round = 0;

      bring_up();
      power_up("power-up");

      // A captured frame, broadcast at once to the partitions that are on
      command(CMD_ARM);
      fork
        camera.send_frame(frame_shape(0));
      join_none
      #1;
      capture_model(frame_shape(0));
      wait (!camera.sending);
      wait_map(1, "captured frame");
      expect_value(REG_FRAMES, 32'hFFFF_FFFF, 0, "captured frame");

      for (int load = 0; load < 2; load++) begin
        string what;
        if (load > 0) begin
          load_silhouette(reference::draw_silhouette(loaded_shape(load)));
          wait_map(1, "load");
        end

        // A search straight after the broadcast
        what = $sformatf("search after broadcast %0d", load);
        expect_quiet({what, ", before SEARCH"});
        search_and_check(4 * ((seed + round) % 5), 8, windows[round][0], windows[round][1], expected, what);
        round++;

        // Two power cycles, each with a rebroadcast and a search at once
        for (int power_cycle = 0; power_cycle < 2; power_cycle++) begin
          core_wait($urandom_range(0, 300));
          expect_quiet($sformatf("power-down %0d.%0d", load, power_cycle));
          power_down($sformatf("power-down %0d.%0d", load, power_cycle));
          expect_value(REG_STATUS, (1 << ST_MAP_VALID) | (1 << ST_MAP_LOADED), 1 << ST_MAP_VALID, "map held, banks lost");
          core_wait($urandom_range(0, 300));
          what = $sformatf("search after power-up %0d.%0d", load, power_cycle);
          power_up_and_search(4 * ((seed + round) % 5), 8 + 8 * (power_cycle % 2), windows[round][0], windows[round][1], expected, what);
          round++;
        end
      end
      expect_quiet("end of power_events");
      expect_error(0, "end of power_events");
    endtask

    // Supply fault with eight template bursts outstanding

    static task run_fault_in_flight();
      expected_t kept;
      expected_t ignored;
      int waits [5] = '{0, 1, 57 + seed, 400 + 7 * seed, 1300 + 13 * seed};
      bit [31:0] data;

      bring_up();
      power_up("power-up");
      load_silhouette(reference::draw_silhouette(loaded_shape(1)));
      wait_map(1, "load");
      search_and_check(0, 8, 20, 22, kept, "search before the faults");

      foreach (waits[i]) begin
        string what = $sformatf("fault %0d", i);
        int first = 4 * ((i + seed) % 5);
        int seen = 0;
        int errors_before;
        longint start;
        longint asked;

        // A store answering after 40 cycles holds every partition at its
        // two bursts, so eight stay in flight for most of the search. The
        // fault comes in the given cycle of those.
        store.latency = 40;
        program_search(first, 16, 18 + i, 24 - i);
        start_search(first, 16, 18 + i, 24 - i, ignored, what);
        start = cycle;
        forever begin
          @(posedge clk);
          #1;
          if (bursts_in_flight == 8) begin
            if (seen == waits[i])
              break;
            seen++;
          end
          if (cycle - start > 20000) begin
            error($sformatf("%s: eight bursts in flight in only %0d cycles", what, seen));
            break;
          end
        end
        $display("%s: supply fault %0d cycles into the search with %0d bursts in flight", what, cycle - start, bursts_in_flight);
        switch_model.fault = 1;
        start = cycle;

        // The search is abandoned once the bursts already asked for are in
        wait_power(PWR_OFF, 2000, {what, ", power state"});
        expect_value(REG_POWER, 32'hFFFF_FFFF, 0, {what, ", POWER cleared"});
        errors_before = errors;
        wait_status(ST_SEARCH_BUSY, 0, 2000, {what, ", search_busy"});
        if (errors == errors_before)
          $display("%s: search_busy read clear %0d cycles after the fault", what, cycle - start);
        if (bursts_in_flight != 0)
          error($sformatf("%s: search_busy clear with %0d bursts in flight", what, bursts_in_flight));
        asked = bursts_asked;
        core_wait(200);
        if (bursts_asked != asked || bursts_in_flight != 0)
          error($sformatf("%s: %0d bursts asked for after the search was abandoned", what, bursts_asked - asked));
        take_irq(IRQ_POWER_OFF, {what, ", power_off"});
        read(REG_IRQ_STATUS, data);
        if ((data & (IRQ_SEARCH_DONE | IRQ_REFINE_DONE)) != 0)
          error($sformatf("%s: IRQ_STATUS 0x%02h after an abandoned search", what, data));
        check_results(kept, {what, ", results kept"});
        expect_refused_search({what, ", search while off"});
        switch_model.fault = 0;
        store.latency = 16;

        // The first search after power-up must end and match
        core_wait($urandom_range(0, 200));
        power_up({what, ", power-up"});
        wait_status(ST_MAP_LOADED, 1, 100, {what, ", rebroadcast"});
        search_and_check((first + 4) % 20, 16, 20 - i, 20 + i, kept, {what, ", search after power-up"});
      end
      expect_error(0, "end of fault_in_flight");
    endtask

    // BIST and what must follow it

    static function bit [63:0] pattern(int memory, int k);
      return {32'hC3A5_0F00 ^ (32'(memory) << 20) ^ 32'(k), 32'h5A3C_F0F1 + 32'(97 * k + memory)};
    endfunction

    static task bist(string what);
      command(CMD_BIST);
      wait_status(ST_BIST_DONE, 1, 20000, what);
      take_irq(IRQ_BIST_DONE, {what, ", bist_done"});
      expect_value(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h8000_0000, {what, ", BIST_STATUS"});
      expect_value(REG_BIST_NOTRUN, 32'hFFFF_FFFF, 0, {what, ", BIST_NOTRUN"});
    endtask

    static task run_bist_window();
      int addresses [3] = '{0, 157, 421};
      expected_t expected;
      bit [63:0] data;

      bring_up();
      power_up("power-up");
      load_silhouette(reference::draw_silhouette(loaded_shape(2)));
      wait_map(1, "load");
      search_and_check(4, 4, 20, 22, expected, "search before BIST");

      // BIST with a map in the banks clears every map and silhouette flag
      bist("BIST with a map loaded");
      expect_value(REG_STATUS, (1 << ST_SIL_VALID) | (1 << ST_MAP_VALID) | (1 << ST_MAP_LOADED), 0, "flags after BIST");
      expect_refused_search("search right after BIST");
      core_wait(500);
      expect_refused_search("search 500 cycles after BIST");
      power_down("power-down after BIST");
      power_up("power-up after BIST");
      expect_value(REG_STATUS, (1 << ST_MAP_VALID) | (1 << ST_MAP_LOADED), 0, "no map after the power cycle");
      expect_refused_search("search after BIST and a power cycle");

      // The first window command after each BIST is a write
      for (int memory = MW_ROWACC; memory <= MW_CAND; memory++) begin
        int depth = memory == MW_MAP_EVEN || memory == MW_MAP_ODD ? 512 : 256;
        string what = $sformatf("memory %0d after BIST", memory);
        write(REG_MW_SELECT, memory);
        bist(what);
        foreach (addresses[k])
          if (addresses[k] < depth)
            window_write(addresses[k], pattern(memory, k));
        foreach (addresses[k])
          if (addresses[k] < depth)
            window_check(memory, addresses[k], pattern(memory, k), what);
        expect_error(0, what);
      end

      // A read first, then a write and a read, and BIST again
      write(REG_MW_SELECT, MW_CAND);
      bist("BIST before a read");
      window_read(addresses[1], data);
      window_write(addresses[1], pattern(7, 1));
      window_check(MW_CAND, addresses[1], pattern(7, 1), "read first after BIST");
      expect_error(0, "read first after BIST");
      bist("BIST after window reads");

      // A new map, loaded through the window straight after that BIST
      load_silhouette(reference::draw_silhouette(loaded_shape(3)));
      expect_refused_search("search during the chamfer");
      wait_map(1, "load after BIST");
      write(REG_MW_SELECT, MW_SIL);
      for (int row = 0; row < 3; row++) begin
        window_check(MW_SIL, 2 * row, observed[row][63:0], "silhouette after BIST");
        window_check(MW_SIL, 2 * row + 1, observed[row][127:64], "silhouette after BIST");
      end
      search_and_check(8, 16, 22, 18, expected, "search on the new map");
      expect_error(0, "end of bist_window");
    endtask

  endclass

  // Run

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_ns=%f", pixel_period));
    void'($urandom(seed));
    watchdog_ns = test_name == "power_events" ? 20.0e6 : 6.0e6;
    $display("run %s seed %0d, pixel clock %0.1f ns", test_name, seed, pixel_period);

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(pixel_period / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #(watchdog_ns);
        error($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("GATING FAIL %s: %0d errors", test_name, all_errors());
        $fatal(1);
      end
    join_none

    thru.send_percent = 20;
    thru.ready_percent = 90;
    run::store_templates();

    case (test_name)
      "overlap_frame":   run::run_overlap_frame();
      "power_events":    run::run_power_events();
      "fault_in_flight": run::run_fault_in_flight();
      "bist_window":     run::run_bist_window();
      default:           error($sformatf("no run named %s", test_name));
    endcase

    // Through bus: every beat sent must have left
    thru.send_percent = 0;
    thru.ready_percent = 100;
    run::core_wait(20);
    if (thru.queue.size() != 0 || thru.delivered == 0)
      error($sformatf("through bus: %0d beats delivered, %0d left inside", thru.delivered, thru.queue.size()));

    if (all_errors() == 0)
      $display("GATING PASS %s", test_name);
    else begin
      $display("GATING FAIL %s: %0d errors", test_name, all_errors());
      $fatal(1);
    end
    $finish;
  end

endmodule
