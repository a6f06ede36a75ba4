Lane bench against the surviving mutants
========================================

Closing-3's mutant check passed at the base lane with six survivors, and at the final lane with six, five of
them the same mutants and one in the excision unit. Each survivor was read against the RTL. Two change what the
lane shows at its ports under a legal stimulus and now fail a case of the lane bench. Three of the base lane's
and the final lane's own change no port under any legal stimulus. One is a saturating counter that no run of the
bench can fill.

The mutant check at both lane revisions, closing-3 against runs mutants-lane and mutants-lane-final (``signoff
run signoff/rfft_lane.toml --only mutants -j 4``, and the same with ``rfft_lane_final.toml``, on the bench of
commit f72d900 and its patched copy):

.. list-table::
   :header-rows: 1

   * - Lane
     - Draw
     - Closing-3
     - After
   * - base
     - all (bar 85%)
     - 86.7%, 26 of 30
     - 90%, 27 of 30
   * - base
     - control (bar 70%)
     - 90%, 18 of 20
     - 95%, 19 of 20
   * - final
     - all (bar 85%)
     - 86.7%, 26 of 30
     - 86.7%, 26 of 30
   * - final
     - control (bar 70%)
     - 90%, 18 of 20
     - 95%, 19 of 20

.. code-block:: text

   mutants-lane:
     all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     29,all,caught,test=burst_end,"rtl/rfft_window.sv:38: ... rst_n inverted in 'if (!rst_n) begin', in the logic of u_window.frame_flush"
     105,control,caught,test=reset,rtl/rfft_fft_butterfly.sv:59: u_fft.pipeline[1].u_butterfly.filled stuck at 1
   mutants-lane-final:
     all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     106,control,caught,test=reset,.../final/src/rtl/rfft_fft_butterfly.sv:59: u_fft.pipeline[1].u_butterfly.filled stuck at 1

The final lane's draw holds no mutant of ``frame_flush``; its survivors are now the equivalent ones below and the
counter.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 1 (all)
     - ``rfft_fft_butterfly.sv:60``, stage 1's ``count`` resets to 0x10
     - Equivalent
   * - 3 (all)
     - ``rfft_fft_rotate_round.sv:61``, stage 4's imaginary saturation always picks the negative limit
     - Equivalent
   * - 19 (all)
     - ``rfft_sram_64x64_1r1w.sv:11``, stage 2's delay memory written in every cycle
     - Equivalent
   * - 29 (all)
     - ``rfft_window.sv:38``, ``frame_flush`` held clear out of reset
     - Caught by ``test=burst_end``, the WINDOW reads during the flush frame
   * - 96 (control)
     - ``rfft_lane_regs.sv:117``, ``DROPPED_TILES`` wraps instead of saturating
     - Open, too long for the bench
   * - 105 (control)
     - ``rfft_fft_butterfly.sv:59``, stage 1's ``filled`` stuck at 1
     - Caught by ``test=reset``, the bank word read in the first read-out after a reset
   * - final lane 12 (all)
     - ``rfft_excise.sv:124``, ``held_meta[14]`` read inverted
     - Equivalent

Cases added
-----------

Flush frame and the table port (survivor 29). With ``frame_flush`` held clear, the window reads a coefficient
word on every other sample of the flush frame, as it does for a chirp. The flush frame still leaves as zeros,
because its samples are zero, but a configuration access to ``WINDOW[j]`` that arrives in the cycle of such a read
waits one cycle. In ``test=burst_end`` the second burst now carries three sets of WINDOW reads, each launched
nine cycles after the last so that they meet both phases of the stream: 8 with the stream idle, which must all
take one latency (6 cycles); 12 during chirps, which must take that latency or one more, and at least one of them
one more, or the bench reports that it cannot see a stream read; and 20 from 290 cycles after the last sample of
the burst, inside the flush frame, which must all take the idle latency. On the mutant the flush reads took 6 to
7 cycles. The interface document gives the rule that an access uses a cycle in which the stream does not read;
that the flush frame reads nothing is the design's own (``rfft_window.sv:35``), and this case is the check of it.

First frame after a reset (survivor 105). Stage 1 sends the first 128 samples of the first chirp after a reset
as valid, which the later stages take as a frame of 128 samples. That frame reaches the writer with the
description of the real chirp, so it writes 16 words of stale delay contents at the chirp's own place, and the
real chirp writes the same words about 128 cycles later. In ``test=reset`` the bench now reads the group 0 word of
the first chirp after the two-cycle reset 230 cycles into that chirp's read-out, and it must be either the word
kept through the reset or the chirp's own. The chirps after the reset come from other pool entries than those
before it, so the two words differ. The mutant read ``000000000000fffc0000000100010002`` against
``00000000000000010000000000020002`` (kept) and ``00000000000000000000000000020001`` (new).

Neither case adds cycles to its run: both fit in waits that the runs already had (burst_end 24,573 cycles,
reset 22,924, as before).

Survivors that stay
-------------------

Survivor 1. Stage 1 takes ``position = in_first ? 8'd0 : count`` (``rfft_fft_butterfly.sv:33``), and the first
valid sample after a reset always carries ``in_first``: the read-out of DC removal starts with ``read_count``
at 0 and marks that sample (``rfft_dc_remove.sv:254``). The reset value of ``count`` is replaced before it is
used; until then it only moves ``out_exponent`` in cycles without a valid bit, which reach no port.

Survivor 3. The window's output lies between -32760 and 32759, so no complex sample exceeds 32760 x sqrt(2) =
46,330 in magnitude. Butterflies halve, rotations keep the magnitude (twiddles at most 16384 over 2^14), and the
rounding adds a few units, so the rotation at stage 4 never reaches the 17-bit limit of 65,535 and the
saturation branch of ``rfft_fft_rotate_round.sv:61`` is never taken. Over the 64 pool chirps with both tables the
reference model's largest component there is 41,980.

Survivor 19. The delay memory of stage 2 reads one word ahead (``rfft_fft_delay_memory.sv:43``,
``slot_next + 1``) and writes the slot of the previous cycle (line 88). A write in a cycle without a sample lands
on the current slot's word, which the head register already holds and the next sample's write replaces before
any read of that address, and a write during reset lands on a word that the first pass writes before it reads.

Survivor 96. ``DROPPED_TILES`` saturates at 0xFFFF, and the lane has no preset for it. A dropped tile needs a
period to close, which takes a frame through the FFT, so at least 256 cycles each: 65,535 of them take at least
16.8 million cycles, about four minutes at the 73,000 cycles per second of closing-3's mutant runs, against 40
seconds for all the runs together. No shorter route exists at the ports. Forcing a preset from a bench around the lane, as the final
revision's excision counter check does, would reach it, but that bench does not count in the mutant check.

Final lane 12. The mutant inverts the output of the register bit ``held_meta[14]`` (``chan[1]``), which its own
hold path reads as well as ``out_meta``. The stored bit therefore toggles in every cycle after the load, and
``out_meta`` takes it exactly five cycles later (``rfft_excise.sv:132``, ``stage_first[DELAY-2]``), so the two
inversions cancel. A reset between the load and the take clears ``stage_first`` too.

Checks
------

Each change was put by hand into a copy of the RTL outside the repository and the bench's runs were played
through the project's simulation wrapper (``tools/simulate.sh``), as they stand before and after the new cases:

.. list-table::
   :header-rows: 1

   * - Copy
     - Old bench
     - New bench
   * - Unchanged base lane
     - 9 of 9 pass
     - 9 of 9 pass
   * - Survivor 29
     - 9 of 9 pass
     - burst_end fails, 8 pass
   * - Survivor 105
     - 9 of 9 pass
     - reset fails, 8 pass
   * - Survivors 1, 3 (every instance), 19, 96
     - 9 of 9 pass
     - 9 of 9 pass
   * - Unchanged final lane
     - 12 of 12 pass
     - 12 of 12 pass
   * - Final lane, survivor 29's change
     -
     - burst_end fails
   * - Final lane, survivor 105's change
     -
     - reset fails
   * - Final lane 12 (inverted output with its own hold path)
     - 4 of 12 runs tried, pass
     - 12 of 12 pass

``eco/20-bench.patch`` was rebuilt on the new base bench: ``make final-source`` applies it without offset, and
the final bench holds the new cases and the excision cases. ``signoff run signoff/rfft_lane.toml --only
design,bench`` passes (12 of 12 bench items), and so does ``signoff run signoff/rfft_lane_final.toml --only
lock,design,bench`` (15 of 15), as well as ``make check-window-input-selftest check-excise-presets
check-excise-presets-selftest``.

On the synthesized lane netlist (synthesis of the base lane at this commit, kit cell models, two-state random
start in the lane), ``test=reset`` passed from two random starts and ``test=burst_end`` from one, about ten
minutes each.

Not checked: the sign-off's gatesim check (both netlists, three random starts and all ones), which only a whole
sign-off runs; the top's mutant check, which does not run the lane bench. The four equivalent survivors rest on
the reading above and on the runs of the hand-edited copies, not on a proof: the check's own proof did not decide
them. The flush case checks a latency that the interface document does not state.
