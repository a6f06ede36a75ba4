Lane router marker: a south pin beside a supply strap's end
============================================================

Found while reading the logs of run rebuild-1 (``runs/rebuild.rst``), whose databases are closing-3's byte for
byte. The same marker stands in closing-3's build folder, so it is in the layouts that were signed off and
released.

Report lines
------------

The router's own check of the whole lane, at the end of the route stage and of the final ECO stage, at the base
lane and at the final lane (``build/rfft_lane/final.log``, ``build/rfft_lane/eco_drc.rpt``; the final lane's
are the same):

.. code-block:: text

   Violations left: 1 Metal Spacing on M5.
     1 at ( 124.39 0.47 ) - ( 124.44 0.52 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Metal Spacing
           srcs: net:cfg_wdata[2] net:VSS
           bbox = (124.3920, 0.4680) - (124.4400, 0.5210) on Layer M5

Both tops end their routes with 0 violations; the lanes inside them are abstracts to the top's router, so the
merged top GDS holds this marker once in each of its eight lanes.

Cause
-----

The south pin ``cfg_wdata[2]`` is the M5 shape x 124.368 to 124.392 um, y 0 to 0.468 um. The lane grid's VSS
strap beside it is 0.12 um wide (x 124.440 to 124.560 um) and starts at y = 0.521 um. The two shapes do not
overlap in x or in y; they are 48 nm apart in x and 53 nm in y, 71.5 nm corner to corner. The technology LEF's
M5 spacing table asks 72 nm next to a wire wider than 25 nm, at any parallel run length, so the router counts a
violation of 0.5 nm. Both shapes are fixed, so no route can mend it.

The pins of the south edge keep out of the M5 straps through ``strap_keep_out`` in
``flow/rfft_lane/floorplan.tcl``: phases ``offset - 0.1`` to ``offset + span + 0.1`` um of the strap pitch.
The grid puts the first strap's centre, not its edge, at ``offset`` (this strap's centre, 124.500 um, is 0.300
um into its 2.7 um period), so the keep-out lies 0.06 um east of the straps: 0.04 um of margin on the west side
instead of 0.1 um. Of the 90 south pins, this is the only one within 0.1 um of a strap (scratch script over
``final.def`` of both lanes).

Standing in release 1.0
-----------------------

The sign-off's DRC runs the kit's deck, whose M5 rules are projection spacings (24 nm across the tracks, 40 nm
along them) and hold no spacing for wide wires; 48 nm and 53 nm are wider than both, so the deck has no rule that
these shapes break. The deck's windows are a sample (49 of 242 at the lane) and this spot was not checked by it
in any recorded run; the statement rests on reading the deck's M5 rules and the two shapes' coordinates.

Release 1.0 keeps the marker, written down as waived: the router's technology rule (72 nm from a wide wire) is
met to within 0.5 nm, and the kit's DRC deck has no such rule. It is listed among the README's open items.

Fix, for the next layout of the lanes: the keep-out from ``offset - width/2 - 0.1`` to
``offset - width/2 + span + 0.1`` um, which moves the south pins of both revisions by up to a track, so both
levels of both revisions are laid out and signed off again.

The flow warned of the marker and went on, which is how the marker stayed unread until rebuild-1. Since
release 1.0 each final stage keeps the router's report of the route that made its database
(``final_drc.rpt``), and ``make signoff`` runs ``check-router-markers``: every marker must have a line in
``checks/router_waivers.tsv``, and every line there a marker. Its self-test (in CI) shows that an unwaived
marker, a cut-off report, a waiver that matches nothing and a missing report each fail.

Run router-check-1, on 1db4543 in rebuild-1's build folder (``make check-router-markers THREADS=13``): the four
final stages ran again for the new report lines, their ``final.def`` files are byte-identical to rebuild-1's, and
the check reads:

.. code-block:: text

   router-markers: rfft_lane: 1 markers, 1 waived
   router-markers: rfft_top: 0 markers, 0 waived
   router-markers: rfft_lane_final: 1 markers, 1 waived
   router-markers: rfft_top_final: 0 markers, 0 waived
   router-markers: PASS

With no waivers, the base lane's report fails the check (``... Metal Spacing on M5 between net:VSS
net:cfg_wdata[2] at (124.392, 0.468, 124.44, 0.521) is not waived``).

Trials of the fix
-----------------

Two flow-level trials on branch ``keepout-fix`` (from 2910f42), each from the lane's floorplan through both
revisions' final databases, then the project's checks, at 8 threads in a copy of rebuild-1's build folder; no
sign-off ran on them.

- keepout-1 (fe4c9ca): the keep-out measured from the strap pair's west edge, as above. The pin groups are
  spread over the places left, so 25 of the 208 pins moved, by up to 0.528 um.
- keepout-2 (14f8bf0): the keep-out as released, and each south pin that lies within 0.1 um west of a strap pair
  moved one track west afterwards: ``cfg_addr[5]``, ``cfg_rdata[8]`` and ``cfg_wdata[2]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing-3
     - keepout-1
     - keepout-2
   * - Router markers, lane / top / final lane / final top
     - 1 / 0 / 1 / 0
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - Lane utilization, base / final (%)
     - 52.00 / 54.71
     - 52.01 / 54.98
     - 51.59 / 54.68
   * - Flat setup WNS, base (ps)
     - +37.9
     - +46.7
     - +39.4
   * - Flat skew over all registers, base / final (ps, 100)
     - 82.1 / 91.6
     - 98.4 / 90.6
     - 90.5 / 98.6
   * - Final lane's clock arrival against the base's, mean / port registers (ps, 5)
     - +3.03 / +4.11
     - +5.83 / +8.12
     - +2.24 / +9.02
   * - Final top frozen check
     - pass
     - pass
     - pass

Both trials remove the marker, and both upset the lane's clock tree, which the placement of a few pins already
moves: the final lane no longer meets FR-02's 5 ps at its port registers, and the skew over all registers comes
within 2 ps of the requirement at one revision. The fix therefore waits for the clock work of the next layout
of the lanes and is not on ``main``; release 1.0 keeps the waiver.
