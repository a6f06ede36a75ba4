Lane clock budgets after the reset-race and empty-period mends
==============================================================

The closing run of the mended RTL, closing-4, left each of the four lane clock figures of the plan worse than
release 1.0 had them (``runs/reset_race_and_empty_periods.rst``). This record finds the cause, gives the runs
that mended it, and the closing run closing-5 that signs off both revisions at both levels with the mend. The
RTL is that of closing-4; only layout scripts changed (commit 6c5e194). Figures are derated at SS, func mode,
from the project's flat timing (``make flat-timing``) unless a row says otherwise.

Cause
-----

Only the RTL changed between builder-3 (0e41a6f, the last layouts before the mends) and closing-4. The base
lane of 0e41a6f was laid out again from synthesis (``make final-lane``, 6 threads; its build folder was gone) and
its clock stage set against closing-4's, by the tree builder's own report of the clock stage and by tracing
every register's clock pin to the root in the clock stage's database:

.. list-table::
   :header-rows: 1

   * - Lane, clock stage
     - Registers and memory pins
     - Latency, builder's estimate (ps)
     - Builder's own skew (ps)
     - Cells from the root to a register
     - Root from the clock pin (x, um)
   * - 0e41a6f (builder-3's RTL)
     - 7,312
     - 198.2 to 215.2
     - 17.0
     - 4 to 6 (7,248 at 6)
     - 98.7 against 107.7: 9 um
   * - closing-4
     - 7,473
     - 226.6 to 238.4
     - 11.8
     - 4 to 7 (934 at 7)
     - 52.9: 55 um

The lane's clock is built with a skew limit (``clock_tree_synthesis -max_skew``), which was 20 ps. The builder
keeps 32 to 35 ps of that limit back for what legalizing and routing may add, so at 20 ps the reserve alone
exceeds the limit, and the builder buys the tree's own skew with latency wherever it finds a way. On 0e41a6f's
lane its first tree (17.0 ps) stood. On the mended lane the first tree came out at 17.3 ps, and the builder took
it to 11.8 ps: it put the root 55 um west of the lane's clock pin, moved the west branch's first buffer to the
lane's west edge, and put two buffers of fanout one on the east branch (``clkbuf_2_0__f_clk``,
``clkbuf_2_1__f_clk``) as delay. 934 registers then sit seven cells from the root, among them all the lane's port
registers in the south band, and every register's latency rose by about 28 ps at the clock stage. Routed and
extracted, the latest register moved from 232.7 to 257.2 ps of late arrival (lane alone, with the driver of the
lane's constraints): 9.3 ps of it on the wire from the pin to the root, the rest on the longer first branches.

The same placed lanes through the clock stage with other limits (scratch runs of the clock stage alone):

.. list-table::
   :header-rows: 1

   * - Placed lane
     - Limit 20 ps
     - Limit 25 ps
     - Limit 30 ps
     - Limit 40 ps
   * - 0e41a6f
     - 198.2 to 215.2
     - not run
     - 198.2 to 215.2
     - not run
   * - closing-4, base
     - 226.6 to 238.4
     - 203.1 to 220.3
     - 203.1 to 220.3
     - 203.1 to 220.3
   * - closing-4, final
     - 208.3 to 222.4
     - 199.0 to 211.3
     - 199.0 to 211.3
     - not run

With 25 ps or more the mended lanes keep their first tree, with the root 21 um (base) and 6 um (final) from the
pin; 0e41a6f's lane gets the same tree at 20 and 30 ps. The limit is now the plan's lane skew budget, 30 ps.

What else held the figures
--------------------------

Run budget-1 (the limit alone) took the lane's insertion under release 1.0's but left its skew and the lane
pins' spread above it. Its flat timing and ``make clock-paths`` gave:

- Lane skew 54.5 ps = nominal spread 28.4 + derates on unshared branches 26.1. The latest register
  (``u_regs.debug_word[6]``) sits behind a clock gate, ``u_regs.u_debug_gate``: the RTL places its gates as
  ``ICGx1_ASAP7_75t_R``, the only RVT cells in the tree, and this one took 43.0 ps with a 56.7 ps edge at its
  input. Clock stages alone with the gates as other cells (base, limit 30 ps): latency 203.1-220.3 ps as
  placed, 196.2-214.1 with ``ICGx1`` LVT, 201.3-215.3 with ``ICGx1`` SLVT, 190.6-204.8 with ``ICGx2`` SLVT and
  182.4-201.0 with ``ICGx3`` SLVT; the builder's derated spread over all registers 51.1, 48.0, 44.9, 43.1 and
  46.6 ps.
- Lane pin spread: the top's ECO puts a delay stage (``BUFx12f``) ahead of each lane pin that is more than
  12 ps early, so the pins stay up to a stage apart (11 to 12 ps by the ECO's timing), and the derates on the
  top's unshared branches come on top of that. In the flat timing the pins lay 9 to 11 ps apart midway and
  27 to 31 ps apart derated.

The RTL's gates now take the tree's flavour and a size up before the tree is built (``clock_gate_cell``,
``ICGx2_ASAP7_75t_SL``). With them the builder puts the root 50 um (base) and 45 um (final) west of the pin
again, and the pin's wire costs the lane alone 21.6 ps ahead of the root; the lane's figures count from the
root's input, and that wire falls in the top's insertion to the lane pins. After the delay stages the top's ECO
resizes each early pin's last stage to the cell that brings it nearest the latest pin (``trim_lane_pins``: 16
buffer sizes in LVT and SLVT, within 2 ps, with a limit on the edge at the pin: 40 ps in budget-4, 25 ps from
budget-5 on).

Runs
----

Each run is a clone of 1e5c871 (budget-5: of 6c5e194) with the change named, laid out from synthesis at both
revisions (``make final-top final-top-final``, 3 to 6 threads) and timed flat. budget-4 ran the scripts of
commit 6c5e194 but for its comments, budget-5 those of b9cbfdc.

.. list-table::
   :header-rows: 1

   * - Figure (ps), base / final
     - Release 1.0
     - closing-4
     - budget-1: limit 30
     - budget-2: + ICGx1 SLVT
     - budget-3: + ICGx2 SLVT
     - budget-4: + pin trim
     - budget-5: trim slew 25 ps
   * - Lane insertion from its pin (200)
     - 221.5 / 230.5
     - 232.0 / 241.0
     - 217.2 / 219.9
     - 205.9 / 205.6
     - 197.5 / 200.2
     - 201.6 / 203.5
     - 199.1 / 201.6
   * - Lane skew (30)
     - 52.0 / 56.9
     - 57.9 / 61.5
     - 54.5 / 57.6
     - 49.6 / 52.3
     - 49.9 / 54.4
     - 49.9 / 54.4
     - 49.9 / 54.4
   * - Lane pin spread (20)
     - 26.2 / 26.3
     - 28.9 / 28.8
     - 26.9 / 26.6
     - 31.2 / 31.4
     - 29.7 / 29.6
     - 21.7 / 21.8
     - 21.9 / 21.6
   * - Port pairs, worst (15)
     - 31.4 / 35.9
     - 33.9 / 34.1
     - 18.0 / 21.4
     - 24.8 / 31.1
     - 26.5 / 23.7
     - 29.4 / 25.6
     - 28.3 / 25.4
   * - Skew, all registers (100)
     - 82.1 / 91.6
     - 90.5 / 97.8
     - 84.8 / 87.5
     - 88.3 / 87.9
     - 85.6 / 89.5
     - 89.0 / 88.6
     - 87.1 / 87.9
   * - Insertion, all registers (600)
     - 544.2 / 549.2
     - 566.6 / 574.9
     - 552.1 / 552.8
     - 528.1 / 528.8
     - 516.2 / 517.5
     - 519.8 / 519.4
     - 518.7 / 519.5

In budget-4 the trim left the lane pins 1.1 ps apart by the ECO's timing and 1.0 ps midway in the flat timing.
The small stages that it chose slow the edge at a lane's pin (16.6 ps with ``BUFx12f``, up to 35.8 ps with
``BUFx4f``), and a slower edge puts that lane's registers later from its first cell: 197.3 ps at the lanes with
the sharpest edge, 201.6 ps at ``u_lane3``. That is why the lane insertion rose over budget-3's. budget-5 keeps
the edge at a trimmed pin within 25 ps: the trim then chose ``BUFx8`` to ``BUFx24`` stages and left the pins
1.8 ps apart by the ECO's timing, and the lane insertion came to 199.1 ps at the base. budget-5's scripts are
the closing run's.

A first closing run, pre2, ran on 6c5e194 (budget-4's layouts) from a clean checkout; its base lane sign-off
passed (28 passed) and it was stopped during the base top's sign-off for budget-5's change.

Closing run closing-5
---------------------

A clean checkout of b9cbfdc with an empty build folder, on 15 cores:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_THREADS=10

95 minutes in all. The layouts are budget-5's: the flat timing figures equal budget-5's to the 0.1 ps. Verdicts
(excerpts in ``runs/signoff/``), each with its lock check passed:

.. code-block:: text

   SIGNOFF PASS rfft_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfft_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rfft_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Project checks of the run (``build/signoff/status/``): scan shift 4 of 4 lane chains and 35 of 35 top chains;
four-state reset 7 of 7 and 6 of 6 control outputs; the lane abstract's check; the bump plan; router markers, 0
in each of the four final databases and no waiver; the final top against the base (outline, 0 of 766 pins, 0
cells moved, removed, resized or added); the final lane's clock arrival against the base's (mean +1.31 ps, port
registers -3.28 ps, within 5 ps); hand-off SDC 24 of 24 cases, largest difference 0.0018 ps; utilization 52.32%
(base, target 52% +-1) and 55.78% (final, 56% +-2); SLVT share 5.76% lane, 5.74% top, 5.76% whole; channels
11.592 and 11.952 um. The flat timing meets the requirement at both revisions and misses 12 of the plan's
budgets at the base and 14 at the final revision (``signoff/pending``, row flat_timing), so ``make signoff``
ends with an error.

Release bars
------------

``signoff run signoff/<level>.toml --release -j 10`` at each level, one after the other, in closing-5's checkout and
against the record that closing-5 wrote (runs rel5-lane, rel5-lane-final, rel5-top and rel5-top-final; 7, 7, 40 and
39 minutes): SIGNOFF PASS at all four, 29, 30, 30 and 31 passed, each with its lock and record checks
passed and the final revisions' frozen checks. Excerpts in ``runs/signoff/release_closing5.txt``. No release is
tagged from these layouts.

Flat timing, func mode, SS unless named:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.0, base / final
     - closing-4, base / final
     - closing-5, base / final
     - Limit
   * - Lane insertion from its pin
     - 221.5 / 230.5
     - 232.0 / 241.0
     - 199.1 / 201.6
     - 200 (budget)
   * - Lane skew
     - 52.0 / 56.9
     - 57.9 / 61.5
     - 49.9 / 54.4
     - 30 (budget)
   * - Lane pin spread
     - 26.2 / 26.3
     - 28.9 / 28.8
     - 21.9 / 21.6
     - 20 (budget)
   * - Lane port pairs, worst
     - 31.4 / 35.9
     - 33.9 / 34.1
     - 28.3 / 25.4
     - 15 (budget)
   * - Port pairs over 15 ps, of 1,520
     - 663 / 847
     - 849 / 719
     - 955 / 606
     -
   * - Clock insertion, all registers
     - 544.2 / 549.2
     - 566.6 / 574.9
     - 518.7 / 519.5
     - 600
   * - Skew over all registers
     - 82.1 / 91.6
     - 90.5 / 97.8
     - 87.1 / 87.9
     - 100
   * - Setup WNS
     - +37.9 / +36.3
     - +39.9 / +50.2
     - +48.6 / +56.5
     - >= 0
   * - Hold WNS at FF
     - +5.3 / +5.3
     - +7.6 / +7.0
     - +2.6 / +2.6
     - >= 0

At FF the lane pins lie 23.8 / 23.6 ps apart and the worst port pair is 31.7 / 33.8 ps. The base lane's worst
pair (``make clock-paths``, ``u_lane7``): 49.9 ps = nominal 27.4 + derates on unshared branches 22.4, late
``u_reader.selected[206]`` behind the gate ``u_reader.u_select_gate`` (now ``ICGx2_ASAP7_75t_SL``, 21.6 ps with a
55.5 ps edge in), early ``u_fft.pipeline[3].delay.u_delay.line[9][9]``; they part at the root. The lane alone reads
the same 49.9 ps and 202.7 ps of insertion from its first cell; the sign-off's own figures for the lane alone
are 29.0 ps of clock skew and 17.5 ps of port skew (closing-4: 27.9 and 18.1 ps).

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Final lane
     - Top
     - Final top
   * - Setup / hold slack (ps, worst corner)
     - +51.7 / +5.1
     - +64.6 / +6.6
     - +107.3 / +6.7
     - +105.8 / +6.7
   * - Power at 1.0 GHz, workload (mW)
     - 66.04
     - 66.98
     - 537.13
     - 544.81
   * - Static IR drop
     - 0.37%
     - 0.37%
     - 0.98%
     - 0.99%
   * - Mutants caught, general / control
     - 90.0% / 95.0%
     - 86.7% / 100%
     - 93.3% / 95.0%
     - 93.3% / 90.0%
   * - Coverage, lines / branches
     - 99.3% / 98.6%
     - 99.4% / 98.8%
     - 99.1% / 98.1%
     - 99.2% / 98.3%
   * - Cells placed (sign-off)
     - 27,101
     - 28,969
     - 26,128
     - 26,128
   * - Lane clock skew and port skew, alone (ps)
     - 29.0, 17.5
     - 32.9, 16.8
     -
     -

The top's setup slack rose from +58.4 to +107.3 ps; its worst path was not set against closing-4's. The surviving mutants are closing-4's (the RTL and benches are
unchanged).

Weaknesses found
----------------

- Flat hold at FF fell from +7.6 to +2.6 ps, on the ``hclk`` path from ``u_ahb.irq_error`` to the ``irq_error``
  port; it moved with the top's layout, not with the lanes, and was not traced further. The sign-off's own hold
  at the top is +6.7 ps.
- The port pairs over 15 ps rose in number at the base (955 against 849) while the worst fell.
- The trim chooses cells on the ECO round's timing before its reroute; after the reroute the pins lay 1.0 to
  1.8 ps apart midway in the flat timing, but nothing holds the trim after a later reroute.
- The swap of the clock gates rests on the sign-off's equivalence and clock checks of the layouts; the RTL
  still names ``ICGx1_ASAP7_75t_R``.
- The builder's reserve for routing and its skew limit interact in ways that this record reads from its reports
  only; a later netlist may again fall on the other side of a threshold of the builder.
