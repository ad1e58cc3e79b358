TopMetal2 wide-line spacing at the top (TM2.bR)
===============================================

The kit's design rules recommend at least 5.0 um beside a TopMetal2 line
wider than 5.0 um where the two lines run side by side for more than
50.0 um (TM2.bR). Release 1.4's top broke it 78 times, among them::

    monal_pe:drc:rule/TM2.bR: 78 of 'Min. space beside a line wider than 5.0 um,
    over a run of more than 50.0 um, is 5.0 um' at (1691.92, 14.08),
    (2423.03, 26.08), (1700.88, 52.58) and 75 more

Sign-off's DRC passed on that layout (top_whole10). Its deck run does not
show the rule: the kit's deck writes it as a separation between the layer
and its own wide part, and KLayout 0.30.8 (and the klayout module 0.30.12)
finds no pair there when both lines are wide. On a test GDS of two 10 um
TopMetal2 lines 2 um apart over 100 um, the kit's table ``topmetal2`` passes
with the recommended rules on, while a plain space check on the same layer
finds the pair.

Cause
-----

Every TopMetal2 line of the top is wider than 5 um, and three kinds stood
closer than 5 um over long runs (release 1.4's top rebuilt from aa06d51 on
this machine, run top_run33r, equal to top_run33 in the flow's figures:
ECO check +0.126/+0.101 ns, overflow 9,113 on 5,597 edges):

- the ring's north and south rows, 10 um wide at 2 um, between the cuts
  around the taps (8 markers, at y = 14.08 and 26.08 and at the north);
- each VDD_SRCH and VSS pair of comb fingers over the partitions, 8 um wide
  at 2 um (the grid builder's default space for a pair), along the whole
  die width (56 markers, the first at y = 52.58);
- each VDD and VSS pair of the band's stripes, 6 um wide at 4 um
  (14 markers).

Fix
---

``flow/monal_pe/pdn.tcl``: the ring's TopMetal2 rows are 8 um wide at 5 um,
which fills the same 34 um as its 10 um TopMetal1 sides at 2 um, so the
ring, the core offset and the die are unchanged; the fingers stand 7 um
apart and the band's stripes 9 um, each pair spread evenly over its 30 um
pitch. Routing does not use TopMetal2, and the new layout (top_run34) came
out close to top_run33: overflow 9,113 on 5,597 edges, router 0 violations,
49,615 placed cells (49,619), ECO check setup +0.127 ns and hold +0.101 ns. The tap
map and the feed points were written again (``make maps sources``): the
VDD and VSS taps end at their rows' new inner edges (11.08 and 24.08 um from
the south edge, 13.08 and 25.08 before), and the partition's VSS feed points
moved with the fingers.

Check
-----

``signoff/rules/tm2_wide_space.drc`` measures the rule: the wide part of
TopMetal2 (the layer shrunk and grown by 2.5 um, as the kit's deck derives
it) against itself, and the rest of the layer against the wide part, each
pair closer than 5.0 um over a projected run of more than 50.0 um. Sign-off
runs it as an own deck (``[decks] own`` in ``signoff/monal_pe.toml``), and
``make wide_space`` runs it alone, ending in an error on any marker or on an
empty layer.

.. list-table::
   :header-rows: 1

   * - Input
     - Markers
   * - two 10 um lines 2 um apart over 100 um
     - 1 (fails)
   * - a 10 um line 3 um from a 4 um line over 100 um
     - 1 (fails)
   * - wide lines 5 um apart, narrow lines 2 um apart, wide lines 2 um apart
       over 40 um
     - 0
   * - release 1.4's top (top_run33r, final GDS)
     - 78 (fails), at the three places above among them
   * - top_run34 (final GDS)
     - 0

Sign-off's DRC on top_run34 (``--only drc``, run top_drc2, after the
partition's whole run part_whole9) passed: ``own/tm2_wide_space`` "2 rules
ran", and the kit's deck 590 rules with no marker (main rules; the extra
rules are left out at the top, as before).
