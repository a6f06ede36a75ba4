Protocol models
===============

Two Murphi models check the protocols of the block before their RTL: the tile ownership of one lane
(``model/murphi/tile_ownership.m``) and the register handshake between ``hclk`` and ``clk``
(``model/murphi/reg_handshake.m``). ``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16``, runs it under a limit of five minutes and fails on any error. It then runs every variant in
the table of counterexamples, each with a rule of the design removed, and fails unless the variant reports
its counterexample. The verifiers, their logs and the traces are in ``build/model/``. The run is not part of
CI.

Tile ownership
--------------

The tile model is a message model of one lane. The writer sends period start, word and period end to the tile
table, the lane sends one event per period to the sequencer (``seq_tile_done`` or a dropped tile), the
sequencer hands each reported tile to the DMA, the DMA sends requests and the reader answers each with data or
the error flag. Every receiver lists the messages it expects in its current state, and any other message stops
the run with an error. A tile word stands for the chirps of one slot and carries the period that wrote it, so
the checks can see data of two periods in one tile.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``TILES``
     - 2
     - Tiles of the lane.
   * - ``WORDS``
     - 3
     - Words of a tile, each written once a period and read by any request.
   * - ``PERIODS``
     - 8
     - Tile periods of the run, so each tile is used four times.
   * - ``DEPTH``
     - 2
     - Requests in flight between the DMA and the lane, and events in flight to the sequencer.
   * - ``STRAYS``
     - 2
     - Requests to a tile that is not held.
   * - ``FRAMING_ERRORS``
     - 1
     - Periods with a missing chirp.

The DMA may wait any number of steps, reads the words of a tile it was given in any order and any number of
times, and ends with one request marked last. This is the smallest size at which a release races the next
period start of its tile and a request races a release.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A tile given to the DMA is held. At most one tile is filling, and it is the tile of the writer's period.
       A request is served only from a held tile.
   * - Data
     - A tile is reported only when every word carries its own period. Every response to a good request
       carries the period that was reported for its tile.
   * - Order
     - The sequencer receives exactly one event for each period, in period order, for tile ``P mod 2``.
       Responses come back in request order. A tile is reported again only after the DMA released it.
   * - Errors
     - A request to a tile that is not held gets the error flag and changes no tile, also when marked last.
   * - Deadlock
     - No state without a successor is reached (``--deadlock-detection stuck``). The run ends in the drained
       state, in which every period has its event and both tiles are free.

The model leaves out the channels, bins and beats of a request, the bank arbitration and its timing, the
credit flow control, the core reset, debug reads and the interrupt logic. It sends a request to a tile that is
not held only while the request queue is empty, so that the lane judges the request in the state in which it
was sent. Event and period counts are not modelled beyond eight periods.

Register handshake
------------------

The handshake model is a cycle model of both domains. Each step is one ``clk`` edge, one ``hclk`` edge or one
edge of a reset pin, and two or three ``clk`` edges fall between two ``hclk`` edges, which covers 1.0 ns
against 2.5 ns at any phase. Each domain holds its registers, and every crossing is a two-stage synchronizer
whose first stage may take a change one edge late. The synchronizers of ``rst_n`` and ``hresetn`` into their
own and the other domain are modelled the same way. The AHB master starts a transfer at any ``hclk`` edge
while the fabric is out of reset and no transfer is pending.

The fabric moves through four states. It is idle, loads the access register, raises the request and waits for
the acknowledge, and after the completion waits for the acknowledge to fall. The core performs a request that
its synchronized request shows and acknowledges it, and drops the acknowledge when the request reads zero.

.. list-table::
   :header-rows: 1

   * - Rule
     - Constant
   * - The core answers every request it sees. Out of reset it performs the access and answers OKAY. In reset
       it answers ERROR without performing it. The acknowledge and its answer are not cleared by ``rst_n``.
       The fabric ends a raised request only on this answer.
     - ``ERROR_FROM_CORE``
   * - The core stays in reset until its synchronized request reads zero.
     - ``CORE_HOLDS_RESET``
   * - After its own reset the fabric raises no request until its synchronized acknowledge has read zero on
       ``SETTLE`` (4) consecutive ``hclk`` cycles.
     - ``FABRIC_WAITS_ACK_LOW``, ``SETTLE``
   * - The core performs an access only while its synchronized ``hresetn`` is high.
     - ``CORE_WAITS_FABRIC``
   * - A transfer that arrives while the fabric sees the core in reset ends with ERROR before any request.
       The fabric sees the core reset register, which includes the hold.
     - ``FABRIC_SEES_CORE_STATE``

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``ACCESSES``
     - 3
     - AHB transfers of the run.
   * - ``PULSES``
     - 3
     - Reset pulses of the run, each on either pin at any time.
   * - ``CORE_PULSE``, ``FABRIC_PULSE``
     - 2, 2
     - Least number of own clock edges that sample a reset pin low.
   * - ``RATIO_MIN``, ``RATIO_MAX``
     - 2, 3
     - ``clk`` edges between two ``hclk`` edges.
   * - ``WATCHDOG``
     - 14
     - ``hclk`` cycles within which a transfer must end once the resets have stopped.

Every access carries an identity that the model follows through the access register, the core and the
acknowledge. The checks are these:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - At most once
     - No access is performed twice, also when it was abandoned by ``hresetn``.
   * - No stale acknowledge
     - An OKAY or ERROR ends the access that the acknowledge answers, and an OKAY access was performed
       exactly once.
   * - ERROR has no effect
     - An access that ended with ERROR is never performed after a core reset, and its value is never in the
       register while the core is out of reset with no reset on its way.
   * - Steady access register
     - The core never samples the access register while the fabric loads it.
   * - No deadlock
     - Once the reset pins stay high, every pending transfer ends with OKAY or ERROR within ``WATCHDOG``
       cycles.

The model leaves out the address decode, the lane configuration port and its wait, read data other than the
answer, the size and alignment checks, and the two-cycle ERROR response of AHB. It carries the answer with the
acknowledge through its synchronizer, which the design matches by holding the answer steady while the
acknowledge is high. It does not model a reset pulse shorter than two edges of its own clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - ``tile_ownership``
     - No error
     - 3,938,169
     - 11,953,482
     - 14 s
   * - ``reg_handshake``
     - No error
     - 4,322,466
     - 11,746,940
     - 16 s

The runs used four threads. A tile model with three requests in flight explores 60,862,692 states in 256 s,
too close to the limit of five minutes, so the model keeps two. The handshake model also passes with the
fabric seeing ``rst_n`` instead of the core reset register, with one-edge ``rst_n`` pulses, with two to six
``clk`` edges per ``hclk`` cycle, and, with a longer watchdog, with one to three. It passes without
``CORE_HOLDS_RESET`` and without ``CORE_WAITS_FABRIC``, so once the core answers ERROR itself these two rules
are margin, not correctness. ``SETTLE`` must be at least 2 at two to three ``clk`` edges per ``hclk`` cycle
and at least 4 at one to three.

Decisions
---------

The models fix these rules, which the specification must state:

#. The reader checks that a tile is held, reads the banks and applies the release of a request marked last in
   request order, so a request queued behind the last one for its tile gets the error flag.
#. A request is judged when it is granted. A request sent before its tile was reported and granted after the
   report is served as good, so the DMA must request only tiles that it was told about.
#. The drop of a period is decided once, at its first chirp. A release during a dropped period does not resume
   it, and the tile stays with the DMA until its last request.
#. A period that is dropped or has a framing error ends with exactly one dropped-tile count, however many
   errors it had, and frees a filling tile at its close. Every period ends in one event, so the sequencer's
   tile count stays tied to the period count.
#. The lane's events reach the sequencer in period order, at most two in flight.
#. Once a raised request exists, only the core's answer ends it. The core acknowledges a request that it sees
   in reset with an error answer, and its acknowledge and answer registers follow the request, not
   ``rst_n``. The fabric's view of the core reset only ends transfers whose request has not been raised.
#. After its own reset the fabric waits for four consecutive ``hclk`` cycles of a zero synchronized
   acknowledge. One cycle, the literal reading of the plan, fails with two-cycle ``hresetn`` pulses.
#. The request and acknowledge synchronizers and the access register have no reset. The access register
   changes only when the fabric loads a new access.
#. An access abandoned by ``hresetn`` may be performed once after the fabric reset, and its acknowledge never
   completes another access.
#. An access that the core performed before its reset began ends with OKAY, and the reset clears its effect.
   An access that the core had not performed ends with ERROR.
#. The rules hold for two or three ``clk`` edges per ``hclk`` cycle, the clocks of the design, and with
   ``SETTLE`` at 4 for one to three.

Counterexamples and bench scenarios
-----------------------------------

Each variant removes one rule, or two that act together. The traces are the shortest that the verifier finds
and are kept in ``build/model/NAME.log``. The simulator's synchronizers never take a change late, so the bench
sweeps the edge of the reset pin and the phase of ``hclk`` against ``clk`` in 100 ps steps instead.

.. list-table::
   :header-rows: 1

   * - Variant
     - Removed
     - Error found
     - Steps
   * - ``tile_ownership_single_chirp_drop``
     - ``DROP_WHOLE_PERIOD``
     - tile reported with a word from another period
     - 18
   * - ``tile_ownership_no_held_check``
     - ``CHECK_HELD``
     - tile served while not held
     - 1
   * - ``tile_ownership_framing_reported``
     - ``FRAMING_DROPS``
     - tile reported with a word from another period
     - 5
   * - ``reg_handshake_no_ack_wait``
     - ``FABRIC_WAITS_ACK_LOW``
     - access completed on a stale acknowledge
     - 24
   * - ``reg_handshake_single_settle``
     - ``SETTLE`` set to 1
     - access completed on a stale acknowledge
     - 24
   * - ``reg_handshake_no_core_hold``
     - ``ERROR_FROM_CORE``, ``CORE_HOLDS_RESET``
     - ERROR access has no lasting effect
     - 14
   * - ``reg_handshake_fabric_error``
     - ``ERROR_FROM_CORE``
     - ERROR access has no lasting effect
     - 14

Overrun with a late release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Periods 0 and 1 fill tiles 0 and 1, and both are reported. Period 2 starts while tile 0 is held, and
its first two words are dropped. The DMA then reads tile 0 with its last request, and the writer writes the
third word of period 2 into it. At the close tile 0 is reported with two words of period 0 and one of
period 2.

Bench. Run one lane at full rate for five periods. Hold back the request marked last for tile 0 until period 2
has received at least one chirp, then send it. Expected: period 2 raises no ``seq_tile_done`` and counts one
in ``DROPPED_TILES`` with ``ERROR_STATUS.DROPPED`` set, period 3 fills tile 1 once it is released, and every
vector of period 4 read from tile 0 matches the model with no sample of period 0 or 2.

Request to a tile that is not held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Before any tile is reported, a request to tile 0 is served with data.

Bench. Send requests marked last to both tiles before the first report, to tile 0 while it fills, and again to
a tile after its last request was served. Expected: each response has the error flag and zero data, each
counts in ``DMA_ERRORS``, the tile states do not change, and the filling tile is reported whole at the close
of its period.

Framing error in a period
~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Period 0 misses one word, and tile 0 is reported with that word unwritten.

Bench. Cut one chirp of period 1 short with an early ``ing_first``. Expected: period 1 raises no
``seq_tile_done``, ``FRAMING_ERRORS`` and ``DROPPED_TILES`` count one each, tile 1 is free at the close, and
period 3 fills and reports it normally.

Stale acknowledge after hresetn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. ``hresetn`` falls just before the address phase of write A0, and the fabric's reset synchronizer takes
it one edge late. The fabric loads A0 and raises the request in the edge at which its reset arrives, and drops
it one ``hclk`` cycle later. The core takes the short request and performs A0 after the fabric reset has
already ended. The fabric reads the acknowledge low (without the wait, or after one cycle of it), starts A1,
and the late acknowledge of A0 completes A1 with OKAY. A1 was never performed.

Bench. Write A0 to a core register and pull ``hresetn`` low for two ``hclk`` cycles, its falling edge swept
over the three cycles from the address phase of A0 to the rise of the request. Issue A1, a write of another
value to a second register, in the first ``hclk`` cycle after ``hresetn`` rises, and sweep the phase of
``hclk`` against ``clk`` over one ``clk`` cycle. Read both registers afterwards. Expected: A1 ends with OKAY
and its register holds A1's value, A0's register holds either its old value or A0's value, and
``ahb_hreadyout`` stays low on A1 until the abandoned access has finished.

ERROR write lands after a short rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. ``rst_n`` is low for two ``clk`` cycles just before the address phase of write A0. The core is in
reset for two cycles and out of it before the request arrives, so the hold does not apply. The fabric's view
of the core reset lags by two ``hclk`` cycles, so it raises the request and then sees the core in reset. The
core performs A0, and the fabric ends A0 with ERROR. The write stays in the register. The trace is the same
with and without ``CORE_HOLDS_RESET``, which is why the core must give the error answer itself.

Bench. Pull ``rst_n`` low for two ``clk`` cycles and start write A0 to a core register 0 to 3 ``hclk``
cycles after its falling edge, swept in 100 ps steps. Repeat with the pulse while A0 waits for the
acknowledge. Read the register after both resets. Expected: an A0 that ended with ERROR leaves the register at
its reset value, and an A0 that ended with OKAY leaves A0's value.
