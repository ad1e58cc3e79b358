Hold ECO that keeps setup
=========================

The top's hold ECO used to read only the shift mode at the fast corner.
In shift the tester pulses ``pix_clk`` in phase with ``clk``, so the
crossing from the pixel FIFO's storage (``u_image.u_capture.u_fifo.storage``,
written on ``pix_clk``) to the frame registers (``u_image.u_frame.held_data``,
on ``clk``) is timed for hold there, and misses it by up to 0.39 ns before
the ECO. The same D pins also end a func path from the FIFO's read pointer
(``rd_binary``), which selects the word. The ECO put its delay cells on the
D pins, where they serve the crossing and cost the func path, and it could
not see that cost. Twice this broke func setup at the slow corner:

=============  ==========================  ==============
Trial          Endpoint                    Setup after ECO
=============  ==========================  ==============
top_trial24c   ``held_data[31]`` D          -0.146 ns
top_trial27    ``held_data[47]`` D          -0.199 ns
=============  ==========================  ==============

That is also why the useful skew stayed in the tree and why the partition
with its input buffers at the pins was not adopted (runs/partition_view.rst).

The new stage
-------------

``flow/common/eco_hold.tcl`` serves both levels. It loads every mode that
sign-off times (from ``signoff/LEVEL.toml``) at both corners, each mode and
corner a scene of its own, on the router's extraction scaled to sign-off's
capacitance (1.12 slow, 0.88 fast). Hold repair then sees every scene's
setup and puts a delay cell only where no path through that pin drops below
the flow's setup margin (``SETUP_SLACK_MARGIN``: 0.3 ns at the top, 0.15 ns
in the partition). The hold margin stays at 0.08 ns. After the ECO, each
mode is timed alone at each corner (``flow/common/eco_check.tcl``, one
session each, as sign-off times them), and the stage stops with an error
on any negative setup or hold slack. The check was seen to fail on the
database before the hold repair (top_run27's ``5_4_eco.odb``)::

    [ERROR FLW-0911] shift at fast: setup 6.294 ns, hold -0.159 ns after the ECO

Several corners in one session give a divided clock the slow latency at
the fast corner too, so the repair may pad a few paths that sign-off would
pass. The checks after it read one corner at a time.

Result on the rebuilt top
-------------------------

top_run27 is the top rebuilt on part_run24 (the partition with its input
buffers at the pins), the inputs of top_trial27 rebuilt from committed
files. Its hold miss before the ECO was smaller (-0.159 ns in shift at the
fast corner), and neither ECO took a path negative. Both were run on the
same input (``5_4_eco.odb``, after the setup ECO), the old one as a trial
(top_trial28). Func setup at the slow corner of every endpoint was read in
the three databases with the stage's check session:

.. list-table:: Func setup at the slow corner (ns)
   :header-rows: 1

   * - Endpoint
     - ECO input
     - Old ECO (top_trial28)
     - New ECO (top_run27)
   * - ``u_image.u_frame.held_data[47]`` D
     - 1.360
     - 0.359
     - 0.374
   * - ``u_image.u_frame.held_data[31]`` D
     - 1.408
     - 0.336
     - 0.636
   * - ``u_image.u_frame.held_data[35]`` D
     - 1.325
     - 0.165
     - 0.441
   * - Endpoints that lost over 20 ps and end below 0.3 ns
     - 
     - 8 (all ``held_data``)
     - 0
   * - Worst func setup, whole top
     - 0.052
     - 0.050
     - 0.051
   * - Hold, shift at the fast corner
     - -0.159
     - +0.100
     - +0.100
   * - Delay cells and buffers added
     - 
     - 280
     - 303

The new ECO still puts delay on the ``held_data`` D pins, but stops at the
margin on each. The setup pass's fix for macro outputs (runs/top_eco.rst) later
changed two nets of this input, and the stage run again added 305 cells
with the same slacks. Its checks after the ECO (top_run27)::

    func slow setup 0.051 hold 0.318
    srch_off slow setup 0.051 hold 0.318
    shift slow setup 4.186 hold 0.237
    func fast setup 2.200 hold 0.100
    srch_off fast setup 2.200 hold 0.100
    shift fast setup 6.295 hold 0.100

In the partition (part_run24) the ECO found 105 endpoints at up to
-0.003 ns in func and shift at the fast corner and added 527 cells, with
router DRC clean::

    func slow setup 1.218 hold 0.254
    shift slow setup 21.881 hold 0.254
    func fast setup 2.997 hold 0.118
    shift fast setup 22.997 hold 0.118

The rebuild did not reproduce the two trials' negative slacks, since their
layouts differed, so the table shows the fault as lost margin rather than
as a miss.
