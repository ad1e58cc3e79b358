Monal-PE interface
==================

Monal-PE is seen from outside through six groups of ports: the core clock
and reset, the template memory port, the through bus, the pixel port, the
AXI4-Lite register port with its interrupt and power handshake, and the scan
port. This page gives every port and register, the order of events that
software and neighbours can rely on, and what happens wherever two requests
meet on one resource. The sizing parameter ``WINDOW_ROWS`` (package
``monal_pkg``) is 4 in this release.

Ports of monal_pe
-----------------

All ports are single-bit unless a width is given. "In" and "out" are seen
from the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - (core_clk)
     - north
     - Core clock, 125 MHz.
   * - ``rst_n``
     - in
     - async
     - north
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer.
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - core_clk
     - north
     - AXI4 read address handshake.
   * - ``mem_araddr[31:0]``
     - out
     - core_clk
     - north
     - Byte address, always a multiple of 4.
   * - ``mem_arlen[7:0]``, ``mem_arsize[2:0]``, ``mem_arburst[1:0]``
     - out
     - core_clk
     - north
     - Always 3 (4 beats), 2 (4 bytes) and 1 (INCR).
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - core_clk
     - north
     - AXI4 read data handshake.
   * - ``mem_rdata[31:0]``, ``mem_rresp[1:0]``, ``mem_rlast``
     - in
     - core_clk
     - north
     - Read data. A response other than OKAY sets ERROR.mem_error. The
       beat's data are used as they come, so the results of that search or
       refine are undefined.
   * - ``thru_in_valid``, ``thru_in_ready``
     - in, out
     - core_clk
     - north
     - Through bus input handshake.
   * - ``thru_in_data[127:0]``
     - in
     - core_clk
     - north
     - Through bus input data.
   * - ``thru_out_valid``, ``thru_out_ready``
     - out, in
     - core_clk
     - south
     - Through bus output handshake.
   * - ``thru_out_data[127:0]``
     - out
     - core_clk
     - south
     - Through bus output data.
   * - ``pix_clk``
     - in
     - (pix_clk)
     - west
     - Pixel clock, 25 MHz at most, asynchronous to clk.
   * - ``pix_rst_n``
     - in
     - async
     - west
     - Pixel side reset, active low.
   * - ``pix_valid``, ``pix_sof``
     - in
     - pix_clk
     - west
     - Pixel strobe, and start of frame on the first pixel of a frame.
   * - ``pix_data[15:0]``
     - in
     - pix_clk
     - west
     - Pixel value, unsigned.
   * - ``axil_aclk``
     - out
     - (axil_aclk)
     - east
     - Forwarded AXI4-Lite clock, core clock divided by 2: high for one
       high phase of clk (4 ns) in every 16 ns.
   * - ``axil_rst_n``
     - in
     - async
     - east
     - AXI4-Lite reset, active low.
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     - axil_aclk
     - east
     - Write address.
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     - axil_aclk
     - east
     - Write data.
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     - axil_aclk
     - east
     - Write response.
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     - axil_aclk
     - east
     - Read address.
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     - axil_aclk
     - east
     - Read data.
   * - ``irq``
     - out
     - axil_aclk
     - east
     - Interrupt, active high, level.
   * - ``srch_pwr_req``
     - out
     - axil_aclk
     - east
     - Request to the chip's switch to power VDD_SRCH. Held high in test_mode.
   * - ``srch_pwr_good``
     - in
     - async
     - east
     - VDD_SRCH is up, from the chip's switch. Its fall closes the clamps
       at once, and the sequencer sees it through a two-flop synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - core_clk
     - south
     - Scan shift enable and test mode. Both low in functional use.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - core_clk
     - south
     - Scan chains 0 to 7 of the top and 8 + 4p to 11 + 4p of partition p.
       scan_out is undefined unless test_mode is high.

The AXI4-Lite port has no ``prot`` signals and no write ordering beyond the
standard's. Only full-word writes are defined: ``axil_wstrb`` must be 4'hF,
and a write with any other strobe is answered SLVERR and has no effect.
The port takes one access at a time and answers it four axil_aclk cycles
after the handshake, or later while another access is answered.

Ports of search_partition
-------------------------

Every input and output of the partition is registered inside the partition.
In the top every output passes a clamp that drives it to 0 while the
partition is not ON.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Gated core clock and the sequencer's reset, active low.
   * - ``map_wr_valid``, ``map_wr_addr[9:0]``, ``map_wr_data[63:0]``
     - in
     - Map word write. Address is row x 8 + word; the word holds 16 map
       values of 4 bits, column 16 x word + i in bits 4i+3 to 4i.
   * - ``pt_valid``, ``pt_data[31:0]``, ``pt_last``
     - in
     - One template word (two points, the lower half first). pt_last marks
       the template's last word.
   * - ``pt_ready``
     - out
     - The point FIFO has at least 16 free entries. The read manager keeps
       at most two bursts (8 words) outstanding for a partition and issues
       a burst only while pt_ready is high, so the 32-entry FIFO never
       overflows.
   * - ``win_x[7:0]``, ``win_y[7:0]``, ``win_start``
     - in
     - Window origin, and a one-cycle start that clears the partition's
       search state and takes the origin for the whole search.
   * - ``score_valid``, ``score_value[11:0]``, ``score_tx[3:0]``, ``score_ty[1:0]``
     - out
     - One result per template, in template order: the lowest sum over the
       window and its translation, the lowest lane index ty x 16 + tx on a
       tie.
   * - ``bist_start``, ``bist_done``, ``bist_fail[3:0]``
     - in, out, out
     - Memory BIST of the four banks. done rises at the end and stays high
       until the next start or reset; fail bit b is bank b.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Scan. In the RTL scan_out is 0; the chains are stitched in layout.

Data formats
------------

Template
  Template t starts at byte TEMPLATE_BASE + 512 t and holds 256 points of 16
  bits, two to a 32-bit word: word j holds point 2j in bits 15 to 0 and point
  2j + 1 in bits 31 to 16. A point is {y[7:0], x[7:0]} in crop coordinates.

Template silhouette
  The silhouette of template t starts at byte SIL_BASE + 2048 t: 128 rows of
  four 32-bit words, word 4r + k holding columns 32k to 32k + 31 of row r,
  column 32k + i in bit i.

Binned image
  Pixel (X, Y) of the 640 x 512 frame adds to binned pixel (X div 4, Y div 4)
  of a 160 x 128 image of 20-bit sums.

Silhouette
  Binned pixel (x, y) is set when its sum is greater than THRESHOLD. The
  binary image is opened with a 3 x 3 square: erosion (a pixel stays set
  only if its eight neighbours and itself are set, with pixels outside the
  image counted as clear), then dilation (a pixel is set if any of the nine
  is set in the eroded image, outside counted as clear). Columns crop_x to
  crop_x + 127 of the opened image form the 128 x 128 silhouette. In u_sil,
  row r is at addresses 2r (columns 0 to 63) and 2r + 1 (columns 64 to 127),
  column 64h + i in bit i.

Centroid
  Over the whole opened 160 x 128 image: x = floor(sum of x / count) and
  y = floor(sum of y / count). With tracking on, the next accepted frame
  uses crop_x = min(max(x - 64, 0), 32). Before the first centroid, x is 0,
  so the first tracked frame crops at column 0. A frame with no set pixel
  leaves x, y and valid as they were, so the next tracked frame crops as
  before, and CENTROID.crop_x shows the crop of that frame.

Distance map
  A silhouette pixel is an edge pixel when one of its four neighbours is
  clear or outside the image. The map starts at 0 on edge pixels and 15
  elsewhere. The forward pass goes row by row from the top, each row from
  the left, and sets d(x, y) to the least of d(x, y), d(x-1, y) + 3,
  d(x-1, y-1) + 4, d(x, y-1) + 3 and d(x+1, y-1) + 4. The backward pass
  goes from the bottom row, each row from the right, with d(x+1, y) + 3,
  d(x+1, y+1) + 4, d(x, y+1) + 3 and d(x-1, y+1) + 4. Neighbours outside the
  image are left out, and every result saturates at 15. Row r of the map is
  in u_map_even (r even) or u_map_odd (r odd) at address (r div 2) x 8 + w
  for columns 16w to 16w + 15, and is broadcast as map_wr_addr = 8r + w.

Score
  For template t, point (x, y) and translation (tx, ty), tx from 0 to 15 and
  ty from 0 to WINDOW_ROWS - 1, let X = x + wx + tx and Y = y + wy + ty. The
  point adds d(X, Y), or 15 where X or Y is above 127. The template's score
  is the least of the 16 x WINDOW_ROWS sums, with the lowest ty x 16 + tx on a
  tie.

Sort
  The eight lowest (score, template) records of a search are kept, the
  lower template index first on equal scores. A search of four templates
  gives four records.

Refine
  For a record (t, tx, ty) of a search with origin (wx, wy), and each (ex, ey)
  with ex and ey in {-1, 0, 1}, the mismatch is the number of pixels (X, Y),
  X and Y from 0 to 127, where the observed silhouette differs from the
  template silhouette at (X - wx - tx - ex, Y - wy - ty - ey), counted as
  clear outside 0 to 127. The record's result is the least mismatch of the
  nine, with the first in the order ey = -1, 0, 1 and within it ex = -1, 0, 1
  on a tie. The best candidate is the record with the least result, the
  lower record index on a tie.

Registers
---------

Byte addresses. Reserved bits read 0 and ignore writes. A read of an
address that is not listed returns 0 with OKAY; a write to it is ignored
with OKAY. Every register without a stated reset value resets to 0, and
COMMAND and MW_CMD read 0. STATUS shows the units' state, so after rst_n
its power fields show the sequencer's reset state, WAIT_OFF with a power
change pending, and bit 16 reads 1 until srch_pwr_good has passed its
synchronizer.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D50_4501
   * - 0x004
     - COMMAND
     - WO
     - Each bit written as 1 is one request: 0 ARM, 1 SEARCH, 2 BIST,
       3 LOAD_DONE, 4 DISARM. Several bits in one write act in the order
       DISARM, ARM, LOAD_DONE, SEARCH, BIST.
   * - 0x008
     - STATUS
     - RO
     - 0 armed, 1 capture_busy, 2 sil_valid, 3 chamfer_busy, 4 map_valid,
       5 broadcast_busy, 6 map_loaded, 7 search_busy, 8 refine_busy,
       9 results_valid, 10 list_pending, 11 bist_busy, 12 bist_done,
       15:13 power state, 16 srch_pwr_good as synchronized, 17 power change
       pending (the sequencer has not yet reached the state that POWER.on
       asks for, ON or OFF).
   * - 0x00C
     - ERROR
     - RW1C
     - Sticky: 0 search_refused, 1 bist_refused, 2 window_refused,
       3 fifo_overflow, 4 count_invalid, 5 mem_error, 6 load_refused.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - Sticky: 0 map_ready, 1 search_done, 2 refine_done, 3 bist_done,
       4 power_on, 5 power_off, 6 error (set when an ERROR bit is set).
   * - 0x014
     - IRQ_ENABLE
     - RW
     - Same bits. irq is high while IRQ_STATUS & IRQ_ENABLE is not 0.
   * - 0x018
     - POWER
     - RW
     - 0 on: 1 asks for the search domain on, 0 for off. Reset value 0.
       Cleared by a loss of srch_pwr_good while powered.
   * - 0x020
     - THRESHOLD
     - RW
     - 19:0 binarizing threshold. Reset value 0x08000.
   * - 0x024
     - CROP
     - RW
     - 5:0 crop_x (a value above 32 acts as 32), 8 tracking on.
   * - 0x028
     - CENTROID
     - RO
     - 7:0 x, 15:8 y of the last captured frame, 21:16 crop_x of the held
       silhouette, 31 valid.
   * - 0x02C
     - FRAMES
     - RO
     - 15:0 frames dropped, 31:16 frames aborted, both saturating.
   * - 0x030
     - TEMPLATE_BASE
     - RW
     - 31:4 byte address of template 0; 3:0 read 0, so every burst starts
       on a 16-byte boundary and none crosses a 4 KB boundary.
   * - 0x034
     - TEMPLATE_COUNT
     - RW
     - 15:0 number of templates; it must be a multiple of 4, at least 4.
   * - 0x038
     - WINDOW
     - RW
     - 7:0 wx, 15:8 wy.
   * - 0x03C
     - SIL_BASE
     - RW
     - 31:4 byte address of template 0's silhouette; 3:0 read 0.
   * - 0x040
     - SEARCH_CYCLES
     - RO
     - Core cycles from the last accepted SEARCH to the end of its last score.
   * - 0x044
     - SEARCH_NUMBER
     - RO
     - 7:0 number of the last accepted search; the first after reset is 1.
   * - 0x050
     - MW_SELECT
     - RW
     - 2:0 memory: 0 u_rowacc, 1 u_sil, 2 u_map_even, 3 u_map_odd, 4 u_cand.
   * - 0x054
     - MW_ADDR
     - RW
     - 8:0 word address. MW_SELECT must be 0 to 4, and MW_ADDR below the
       selected memory's depth (512 for the map halves, 256 for the others).
   * - 0x058, 0x05C
     - MW_WDATA_LO, MW_WDATA_HI
     - RW
     - Write data, bits 31:0 and 63:32 (u_rowacc takes LO only).
   * - 0x060
     - MW_CMD
     - WO
     - 0 write, 1 read (write wins if both).
   * - 0x064, 0x068
     - MW_RDATA_LO, MW_RDATA_HI
     - RO
     - Data of the last window read. MW_RDATA_HI reads 0 after a u_rowacc
       read.
   * - 0x070
     - BIST_STATUS
     - RO
     - 20:0 fail bits, 31 done. Bit 0 u_rowacc, 1 u_sil, 2 u_map_even,
       3 u_map_odd, 4 u_cand, 5 + 4p + b bank b of partition p.
   * - 0x074
     - BIST_NOTRUN
     - RO
     - 20:0 set for each memory that the last BIST did not test.
   * - 0x080 + 8i
     - RESULT_i_A (i = 0 to 7)
     - RO
     - 15:0 template, 27:16 search score, 31 valid. RESULT_i_A and
       RESULT_i_B read 0 in every field for i at or past the number of
       records.
   * - 0x084 + 8i
     - RESULT_i_B
     - RO
     - 3:0 tx, 5:4 ty, 22:8 mismatch, 25:24 ex + 1, 27:26 ey + 1.
   * - 0x0C0
     - RESULT_INFO
     - RO
     - 2:0 best record, 7:4 number of records, 15:8 search number,
       31 valid.
   * - 0x0C4
     - RESULT_WINDOW
     - RO
     - 7:0 wx, 15:8 wy of the refined search.

The RESULT registers read 0 from reset until the first refine ends.

Power states in STATUS 15:13: 0 OFF, 1 WAIT_GOOD (request high, waiting for
power-good), 2 RESET_HOLD (clock on, reset held 8 cycles), 3 BROADCAST
(rebroadcast of a valid map), 4 ON, 5 STOPPING (clamped, clock stopped,
reset asserted), 6 WAIT_OFF (request low, waiting for power-good to fall).

Operation
---------

Capture
  ARM takes the next frame that starts with pix_sof, if the silhouette is
  free at that moment; armed then clears. The silhouette is free when no
  chamfer, search, pending record list, refine or BIST uses it. A frame that
  starts while unarmed, or while armed with the silhouette in use, is
  dropped and counted in FRAMES, and ARM stays set in the second case. An
  accepted frame clears sil_valid, map_valid and map_loaded at its first
  word. A frame ends after 81,920 words of four pixels. A pix_sof before
  that, or pix_rst_n, aborts it and counts it, and rst_n aborts it and
  clears FRAMES. In each case the silhouette stays invalid. At the end
  sil_valid is set and the chamfer starts.

Load through the window
  Software can write a silhouette into u_sil through the memory window and
  then write LOAD_DONE, which acts like the end of a capture: sil_valid is
  set, map_valid and map_loaded are cleared, and the chamfer starts.
  LOAD_DONE is refused (ERROR.load_refused) while the silhouette is in use,
  a BIST among them, or a capture is running.

Chamfer and broadcast
  The chamfer sets map_valid and IRQ map_ready at its end. A broadcast of a
  valid map then starts as soon as the partitions are ON and no search is
  running; at its end map_loaded is set. The power sequencer's rebroadcast
  waits for a running chamfer and sends only a valid map.

Search
  SEARCH is accepted when the partitions are ON, map_valid and map_loaded are
  set, no capture, search or BIST runs, no record list is pending and the template
  count is a positive multiple of 4. Otherwise it is refused.
  ERROR.count_invalid is set alone when the block is otherwise ready and
  only the count is wrong, and any other refusal sets ERROR.search_refused
  alone.
  TEMPLATE_BASE, TEMPLATE_COUNT, WINDOW and SIL_BASE are taken at the start,
  so writes during a search affect only the next one. A refine fetch has
  priority on the memory port, so a search that overlaps a refine runs
  slower. At its end IRQ search_done is set.

Record list and refine
  At a search's end its records, window and bases are copied into the
  refine's list when the list is free, and the refine starts. If a refine
  is still running, the records wait in the sorter (list_pending) and SEARCH
  is refused until they are copied. From a search's start to the end of the
  refine of its records, STATUS shows search_busy, list_pending or
  refine_busy at every read (refine_busy covers the cycle of the copy), and
  the silhouette is in use. At the refine's end results_valid and
  IRQ refine_done are set, and the RESULT registers hold that refine until
  the next one ends.

Power
  Writing POWER.on = 0 with the partitions ON waits for any running search,
  broadcast or BIST to end, then clamps, stops the clock, asserts the
  partitions' reset and lowers srch_pwr_req, and waits for srch_pwr_good to
  fall (OFF, IRQ power_off). BIST is refused while such a request is
  pending. Writing POWER.on = 1 when OFF raises srch_pwr_req once
  srch_pwr_good has been seen low since the request last fell, waits for it
  to rise, holds reset 8 cycles with the clock on, releases reset and the
  clamps, rebroadcasts a valid map and then reports ON (IRQ power_on). If
  srch_pwr_good falls while the partitions are powered (RESET_HOLD,
  BROADCAST or ON), the clamps close with it, without waiting for the
  synchronizer, and the sequencer then clamps, clears POWER.on and goes
  through WAIT_OFF to OFF (IRQ power_off). It stays OFF until software writes
  POWER.on = 1 again, because the chip may have removed the supply on
  purpose. A broadcast cut by the loss is abandoned, and the next
  power-up broadcasts the map again from its first word. A search cut by
  the loss is abandoned too: STATUS.search_busy clears once the template
  bursts already asked for have returned, neither search_done nor
  refine_done follows, and the RESULT registers keep the last refine. The
  first arrival in OFF after rst_n sets no power_off.

Memory BIST
  BIST is accepted only when capture, chamfer, broadcast, search, refine and
  the memory window are idle, no record list is pending and no power change
  is pending; else ERROR.bist_refused. The capture is idle while no frame is
  being taken, armed or not. It runs March C- on the five top
  memories and, if the partitions are ON, on their 16 banks. Banks that were
  off at the start, or whose run a loss of power-good cuts, read as not run
  in BIST_NOTRUN and set no fail bit. At the end done is set and IRQ
  bist_done. A BIST run clears map_valid, map_loaded and sil_valid, and from
  its acceptance to its end the silhouette is in use, so a frame that starts
  is dropped and counted with ARM kept, and LOAD_DONE is refused.

Memory window
  MW_CMD acts only when capture, chamfer, broadcast, search, refine and
  BIST are idle and no record list is pending; else ERROR.window_refused
  and nothing is accessed. A read
  puts the word into MW_RDATA within 8 core cycles of the write response.

Requests that meet
------------------

An engine owns its memories from the cycle in which it is decided to start,
one cycle before its STATUS bit rises. A frame starts when its pix_sof word
is taken, the chamfer when a frame ends or LOAD_DONE is accepted, and a
broadcast when it is due and nothing holds it back. A command or a frame
that comes in that cycle finds the engine busy. A memory window access owns
its macro from the cycle in which MW_CMD is accepted to its last macro
cycle, at most four core cycles later.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SEARCH while a broadcast runs or before one has ended
     - Refused (map_loaded is clear).
   * - A broadcast due while a search runs
     - The broadcast waits for the search's end.
   * - ARM and a frame while a search, pending list, refine or BIST uses
       the silhouette
     - The frame is dropped and counted; ARM stays set.
   * - BIST or MW_CMD in the cycle in which a frame starts or ends or a
       broadcast starts
     - Refused; the frame, chamfer or broadcast goes on.
   * - A broadcast due while a memory window access runs
     - The broadcast waits for the access's end.
   * - SEARCH or LOAD_DONE in the cycle in which a frame starts, and
       LOAD_DONE in the cycle in which a frame ends
     - Refused; the frame, or the chamfer of the frame that ended, goes on.
   * - A frame in the cycle in which the previous frame ends, or in the
       cycle after SEARCH is accepted
     - The frame is dropped and counted; ARM stays set.
   * - POWER.on = 0 during a search, broadcast or BIST
     - Waits for its end.
   * - BIST with a power request pending, or any engine busy
     - Refused.
   * - MW_CMD with any engine busy
     - Refused.
   * - A register write in the same cycle as the core updates that register
     - Only status bits and POWER.on are written by the core. A
       write-one-to-clear and a new event in the same cycle leave the bit
       set, and a loss of power-good in the cycle of a POWER write leaves
       POWER.on at 0.
   * - Refine fetch and search fetch on the memory port
     - The refine's fetch goes first; the search waits between bursts.
   * - COMMAND bits together
     - Act in the order given for COMMAND.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 core_clk cycles (128 ns)
     - Every core_clk register to its reset value. The sequencer clamps,
       stops the partition clock, asserts the partition reset, drops
       srch_pwr_req and waits for power-good to fall. The pixel FIFO is
       emptied on both sides and a frame in progress is aborted. The
       AXI4-Lite side sees rst_n through a two-flop synchronizer on
       axil_aclk, so its outputs change only at rising edges of axil_aclk.
       From the third rising edge after rst_n falls its ready outputs are
       low. Every access that it takes after rst_n falls, or holds then, is
       answered SLVERR, except that one which the core registers had
       already carried out may be answered OKAY, with read data from before
       the reset, at the latest at the third edge. Beats on the through bus
       are lost. The template
       store's read channel must be reset with rst_n, since outstanding
       read data cannot be told from new data.
   * - ``axil_rst_n``
     - 4 axil_aclk cycles (64 ns)
     - The AXI4-Lite handshake and holding registers only. A write without
       its response may or may not take effect. Core registers, the power
       request and the engines are unchanged.
   * - ``pix_rst_n``
     - 4 pix_clk cycles (160 ns at 25 MHz)
     - The pixel side and the whole FIFO. A frame being taken is aborted and
       counted, and a frame being dropped is counted as dropped only. The
       core side keeps running.

After the last reset ends, the first access may come in the next cycle of
its clock. The pixel port takes a pix_sof in the first pix_clk cycle after
pix_rst_n ends, and the AXI4-Lite port holds ready low until its reset has
passed its synchronizer, so an access in that cycle waits two cycles.

Integration notes
-----------------

The through bus passes north to south in exactly two register stages and
stays live while VDD_SRCH is off. The memory port's store must answer within
16 cycles for the search to run at full rate. scan_en and test_mode must be
0 in functional use; test_mode needs VDD_SRCH on.

The chip's switch of VDD_SRCH closes on a rising srch_pwr_req and raises
srch_pwr_good once the rail is up, and lowers srch_pwr_good when the rail is
going, on request or on a fault. Power-good closes the clamps directly, so it
must fall while the rail is still above the cells' functional limit.

Each supply enters at six TopMetal2 taps, three on the north edge and three
on the south edge; their places are in the tap map of the top
(doc/maps/monal_pe_taps.rst) and the signal pins in its pin map. The
block's power intent is constraints/monal_pe.upf: PD_TOP on VDD, PD_SRCH
(u_part0 to u_part3) on VDD_SRCH, the RTL clamps as the isolation of
PD_SRCH's outputs, and no level shifter, since both rails are at 1.2 V.

``make handoff`` writes the GDS, the abstract LEF, one Liberty view a corner
(slow 1.08 V 125 C, typical, fast 1.32 V -40 C), the netlist and SPEF of each
level, the constraints of the three modes (func, srch_off, shift), the power
intent and the maps. The Liberty views are written from constraints without
driving cells, one corner a session, so the chip's own drivers and derates
apply to their arcs.
