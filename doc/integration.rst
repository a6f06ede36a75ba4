Integration notes
=================

Kolguyev-RFFT is delivered as a hardened top block, ``rfft_top``, with eight hardened lanes inside, in two
revisions: the base revision for the sample tapeout and the final revision, which adds interference excision
in the lanes, for the production stepping. Both revisions have the same outline, pins and pin order, the same
top floorplan and the same ports. This note gives what chip integration needs beyond the interface document,
which specifies the ports, registers and protocols. Figures name the sign-off run that produced them.

Views
-----

``make handoff`` writes the base revision's views to ``build/handoff/base`` and ``make handoff-final`` the final
revision's to ``build/handoff/final``, one folder for each level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - Layout, merged with the cells and, at the top, the lanes' layout.
   * - ``<level>.lef``
     - Abstract. The top's abstract blocks every layer it uses, M1 to M9.
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF, from the extracted layout.
   * - ``<level>.v``
     - Netlist of the final stage, with scan stitched.
   * - ``<level>.spef``
     - Parasitics of the final stage.
   * - ``<level>_<mode>_<corner>.sdc``
     - Constraints of one mode (``func`` or ``shift``) at one corner (``ss``, ``tt`` or ``ff``), stand-alone.

The memory macros are ASAP7 fake SRAMs with typical-corner views only. Their timing at SS and FF is the typical
arc with a 10% derate each way, and their power is the typical model's. Every figure below that includes the
memories' timing or power is an estimate on that basis.

Floorplan
---------

The top is 510.84 x 461.16 um. The lanes stand in two columns of four, all in orientation R0, lanes 0 to 3 in the
west column and 4 to 7 in the east column, from the north edge down.

.. list-table::
   :header-rows: 1

   * - Lanes
     - x (um)
     - y (um), from north to south
   * - 0 to 3
     - 21.888
     - 359.424, 245.952, 132.480, 19.008
   * - 4 to 7
     - 250.560
     - 359.424, 245.952, 132.480, 19.008

Each lane is 217.08 x 101.52 um. Around them the top has a west strip of 21.9 um (ingest registers and the clock
entry), an east strip of 43.2 um (read merge and NoC registers) and a south strip of 19.0 um (AHB-Lite slave,
registers and sequencer). The channels between lanes are 11.6 um (between columns) and 11.95 um (between rows)
wide. The top routes signals on M2 to M7; M8 and M9 carry supply only.

Pins: ``clk`` and ``rst_n`` on the west edge at the southwest corner (M4, 1 to 4 um from the corner); each lane
row's ingest pins on the west edge beside that row (M4); the NoC pins on the middle 160 um of the east edge (M4);
AHB-Lite, interrupts, ``hclk``, ``hresetn`` and scan on the south edge (M5).

Clock
-----

``clk`` enters at the southwest corner from the PLL and must be driven there with the clock's own edge. One tree
from the pin clocks the top's registers and the lane pins; the lanes' own trees start at the middle of each
lane's south edge. Insertion and skew over all ``clk`` registers of both levels, derated at SS, from the flat
timing of the closing sign-off run named in the README (closing-5, commit b9cbfdc):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - Final
   * - Insertion, latest register
     - 600 ps
     - 518.7 ps
     - 519.5 ps
   * - Skew over all registers
     - 100 ps
     - 87.1 ps
     - 87.9 ps

``hclk`` is asynchronous to ``clk``, 400 MHz, with a tree of its own from the south edge.

Port timing
-----------

The budgets of the top's ports count from the mean clock arrival at the top's registers of that clock, not from
the clock pin: 400 ps at the ingest inputs, 450 ps in and out at the NoC, 1.25 ns at AHB-Lite and the interrupts.
The chip balances the front end's and the NoC's registers to the same arrival. The timing views of the top state
the arcs from the clock pin, with the insertion included.

Constraints
-----------

Each hand-off SDC holds one mode at one corner and loads on its own: it sources no other file and reads no
variable. It is read after the level's netlist, its SPEF and the Liberty of the same corner, and at the top
after the lanes' LEF and Liberty of that corner from the lane folder of the same revision. The file propagates
the clocks itself and states times in ps and loads in fF. The sign-off times recovery, removal and clock-gating
checks, which a timer must have turned on to see the same paths.

The flow's constraints count every port budget from the mean clock arrival at the registers of the level, which
a helper of the sign-off finds once the tree is built. The hand-off SDC writes out what it found as plain
numbers from the clock edge. An input delay is the budget plus the clock arrival at the register nearest that
mean, and an output delay is the budget less that arrival, the late arrival for ``-max`` and the early one for
``-min``. The head of each file names the register and both arrivals for each clock. That register differs
between corners and between modes, so a file serves its own corner and mode only. The numbers hold for the
delivered netlist and SPEF. A changed layout needs new files from ``make handoff`` or ``make handoff-final``.

Plain numbers are used because timers read a reference pin differently. On the base lane's output
``dma_rsp_data[3]`` at SS, with the same reference register, the layout tool's timer put the setup required time
29.5 ps earlier than the sign-off's timer, since it takes the register's early arrival with a credit for the
shared clock path where the sign-off's takes the late arrival.

``make check-handoff-sdc`` times each hand-off SDC read alone against the flow's constraints read as the
sign-off reads them, on the delivered netlist and SPEF, for every level, revision, mode and corner. The worst
setup and hold path of every port must agree within 0.1 ps in slack, arrival and required time, as must the
design's worst and total slack. ``make check-handoff-sdc-selftest`` shows the check failing on the flow's SDC
as it was delivered before, on a hand-off SDC without the register's arrival, on one that lacks one port's
delays and on one with a line that names nothing.

Power and the bump plan
-----------------------

The top's grid has M7 straps at 10.8 um in the strips and at 5.391 um over the lanes, where they feed the lanes'
M6 supply pins, and 2.0 um M8 and M9 straps, a VDD and a VSS strap in every 8.0 um. The power sources are the
points of the M9 straps under 16 um bump pads on a 40 um pitch for each rail, VDD at (20 + 40i, 20 + 40j) um and
VSS at (40 + 40i, 40 + 40j) um (``signoff/rfft_top.bumps.toml``, written from the routed top by
``checks/bump_sources.py``). The package must place its bumps there, or the drop must be read again.

The static IR limit is 3% for each rail, shared out as 2.5% to the top and 0.5% to each lane, since the drops add.

Power and drop from the sign-off runs of closing-5 (commit b9cbfdc); the power is an estimate, since the memories' power
is their typical model's at every corner (``doc/specification.rst``, Power and supply grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Power at SS, 1.0 GHz, top (estimate)
     - 537.1 mW
     - 544.8 mW
   * - IR drop, worst rail, top
     - 0.98%
     - 0.99%
   * - IR drop, worst rail, lane
     - 0.37%
     - 0.37%

Scan
----

35 chains, ``scan_in[34:0]`` to ``scan_out[34:0]``, shift with ``scan_en`` high at 100 MHz on both clocks. Chains
4k to 4k+3 run through lane k, 32 and 33 through the top's ``clk`` registers and 34 through its ``hclk``
registers. No chain mixes clocks. ``make check-scan-top`` shifts a pattern through every chain of the top's
netlist with the lanes' netlists.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are asynchronous to both clocks and synchronized inside. Each resets
its own domain alone. At power-up both must be low from the time the clocks start, and ``rst_n`` must stay low
until ``hresetn`` has been low at three rising edges of ``hclk``; a power-on reset that drives both pins and
lasts three ``hclk`` cycles meets the rule. The interface document gives what each reset does and what the ports
do during it.

DMA requests
------------

The NoC's DMA must keep the request order rule of the interface: at most four consecutive requests to one lane,
and at most four of any twelve consecutive requests to one lane. The sustained rate of one sample per cycle in
every lane rests on it.

Final revision
--------------

The final revision changes the lanes only. The lane reads and writes its excision settings and counters at the
reserved register addresses 0x010, 0x011 and 0x014 to 0x017, and ``LANE_VERSION`` reads 2. With excision off, its
state after reset, the samples that enter the window are the base's, seven cycles later. The lanes' outline,
pins and pin order are the base's (the sign-off's frozen check), and the top's cells stand where the base's do.

Open items
----------

The open items of each revision stand in ``signoff/pending`` with their figures and causes, and in the README.
At this revision of the notes (closing-5, commit b9cbfdc): both revisions are signed off at both levels. Open:
the plan's clock budgets inside the met requirement (at the base, lane skew 49.9 ps against 30 ps, lane pin
spread 21.9 ps against 20 ps, lane port pairs 28.3 ps against 15 ps, while the lane insertion from its pin,
199.1 ps, meets its 200 ps; at the final revision 201.6, 54.4, 21.6 and 25.4 ps, the insertion included). No
router marker is waived: the lane's grid cuts a supply strap's end back where it
came within the technology LEF's spacing of a south pin (one VSS strap end at ``cfg_wdata[2]``), with no pin
moved (``runs/lane_router_marker.rst``).

``signoff run --release`` passes on these layouts at both levels of both revisions, and no release is tagged
from them. Release 1.0 (tag ``v1.0``; the README's Release section) holds the layouts of
closing-3, on which ``signoff run --release`` passes at both levels of both revisions, with one waived router
marker in each lane revision; a top integrated against release 1.0's views keeps them.
