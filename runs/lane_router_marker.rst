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

Supply-side fix
---------------

On branch ``strap-ends`` the pins stay where release 1.0 has them, and the supply grid gives way instead. After
pdngen, ``cut_strap_ends`` (``flow/common.tcl``, called from ``flow/rfft_lane/pdn.tcl`` for M5 and M6) measures
every supply strap of a layer against every signal pin of that layer that lies out past one of its ends, edge to
edge. The spacing asked is the technology LEF's spacing table for the wider of the two shapes and their parallel
run, so 72 nm between an M5 pin and a 0.12 um strap. An end that comes nearer is cut back to the first via along
the strap whose metal on that layer clears every such pin. Vias and pads that lie wholly under the piece cut off
are removed with it, and each rail under that piece must keep a stack of another strap, or the floorplan stage
stops. The final lane reads the base lane's grid with its floorplan DEF, so it gets the same cut.

The strap's end at y 0.521 um is not a stack onto a rail. pdngen left out this strap's stacks at the rails of
y 0 and 0.54 um beside the pin, and ended the strap on a reduced M5-M6 via (``VIA56_2_2_66_58``) whose M6 reaches
8 nm further south than its M5. The first version of the cut (47bf63e) went on to the next rail stack, at
1.057 um, and dropped that via; the second (bcdc6ff) stops at the end of the via's M5, 0.529 um, which clears
``cfg_wdata[2]`` by 77.6 nm (48 nm in x, 61 nm in y) and keeps every via of the grid. The floorplan log of strap-3:

.. code-block:: text

   strap end: VSS M5 124.440-124.560 um cut from 0.521 to 0.529 um for cfg_wdata[2], 0 shapes removed
   strap end: 0 rails under the piece, each with no stacks or more
   strap ends cut: 1

The cut was seen to stop the flow on a bad input, in a scratch session on strap-1's floorplan database: with the
strap's M5-M6 via deleted it cut to 1.057 um and found 80 stacks on the VSS rail at 0.54 um; with that rail's
80 stacks deleted as well it stopped with ``VSS rail at y 0.54 um has no stack left``.

A scratch script measured every pin shape against every supply shape of its layer, vias included, in the final
databases of strap-1 and strap-2 and the floorplan of strap-3. The north edge has no pins. None of the 81 M4 pin
shapes of the east edge lies within 200 nm of a supply shape. On the west edge the nearest of the 37 M4 pins are
``ing_valid`` and ``ing_data[27]``, 24 nm from the 24 nm wide M4 pads of stacks, which is their rule exactly. On
the south edge, with the cut, the nearest of the 90 M5 pins is ``cfg_addr[5]``, 72 nm beside the side of a VSS
strap, again the rule exactly. No pin other than ``cfg_wdata[2]`` comes within the spacing of a supply shape's end.

Runs
~~~~

Each run built the lane from an empty build folder (``make final-lane final-lane-final THREADS=4``), unless said
otherwise. Release 1.0 is b8df759; this clone holds no ``v1.0`` tag, so that commit was checked out in a worktree
of its own, where ``make final-lane THREADS=4`` wrote a base lane ``final.def`` equal to rebuild-1's byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
   * - strap-1
     - f421fa6 (``main``)
     - both lanes, ``make check-lane-clock-final``, ``signoff run --only ir`` (on a first build of the same
       commit, whose base lane ``final.def`` is the same byte for byte)
   * - strap-2
     - 47bf63e
     - both lanes, ``make check-lane-clock-final``, ``signoff run --only ir``
   * - strap-3
     - bcdc6ff
     - the base lane up to its clock stage, which stopped (below)
   * - strap-4, strap-5
     - bcdc6ff, 47bf63e
     - drop of the cut alone: strap-1's final database with the cut applied in a scratch session, written as
       ``build/rfft_lane/final.def``, then ``signoff run --only ir``

.. list-table::
   :header-rows: 1

   * - Figure
     - strap-1
     - strap-2
   * - Router markers without waivers, base / final lane (``checks/router_markers.py``)
     - 1 / 1, FAIL
     - 0 / 0, PASS
   * - Outline and pins against release 1.0's base lane (``checks/frozen_compare.py``), base / final lane
     - equal / equal
     - equal / equal
   * - Setup WNS, base / final lane (ps)
     - +51.7 / +41.5
     - +34.8 / +55.0
   * - Hold WNS, base / final lane (ps)
     - +6.47 / +7.04
     - +5.87 / +6.40
   * - Utilization, base / final lane (%)
     - 52.00 / 54.71
     - 51.75 / 54.62
   * - Final lane's clock arrival against the base's, mean / port registers (ps, 5)
     - +3.03 / +4.11
     - -2.30 / -13.94
   * - Static drop, VDD / VSS (%, 0.5)
     - 0.381 / 0.366
     - not measured: the workload fails

The route and final logs of strap-2 end with 0 violations at both lanes; those of strap-1 end with the one M5
marker. Strap-4 and strap-5 give the drop of strap-1 exactly (VDD 0.381%, 2.4 mV; VSS 0.366%, 2.3 mV). Over the 56
VSS cell pins below y 1.2 um and within 2 um of the strap, the worst drop is 0.441 mV at strap-1 and strap-4 and
0.540 mV at strap-5, so the cut to the via's own metal costs the grid nothing that the analysis sees, and the cut
to the next rail stack a little near the pin.

Open
~~~~

The fix is not ready for ``main``. Any change to the grid moves the whole layout, because the placer's routing
estimate counts the supply shapes: at strap-3 the cut of 8 nm changed the placer's second estimate (top 1% at 1.192
of the target instead of 1.204), and from there every placement. On the moved layouts two faults of the clock
stage's scan reorder (``scan_order_by_leaf`` and ``scan_next_flop`` in ``flow/scan.tcl``) come out, which this
branch may not change:

- At strap-2, chain 2 ended through two inverters of the reset synchroniser's fanout (``rebuffer1191``, then
  ``rebuffer1747`` with six loads). The reorder copied only the first, and moved the second, with its functional
  loads, onto the copy. In the final netlist ``rebuffer1747`` is driven by ``scan_out_driver_2`` from a flop of
  the FFT's rounding stage instead of from ``reset_n``. The sign-off workload then fails on the final netlist
  (``timed out waiting for cfg_done of the access launched in cycle 13``), so strap-2 has no drop figure. The
  project's equivalence check reads the placed netlist, before the reorder, and cannot see this; the sign-off's
  equivalence check was not run on strap-2, and the statement rests on the netlist's connections.
- At strap-3, repair had put a ``CKINVDCx16`` on the scan path into ``response_ready``. The chain tracer follows
  buffers, inverters and hold buffers by name only, so chain 3 ended after 197 of its flops and the clock stage
  stopped with ``chain 3: scan_out[3] is not driven through buffers or inverters from its last flop``. Strap-3
  has no clock, route or final database at either lane.

Strap-2 also misses FR-02's 5 ps at the port registers by 8.9 ps, as the keep-out trials did. Once the reorder is
mended, bcdc6ff is to be laid out again at both revisions, with the router check without waivers, the pin
comparison, FR-02, the drop and both tops. Nothing of the tops, the flat timing, the kit's DRC deck or the rest of
the sign-off ran on this branch, and the waiver in ``checks/router_waivers.tsv`` stays until then.

The cut handles pins out past a strap's end only. A pin alongside a strap is left to the pin keep-out, and the
spacing asked comes from the spacing table alone, not from the LEF's end-of-line or corner rules. The rail check
counts stacks on the rail piece under the cut; it does not trace the grid's connectivity, which
``check_power_grid`` in the place stage does.

On main
~~~~~~~

The cut (bcdc6ff) is merged with the scan reorder mended (``runs/lane_clock_structure.rst``, faults found on the
way), and ``checks/router_waivers.tsv`` holds no waiver. Run trial-2: a clean checkout of 0f53bb0 with an empty
build folder, ``make -j3 signoff THREADS=6 SIGNOFF_THREADS=9`` without ``--record``.

- The floorplan cuts one strap end (``strap end: VSS M5 124.440-124.560 um cut from 0.521 to 0.529 um for
  cfg_wdata[2], 0 shapes removed``), at both lane revisions.
- The router's check of each lane's final database reads 0 markers at the base and the final lane; the tops'
  are in the run's router-markers step (README, Status).
- Outline and pins of both lane revisions against release 1.0's base lane (``checks/frozen_compare.py`` with
  rebuild-2's base ``final.def``, which is closing-3's byte for byte): outline equal and 0 of 210 pins changed,
  at the base and at the final lane.
- ``make check-router-markers-selftest`` keeps its unmatched-waiver case with a waiver file of its own, since
  the project's file is now empty.
