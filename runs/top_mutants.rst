Top bench against the surviving mutants
=======================================

Closing-3's mutant check passed at the base top with four survivors, and at the final top with six: the same
four and two in the excision unit. Each survivor was read against the RTL. The two in the excision unit change
what the final top shows at its registers under a legal stimulus, and now fail a case of the final top bench.
The four of the base top change no port under any legal stimulus, so the base bench is unchanged.

The mutant check at both top revisions in closing-3 (``signoff run signoff/rfft_top.toml``, and the same with
``rfft_top_final.toml``, on the bench of release 1.0):

.. code-block:: text

   rfft_top:
     all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   rfft_top_final:
     all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The final top's mutant check on the new bench (``signoff run signoff/rfft_top_final.toml --only mutants -j 4``,
run mutants-top-final, 1,203 s) catches both in ``test=core_reset``. The base top's check was not repeated,
because its bench and draw are unchanged.

.. code-block:: text

   mutants-top-final:
     all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Top
     - Draw
     - Closing-3
     - After
   * - base
     - all (bar 85%)
     - 93.3%, 28 of 30
     - unchanged
   * - base
     - control (bar 70%)
     - 90%, 18 of 20
     - unchanged
   * - final
     - all (bar 85%)
     - 90%, 27 of 30
     - 93.3%, 28 of 30
   * - final
     - control (bar 70%)
     - 85%, 17 of 20
     - 90%, 18 of 20

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 14 (all), final 15
     - ``rfft_fft_rotate_round.sv:69``, lane 7, the rotation after stage 3 never passes on ``in_first``
     - Equivalent
   * - 20 (all), final 21
     - ``rfft_fft.sv:239``, lane 1, the register bit ``meta_entry[3]`` (``period[1]``) read inverted
     - Equivalent
   * - 90 (control), final 90
     - ``rfft_window.sv:41``, lane 5, ``frame_flush`` set in every cycle without a sample
     - Equivalent
   * - 106 (control), final 108
     - ``rfft_top_read_port.sv:236``, lane port 5, gather word 1, beat slot 1 not clocked during reset
     - Equivalent
   * - final 11 (all)
     - ``rfft_excise.sv:66``, lane 6, ``within_guard[5]`` held low
     - Caught by ``test=core_reset``, lane 6 ``EXCISE_COUNT1`` with guard 7
   * - final 99 (control)
     - ``rfft_excise.sv:33``, lane 4, ``flag_line`` without its reset
     - Caught by ``test=core_reset``, lane 4 counters after a core reset in a flagged read-out

Cases added
-----------

Both cases run at the end of ``test=core_reset`` in the final top bench, after its own checks, and are added
through ``eco/20-bench.patch``. The base top has no excision and keeps its bench.

Widest guard (final survivor 11). The workload runs with guard 4 in every lane, so guard distances 5 to 7 were
never used at the top. Lane 6 now takes ``EXCISE_THRESHOLD`` 2489 and ``EXCISE_GUARD`` 7 and receives pool
chirp 9 once, on channel 1. Four of its samples lie above the threshold (positions 4, 36, 64 and 164), each
more than 14 samples from the next, and the first close to the start of the chirp, so the guard is clipped
there. The bench counts the zeroed samples from the chirp's own samples by the rule of the interface document
(57) and compares ``EXCISE_COUNT1``. It also checks that leaving out any one guard distance changes that count,
or it reports that the case cannot see a distance. That check was seen to fail once, on a count of the bench
that left out distance 1 by mistake. The mutant, which drops distance 5, counts 50.

Flags across a core reset (final survivor 99). Lane 4 takes ``EXCISE_THRESHOLD`` 0, so nearly every sample of
chirp 9 is flagged, and about 100 cycles into the chirp's read-out the bench pulses ``rst_n`` low for two cycles.
After the restart every ``EXCISE_COUNTk`` of lane 4 must read 0, as the interface document states for a core
reset in mid-chirp with flagged samples in flight. Without the reset of ``flag_line`` the flags of the last
samples before the reset reach the counter after it, and the mutant's ``EXCISE_COUNT0`` read 6.

The two cases add 1,140 cycles to ``test=core_reset`` (24,514 to 25,654 core cycles), the only run that changes.

Survivors that stay
-------------------

Survivor 14. Stage 4 takes ``position = in_first ? 8'd0 : count`` (``rfft_fft_butterfly.sv:33``), and
``count`` advances only on a valid sample. Every frame reaches stage 4 as exactly 256 valid samples, because
DC removal reads out each chirp and flush frame in 256 consecutive cycles and every stage passes on one sample
for each one it takes once filled, so ``count`` wraps to 0 at the very sample that carries ``in_first``. The
rotation's ``out_first`` feeds nothing else.

Survivor 20. The mutant inverts the output of the register bit ``period[1]`` of ``meta_entry``, which its own
hold path reads, so the stored bit toggles in every cycle after the load. The take (``rfft_fft.sv:243``, stage
1's first output) comes the same number of cycles after the load in every frame, because the frames arrive as
256 consecutive samples, so the bit leaves the FFT inverted in every frame or in none. The writer only compares periods for a change and uses
``period[0]`` for the tile (``rfft_ct_writer.sv:162`` and 192), and a bit inverted in every frame changes
neither.

Survivor 90. ``frame_flush`` is read only through ``flush_now`` when ``in_first`` is low (``rfft_window.sv:33``).
The window's input is DC removal's read-out, 256 consecutive samples that start with ``in_first``
(``rfft_dc_remove.sv:171``), so in every cycle with a sample and without ``in_first`` the register holds the
previous sample's ``flush_now``, as it does without the mutant. In cycles without a sample it only zeroes the
weight of data that the FFT does not take, because every FFT delay and counter advances on a valid sample alone.

Survivor 106. A gather slot's word reaches ``noc_rsp_data`` only when its word is full, and a word fills only
after four beats have landed in it since the reset, because every lane response has four beats
(``rfft_ct_reader.sv:280``) and the top logic leaves reset three cycles after the lanes (``rfft_top.sv:124``), so
no tail of a response from before the reset can fill a word. The reset-time load of ``stored_beat`` is therefore
always overwritten by beat 1 before it is read.

Checks
------

Each change was put by hand into a copy of the final RTL outside the repository, in the named instance only,
and the final top bench was built and run with the simulator as the sign-off builds it:

.. list-table::
   :header-rows: 1

   * - Copy
     - Old bench
     - New bench
   * - Unchanged final top
     - passes (closing-3)
     - ``test=core_reset`` passes
   * - Final survivor 11
     - passes (closing-3 mutant check)
     - ``test=core_reset`` fails: lane 6 ``EXCISE_COUNT1`` reads 0x32, expected 0x39
   * - Final survivor 99
     - passes (closing-3 mutant check)
     - ``test=core_reset`` fails: lane 4 ``EXCISE_COUNT0`` reads 0x6, expected 0

``make final-source`` applies the rebuilt patch without offset, and ``signoff run signoff/rfft_top_final.toml
--only design,bench`` passes (design 14 of 14, bench 16 of 16 items). The base bench is unchanged.

Not checked: the gatesim check on the netlists, which only a whole sign-off runs. The four equivalent
survivors rest on the reading above, not on a proof: the check's own proof did not decide them.
