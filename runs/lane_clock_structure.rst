Lane clock structure
====================

Release 1.0 misses the plan's lane budgets: insertion from the lane pin 221.5 ps (200) and lane skew 52.0 ps
(30), derated at SS in the flat timing. The runs below read where those figures come from, then try designed
structures for the lane's tree. All figures are derated at SS, func mode, unless a row says otherwise.

Where the lane's insertion and skew come from
---------------------------------------------

Run rebuild-2: a clean checkout of f421fa6 (release 1.0's design and scripts) built from an empty build folder
(``make handoff handoff-final THREADS=13``) reproduces closing-3's flat figures exactly (221.5 ps, 52.0 ps, lane
pins 26.2 ps, port pairs 31.4 ps). ``make clock-paths`` (``checks/lane_clock_paths.py``) then splits each lane's
figures from the flat timing's clock tree and from the lane's own tree, timed as its own sign-off times it
(``checks/lane_clock_tree.tcl``: lane netlist, lane SPEF, lane SDC with its ``BUFx4`` driver on the pin).

Stages to the latest register of ``u_lane3``, late arrival from the input of the lane's first cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instance
     - Arrival at input (ps)
     - Cell (ps)
     - Wire after it (ps)
     - Slew at input (ps)
   * - BUFx24
     - clkbuf_0_clk (root, at the pin)
     - 0.0
     - 27.7
     - 5.3
     - 22.9
   * - BUFx8
     - clkbuf_1_0__f_clk
     - 33.0
     - 34.6
     - 5.4
     - 26.5
   * - BUFx8
     - clkbuf_leaf_6_clk
     - 73.0
     - 31.0
     - 0.6
     - 39.2
   * - BUFx8
     - clkbuf_4_1_0_clk
     - 104.5
     - 29.7
     - 0.6
     - 18.3
   * - BUFx12f
     - clkbuf_5_9_0_clk
     - 134.8
     - 18.6
     - 0.2
     - 37.7
   * - BUFx8
     - clkbuf_6_9__f_clk
     - 153.6
     - 30.6
     - 5.7
     - 8.9
   * - BUFx12f
     - clkbuf_leaf_128_clk (leaf)
     - 189.8
     - 27.9
     - 3.8
     - 38.0

The register ``u_reader.beat[0]`` takes its clock at 221.5 ps. The pin to the root buffer is 4.0 ps of wire
(314.2 ps at the top's driver, 318.2 ps at the root's input). The trunk is one ``BUFx24`` (27.7 ps) that parts
at once into two branches, and below it six levels of 19 to 35 ps, most of them ``BUFx8``. 4,487 registers sit
six cells below the root and 2,825 seven. The memories' clock pins arrive at 137.5 ps (window table) to
202.9 ps (banks 4 and 5), the banks' through their buffers at the top of the 84 um pin gaps.

The worst pair of registers is the same in every lane and in the lane alone:

.. code-block:: text

   worst pair: skew 52.0 ps = nominal 25.0 + derate on unshared branches 27.0
     late u_reader.beat[0], early u_fft.pipeline[3].delay.u_delay.line[30][26]
     they part at clkbuf_0_clk/Y, 26.2 ps (midway) after the first cell; unshared 181.0 ps and 156.0 ps

The two registers share only the root buffer. Of the 52.0 ps, 25.0 ps is nominal spread (midway between early
and late arrival; the lane's registers span 180.9 to 207.1 ps, 26.2 ps) and 27.0 ps is the derates on the
337 ps of branches that they do not share: the late arrival lies about 8% of a branch above its midway and the
early one 8% below, the 5% derates and the slews that they widen together.

Slew at the lane's clock pin: in the top, the top's leaf buffer drives the pin at 12.7 to 20.4 ps and the root's
input sees 22.9 ps (``u_lane3``); alone, the ``BUFx4`` driver of the lane's constraints gives 29.4 ps at the
pin and 30.2 ps at the root. The slower edge alone puts the lane's registers 1.8 ps later (223.3 ps), and
changes neither the nominal spread nor the skew: the lane alone reads 52.0 ps by the same measure.

The lane's own sign-off reads 27.8 ps (``clock_skew_ns`` 0.02783 of ``signoff run signoff/rfft_lane.toml
--only clocks``, run clocks-1 on rebuild-2's lane). That figure is the sign-off's own, and its definition was
not read; the flat timing's measure takes every pair of the lane's registers with the shared part's pessimism
removed, and on the same lane reads 52.0 ps. The difference between 27.8 and 52.0 ps is the measure, not the
top: by the flat timing's measure the lane alone and the lane in the top agree to 0.0 ps. The sign-off's
report for pairs with a path between them (``report_clock_skew``) reads 174.2 ps setup skew, since it counts
the clock gates' pins with the registers.

Structures tried
----------------

Each structure below was built on the lane from placement on, then through route and the ECO stage, and timed
with ``checks/lane_clock_tree.tcl`` alone (lane-alone columns); rows with flat figures also ran both tops and
the flat timing. Hold buffers are the ``HB`` cells of the routed lane, clock power the clock group of
``report_power`` at the tool's default activity, typical of nothing but comparable between rows. The runs ran
on the working files between commits 6e9a643 and 0036a6f (trunk-1 to trunk-4), on 3d42535 with the parasitics
and ECO changes of 3650083 (trunk-5), and on 3650083 (builder-1).

- trunk-1: a root at the pin, a hub at the point with the least longest way to ten tap points (six register
  clusters over the west datapath in two columns of three, four along the band under the banks, each with
  nearly the same number of registers), one ``BUFx16f`` branch buffer at the hub for each tap, branches matched
  in length (all 142 um, within 2 um) on M5 and M6 under a rule of double width and spacing, a ``BUFx16f`` tap
  buffer at each cluster, a copy of each clock gate (``ICGx4``) under every tap that holds its registers, and
  the builder below the gates, then below the taps.
- trunk-2: trunk-1 with a relay buffer halfway along each branch, both halves matched, ``BUFx24`` branch
  buffers, and the taps balanced on the extracted wires by the branch buffers' size. trunk-2b: with
  ``ICGx8DC`` gates.
- trunk-3: trunk-2 with the gate copies beside the tap buffers, fed from the relay.
- trunk-4: trunk-1 with ``BUFx24`` branch buffers and the balance of trunk-2.
- trunk-5: trunk-4 with a delay stage ahead of a tap that is more than 15 ps early, on the lane with its strap
  ends cut (``runs/lane_router_marker.rst``) and the scan reorder mended (below).
- builder-1: the builder's tree from the pin as in release 1.0, on the same lane; the chosen structure.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane alone: insertion / skew (ps)
     - Nominal + derate (ps)
     - Hold buffers
     - Clock power (mW)
     - Lane cells
     - Flat: lane insertion / skew (ps)
     - Flat: insertion / skew, all registers (ps)
   * - rebuild-2 (release 1.0)
     - 223.3 / 52.0
     - 25.0 + 27.0
     - 1,169
     - 3.65
     - 27,253
     - 221.5 / 52.0
     - 544.2 / 82.1
   * - trunk-1
     - 224.2 / 47.6
     - 22.4 + 25.2
     - not kept
     - not kept
     - not kept
     - 222.4 / 47.6
     - 535.0 / 88.0
   * - trunk-2
     - 233.5 / 43.9
     - 17.6 + 26.3
     - 718
     - not kept
     - 26,726
     - not run
     - not run
   * - trunk-2b
     - 246.1 / 50.4
     - 22.6 + 27.8
     - 944
     - not kept
     - 27,134
     - not run
     - not run
   * - trunk-3
     - 307.2 / 108.6
     - 73.1 + 35.5
     - 2,160
     - not kept
     - 28,221
     - not run
     - not run
   * - trunk-4
     - 226.9 / 43.1
     - 18.6 + 24.5
     - 706
     - not kept
     - 26,654
     - 226.9 / 41.6
     - 530.1 / 80.1
   * - trunk-5
     - 250.0 / 46.6
     - 17.7 + 28.8
     - 832
     - 5.09
     - 27,008
     - 249.6 / 46.6
     - 524.6 / 83.3

trunk-1's flat run also read the lane pins 32.8 ps apart and port pairs of 30.1 ps; trunk-4's 21.3 ps and
19.9 ps (167 pairs over 15 ps); trunk-5's 19.9 ps and 21.3 ps (65 over), and its final revision lane skew
44.8 ps against release 1.0's 56.9 ps. trunk-4's flat run had the scan reorder fault below in its lanes.

What limits the trunk
---------------------

- The tree parts at the hub, 48 ps after the root's input, and about 160 ps of every register's path lies
  below it. The registers lie over an L of 217 by 101 um whose farthest clusters are about 260 um apart, so
  the least longest branch from any hub is about 140 um, and every branch is matched to it.
- The router laid the branches at the layer's own width: every segment of a branch is a ``TAPER`` wire in the
  DEF, despite the rule of double width, whose spacing held. A branch is about 2.8 kOhm and 21 fF in the SPEF
  (19.4 ohm/um), 28 to 30 ps of wire, and reaches its tap buffer with a slew of 88 to 101 ps, which costs the
  tap buffer 32 to 40 ps.
- Each clock gate is a stage of its own: ``ICGx4`` took 47 to 49 ps behind the tap, and the builder padded the
  taps' ungated registers to it. With ``ICGx1`` (the RTL's cell) the gated trees took 53 to 111 ps and the
  first trunk's registers lay 178 ps apart by the builder's report; copies of the gates under each tap were
  needed to keep a tree inside its cluster (21 copies in trunk-1).
- The derates on those 160 ps alone come to 24 to 29 ps on the worst pair (late arrival about 9% over its
  midway, early 9% under), so the 30 ps budget would leave under 6 ps for the nominal spread. The routed taps
  landed 15 to 20 ps apart, and the balance on the extracted wires, measured before the ECO's own route,
  brought them within 2 ps there but left 17 to 19 ps after it.
- The later lane moved the top's tree with it. A rebuild of trunk-5 after the scan reorder's second mend read
  the lane at 258.5 ps and 49.9 ps and the top's latest register at 604.8 ps, skew 97.6 ps: over the 600 ps
  limit.

After five structures, the builder's tree stays (builder-1 and builder-2, ``set clock_structure builder`` in
``flow/rfft_lane/setup.tcl``; ``trunk`` keeps the trunk's scripts in ``flow/rfft_lane/clock_trunk.tcl`` and
``tools/lane_clock_routing.tcl``). The lane budgets stay in ``signoff/pending`` with builder-1's figures.

builder-1
---------

builder-1 is run trial-2: a clean checkout of 0f53bb0 (the flow of 3650083) with an empty build folder,
``make -j3 signoff THREADS=6 SIGNOFF_THREADS=9`` without ``--record``. A rebuild of bd43544's refactored ECO
scripts in another build folder at 6 threads wrote the same four final DEF files byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closing-3), base / final
     - builder-1 (trial-2), base / final
   * - Lane insertion from its pin (ps, 200)
     - 221.5 / 230.5
     - 215.3 / 214.4
   * - Lane skew (ps, 30)
     - 52.0 / 56.9
     - 53.1 / 61.5
   * - Lane pin spread (ps, 20)
     - 26.2 / 26.3
     - 24.4 / 25.2
   * - Port pairs, worst (ps, 15) and pairs over
     - 31.4 (663) / 35.9 (847)
     - 20.7 (325) / 27.2 (576)
   * - Insertion, all registers (ps, 600)
     - 544.2 / 549.2
     - 498.8 / 498.8
   * - Skew, all registers (ps, 100)
     - 82.1 / 91.6
     - 89.8 / 95.7
   * - Setup / hold WNS, flat (ps, SS / FF)
     - +37.9 / +5.3, +36.3 / +5.3
     - +48.6 / +7.5, +59.5 / +7.4
   * - Final lane against the base, mean / port registers (ps, 5)
     - +3.03 / +4.11
     - -6.07 / +1.69
   * - Lane alone: insertion / skew, nominal + derate (ps)
     - 223.3 / 52.0, 25.0 + 27.0 (base)
     - 217.1 / 53.1, 25.0 + 28.2 (base); 216.0 / 61.5, 33.3 + 28.3 (final)
   * - Lane hold buffers, clock power (mW), cells, base / final
     - 1,169, 3.65, 27,253 / 1,024, 3.76, 28,642
     - 831, 3.42, 26,840 / 845, 3.90, 28,585
   * - Top cells, hold buffers (base)
     - 26,348, 2,599
     - 26,018, 2,767
   * - Lane utilization, base / final (%)
     - 52.00 / 54.71
     - 51.54 / 54.74

The lane's own tree is release 1.0's, and its figures move only with the layout around it: the strap cut moved
every placement, and the flat figures of both revisions move by a few ps either way. The top's tree reaches the
lane pins 43 ps earlier than in closing-3 (276.9 against 319.8 ps), which takes the insertion over all
registers from 544.2 to 498.8 ps. The final revision's skew over all registers, 95.7 ps, leaves 4.3 ps to the
requirement, against closing-3's 8.4 ps.

builder-1's final lane missed the project's 5 ps on its mean arrival: its port registers sit 7.7 ps later
against its own mean than the base's do (10.35 against 2.59 ps in the views), which leaves 1.2 ps either way
for one root size to bring both within 5 ps; the ECO stage's match chose the root whose two offsets were
-3.5 ps and +4.2 ps, and the views read -6.07 ps and +1.69 ps. Hold buffers by interface were not counted.

builder-2
---------

The 2.6 ps between the ECO's figures and the views' was not the route. The ECO stage reads the constraints
with the driver on the pins and then again without it, and the second reading leaves the first's driver in
place (``set_drive 0`` and ``set_input_transition 0`` do not remove it either): the figures taken from the pin
then carry the driver's delay, which follows the root's input capacitance, 15.2 ps with the base's
``BUFx24`` root and 18.0 ps with the final lane's ``BUFx12f``. The match now counts from the input of the first
cell behind the pin. Its steps were still too coarse: the final lane's port registers sit 6 to 8 ps later
against its own mean than the base's, and the SLVT root sizes moved the arrival in steps of 4 ps, all on one
side of the middle. Both lanes' roots are now LVT ``BUFx24`` after the tree is built, and the final lane's root
is chosen among SLVT and LVT sizes. Run builder-2: the main build folder at 5e6fa20, 6 threads (no sign-off ran
on it yet).

.. list-table::
   :header-rows: 1

   * - Figure
     - builder-1, base / final
     - builder-2, base / final
   * - Final lane against the base, mean / port registers (ps, 5)
     - -6.07 / +1.69
     - -1.87 / +4.31
   * - Lane insertion from its pin (ps, 200)
     - 215.3 / 214.4
     - 218.1 / 222.6
   * - Lane skew (ps, 30)
     - 53.1 / 61.5
     - 52.5 / 61.3
   * - Lane pin spread (ps, 20)
     - 24.4 / 25.2
     - 23.7 / 23.8
   * - Port pairs, worst (ps, 15) and pairs over
     - 20.7 (325) / 27.2 (576)
     - 22.6 (398) / 24.9 (822)
   * - Insertion, all registers (ps, 600)
     - 498.8 / 498.8
     - 554.1 / 554.2
   * - Skew, all registers (ps, 100)
     - 89.8 / 95.7
     - 93.1 / 94.5
   * - Setup / hold WNS, flat (ps)
     - +48.6 / +7.5, +59.5 / +7.4
     - +23.4 / +7.2, +23.9 / +7.8
   * - Lane hold buffers, clock power (mW), cells, base / final
     - 831, 3.42, 26,840 / 845, 3.90, 28,585
     - 809, 3.41, 26,948 / 870, 3.90, 28,571
   * - Top cells (base / final), top hold buffers (base)
     - 26,018 / not counted, 2,767
     - 26,476 / 26,887, 2,882

The lanes' trees are the same but for the root; the top's tree moved with the lanes' views (the lane pins at
323.8 ps against 276.9 ps), which took the insertion over all registers from 498.8 to 554.1 ps. The final
top's ECO adds 411 cells and resizes 215, and moves none (``make check-top-final-frozen``).

Faults found on the way
-----------------------

- Scan reorder (``flow/scan.tcl``, ``scan_order_by_leaf``). Where a cell on the way from a chain's last flop
  to ``scan_out`` drove a functional load further out than the first cell, the reorder moved the whole way to
  the chain's new end: in a run of the strap-end fix, the reset synchroniser's fanout (``rebuffer1747`` and
  six loads) was left driven by an FFT flop. The reorder stopped on a clock inverter (``CKINVDCx16``) that
  repair had put on a scan path. Now clock inverters count as path cells, and the old last flop keeps its
  functional loads through a copy of the way, cell by cell as far as the last such load, while the port keeps
  its net. A first mend that moved the port to a copy of the way failed the scan shift check
  (``scan_out[0] is not fed from u_dc.complete_mean_i[15]``), since the netlist kept the port on the net of its
  name; the second passes (``check-gates-lane``, ``check-scan-top``: 4 of 4 and 35 of 35 chains).
- Scan chain ends. The reorder puts the latest leaf's flops first and so chooses each chain's last flop; in
  trial-3 the top's chain 34 ended on ``u_interrupt_sync.first_stage[0]``, which then fed ``scan_out[34]``
  beside its second stage, and the sign-off's crossings check failed the base top. The latest other flop now
  ends such a chain (builder-3, 0e41a6f: crossings 7 of 7 at both tops with ``--only crossings``).
- Parasitics of two corners. The ECO stages and the routed stages' reports read the SPEF once in a session with
  SS and FF; the fast corner then had none, and the top's ECO read hold at FF as met where the flat timing, a
  corner at a time, read -2.8 ps between two read merge registers. The SPEF is now read for each corner, and
  the top's ECO takes a second round for what its reroute leaves; the top's final report then reads +7.2 ps
  and the flat timing +7.2 ps at FF.
- The final lane's clock-stage match compared its own estimate with the base's, and the two differed by 28 ps
  in builder-1, with the root at its largest. The match now runs in the final lane's ECO stage against the
  base's figures from the same point of its ECO stage (``eco_arrival.txt``).

Sign-off: one whole run on trunk-5's base lane (trial-1: ``SIGNOFF PASS rfft_lane: 29 passed``, not recorded),
whose layout is not the one kept; trial-2's lane runs on builder-1 (``SIGNOFF PASS rfft_lane: 29 passed``,
``SIGNOFF PASS rfft_lane_final: 30 passed``, not recorded; its top runs were stopped for trial-3); and trial-3 on
builder-2 (README, Status).
