Partition timing view against flat timing
=========================================

Chip integration will time the block with the partition's Liberty view, as
the top's own sign-off does. Flat timing of the final layout, with the
partition's netlist and parasitics in every copy (``make flat_timing``),
read fast-corner hold at +0.023 ns (own_checks22) where sign-off through
the view read +0.130 ns (top_whole4), so the view was optimistic on some
boundary path.

``make compare_boundary`` now times, for every pin of every copy, the worst
setup and hold slack of the paths through it, once at the top through the
view (``make DESIGN=monal_pe modes``, one session a mode and corner) and
once flat, and fails where a pin reads more than 20 ps better through the
view (``scripts/compare_boundary.py``; 644 pins and sides a copy, mode and
corner, 5,152 in the func and shift modes; in srch_off no path crosses a
partition pin).

Cause
-----

On top_run23 with the views of that build, 3,934 of the 5,152 pin checks
read more than 20 ps better through the view, up to 0.167 ns. Outputs
agreed within 3 ps. Only inputs differed:

=========  ======  ==============  ==============  =============
Corner     Check   Inputs, median  Inputs, worst   Outputs
=========  ======  ==============  ==============  =============
slow       setup   +0.054          +0.167          -0.003..-0.001
slow       hold    +0.068          +0.111          0.000..+0.003
fast       setup   +0.022          +0.068          -0.003..-0.001
fast       hold    +0.031          +0.056          0.000..+0.002
=========  ======  ==============  ==============  =============

(view minus flat, ns, func mode.) An input's setup or hold arc in the view
stands for the partition's data path from the pin to its register and for
its clock path from the clock pin, about 1 ns at the slow corner. Flat
timing derates both by 5%, late and early. The top derates the view's delay
arcs the same way, which is why the outputs agree, but a setup or hold value
is a check and takes no derate, so the inputs read 5% of those paths
better. The view's clock port has no driving cell, so the arcs carry no
driver delay (a cause seen elsewhere), and each corner's view is written in
a session of its own.

Fix
---

Each corner's view is written a second time with the functional mode's
derates (``constraints/search_partition_view_derates.sdc``), and its setup,
hold, recovery and removal groups replace those of the nominal view
(``scripts/merge_view_checks.py``, which stops if the two files differ in
anything but numbers). Delay arcs stay nominal, because the top derates
them.

Result
------

On top_run24, built with the merged views, 14 of the 5,152 pin checks read
more than 20 ps better through the view, all hold, at most +0.036 ns; no
setup check does (worst +0.003 ns):

::

    miss +0.036 ns: u_part1/map_wr_data[3] hold in func at slow
    miss +0.026 ns: u_part1/map_wr_data[3] hold in func at fast
    miss +0.023 ns: u_part1/scan_in[2] hold in func at slow
    miss +0.022 ns: u_part0/map_wr_data[0] ... u_part3/map_wr_data[0] hold at slow
    BOUNDARY FAIL: 14 pin checks read more than 0.020 ns better through the view

Flat timing gives these 14 checks +0.899 ns of hold slack or more, so none
of them is near its limit. The cause of the remaining misses is described
below; the check stays failing and is listed in the README.

Cause of the remaining misses
-----------------------------

The two sessions were set side by side on ``u_part1/map_wr_data[3]`` at the
fast corner in func (top_run26, which rebuilt top_run24's figures). The
view's hold arc there is 0.355 ns, about 18 ps more than the flat path's
internal share (clock 0.574 ns to the register, data 0.147 ns, register
hold -0.090 ns), so the arc itself is not optimistic. The difference lies
on the top's side of the pin: the data reaches the pin 36 ps later through
the view, because the last top buffer (``load_slew9558``, sg13g2_buf_1)
takes 0.327 ns there against 0.305 ns flat::

    view    load_slew9558/X  cap 0.140  slew 0.298  delay 0.327  at 1.658
    flat    load_slew9558/X  cap 0.140  slew 0.301  delay 0.305  at 1.622

The partition's first cell on that input, the buffer that port buffering
put there, stands 980 um from the pin (Manhattan), beside the registers it
feeds. The
view gives the pin 0.138 pF, the wire and the buffer lumped into one pin
load, while flat timing sees the same capacitance behind the wire's
resistance, which shields part of it. The top's driver is therefore slower
through the view, which is pessimistic for setup and optimistic for hold.
Of the partition's 133 buffered inputs, half have their buffer more than
578 um from the pin (up to 1,126 um); the 14 misses are among those.

A trial moved each input buffer beside its pin after the placement repair
(a hook in ``place_resize.tcl``), and gave the partition a hold ECO on the
routed database like the top's, in func at the fast corner. Every one of
the 5,152 pin checks then agreed with flat timing within 2 ps. It was not
adopted at first, because the top rebuilt on it (top_trial27) missed setup
in func by 0.199 ns: the top's shift-mode hold ECO put seven delay cells on
the D pin of ``u_image.u_frame.held_data[47]``, which also ends a func path
from ``u_image.u_capture.u_fifo.rd_binary[2]``, and that ECO did not see
func setup (runs/hold_eco.rst).

Adopted
-------

With the hold ECO rewritten to keep setup in every mode
(runs/hold_eco.rst), the buffers at the pins are part of the flow:
``place_resize.tcl`` moves each of the 133 input buffers beside its pin
after the placement repair, and the partition's ECO stage repairs hold in
both its modes. On part_run24 the view gives ``map_wr_data[3]`` 0.0064 pF
at the slow corner (0.138 pF before), and the largest input pin load is
0.0165 pF (``scan_en``). The top rebuilt on these views (top_run27) passes
``make compare_boundary``::

    largest view gain +0.002 ns: u_part0/bist_fail[3] hold in func at slow
    BOUNDARY PASS: no pin reads more than 0.020 ns better through the view

The routed partition of part_run24 (``make picture``), with its four SRAMs
on the west side and the pins on the east edge:

.. image:: search_partition_routed.png
   :width: 640

Flat timing of that build reads setup +0.051 ns (func and srch_off, slow)
and hold +0.100 ns (every mode, fast), against +0.096 and +0.035 ns on
release 1.1's layouts (own_checks27).

The worst path of each copy, mode and corner on top_run27 (generated by
``scripts/compare_boundary.py``, ``make compare_boundary``):

.. list-table:: Worst boundary paths by copy, mode and corner: slack through the view and flat (ns)
   :header-rows: 1

   * - Mode, corner, check
     - Copy
     - Pin
     - View
     - Flat
     - View - flat
   * - func, slow, setup
     - u_part0
     - ``scan_in[3]``
     - 0.719
     - 0.718
     - +0.001
   * - func, slow, setup
     - u_part1
     - ``scan_in[2]``
     - 0.652
     - 0.652
     - +0.001
   * - func, slow, setup
     - u_part2
     - ``map_wr_addr[0]``
     - 1.322
     - 1.321
     - +0.001
   * - func, slow, setup
     - u_part3
     - ``map_wr_addr[0]``
     - 1.310
     - 1.309
     - +0.001
   * - func, slow, hold
     - u_part0
     - ``pt_data[15]``
     - 0.879
     - 0.880
     - -0.001
   * - func, slow, hold
     - u_part1
     - ``pt_data[10]``
     - 0.844
     - 0.846
     - -0.002
   * - func, slow, hold
     - u_part2
     - ``scan_out[2]``
     - 0.741
     - 0.741
     - +0.000
   * - func, slow, hold
     - u_part3
     - ``scan_out[1]``
     - 0.759
     - 0.759
     - +0.000
   * - func, fast, setup
     - u_part0
     - ``scan_in[2]``
     - 2.644
     - 2.643
     - +0.001
   * - func, fast, setup
     - u_part1
     - ``scan_in[2]``
     - 2.606
     - 2.605
     - +0.001
   * - func, fast, setup
     - u_part2
     - ``scan_in[2]``
     - 2.921
     - 2.921
     - +0.000
   * - func, fast, setup
     - u_part3
     - ``scan_in[2]``
     - 2.904
     - 2.903
     - +0.001
   * - func, fast, hold
     - u_part0
     - ``pt_data[23]``
     - 0.273
     - 0.274
     - -0.002
   * - func, fast, hold
     - u_part1
     - ``pt_data[10]``
     - 0.257
     - 0.258
     - -0.002
   * - func, fast, hold
     - u_part2
     - ``scan_out[2]``
     - 0.256
     - 0.256
     - +0.000
   * - func, fast, hold
     - u_part3
     - ``pt_data[22]``
     - 0.242
     - 0.243
     - -0.001
   * - srch_off, slow
     - all
     - no path crosses a partition pin
     - 
     - 
     - 
   * - srch_off, fast
     - all
     - no path crosses a partition pin
     - 
     - 
     - 
   * - shift, slow, setup
     - u_part0
     - ``rst_n``
     - 18.735
     - 18.734
     - +0.001
   * - shift, slow, setup
     - u_part1
     - ``rst_n``
     - 18.732
     - 18.731
     - +0.001
   * - shift, slow, setup
     - u_part2
     - ``rst_n``
     - 19.644
     - 19.643
     - +0.001
   * - shift, slow, setup
     - u_part3
     - ``rst_n``
     - 19.649
     - 19.648
     - +0.001
   * - shift, slow, hold
     - u_part0
     - ``pt_data[15]``
     - 0.879
     - 0.880
     - -0.001
   * - shift, slow, hold
     - u_part1
     - ``pt_data[10]``
     - 0.844
     - 0.846
     - -0.002
   * - shift, slow, hold
     - u_part2
     - ``scan_out[2]``
     - 0.741
     - 0.740
     - +0.000
   * - shift, slow, hold
     - u_part3
     - ``scan_out[1]``
     - 0.759
     - 0.759
     - +0.000
   * - shift, fast, setup
     - u_part0
     - ``rst_n``
     - 21.811
     - 21.810
     - +0.001
   * - shift, fast, setup
     - u_part1
     - ``rst_n``
     - 21.809
     - 21.808
     - +0.001
   * - shift, fast, setup
     - u_part2
     - ``rst_n``
     - 22.143
     - 22.142
     - +0.001
   * - shift, fast, setup
     - u_part3
     - ``rst_n``
     - 22.144
     - 22.144
     - +0.001
   * - shift, fast, hold
     - u_part0
     - ``pt_data[23]``
     - 0.273
     - 0.274
     - -0.002
   * - shift, fast, hold
     - u_part1
     - ``pt_data[10]``
     - 0.257
     - 0.258
     - -0.002
   * - shift, fast, hold
     - u_part2
     - ``scan_out[2]``
     - 0.256
     - 0.256
     - +0.000
   * - shift, fast, hold
     - u_part3
     - ``pt_data[22]``
     - 0.242
     - 0.243
     - -0.001
