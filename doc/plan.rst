Monal-PE specification
======================

Monal-PE is the pose engine of a spacecraft rendezvous vision processor. It
takes one 640 x 512 thermal frame, turns it into a 128 x 128 silhouette of the
target and builds a 4-bit chamfer distance map of the silhouette's edge. It
then matches pre-rendered attitude templates against that map, each at
16 x ``WINDOW_ROWS`` residual translations, keeps the eight best matches and
refines each by XOR overlap of its silhouette with the observed one. Software
starts each step and reads the results over AXI4-Lite.

The block is built in IHP SG13G2 at 125 MHz. The top level ``monal_pe`` runs
on the always-on supply VDD. Four copies of one hardened partition,
``search_partition`` (``u_part0`` to ``u_part3``), hold the map and score the
templates on the switched supply VDD_SRCH, which the chip turns off during
far-range approach. What software and the neighbouring blocks see (ports,
registers, data formats, the order of events and the resets) is specified in
"Monal-PE interface" and is not repeated here.


Levels and units
----------------

================================  =========  ==============================================
Unit                              Level      Job
================================  =========  ==============================================
Pixel capture                     top        Packs four pixels into a word and passes it to
                                             core_clk through a 16-entry FIFO.
Binning                           top        Sums 4 x 4 pixels in ``u_rowacc``.
Threshold and clean               top        Binarizes each sum and opens the binary image.
Crop and centroid                 top        Writes 128 columns of each row to ``u_sil``
                                             and computes the centroid for tracking.
Chamfer                           top        Builds the distance map.
Map broadcast                     top        Sends the 1,024 map words to the partitions.
Template fetch                    top        AXI4 read manager on the ``mem_`` port.
Point distribution                top        Steers each burst to its partition.
Sorter and record list            top        Keeps the eight lowest scores of a search.
Refine                            top        Counts silhouette mismatches of each
                                             candidate at nine translations.
Through bus                       top        Two register slices, north to south.
AXI4-Lite registers               top        Handshake on axil_clk, registers on core_clk.
Power sequencer and clamps        top        Switch the partitions on and off.
Clock divider and gates           top        Derive axil_clk and the partition clocks.
Reset synchronizers               top        Release each reset on its own clock.
Memory BIST                       both       March C- on the level's macros.
Map write port, point FIFO        partition  Write the map and queue the points.
Address generation, bank read     partition  Read 16 map values for each window row.
Align and rotate                  partition  Put the values in lane order.
Lanes, shadow, minimum tree       partition  16 x ``WINDOW_ROWS`` accumulators and the
                                             lowest sum of each template.
================================  =========  ==============================================

Capture runs on pix_clk up to the FIFO and the AXI4-Lite handshake on
axil_clk. Everything else is on core_clk.

====================  ======  ================  ======  ============
Level                 Copies  Cells, estimated  Macros  Cell ceiling
====================  ======  ================  ======  ============
``monal_pe``          1       26,000            5       52,000
``search_partition``  4       24,000            4       48,000
====================  ======  ================  ======  ============

That is about 122,000 cells and 21 macros in all. The cell counts are
estimates until the first synthesis, and they leave out hold repair (see
`Floorplan`_).

The sizing parameter is ``WINDOW_ROWS`` in the package ``monal_pkg``. The
requirements accept 2 to 4 and we plan 4. The partition is instantiated
without a parameter override, so both levels read the same value from the
package. The first synthesis counts cells at 4, and the value whose count is
nearest the estimate is kept.


Operation
---------

A frame goes through the block in the order below. Each step starts when the
step before it has finished with the memory it hands on. Who owns each
memory when is covered in `Shared resources`_.

Capture and binning
~~~~~~~~~~~~~~~~~~~

Software writes ARM, and the next frame that starts with ``pix_sof`` is taken.
On pix_clk four pixels are packed into a 64-bit word, and the word crosses to
core_clk with the start-of-frame flag as a 65th bit through a 16-entry FIFO
with Gray-coded pointers. A word arrives once in four pixel clocks, that is
once in 160 ns or 20 core cycles.

Binning sums the four pixels of a word in a register and adds the sum into
``u_rowacc`` at column x/4 (address 0 to 159). The first row of a group of
four writes, the second and third read, add and write, and the fourth reads,
adds and passes the 20-bit sum on without writing back. The memory thus does
at most one read and one write per word, and there is no separate readout
pass. Sixteen 16-bit pixels sum to at most 16 x 65,535 = 1,048,560, which
fits 20 bits.

A frame is 640 x 512 = 327,680 pixels, or 81,920 words. At 40 ns a pixel it
lasts 13.1 ms, which is 1.64 million core cycles.

Threshold, clean, crop and centroid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each binned sum is compared with THRESHOLD, which gives a 160-bit binary row.
The row goes through a 3 x 3 opening (erosion, then dilation) held in
flip-flop row buffers, two rows for the erosion and two for the dilation, so a
cleaned row comes out two binned rows after its input. Columns ``crop_x`` to
``crop_x + 127`` of each cleaned row are written to ``u_sil`` as two 64-bit
words. The binned image is 128 rows tall, so only columns are cropped.

The centroid is summed over the whole cleaned 160 x 128 image. Sums of x up to
20,480 x 159 need 22 bits, and the pixel count 15 bits. With tracking on, the
next accepted frame crops at ``min(max(x - 64, 0), 32)``. The exact rules,
including a frame with no set pixel, are in "Monal-PE interface", section
Data formats.

Chamfer
~~~~~~~

An edge pixel is a silhouette pixel with a clear 4-neighbour. The map starts
at 0 on edge pixels and 15 elsewhere. A forward raster pass and a backward
pass with weights 3 (axial) and 4 (diagonal) then run at one pixel a cycle,
saturating at 15. Each row takes 133 cycles, and the forward pass starts with
three preload rows of 5 cycles, so the two passes take
2 x 128 x 133 + 15 = 34,063 cycles, about 272 us.

Even map rows live in ``u_map_even`` and odd rows in ``u_map_odd``, so while
a pass updates a row in one macro it reads the neighbouring row from the
other. The backward pass also reads the current row (the forward result)
before it updates it. This costs one read and one write per 16 pixels on that
macro. At the end ``map_valid`` is set.

Broadcast
~~~~~~~~~

The 1,024 map words (row r, word w of 8) go to all four partitions at one word
a cycle, as ``map_wr_addr = 8r + w``. A partition writes word (r, w) to bank
r mod 4 at address (r div 4) x 8 + w. The 128 rows give 32 rows per bank, and
32 x 8 = 256 words fill a 256x64 bank. The broadcast takes 1,024 cycles
(8.2 us) and sets ``map_loaded`` at its end.

Search and score
~~~~~~~~~~~~~~~~

Software sets TEMPLATE_BASE, TEMPLATE_COUNT (a positive multiple of 4) and
WINDOW, then writes SEARCH. Round k of a search gives templates 4k to 4k + 3
to partitions 0 to 3. A template is 256 points of 16 bits, two to a word, so
128 words.

The read manager issues one 4-beat INCR burst every 4 cycles, to partitions 0
to 3 in turn. Each partition therefore gets 4 words every 16 cycles, which is
one point every two cycles, and the four together take the port's full rate
of one word a cycle. Partition 3 starts 12 cycles after partition 0. The
template store answers with a fixed latency of at most 16 cycles.

A partition's point FIFO holds 32 words. ``pt_ready`` is high while at least
16 entries are free. The manager keeps at most two bursts (8 words)
outstanding per partition and issues only while ``pt_ready`` is high, so the
FIFO never holds more than 16 + 8 = 24 words.

For point (x, y) the partition reads, in each of the four banks, the two
aligned 64-bit words that hold columns X0 to X0 + 15 (X0 = x + wx). Reading
them takes two cycles, which sets the partition's rate of one point per two
cycles, and each cycle 4 x 64 = 256 bits leave the banks. Each bank's pair
is aligned to the 16 columns, and the four rows are rotated by (y + wy) mod 4
onto lane rows ty = 0 to ``WINDOW_ROWS - 1``. Lane (tx, ty) then adds the map
value at (x + wx + tx, y + wy + ty), or 15 where that column or row is above
127.

x, y, wx and wy are 8 bits each, so x + wx + tx reaches
255 + 255 + 15 = 525. The translated coordinates are therefore computed in 10
bits before the range test. A lane's 12-bit accumulator holds the worst case
of 256 x 15 = 3,840, and its add closes in one cycle. At the end of a template
the sums move to a shadow register, and a pipelined minimum tree returns
(score, tx, ty), the lowest lane index on a tie, while the next template runs.
The tree has 512 cycles for this.

A 16-template search is 16 x 256 = 4,096 points, which is 2,048 cycles at two
points a cycle. With the 12-cycle stagger, at most 16 cycles of store latency
and about 20 cycles of pipeline it takes about 2,100 cycles (estimate). The
bench prints ``FIGURE search_cycles N`` from the accepted SEARCH to the last
score of that search, with the store at its longest latency. The goal is at
most 2,150 cycles.

Sort and refine
~~~~~~~~~~~~~~~

The sorter keeps the eight lowest records (score, template, tx, ty), the
lower template index first on equal scores, and is cleared when a search is
accepted. At the search's end the records are copied, with wx, wy, the two
bases and the search number, into the refine's list. The next search can
then start at once.

For each record the refine fetches the candidate's 128 x 128 silhouette, 512
beats in 4-beat bursts, into ``u_cand`` (two beats a 64-bit word, 256 words).
It then walks the observed silhouette row by row against the candidate rows
at the three vertical offsets and counts mismatches at the nine translations.
A count reaches at most 128 x 128 = 16,384, which needs 15 bits. Eight
candidates take at least 8 x 512 = 4,096 beats of the port. A refine fetch
has priority on the port, so a search that runs alongside a refine is slowed
by the fetches, while the refine's compute phases overlap it. At the
refine's end ``results_valid`` and the interrupt are set and the RESULT
registers are updated.


Memories
--------

==========================  ======  =========  ===================================
Instance                    Macro   Level      Content and address
==========================  ======  =========  ===================================
``u_rowacc``                256x32  top        Column sums at x/4, 160 words used
``u_sil``                   256x64  top        Observed silhouette, row r at 2r
                                               and 2r + 1
``u_map_even``              512x64  top        Even map rows, at (r div 2) x 8 + w
``u_map_odd``               512x64  top        Odd map rows, at (r div 2) x 8 + w
``u_cand``                  256x64  top        Candidate silhouette, as ``u_sil``
``u_bank0`` to ``u_bank3``  256x64  partition  Map rows with r mod 4 = bank, at
                                               (r div 4) x 8 + w
==========================  ======  =========  ===================================

The macros are RM_IHPSG13_1P_<size>_c2_bm_bist of the kit. Each macro sits
behind the ``monal_sram`` wrapper with its BIST port and ``A_DLY`` tied high.
Read data is captured by a flip-flop at the macro's pin edge with no logic in
between, two cycles after the request, and the next logic starts a cycle
later.

At the slow corner the 512x64 gives data 6.42 ns after its clock. With 5% OCV
that is 6.74 ns, and with the 240 ps uncertainty and about 0.3 ns of capture
flop setup it leaves about 0.7 ns of the 8 ns for wire and skew. The 256x64
at 5.15 ns leaves about 2.0 ns. In the top the capture flops of the two map
halves are placed at their pins before the first global placement: each
goes into a row just outside the macro's halo, under its pin,
and stays fixed until detailed placement, so the logic that reads them is
placed around them. They are found from the macros' read data pins, through
at most two buffers or inverters. The clock tree is balanced for them, and
the map reads keep about 0.5 ns of setup slack at the slow corner
(route_trial12, in Top congestion and the map read paths, Capture flops at
the pins).


Clocks
------

=========  =================================================  ======
Clock      Source                                             Period
=========  =================================================  ======
core_clk   port ``clk``                                       8 ns
axil_clk   gate passes every other clk pulse, 4 ns high       16 ns
axil_aclk  axil_clk forwarded on the port ``axil_aclk``       16 ns
pix_clk    port ``pix_clk``, asynchronous                     40 ns
=========  =================================================  ======

Registers that core logic writes or acts on are on core_clk. Only the
AXI4-Lite handshake, its holding registers and the east output registers are
on axil_clk. axil_clk rises on every other core_clk edge, and a divider phase
bit on core_clk tells the core which edges those are. A strobe from axil_clk
lasts two core cycles, and the core acts on it only in the cycle that follows
an axil_clk edge. A strobe from the core is held until the next axil_clk edge
has taken it. In this way no strobe is lost or seen twice.

The partition has one clock, core_clk on its port ``clk``, gated in the top by
a ``monal_clock_gate`` for each partition. The gate's enable comes from the
power sequencer, and its test enable is ``scan_en``. The partition's clock
latency is a limit kept by the project, and the top's tree is balanced to it.

Pixel words cross to core_clk in the asynchronous FIFO, and
``srch_pwr_good`` enters through a ``monal_sync`` on core_clk. The resets
cross as described in `Resets`_. Paths between core_clk and axil_clk are
synchronous and timed.

Port budgets
~~~~~~~~~~~~

Input budgets are [0.2, max] and output budgets [0.0, max] outside the block,
against the mean clock arrival. The east ports are timed against the
``axil_aclk`` pin. The time left inside is the period less the outside budget
and the 240 ps uncertainty.

=================================  =====  ==========  =======  ===========
Ports                              Edge   Clock       Outside  Left inside
=================================  =====  ==========  =======  ===========
``mem_``                           north  core_clk    4.0 ns   3.76 ns
``thru_in_``                       north  core_clk    4.4 ns   3.36 ns
``thru_out_``                      south  core_clk    4.4 ns   3.36 ns
``pix_``                           west   pix_clk     16 ns    23.76 ns
``axil_``, ``irq``, ``srch_pwr_``  east   axil_aclk   7.2 ns   8.56 ns
every port in ``shift``            any    40 ns       16 ns    23.76 ns
=================================  =====  ==========  =======  ===========

An east output launched from core_clk would have 8 - 7.2 = 0.8 ns, and after
the uncertainty and clock-to-output only about 20 ps. All east outputs are
therefore registered on axil_clk, which leaves 16 - 7.2 = 8.8 ns before the
uncertainty.

Through bus
~~~~~~~~~~~

The 128-bit valid/ready bus from the memory controller to the downlink
compressor crosses north to south in exactly two register stages. Stage 1 is
a full register slice with a registered ready at the north pins, and stage 2
is the same at the south pins. A beat taken at the north pins on one edge
leaves the south pins after the next, and the bus carries a beat each cycle
while ``thru_out_ready`` is high. The path from stage 1 to stage 2 crosses
about 2,100 um of die in about 2 ns with repeaters (estimate). The bus is on
VDD and core_clk and stays live in ``srch_off``.


Supplies and power sequence
---------------------------

VDD feeds the top, VDD_SRCH the partitions, and VSS both. Every partition
output passes a ``monal_clamp`` in the top, an AND gate from the kit placed on
VDD at the partition's pin edge, and clamps to 0. The UPF names the two
domains, the clamps as the isolation of PD_SRCH's outputs, and the external
switch (constraints/monal_pe.upf). Nothing but its clamp loads a partition
output, so no VDD gate has an input that floats while VDD_SRCH is off. The
layout keeps the clamps and those nets as drawn, places each clamp beside its
pin, and buffers the 16 clamped scan outputs behind their clamps on the way to
the ports. The power sequencer in the top drives the clamps, the partition clock
gates, the partition reset and ``srch_pwr_req``. It talks to the chip's switch
with a four-phase handshake on ``srch_pwr_req`` and ``srch_pwr_good``.

============  ======  =======  ========  =======  ==========================================
State         Clamps  Clock    Reset     Request  Next state
============  ======  =======  ========  =======  ==========================================
0 OFF         on      stopped  asserted  low      WAIT_GOOD when POWER.on is 1
1 WAIT_GOOD   on      stopped  asserted  high     RESET_HOLD when power-good is high
2 RESET_HOLD  on      running  asserted  high     BROADCAST after 8 cycles
3 BROADCAST   off     running  released  high     ON when the rebroadcast has ended, or at
                                                  once if no map is valid
4 ON          off     running  released  high     STOPPING when POWER.on is 0 and no search,
                                                  broadcast or BIST runs
5 STOPPING    on      stopped  asserted  high     WAIT_OFF after clamp, stop and reset,
                                                  one cycle each
6 WAIT_OFF    on      stopped  asserted  low      OFF when power-good is low
============  ======  =======  ========  =======  ==========================================

Power-good here is the synchronized ``srch_pwr_good``. The reset state is
WAIT_OFF, so a core reset alone never releases a clamp or raises the request
while the switch may still be turning off. OFF is reached only after
power-good has been seen low, which is the four-phase rule for raising the
request again. In RESET_HOLD the eight cycles with the clock running let the
reset pass the partition's input registers and settle all flops with a reset
before the clamps open. If power-good falls in RESET_HOLD, BROADCAST or ON,
the sequencer clamps at once and goes to WAIT_OFF. ``map_loaded`` is cleared
whenever the sequencer leaves ON, because the banks lose the map.

The rebroadcast waits for a running chamfer and sends only a valid map. The
sequencer reports ON only after it, so a search cannot start on banks that
hold no map. Going on to ON without a valid map is safe because SEARCH still
needs ``map_loaded``, which only a later broadcast sets.

The flop that drives ``srch_pwr_req`` is on axil_clk and is cleared by the
core reset only, at the axil_clk edge after that reset has passed the AXI4-Lite
side's synchronizer. In test_mode the output is forced high. Neither scan
shift nor ``axil_rst_n`` can then cut VDD_SRCH.


Modes
-----

============  ========  ==================  ================================
Mode          VDD_SRCH  scan_en, test_mode  Clocks
============  ========  ==================  ================================
``func``      on        0, 0                core 8 ns, axil 16 ns, pix 40 ns
``srch_off``  off       0, 0                as in ``func``
``shift``     on        1, 1                every clock at 40 ns
============  ========  ==================  ================================

In ``srch_off`` the partitions are off and clamped while capture, chamfer,
registers and the through bus run. A capture still replaces the silhouette
whenever it is free, so tracking and the centroid keep running during
far-range approach. SEARCH is refused until the partitions are back ON and
the map has been rebroadcast. The clamps' pass input is constant 0 in this
mode, and the constraints set it so by case analysis. Paths from the
partitions are then not timed, which is correct because the clamp outputs
cannot change.

In test_mode the axil divider's gate passes every edge, the partition clock
gates pass, the reset synchronizers pass the reset pins straight through,
the partition reset is released and the clamps pass. test_mode therefore
needs VDD_SRCH on. Each period and port budget in the limits names the modes
it applies to.


Shared resources
----------------

Each shared memory has one owner at a time. Four flags in STATUS decide who
may use it.

================  ======================================  ========================================
Flag              Set at                                  Cleared by
================  ======================================  ========================================
``sil_valid``     end of a capture, LOAD_DONE             first word of an accepted frame, reset,
                                                          BIST
``map_valid``     end of a chamfer                        first word of an accepted frame,
                                                          LOAD_DONE, reset, BIST
``map_loaded``    end of a broadcast of the current map   first word of an accepted frame,
                                                          LOAD_DONE, sequencer leaving ON, reset,
                                                          BIST
``list_pending``  a search ending while a refine runs     the copy of its records to the refine
================  ======================================  ========================================

The silhouette is in use while a chamfer, a search, a pending record list or
a refine uses it. At any other time an armed capture replaces it. A search
needs ``map_loaded`` as well as ``map_valid``, so it cannot start on an older
map, nor on a map whose broadcast is still writing the banks. For example,
if frame 2 is captured while the map of frame 1 is still valid, its first
word clears both flags. A SEARCH written 10 cycles after the chamfer of frame
2 ends is then refused, because the broadcast has only just begun.

A search that ends while the refine of an earlier search is running leaves
its records in the sorter (``list_pending``). SEARCH is refused until they are
copied, which happens as the refine ends. The silhouette stays in use until
every search made on it has been refined.

A broadcast waits for a running search to end. A power-off request waits for
a running search, broadcast or BIST to end, and BIST is refused while such a
request is pending. The outcome of each pair of requests that can meet is
listed in "Monal-PE interface", section Requests that meet.


Resets
------

There are three reset pins, one per clock source. Each is asserted
asynchronously and released through a ``monal_reset_sync`` on its own clock,
except that the AXI4-Lite side takes ``rst_n`` through a ``monal_sync``.
In test_mode the synchronizers pass the pin straight through. What each reset
alone does at the ports, and its minimum length, is given in "Monal-PE
interface", section Resets. Here we give the internal effect and the reason
each length is enough.

================  ==================================
Reset             Minimum length
================  ==================================
``rst_n``         16 core_clk cycles, 128 ns
``axil_rst_n``    4 axil_aclk cycles, 64 ns
``pix_rst_n``     4 pix_clk cycles, 160 ns at 25 MHz
================  ==================================

``rst_n`` clears every core_clk register, the axil divider, the power
sequencer (to WAIT_OFF, so the partitions are clamped and held in reset), the
``srch_pwr_req`` flop and the FIFO's read side. Through a synchronizer on
pix_clk it also clears the FIFO's write side. The core's release takes
two edges. The write side's synchronizer is cleared asynchronously, so
``rst_n`` needs no pix_clk edge while it is asserted, whatever the pixel
clock's period. The write side is released two pix_clk edges after the
core's release. The 16 cycles cover the store's longest latency, and the
store's read channel is reset with ``rst_n``.

The axil divider is reset only while ``rst_n`` and ``axil_rst_n`` are both
asserted, so axil_clk and ``axil_aclk`` keep running through either reset
alone. The AXI4-Lite side sees the core reset through a two-flop
``monal_sync`` on axil_clk, which takes the assertion at an edge too, so the
handshake and the east outputs change only at axil_clk edges. Its ready
outputs are low from the third rising edge after ``rst_n`` falls, and the
answers to accesses around the reset are those of the ``rst_n`` row of
"Monal-PE interface", Resets. Each answer is given two edges after the
strobe's end has taken the core's data, and is SLVERR if the synchronizer
shows the reset by then. The core's read data register has no reset and is
loaded one core cycle before it is taken, so a reset that spoils those data
began at least 8 ns before the synchronizer's first flop samples, and the
answer is SLVERR. The through bus loses the beats it holds, and each engine,
flag and record list is cleared.

``axil_rst_n`` clears only the AXI4-Lite handshake and holding registers. Two
axil_clk edges release its synchronizer. A strobe already passed to the core
lasts one axil_clk cycle and its answer returns within the next, so both
finish while the holding registers are still in reset and no late answer is
taken for a new access. Core registers, the engines and the power request
are untouched.

``pix_rst_n`` clears the packing register, the write pointer and the frame
state on pix_clk. Through a synchronizer on core_clk it also clears the
FIFO's read side and aborts and counts the frame being binned. Two pix_clk
edges release the pixel side. The core side sees the reset within three core
edges (24 ns), so it has emptied the FIFO and aborted the frame well before
the pixel side is released. The core keeps its silhouette, map and any
running search.

Both FIFO pointers restart at 0. The two sides may leave reset in either
order, because an empty FIFO with both pointers at 0 is consistent and the
reader waits for a word.


Floorplan
---------

The die is a 3:2 rectangle with its long side east-west. The outline goal
is 62% utilization of the signed-off design, where the utilization counts
the standard cells of the top and of the four partitions and the 21 SRAMs:

==========  ==========================================  ==============  ===============
Level       Cells and macros (um2)                      Over 0.62       Outline (um2)
==========  ==========================================  ==============  ===============
partition   466,903 cells + 372,722 in four banks       1,354,000       1,514.40 x
                                                                        861.84 =
                                                                        1,305,170
top         909,100 + 4 x 466,903 cells + 2,026,942     7,748,000       3,401.76 x
            in 21 SRAMs                                                 2,268.00 =
                                                                        7,715,192
==========  ==========================================  ==============  ===============

Both outlines were set from the first synthesis with scan flops, and both
are under the goal. The requirements' 5.8 mm2 is missed by 33%: a scan flop
alone is 63.5 um2 (``sg13g2_sdfbbp_1``), the datapath is mostly mux and XOR
cells, and the top's logic came out at about 48,000 cells against the 26,000
estimated.

The partitions fill the corners flush with the core. The core is then two
partitions wide plus the spine, and two partitions tall plus the band. The
band is 461.16 um, which holds the 191.34 um and 118.78 um macro rows, their
10 um gaps to the partitions and a strip of about 131 um between the rows.
The 3:2 shape then sets the spine at 292.32 um.

Top
~~~

The band runs west to east across the middle of the die. The image pipeline
starts at the pixel pins at its west end, and the AXI4-Lite registers are at
its east end. The spine runs north to south between the partitions.

=====  =============  =========================  ==========================
Row    Orientation    West of the spine          East of the spine
=====  =============  =========================  ==========================
north  R0, pins down  ``u_map_even``, at the     ``u_map_odd``, at the
                      spine                      spine
south  MX, pins up    ``u_rowacc``, ``u_sil``    ``u_cand``, at the east
                      at the spine               end of the core
=====  =============  =========================  ==========================

The two map halves and the silhouette stand at the spine, because the
chamfer, the broadcast and the memory window read them together. The
candidate memory stands at the east end, beside the sorter and the refine.
East of the spine this leaves a logic area of about 710 x 260 um under
``u_map_odd``, open to the spine over its full height, and an area of about
720 x 320 um above ``u_cand`` for the registers. The AXI4-Lite pins are on
the east edge above ``u_cand``.

Both macros east of the spine used to stand beside it, and everything east
of them reached the spine through the 131 um strip between them, together
with both macros' buses. Global routing then ended about 17,900 tracks over
capacity, mostly horizontal in that strip, and detailed routing took 11
minutes. With ``u_cand`` at the east end the overflow halved and detailed
routing took 17 seconds (runs/top_congestion.rst). The strip between
``u_map_even`` and ``u_sil`` still ends over the derated capacity at global
routing, because the placer puts the chamfer's datapath there, spread over
about 900 um. Detailed routing clears it.

The spine holds, from north to south, the memory port and through bus stage
1, the read manager and point distribution, the partitions' pin interfaces
with their clamps, and through bus stage 2 with the scan pins. The map
broadcast and the through bus share it.

Partitions
~~~~~~~~~~

The partitions fill the four corners, turned so that their pins face the
spine at the end nearest the band.

============  ==========  ===========
Instance      Corner      Orientation
============  ==========  ===========
``u_part0``   north-west  R0
``u_part1``   north-east  MY
``u_part2``   south-west  MX
``u_part3``   south-east  R180
============  ==========  ===========

In the partition's view (R0) the four banks stand in a column at its west
side, from north to south: bank 0 (R0), band A, bank 1 (MX), bank 2 (R0),
band B, bank 3 (MX). The banks take 4 x 119 = 475 um of the 835 um height,
which leaves about 140 um for each of bands A and B after halos. The bands
hold only the banks' capture flops, hold registers and aligners. Rotation,
lanes, shadow and the minimum tree sit in the inner area, where the four
aligned words meet, with the point FIFO, address generation, BIST and the pin
interface. About 330 nets then leave each band, against about 560 tracks at
its inner end, and no signal crosses a macro, where Metal1 to Metal4 are
blocked.

The partition's 164 signal pins stand on its east edge, which faces the
spine, at the south end, which is nearest the band. No copy then has its pins
behind a macro. Every partition input and output is registered inside the
partition, and its supply pins are VDD_SRCH and VSS. Each input's buffer
stands beside its pin, so that the partition's timing view gives the pin
that buffer's load alone. With the buffer beside its loads, up to 1.1 mm
away, the view lumped the wire into the pin and read hold at the top up to
36 ps better than flat timing.

Both levels route signals on Metal1 to Metal5. Halos are at most 10 um, and
no plain channel is wider than 40 um.


Power grid
----------

VDD, VDD_SRCH and VSS each enter at six TopMetal2 taps, three on the north
edge and three on the south, where the chip's straps cross. Only these taps
are supply pins, and their places are published in the tap map.

The three nets share TopMetal2 in the ring's north and south rows, so a tap
of an inner row could be reached from outside only across the outer rows.
Each tap therefore runs from its own row out to the die edge, and the outer
rows are cut 3 um clear of it. The taps of one edge stand in three groups,
near each corner and at the middle of the spine. Within a group the taps
are 45 um apart, moved along the edge where needed so that no cut takes a
via of the outer rows, and a piece of an outer row left between two cuts
without a via is removed. A cut costs its row little, because each row is
fed along its length by the straps that land on it.

Inside a partition the grid is Metal5 stripes, which also cross the SRAMs'
Metal4 supply pins, and vertical TopMetal1 straps, which are the partition's
supply pins. Over a partition the top owns only TopMetal2, which is
horizontal. VDD_SRCH and VSS therefore form two interleaved TopMetal2 combs
over each partition, with their north-south backbones beside the partition's
two vertical edges, and each finger meets the partition's TopMetal1 straps
where it crosses them. The outer backbones are the ring's TopMetal1 sides,
fed by the corner taps. The inner ones are 10 um TopMetal1 pairs in the
spine, in the first and the last gap between its VDD and VSS straps, and the
middle taps feed them along the ring, so that each partition is fed from
both sides. The top's grid carries each net from its own taps without
relying on conduction inside a partition. VDD runs along the die
edges and down the spine and band on TopMetal2 and TopMetal1, with Metal5 and
Metal1 rails under the top's cells.

Every TopMetal2 line of the top is wider than 5 um, so each keeps 5 um from
its neighbours wherever they run side by side for more than 50 um, the kit's
recommended rule TM2.bR: the ring's rows are 8 um wide at 5 um, the combs'
8 um fingers stand 7 um apart and the band's 6 um stripes 9 um apart, each
spread evenly over its 30 um pitch. Sign-off runs the rule as one of its own
decks, since the kit's deck does not find two wide lines too close.

The static drop must stay within 2% per rail at 1.25 times the peak
workload, which is 2% / 1.25 = 1.6% at the workload itself. The drops of the
two levels add, so the partition gets 0.6% (7.2 mV at 1.2 V) and the top
1.0% (12 mV). The peak workload is the refine's compute phase while all four
partitions search. A partition draws about 38 mA there, its banks about
21 mA of it (estimates). The workload run marks this window with FIGURE
lines, and the IR runs use the activity of that window only.

The partition's own IR run is fed only at the points where the top's combs
contact its straps. The top's run takes the partitions as current loads, and
a flat check adds the two drops.


Test
----

The design has full scan and clock gating. Each chain is inside one supply
and one clock domain.

=================  ===========  ===============  ========
Chains             Level        Clock            Supply
=================  ===========  ===============  ========
0                  top          pix_clk          VDD
1                  top          axil_clk         VDD
2 to 7             top          core_clk         VDD
8 + 4p to 11 + 4p  partition p  core_clk, gated  VDD_SRCH
=================  ===========  ===============  ========

That is 8 + 4 x 4 = 24 chains. A partition was estimated at 3,072 scan
flops. The final layout has 4,253 in each partition, in chains of 1,063 and
1,064, and the top has 1,151 pixel-clock flops in chain 0, 109 AXI4-Lite
flops in chain 1 and 7,364 core flops in chains 2 to 7 (about 1,227 each). A
load therefore takes about 1,230 shifts, 49 us at 40 ns.
The chains are stitched in layout, and the RTL ties ``scan_out`` to 0. The
clock gates are ``sg13g2_slgcp_1`` behind ``monal_clock_gate``, with the test
enable on ``scan_en``. The tester holds the reset pins high during shift,
since the synchronizers pass them straight through in test_mode.

Memory BIST is a ``monal_bist`` March C- engine at each level. The top's
engine (DEPTH 512) drives the five top macros on one bus, and each
partition's engine (DEPTH 256) drives its four banks. The wrapper skips
addresses at or above its depth. March C- is 10 operations a word, so a
run takes about 10 x 512 = 5,120 cycles (41 us) at the top and 2,560 in a
partition, with all macros of a level in parallel. Software starts BIST over
AXI4-Lite and reads done and 21 fail bits. The banks are tested only while
the partitions are ON, and otherwise their bits read as not run. The wrapper
holds the functional enable low for a cycle either side of a change of
``A_BIST_EN``. A BIST run clears ``sil_valid``, ``map_valid`` and
``map_loaded``, because it overwrites the macros it tests.


Verification
------------

The specification and the reference model come before the RTL. The model,
``tb/monal_model.sv``, is a SystemVerilog package of functions that follows
the data formats of "Monal-PE interface": binning, threshold and opening,
centroid and crop, chamfer, score, sort and refine. The top-level bench is
self-checking and is derived from this specification, not from the RTL. It
drives the pins with models of the template store (one word a cycle, fixed
latency up to 16 cycles), the AXI4-Lite manager on ``axil_aclk``, the camera
and the power switch (turn-off in 1 us), and compares each result with the
model. The partitions are tested where they stand (``dut.u_part0`` for
power).

A frame is 1.64 million core cycles, so only the runs that need a real
capture carry one. The others load a silhouette through the memory window and
LOAD_DONE. Each reset is tested alone and with the others, at its minimum
length, in mid-traffic, from a random start state, in each cycle of a
transfer between clocks, and with an access in the first cycle after it
ends.

================  ==============================================================
Run               Content
================  ==============================================================
workload          A full frame without line blanking and with a distinct value
                  in every pixel, the chamfer and broadcast, a 16-template
                  search with the store at 16 cycles, then the refine while a
                  second search runs on other templates and another window.
                  Prints ``FIGURE search_cycles`` and the FIGURE lines around
                  the peak window, and gives the activity for power.
reset_core        ``rst_n`` alone in each sequencer state, mid-search and
                  mid-frame, with AXI4-Lite accesses held and beats on the
                  through bus.
reset_axil        ``axil_rst_n`` alone in each phase of a write and a read, on
                  each divider phase.
reset_pix         ``pix_rst_n`` alone at each FIFO pointer value and at a row's
                  first and last word.
reset_all         The three resets together and overlapping, from a random
                  start state.
power             A power cycle: partition outputs unknown while off, nothing
                  unknown at an always-on flop or a block output, and a
                  16-template search on the rebroadcast map. Run on the RTL and
                  on the final netlist.
power_search      SEARCH written in every cycle from clamp release to 1,030
                  cycles after, power-good rising during a chamfer, and a frame
                  during a long search.
bist              BIST started in each sequencer state and engine phase, then a
                  search.
thru              The through bus under random valid and ready: two cycles of
                  latency, a beat a cycle, live in ``srch_off``.
review            Strobes on each divider phase with an assertion on the
                  divider enable, a capture over a valid map, a search just
                  after a chamfer, POWER.on = 0 during BIST, template counts of
                  zero, fewer than eight records, coordinates at the range
                  limits, SLVERR after a core reset, and ``srch_pwr_req``
                  across ``axil_rst_n`` and test_mode.
refine_overlap    A second search that ends during the first refine.
srch_off          Frames captured one after another with the partitions off,
                  each replacing the silhouette.
handover          BIST, MW_CMD, LOAD_DONE and STATUS at each cycle around a
                  waiting list's copy and a search's end, and frames swept
                  across a search's end.
bist_images       Frames around and during a BIST, LOAD_DONE during a BIST,
                  and BIST at each cycle around the start of a broadcast.
reset_core_edge   ``rst_n`` at each 0.5 ns of a cycle, idle and around
                  AXI4-Lite accesses, with a monitor on every east output.
burst_boundary    Template and silhouette bases 4, 8 and 12 bytes below a 4 KB
                  boundary.
result_clear      A refine of 4 records after one of 8, with every RESULT field
                  past the record count.
window_broadcast  MW_CMD reads and writes of the map halves at each cycle
                  around the start of a power-up rebroadcast and of the
                  broadcast after a chamfer, each followed by a search.
engine_edges      BIST and one-word frames at each cycle around the end of a
                  full frame, and LOAD_DONE and SEARCH at each cycle around a
                  frame's start.
================  ==============================================================

Scripts of the project cover what the sign-off command does not: a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, flat timing across the hierarchy
(with hold on the partition ports at the fast corner), the flat IR sum, the
search_cycles goal, and a floorplan check of the placed design against the
targets above (utilization, keep-outs, pin sides, macro orientation, chains
and routing layers).


Sign-off levels
---------------

====================  ======================  ==============  ========  =================  =======
Level                 Modes                   IR share        Signal    Supply top layer   Ceiling
====================  ======================  ==============  ========  =================  =======
``monal_pe``          func, srch_off, shift   1.0%            Metal5    TopMetal2          52,000
``search_partition``  func, shift             0.6%            Metal5    TopMetal1          48,000
====================  ======================  ==============  ========  =================  =======

The limits are in signoff/monal_pe.limits.toml and
signoff/search_partition.limits.toml. Setup is checked at the slow corner
(1.08 V, 125 C) and hold also at the fast corner, with 5% OCV and 240 ps
setup and 50 ps hold uncertainty. The partition's port budgets, the
crossings, utilization, skew and clock insertion delay are limits kept by
the project. The outline joins the top's limits at RTL freeze.
