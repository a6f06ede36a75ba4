Lane access against the core reset, periods without a chirp, stand-alone hand-off SDC
=====================================================================================

Three defects of both revisions as signed off in release 1.0, their tests, and the closing run closing-4 that
signs off both revisions at both levels again with the mends. The mends are RTL changes (the first two) and a
new hand-off step (the third), so both revisions were laid out again from synthesis; no ECO or metal patch was
written for them.

Defects and tests
-----------------

Each test was written from the interface document and seen to fail on the RTL before the mend. Runs of the
function checks only (``signoff run --only`` with the bench, or the project's bench targets); the figures are
those of the commit messages named.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Test, before the mend
     - After the mend
   * - A lane access waiting for the core when ``rst_n`` fell could end with ERROR and still take effect: the
       configuration block answered it failed in the first cycle of its reset, while the lane, which registers
       ``rst_n`` once more, still performed it.
     - 4cdcc2c: the lane performs an access only out of reset and reports a performed access's completion
       through its reset; the block keeps the access state through its reset, answers OKAY on the lane's
       report and ERROR five edges after the reset began.
     - Top bench, core_reset run: a window write with ``rst_n`` falling 0 to 39 ns after the address phase, at
       two hclk phases, then a read-back (80 trials a revision): 12 ERROR with the new word landed.
     - 80 of 80 agree at both revisions (67 OKAY with the new word, 13 ERROR with the old). Lane bench
       (a810939): the answer through the lane's reset and an 81-case race; the lane's sign-off gatesim
       18 of 18, where the bench before a810939 failed all 18 from the all-ones start.
   * - A tile period that no chirp reaches at the writer was never counted as dropped.
     - 8df18aa: DC removal counts such periods (16 bits, saturating) and hands the count on with the next
       chirp; the writer opens a new period on it; DROPPED_TILES adds it.
     - Lane bench, framing run: stray samples in a period, periods of cut chirps, an empty first period, 68,536
       stray frame ends: every DROPPED_TILES and ERROR_STATUS check failed (18 at each revision, read 0). Top
       bench, framing run, lanes 4 and 5: 6 failures.
     - 1, 3, 1 and 8,567 periods dropped, as the interface gives; top framing run passes. Top mutant 107 caught
       by a further framing case (b0b544d).
   * - The hand-off SDC sourced the sign-off installation's helper by its absolute path.
     - c68eb3f: one SDC per level, revision, mode and corner, written from OpenROAD's timer with the reference
       arrivals as numbers.
     - ``make check-handoff-sdc-selftest``: the flow SDC copied as before differs by up to 270.8 ps from the
       flow's timing (closing-4's build).
     - ``make check-handoff-sdc``: 24 of 24 within 0.1 ps (closing-4, below).

Preliminary layout pre1
-----------------------

Before the closing run, the layouts of 8df18aa's RTL were built and the flat timing read (run pre1, not a closing
run): setup +39.9 / +50.2 ps, hold at FF +7.6 / +7.0 ps, insertion 566.6 / 574.9 ps and skew over all registers
90.5 / 97.8 ps at base / final; lane utilization 55.93% at the final revision. The base lane's sign-off on it
(run pre-lane) failed gatesim, on the lane bench's reset check before a810939, and record (timed endpoints 32,574
against closing-3's 31,930, a new design, so the closing run records anew).

Closing run closing-4
---------------------

A clean checkout of 18ce0d8 with an empty build folder, on 15 cores:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_THREADS=10

The commits after 18ce0d8 on ``main`` change documents, run records, the layout pictures and the figures that
this run wrote to ``runs/signoff.csv``; the design, benches, scripts, patches and locked limits are those it
ran. Synthesis, the layouts of all four levels and the final top's frozen check ended within 10 minutes;
the sign-off runs took 8, 8, 41 and 43 minutes (lane, final lane, top, final top), one after the other, and
the whole target 101 minutes.

Verdicts (excerpts in ``runs/signoff/``):

.. code-block:: text

   SIGNOFF PASS rfft_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfft_lane_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfft_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rfft_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check compares the repository's locked limits with the copy beside the checkout, which the clean
checkout did not have when the lane runs and the base top's run started; it was given before the final top's
run, and ``signoff run --only lock`` on the same checkout passed at the lane (2 of 2), the final lane (1 of 1)
and the base top (2 of 2). The record check reads "not compared" in a run that writes the record.

The layouts are pre1's: the flat timing figures below equal pre1's to the 0.1 ps, since the commits between
change only benches and documents.

Project checks of the run (``build/signoff/status/``): scan shift 4 of 4 lane chains and 35 of 35 top chains;
four-state reset 7 of 7 and 6 of 6 control outputs; the lane abstract's check; the bump plan; router markers, 0 in
each of the four final databases and no waiver; the final top against the base (outline, 0 of 766 pins, 0
cells moved, removed, resized or added); the final lane's clock arrival against the base's (mean +3.60 ps,
port registers +0.20 ps, within 5 ps); hand-off SDC 24 of 24 cases, largest difference 0.0009 ps (14 minutes);
utilization 52.80% (base, target 52% +-1) and 55.93% (final, 56% +-2); SLVT share 5.29% lane, 5.57% top, 5.32%
whole; channels 11.592 and 11.952 um; taps; memory power. The flat timing meets the requirement at both
revisions and misses 14 of the plan's budgets at each (``signoff/pending``, row flat_timing), so ``make
signoff`` ends with an error.

Release bars
------------

``signoff run signoff/<level>.toml --release -j 10`` at each level, one after the other, in closing-4's checkout and
against the record that closing-4 wrote (runs rel4-lane, rel4-lane-final, rel4-top and rel4-top-final; 8, 8, 37
and 37 minutes): SIGNOFF PASS at all four, 29, 30, 30 and 31 passed, each with its lock and record checks passed
(record 14 of 14 at the lanes, 16 of 16 at the tops) and the final revisions' frozen checks (3 of 3, 4 of 4).
Excerpts in ``runs/signoff/release_closing4.txt``. No release is tagged from these layouts.

Flat timing, func mode, against builder-3 (0e41a6f, the last layouts before the mends):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - builder-3 base / final
     - closing-4 base / final
     - Limit
   * - Setup WNS at SS
     - +22.3 / +23.0
     - +39.9 / +50.2
     - >= 0
   * - Hold WNS at FF
     - +5.0 / +5.0
     - +7.6 / +7.0
     - >= 0
   * - Clock insertion, derated
     - 553.8 / 553.8
     - 566.6 / 574.9
     - 600
   * - Skew over all registers, derated
     - 92.3 / 93.7
     - 90.5 / 97.8
     - 100
   * - Lane insertion from its pin
     - 218.1 / not read
     - 232.0 / 241.0
     - 200 (budget)
   * - Lane skew
     - 52.5 / not read
     - 57.9 / 61.5
     - 30 (budget)
   * - Lane pin spread
     - 26.1 / not read
     - 28.9 / 28.8
     - 20 (budget)
   * - Lane port pairs, worst
     - 23.2 / not read
     - 33.9 / 34.1
     - 15 (budget)

The final revision's skew over all registers is 2.2 ps inside the requirement. At the base, its latest register
is in lane 1 (``u_regs.debug_word[83]``, 566.6 ps) and its earliest in lane 6. The lane insertion from its pin is
13.9 ps above builder-3's at the base; its cause was not traced, and no run tried to win it back, since the work
was the mends alone.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Final lane
     - Top
     - Final top
   * - Setup / hold slack (ps, worst corner)
     - +50.7 / +5.0
     - +30.4 / +6.6
     - +58.4 / +8.1
     - +58.6 / +8.1
   * - Power at 1.0 GHz, workload (mW)
     - 66.29
     - 67.14
     - 539.18
     - 546.20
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
     - 27,475
     - 29,128
     - 26,767
     - 26,767
   * - Lane clock skew and port skew, alone (ps)
     - 27.9, 18.1
     - 33.3, 22.4
     -
     -

Weaknesses found
----------------

- The final lane's mutant 12 (``u_excise.held_meta[14]``, the channel's upper bit, output inverted) survives.
  Read from the RTL: an inverted output of a register that holds its value turns it over every cycle, and the
  description is used exactly six edges after it is loaded, so it reaches the window unchanged unless two first
  samples come within six cycles. DC removal sends each chirp or flush as a read-out of exactly 256 cycles
  (``rfft_dc_remove.sv``, read side), so first samples reach the excision unit at least 256 cycles apart and
  the change cannot show. Not proved, and not run on a mutated copy.
- The base lane's control mutant 109 (``rfft_fft.sv:240``, ``meta_entry`` loaded at every valid sample instead of
  the first) survives. Read from the RTL: the frame description arrives with the first sample and holds its
  value until the next, so the change shows only where the next chirp's first sample reaches the FFT before the
  stage emits the chirp's position 0 (input position 128). First samples leave DC removal at least 256 cycles
  apart, as above, so that does not happen. Not proved, and not run on a mutated copy.
- The final top's control mutant 108 (``rfft_top_read_port.sv:236``, the ``~rst_n`` term of lane 5's gather-slot
  clock enable held off) survives. Read from the RTL: the term clocks the slots in reset, and a slot's data
  reaches no output until a beat of a later response overwrites it and its word is marked full. Not proved,
  and not run on a mutated copy.
- The top's mutant 20 (21 in the final top's draw) survives as before (argument in the message of b0b544d).
  The lanes' mutants 1, 3 and 19 (4 and 20 in the final lane's draw) are the equivalent survivors of
  ``lane_mutants.rst``; the top's 14 (15) and 90 are those of ``top_mutants.rst``.
- The lane race sweep (a810939) runs with ingest idle, so a window access that waits a cycle for a stream read is
  not raced against the reset.
- The hand-off SDC check times the delivered SPEF, not the sign-off's own extraction.
