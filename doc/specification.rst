Specification
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor. It receives 32 channels
of complex baseband from the front-end interface, removes the mean of every chirp, applies a window, computes a
256-point FFT, keeps range bins 0 to 127 and stores them as tiles of 8 chirps x 128 bins x 4 channels. The
chip's cube DMA reads every finished tile back in Doppler order over the network-on-chip. The design is built in
ASAP7 for a 1.0 GHz core clock at the SS corner (0.63 V, 100 C).

The subsystem is eight identical lanes, each serving four channels, and the top logic. The lane is hardened once
and placed eight times. Ports and registers are specified in the interface document. This document gives the
function of every unit, the arithmetic, the memory organization, the clocks and resets, and the floorplan with
its budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Macros
   * - Lane
     - ``rfft_lane``
     - ``u_lane0`` to ``u_lane7``
     - 24,000
     - 13
   * - Top
     - ``rfft_top``
     -
     - 27,000
     - 8 lanes

The core clock is ``clk`` (1.0 ns) and the AHB-Lite clock ``hclk`` (2.5 ns), asynchronous to ``clk``. The lane has
``clk`` only. The operating modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en``
is 1.

Lane
----

The lane is a pipeline that takes one sample per cycle and runs west to east through five units. No unit can
stall the ingest bus.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
   * - DC removal
     - ``rfft_dc_remove``
     - 2 x ``fakeram7_256x34``
   * - Window
     - ``rfft_window``
     - 1 x ``fakeram7_64x28``
   * - FFT
     - ``rfft_fft``
     - 2 x ``fakeregfile_64x64``
   * - Corner-turn writer
     - ``rfft_ct_writer``
     -
   * - Bank arbitration
     - ``rfft_ct_banks``
     - 8 x ``fakeram_256x128``
   * - DMA reader
     - ``rfft_ct_reader``
     -
   * - Lane registers
     - ``rfft_lane_regs``
     -

Every memory is reached through a wrapper (``rfft_sram_256x34``, ``rfft_sram_64x28``, ``rfft_sram_64x64_1r1w``,
``rfft_sram_256x128``). Clock gates are ``rfft_clock_gate`` and synchronizers ``rfft_sync`` and
``rfft_reset_sync``.

DC removal
~~~~~~~~~~

The unit holds two chirp buffers. It writes chirp k into one while it reads chirp k-1 out of the other. Sample i
of a chirp (0 to 255) is written at address i in 34 bits: bits [15:0] I, bits [31:16] Q, bit 32 the interference
flag (written as zero in the base revision) and bit 33 zero. While the chirp is written
the unit sums I and Q in 24-bit accumulators. When the 256th sample is written the means are

    mean = (sum + 128) >>> 8

where ``>>>`` is an arithmetic shift, which rounds half up. The chirp, its channel, frame count, a flag for
"period bad so far" and the number of periods that ended with no chirp since the previous chirp (16 bits,
saturating) then wait for the read side.

The read side reads a waiting chirp in 256 consecutive cycles and sends

    out = sat16(x - mean)

for I and Q, where ``sat16`` limits to -32768 and 32767. A chirp's read-out starts when the previous read-out
has ended and the chirp is complete. Framing follows the interface document: a chirp cut short by an early
``ing_first`` is never read out.

Flush. The FFT holds the second half of each chirp in its delays until the next frame of 256 samples pushes it
out. When a read-out ends and no further chirp has started to arrive (no sample of a new chirp has been
written), the read side sends one frame of 256 zero samples marked as a flush. A chirp that starts to arrive
during a flush waits in its buffer and is read out after the flush. Because a flush lasts exactly as long as a
chirp at full rate, two buffers are enough for any gap: no chirp is lost. When a read-out ends and a new chirp
has started to arrive but is not complete, no flush is sent and that chirp is read out when it completes.

Window
~~~~~~

The window multiplies I and Q by a 12-bit unsigned coefficient w (value w / 4096):

    out = (x * w + 2048) >>> 12

Sample i uses coefficient ``c[i]`` for i < 128 and ``c[255 - i]`` for i >= 128. The table word j holds
``c[2j]`` in bits [11:0] and ``c[2j+1]`` in bits [23:12], so the stream reads one word every two samples. For
any input, the output lies between -32760 and 32759. A flush frame passes as zeros.

FFT
~~~

The FFT is a 256-point radix-2^k decimation-in-frequency single-delay-feedback (SDF) pipeline of eight stages.
Input is in natural order, output in bit-reversed order: output position p holds bin ``bitrev8(p)``. Stage s (1
to 8) has a feedback delay of D = 2^(8-s) samples. Stage 1's delay of 128 samples is a ``fakeregfile_64x64``
holding two 32-bit samples per word. Stage 2's delay of 64 samples is the other ``fakeregfile_64x64``, one sample
per word. The delays of 32 samples and less are flip-flops.

Each stage advances its delay and its position counter only on a valid sample. The registers outside the
feedback loops run every cycle and carry a valid bit, so the last chirp of a burst leaves the pipeline as soon
as the flush frame has pushed it out of the delays.

Arithmetic. The FFT is defined exactly by the following recipe, which the reference model implements and the
RTL reproduces bit for bit. Let x be the 256 samples of a frame in stream order. Stage s combines, within each
block of 2D positions, position p with position p + D:

    y[p] = rnd2(x[p] + x[p + D])

    y[p + D] = rnd2(x[p] - x[p + D])

where ``rnd2(v) = (v + 1) >>> 1`` for I and Q separately. Every output y[p] of stages 1 to 7 is then rotated by
``W^e``, with W = exp(-2 pi j / 256) and the exponent ``e = e_s(p)`` defined below. Stage 8 has no rotation.

Rotation arithmetic:

.. list-table::
   :header-rows: 1

   * - Exponent
     - Result
   * - 0
     - unchanged
   * - 64
     - ``(re, im) -> (im, -re)``
   * - 128
     - ``(re, im) -> (-re, -im)``
   * - 192
     - ``(re, im) -> (-im, re)``
   * - any other
     - ``re' = (re*C + im*S + 8192) >>> 14``, ``im' = (im*C - re*S + 8192) >>> 14``, saturated to the
       stage width, where ``C = round(2^14 cos(2 pi e / 256))`` and ``S = round(2^14 sin(2 pi e / 256))``,
       rounded half away from zero

Stage widths. Stage 1 takes the 16-bit window output and produces 16-bit I and Q (the halving keeps every sum
and difference within 16 bits, so the 128-sample delay holds 32 bits a sample). Stages 2 to 8 take and produce
17-bit I and Q. The FFT output is stage 8's result saturated to 16 bits. A rotation never raises a magnitude, so
every component stays below sqrt(2) x 32760 = 46,330 and the 17-bit stages never saturate in practice. The
output equals the DFT divided by 256.

Exponents. Write the position p in bits p[7] to p[0]. After stage t, bit p[7-j] for j < t holds bin bit k_j
(stage j+1 decided it), and bits p[i] for i <= 7-t hold the remaining time index bits n_i. The DFT's factor
``W^(n k)`` is the product of the terms ``W^(n_i k_j 2^(i+j))``. Terms with i + j = 7 are the butterflies' own
sign, and terms with i + j > 7 vanish. A term with i + j <= 6 is applied after stage

    t(i, j) = min(K * ceil((j + 1) / K), 7 - i)

where K is the radix exponent. So

    e_t(p) = sum over (i, j) with i + j <= 6 and t(i, j) = t of p[i] * p[7-j] * 2^(i+j), modulo 256.

With K = 1 every term is applied as early as possible (plain radix-2). With K = 4 (radix-2^4) the rotations after
stages 1 and 5 are quarter turns (exponents 0 and 64), those after stages 2 and 6 are multiples of W^32 and those
after stages 3 and 7 multiples of W^16, both built as constant rotations, and only stage 4's, with 90 distinct
exponents, is a general twiddle.

.. list-table::
   :header-rows: 1

   * - ``FFT_MULTIPLIERS``
     - K
     - Decomposition
     - General rotations after stage
   * - 1
     - 4
     - radix-2^4 (16 x 16)
     - 4
   * - 2
     - 3
     - radix-2^3 (8 x 8 x 4)
     - 3, 6
   * - 3
     - 2
     - radix-2^2
     - 2, 4 (stage 6's exponents are multiples of 16 and take a constant rotation)

``FFT_MULTIPLIERS`` is set in the lane package ``rfft_lane_pkg`` and never by an instance override. It changes the
size of the FFT and its rounding points, never its throughput or latency at the ports. A constant rotation may be
built from shifts and adds, but it must give exactly the product above.

Signal-to-quantization-noise ratio. The model compares the FFT against a double-precision FFT of the same window
output, divided by 256, and reports the ratio of signal power to error power over all 256 bins. The figures are
in the section Fixed point.

Corner-turn writer
~~~~~~~~~~~~~~~~~~

The writer keeps the even output positions, which are bins 0 to 127. Output positions 8j to 8j+7 hold bins b,
b+64, b+32 and b+96 at their even positions, with ``b = bitrev5(j)``. The writer packs them into one 128-bit word:
bits [31:0] bin b, [63:32] bin b+32, [95:64] bin b+64 and [127:96] bin b+96, each sample ``{Q, I}``. It writes
one word every eight output samples, 32 words a chirp.

For tile t, channel c, chirp slot n and group b, the word lies at address ``{t, c, b}`` (bit 7 t, bits 6:5 c, bits
4:0 b) of bank ``(n + b) mod 8``. The eight chirps of one bin and channel are in eight different banks at one
address, so one cycle of reads from all eight banks gives a Doppler vector.

The writer discards the output of a flush frame and of every chirp of a dropped period, and applies the tile
ownership rules of the interface document. It never stalls. A chirp that comes after periods with no chirp of
their own opens a new period even where the 8-bit period numbers match, and closes those periods with the open
one: ``DROPPED_TILES`` adds their number, saturating, in the same cycle, so every period is counted however many
pass without a chirp.

Bank arbitration
~~~~~~~~~~~~~~~~

Each cycle, the arbiter grants the banks to the writer (one bank), else to the DMA reader (all eight banks at one
address), else to a debug read (one bank). The grant and the skewed bank select take one cycle and drive the
banks' pins from registers: one shared address and write-data register for all eight banks, since only one
requester has the banks in a cycle, and an enable register at each bank. Every signal that crosses the 134 um
bank row leaves a register and passes at most two gates, so the writer's bank select and the debug bank select
arrive one-hot. The writer writes one bank in one cycle of eight, so the DMA reader waits at most one cycle for
it.

DMA reader
~~~~~~~~~~

A request for tile t, channel c and bin r reads address ``{t, c, b}`` of all eight banks, with ``b = r mod 32``
and ``g = r / 32``. It takes bits ``[32g+31:32g]`` of every bank and rotates the eight samples by b, so that chirp
n's sample is the one from bank ``(n + b) mod 8``. The pipeline is: request register, issue register, grant and skewed
select (the banks' pin registers), macro read, per-bank sample select, rotate, output register. That is six
cycles to the first beat, the limit. The issue register was added to the planned five stages because the
choice of the queue head and its held check could not also drive the 134 um bank row in one cycle (run record
of the first placement). A request is judged held or not when it enters the issue register, in request order. Beats 0 to 3 carry chirps 0 and 1, 2 and 3, 4 and 5, and 6 and
7. A request to a tile that is not held passes through the same pipeline without reading the banks and returns
zero data with the error flag.

The reader holds a request queue of four entries and a response buffer of four vectors, which covers the credit
round trip on both lane ports. It lowers ``dma_req_ready`` when fewer than four entries are free.

Lane registers
~~~~~~~~~~~~~~

``rfft_lane_regs`` decodes the configuration port, holds the status and counters, writes and reads the window
table through the window unit, and runs debug reads through the bank arbiter. ``LANE_VERSION`` is 1 in the base
revision.

The lane performs an access only out of reset: a register is read or written, a window table word written and a
debug word stored only at an edge after a cycle in which the lane is out of reset. The completion of an access
performed is then reported whatever follows: the window unit's completion register and the lane's ``cfg_done``
and ``cfg_rdata`` output registers have no reset, so they pass on a completion that the lane's reset overtakes,
and they are zero from the fourth edge at which the lane samples ``rst_n`` low.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - AHB-Lite slave
     - ``rfft_ahb_slave``
     - ``hclk``
     - Decodes the address, checks size and alignment, and passes each register access to ``clk`` by a
       four-phase request and acknowledge.
   * - Configuration
     - ``rfft_regs``
     - ``clk``
     - Top registers, interrupt status, and the configuration port of each lane.
   * - Chirp sequencer
     - ``rfft_sequencer``
     - ``clk``
     - Counts chirps, frames and completed tiles, collects the lanes' tile and error events.
   * - Ingest distribution
     - ``rfft_ingest``
     - ``clk``
     - Registers each lane's ingest bus at the west edge and carries it to its lane in a fixed number of
       register stages.
   * - Read merge
     - ``rfft_read_merge``
     - ``clk``
     - Keeps a request queue and a tag queue for each lane, forwards requests to the lanes, gathers each
       response's four beats into one word and merges the lanes round-robin onto the NoC stream.

The interrupt lines leave through synchronizers into ``hclk`` and a register at the port.

Resets and the register handshake
---------------------------------

Every flip-flop has a synchronous reset or none, because ASAP7 scan flip-flops have no asynchronous reset.
``rst_n`` passes through ``rfft_reset_sync`` (two stages) into ``clk``, and ``hresetn`` through its own into
``hclk``. A clock gate is enabled while its domain is in reset, so the synchronous resets behind it take
effect.

A register access crosses the clock domains by a four-phase handshake. The fabric side raises a request with
the access held steady. The core side performs the access once, raises an acknowledge and holds the read data
steady. The fabric side completes the AHB transfer and drops the request, and the core side then drops the
acknowledge. Both control signals pass two-stage synchronizers, and the data crosses held steady, qualified by
them.

Each reset is also synchronized into the other domain. The rules are these, and the protocol models (the
document Protocol models) check them:

- The core side answers every request that its synchronizer shows. Out of reset it performs the access and
  answers OKAY. In reset it answers ERROR and does not perform the access. Its acknowledge and answer registers
  and the synchronizers are not cleared by ``rst_n``.
- A lane access that the configuration block has sent when its reset begins is answered by the lane. The lane
  enters reset one edge after the top's registers, and an access that it performed before then reaches the
  configuration block's ``cfg_done`` register at most three edges after the block's reset began; the block
  answers OKAY on it. The block's lane-access state is cleared five edges after its reset began, not at once,
  and an access still waiting then was dropped by the lane and is answered ERROR. The block starts no access
  until ``rst_n`` has been high for five edges, so a new access never meets that clearing.
- Once the fabric side has raised a request, only the core's answer ends it. The fabric's view of the core
  reset turns away only a transfer that has not raised a request yet, with ERROR.
- The core side stays in reset until its synchronized request reads zero, so an abandoned access is never
  performed after a short core reset.
- After its own reset, the fabric side raises no request until its synchronized acknowledge has read zero on
  four consecutive ``hclk`` cycles, so a stale acknowledge never completes a new access.
- The core side performs an access only while its synchronized ``hresetn`` is high.

Ending a waiting access with ERROR on the fabric's view of the core reset alone is not safe: after a
two-cycle ``rst_n`` pulse the core can perform the write just before that view changes, and the write lands
although the access ends with ERROR. The model found this case, and the first rule above replaces that one.

Minimum reset pulse widths are two cycles of the reset's own clock.

At power-up the fabric's request register holds an unknown value until the fabric reset clears it, at the third
rising edge of ``hclk`` at which ``hresetn`` is low (two synchronizer stages and the register). The core side
cannot tell that value from an abandoned access, because it decides whether to hold its reset on the
synchronized request alone. For this reason the interface document (section Resets) requires ``rst_n`` to stay
low at power-up until that edge has passed.

Fixed point
-----------

.. list-table::
   :header-rows: 1

   * - Point
     - Format
     - Rounding
   * - Ingest
     - 16-bit I and Q
     -
   * - Chirp mean
     - 24-bit sum, 16-bit mean
     - half up
   * - DC removal output
     - 16-bit, saturated
     -
   * - Window coefficient
     - 12-bit unsigned, w / 4096
     -
   * - Window output
     - 16-bit
     - half up
   * - Stage 1 output
     - 16-bit, halved
     - half up
   * - Stages 2 to 8
     - 17-bit, halved
     - half up
   * - Rotation coefficients
     - 15-bit signed, 2^14 = 1
     - to nearest
   * - FFT output and tile samples
     - 16-bit, saturated
     -

The model (``python3 model/rfft_model.py``) measures the SQNR of the FFT against a double-precision FFT of the
same window output divided by 256, over all 256 bins of 32 inputs of each kind, with the Hann-like table of the
test vectors:

.. list-table::
   :header-rows: 1

   * - ``FFT_MULTIPLIERS``
     - Full-scale tone
     - -20 dBFS tone
     - Full-scale noise
   * - 1
     - 62.1 dB
     - 42.7 dB
     - 60.0 dB
   * - 2
     - 62.2 dB
     - 42.8 dB
     - 60.1 dB
   * - 3
     - 62.2 dB
     - 42.9 dB
     - 60.1 dB

The halving in every stage sets the noise floor at the output's least significant bit, so the ratio falls one dB
for each dB of input level. The rounding points differ between the values of ``FFT_MULTIPLIERS``, so each value
has its own expected bins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - 30 ps
     - 10 ps
     - PLL at the southwest corner
   * - ``hclk``
     - 2.5 ns (``func``), 10 ns (``shift``)
     - 75 ps
     - 75 ps
     - fabric

The clock enters at the southwest corner. One tree from the pin, built by the tree builder, clocks the top's
registers and the eight lane clock pins at the middle of each lane's south edge, with SLVT buffers from
``BUFx6f`` to ``BUFx24`` and a skew aim of 40 ps. The builder counts each lane pin with the lane's insertion from
its timing view, which is the lane's latest register. The ECO stage then balances the tree on extracted wires
(``flow/rfft_top/clock_balance.tcl``) with delay stages of ``BUFx12f_ASAP7_75t_SL``, about 14 ps each at SS:

* A lane pin more than 12 ps before the latest lane pin gets a stage between the pin and its leaf, for at most
  three rounds.
* A leaf buffer of the top's tree whose registers come more than 10 ps before the lanes' mean register arrival
  (pin arrival plus the lane's own mean from its pin, which the lane's views report), or before the median
  leaf where that is later, gets a stage ahead of it, for at most three rounds.
* Every lane pin gets a stage while the lanes' mean is more than 10 ps ahead of the top's registers' mean.

The stages leave the lane pins up to one stage apart. The last stage ahead of each lane pin that is then more
than 2 ps before the latest pin takes the buffer, ``BUFx4f`` to ``BUFx24`` in LVT or SLVT, that brings its pin
nearest the latest pin while the edge at the pin stays within 25 ps; a slower edge there would put the lane's
registers later from its first cell.

A trunk of repeaters from the pin to the die centre with matched branches to the lane pins was planned first.
It leaves the top's registers in the strips about 1 mm of clock path from the pin, and it took the insertion to
600 ps or beyond. The record of those runs is ``runs/clock_structure.rst``.

Derated at SS, the insertion is at most 600 ps and the skew over all registers of both levels at most 100 ps.
The plan's budgets within that are 360 ps to the lane pins with the pins within 20 ps of each other, 200 ps
from the lane pin with 30 ps of skew, and 15 ps between the registers on the two sides of every lane port.

The lane's clock enters at the middle of its south edge. The tree builder builds the lane's tree from the
pin, with the root buffer ``clk_root``, SLVT buffers from ``BUFx6f`` to ``BUFx16f`` and a skew aim of 30 ps, the
plan's lane skew budget. The builder keeps about 33 ps of its aim back for routing, so with an aim of 20 ps it
bought the tree's own skew with latency, up to 28 ps more at every register (``runs/lane_clock_budgets.rst``).
The clock gates that the RTL places as ``ICGx1_ASAP7_75t_R`` become ``ICGx2_ASAP7_75t_SL`` before the tree is
built; as RVT cells they were the tree's slowest stage, with the lane's latest registers behind them. The memories' clock pins are taken off before the tree and hung three levels above the nearest
register's leaf afterwards, each through a buffer of its own, the bank pairs' in the short rows at the top of
their pin gaps, so that the memories are clocked ahead of the registers around them.

Both lanes' roots are LVT ``BUFx24`` once the tree is built. The final lane's tree is built the same way, and
in its ECO stage, on the extracted wires, its root takes the cell among the SLVT and LVT sizes (or a delay stage
ahead of it) whose larger offset from the base lane's mean arrival and port-register arrival is least, both
counted from the input of the first cell behind the pin at the same point of the two lanes' ECO stages, and
again on the wires routed after that. The LVT roots give the final lane cells on both sides of the base's
arrival: its port registers sit 6 to 8 ps later against its own mean than the base's, and the SLVT sizes alone
moved the arrival in steps of about 4 ps. The final top's frozen balance rests on that match.

The plan's lane skew budget (30 ps) is not met, and its insertion budget (200 ps from the pin) only at the base.
In the flat timing of closing-5 the routed base lane reads 199.1 ps and 49.9 ps derated, the final lane 201.6 ps
and 54.4 ps, and the lane alone the same skew, measured over every pair of its registers (memory clock pins are
not counted) with the shared part's pessimism removed. Of the base lane's worst pair's 49.9 ps, 27.4 ps is
nominal spread and 22.4 ps the derates on the branches that the two registers do not share, since the
builder's tree parts at its root. A designed trunk was tried to lengthen the shared part: a hub at the point with the least longest way to
ten register clusters, a branch buffer at the hub for each cluster, branches matched in length on M5 and M6,
a tap buffer at each cluster, copies of the clock gates under each tap and the builder below gates and taps.
It brought the lane's skew to 42 to 47 ps and its insertion to 225 to 250 ps, and its port pairs from 31 to
21 ps, but the shared part stayed at about 48 ps. The registers lie over an L of 217 by 101 um whose farthest
clusters are about 260 um apart, so every branch is about 140 um long. The router laid the branches at the
layer's own width despite the rule of double width (the rule's spacing held), about 2.8 kOhm and 21 fF, and
the tap buffers saw slews of 90 to 100 ps. About 160 ps of each register's path then lies after the hub, and
the measured derates on it (the late arrival about 9% above the midway one, the early 9% below, since the
derates also widen the slews) put 24 to 29 ps on the worst pair before any nominal spread. The later lane took
the top's tree with it, and in one run the latest register of the top came to 604.8 ps, over the 600 ps limit,
so the builder's tree stays. The runs are recorded in ``runs/lane_clock_structure.rst``.

Floorplan
---------

The lane is a landscape rectangle of 217.08 x 101.52 um. Its macros cover 12,540 um2: eight banks of 16.72 x
84.0 um (11,236 um2), two chirp buffers of 8.93 x 42.0 um (750 um2), two delay memories of 8.36 x 28.0 um (468
um2) and the window table of 14.63 x 6.0 um (88 um2). The banks stand in one row along the north edge, as four
pairs mirrored to face each other across a pin gap, so the row is about 134 um wide plus the gaps. Their pins
are on M4, and they block M1 to M4 only, so bank data runs over them on M5 and M6. The chirp buffers are stacked
against the west edge with their pins facing east, and the delay memories and the window table stand beside
them. DC removal, window and FFT fill the west part, and the writer, arbiter, sample select and reader fill the
band under the banks, so the read mux is central and the read port leaves from the east edge.

Utilization is the standard-cell area of the routed lane (every cell but fill and decap, taps included) over the
core area less the macro footprints. The outline was set at RTL freeze from the routed base lane. A trial outline
of 4,031 sites (217.67 um) read 51.73% routed with 4,933.6 um2 of cells, and 52% of the free area needs 9,487.7
um2, so the frozen outline is 4,020 sites by 376 rows, 217.08 x 101.52 um. Its core area is 22,038.0 um2, of
which the macros take 12,541.9 um2, and the routed base lane reads 52.06% (run lane-final-2). The final
revision's 8% more lane logic brings that to about 56% inside the same outline.

The top has two columns of four lanes, all in orientation R0, with channels of at most 12 um between them. A west
strip holds the ingest registers and the clock entry, an east strip the read merge and the NoC registers, and a
south strip the AHB-Lite slave, configuration and sequencer. Each strip is at least 18 um wide so that its rows
get taps. Each lane stands on a multiple of 0.576 um, the least common multiple of the M2 to M7 track pitches, so
that its pins fall on the top's tracks, and that rounding narrows each channel a little. The die is 510.84 x
461.16 um (235,579 um2): a west strip of 21.888 um, two lanes of 217.08 um with an 11.592 um channel, and an
east strip of 43.2 um across; a south strip of 19.008 um, four lanes of 101.52 um with 11.952 um channels, and
0.216 um to spare up. The east strip is twice the others because the read merge gathers each lane's beats and
merges eight 256-bit words onto the NoC stream there. The east-column lanes take their ingest (37 wires a lane,
148 a channel pair) through the horizontal channels past the west-column lanes, and the west-column read ports
(about 85 wires a lane) go east through the same channels, about 120 wires a channel against about 430 tracks on
M4 and M6 in 12 um.

Power and supply grid
---------------------

Power is counted at SS (0.63 V) on the sign-off workload at 1.0 GHz, and the static drop is read at that
power. The drop is at most 3% of the supply on each rail, 0.5% inside the lane and 2.5% in the top, since the
drops of the two levels add.

Each memory counts at the larger of two figures: the power that its Liberty view gives on the workload, which
the power check always includes, and the requirements' per-macro figure at 1.0 GHz. Where the Liberty power is
the smaller, the lane's power configuration adds the difference (``power.macro_mw``). Adding the requirements'
figure on top of the Liberty power would count each memory twice, once by its model and once by the figure
(81.7 mW of memories in a lane against 51.6 mW), and size the top's grid for that. The memory views are typical
only (0.7 V) and serve every corner. The bank's Liberty power is 2.821 mW of internal and leakage power, which
the data do not change, so the 1.18 mW added keeps every bank at 4.0 mW or more.

.. list-table::
   :header-rows: 1

   * - Memory
     - Use
     - In a lane
     - Requirements
     - Liberty, on the workload
     - Counted
   * - ``fakeram_256x128``
     - bank
     - 8
     - 4.0 mW
     - 2.82 to 2.83 mW
     - 4.0 mW (1.18 mW added)
   * - ``fakeram7_256x34``
     - chirp buffer
     - 2
     - 1.5 mW
     - 2.83 mW
     - 2.83 mW
   * - ``fakeregfile_64x64``
     - delay memory
     - 2
     - 2.0 mW
     - 5.52 mW
     - 5.52 mW
   * - ``fakeram7_64x28``
     - window table
     - 1
     - 0.5 mW
     - 2.84 mW
     - 2.84 mW
   * - all
     -
     - 13
     - 39.5 mW
     - 42.2 mW
     - 51.6 mW

A lane then draws 66.1 mW, 51.6 mW of it in its memories (run lane-power-1), and the top 537.3 mW, of which
the eight lanes take 529.0 mW (run ir-1). That is 0.85 A on each rail, 105 mA of it for each lane.

Lanes route signals and supply on M1 to M6. The top routes signals on M1 to M7, and M8 and M9 carry only its
supply. The lane has rails on M1 and M2, M5 straps at 2.7 um (0.54 um over the narrow memories) and M6 straps
(0.288 um) at 5.4 um, which are its supply pins. The top has the same rails and M5 and M6 straps in its strips and
channels, with none in the vertical channel beside the lanes. Its M7 straps (0.544 um, a VDD and a VSS strap 0.128
um apart) stand at 10.8 um in the strips and at 5.391 um over the lanes, and M8 and M9 carry 2.0 um straps, a VDD
and a VSS strap 1.0 um apart in every 8.0 um. The top is fed from a flip-chip bump array on M9 with each rail's
bumps on a 40 um pitch, VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um. The power configuration
names as its sources the points every 2 um along the M9 straps under each 16 um bump pad.
``checks/bump_sources.py`` writes them from the routed top.

The grid is sized from this current as follows:

- The sign-off analysis draws a lane's current at the centres of its M6 pin shapes, which are the two ends and the
  middle of each M6 strap, 57 points for each rail. The M7 straps over a lane therefore stand on a fortieth of its
  width, so that a strap of each rail lies within 1.4 um of every such point: at most 1.8 ohm of M6, which at an
  even share of a lane's 105 mA (1.8 mA a point) costs 3.3 mV of the 15.75 mV that the top may lose. The outer
  straps keep 0.45 um inside the lane, since nearer its edge they would meet the ends of the strips' M6 straps,
  which pdngen then runs into the lane. The supply takes 20% of the M7 tracks over a lane, and the top's signals
  about 3%.
- M8 and M9 carry only supply. A strap of 2.0 um is the widest that the layer allows, and straps that wide need
  1.0 um between them. A pair in every 8.0 um gives each rail a quarter of the layer, 1.6 ohm a square, and 8.0
  um is a fifth of the bump pitch, so two M9 straps of a rail lie under each of its pads.

With these, the drop reads 0.36% (VDD) and 0.37% (VSS) inside the lane (run lane-ir-1) and 0.98% on both rails
in the top (run ir-1).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
     - Whole
   * - Cells (plan)
     - 24,000
     - 27,000
     - 206,000
   * - Macros
     - 13
     -
     - 104
   * - Utilization
     - 52% base, about 56% final
     -
     -
   * - Static IR drop per rail
     - 0.5%
     - 2.5%
     - 3%
   * - Clock insertion, SS, derated
     - 200 ps from the lane pin
     - 360 ps to the lane pins
     - 600 ps
   * - Clock skew, derated
     - 30 ps
     - 20 ps between lane pins
     - 100 ps
   * - SLVT share of cells
     - at most 25%
     - at most 25%
     - at most 25%

Top port timing. The budgets of the top ports (400 ps at the ingest, 450 ps in and out at the NoC, 1.25 ns at
AHB-Lite and the interrupts) count from the mean clock arrival at the top's registers of that clock, not from the
clock port. The chip balances the front end's and the NoC's registers to the same arrival, as it balances the lanes
to the top. The registers at the ports are therefore clocked close to that mean, within the sign-off bound for port
registers, like the rest of the top's registers, which are balanced to the lanes' register arrival. A NoC register
on an early branch would instead have to meet the outside budget against its own earlier clock and would break the
balance across the read merge.

Lane port timing. Every lane port is a register-to-register path across the lane edge. The lane keeps 350 ps of
each such path and gives the top 650 ps, counted from the registers' clock arrival on both sides. Drivers and
loads at the ports are a ``BUFx4_ASAP7_75t_L`` and 4 fF at lane pins, and the same driver and 10 fF at the die
edge.

Top cell count. The plan first counted 14,000 cells for the top: the synthesized logic and registers alone.
The placed and routed top holds nearly twice that. Placement adds about 6,100 repair buffers, most of them on
the ingest buses and read streams that cross the die through the channels, where a wire of 200 to 450 um
needs buffering for slew and setup. The clock tree adds about 1,100 buffers for 8,000 registers spread over the
strips, and the ECO stage about 150 more to balance the tree on extracted wires (``Clocks``). Hold repair adds
about 3,100 buffers, most of them in the ingest and the read merge, on paths between the top's registers and the
lanes' port registers: the two ends share only the first part of the clock tree, the derates weigh against the
short wire between them, and the lanes' port registers arrive a few ps after the lanes' mean that the top is
balanced to. The plan's figure is now 27,000, within the limit of 28,000. Cells of the top by kind after each
stage of the layout of the closing sign-off run (closing-5, commit b9cbfdc), ``checks/cell_counts.py`` on the
stage netlists; the final revision's ECO adds none:

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesis
     - Placement
     - Clock tree
     - Routing
     - ECO (final)
   * - Registers
     - 7,901
     - 7,901
     - 7,901
     - 7,901
     - 7,901
   * - Clock gates
     - 176
     - 176
     - 176
     - 176
     - 176
   * - Logic
     - 7,765
     - 7,768
     - 7,750
     - 7,750
     - 7,764
   * - Repair buffers
     -
     - 6,068
     - 6,057
     - 6,005
     - 5,928
   * - Hold buffers
     -
     -
     - 1,071
     - 2,699
     - 3,077
   * - Clock buffers
     -
     -
     - 1,136
     - 1,136
     - 1,282
   * - Total
     - 15,842
     - 21,913
     - 24,091
     - 25,667
     - 26,128

By unit in the final layout, with a buffer counted in the unit of the nearest named cell that it drives (or,
failing that, that drives it):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Logic
     - Repair buffers
     - Hold buffers
     - Clock buffers
     - Total
   * - Read merge (``u_read_merge``)
     - 6,294
     - 160
     - 5,091
     - 3,225
     - 1,428
     - 946
     - 17,144
   * - Ingest (``u_ingest``)
     - 595
     -
     - 622
     - 885
     - 811
     - 118
     - 3,031
   * - Registers (``u_regs``)
     - 713
     - 16
     - 865
     - 1,230
     - 316
     - 180
     - 3,320
   * - Sequencer (``u_sequencer``)
     - 191
     -
     - 960
     - 83
     - 48
     - 1
     - 1,283
   * - AHB-Lite slave (``u_ahb``)
     - 92
     -
     - 199
     - 162
     - 417
     - 16
     - 886
   * - Resets and synchronizers
     - 16
     -
     - 12
     - 31
     - 34
     - 10
     - 103
   * - Ports and clock root
     -
     -
     - 15
     - 312
     - 23
     - 11
     - 361

Final revision
--------------

The final revision adds time-domain interference excision to the lane. It changes the lane only: no port, no
top logic and no floorplan item of either level. The interface document gives the registers, the rules seen at
the ports and the outcome wherever two events meet. This section gives the units and the arithmetic behind
them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Change
   * - DC removal
     - ``rfft_dc_remove``
     - Flags each ingested sample and writes the flag in bit 32 of the buffer word. The chirp sum leaves out
       flagged samples.
   * - Excision
     - ``rfft_excise``
     - New, between DC removal and the window. Zeroes flagged samples and their guard neighbours after a
       seven-cycle delay line.
   * - Lane registers
     - ``rfft_lane_regs``
     - Holds ``EXCISE_THRESHOLD``, ``EXCISE_GUARD`` and the four zeroed-sample counters.

Flagging
~~~~~~~~

The compare sits in DC removal's register stage ahead of the chirp buffer write. A sample is flagged when
``|I| > T`` or ``|Q| > T``, with ``|-32768| = 32768`` and T unsigned, and the flag is written in bit 32 of its
buffer word. Bit 33 stays 0. The magnitude is never formed: for negative I, ``|I| > T`` is the same as
``~I >= T``, so the compare takes ``{I[15] ? ~I : I, I[15]} > {T, 0}`` as 17-bit unsigned numbers. T = 0xFFFF,
the reset value, and T = 0x8000 can never flag.

T and the guard length G are taken from the registers at each chirp's first sample and held for the rest of the
chirp, so a whole chirp is flagged and excised with one setting. The unit holds G with the chirp's buffer, in
the chirp's own register while it is written and in the completion register from its last write until its
first read. From the first read on, G and the chirp's channel travel with each sample. A G held only with the
buffer would be overwritten by the first write of chirp k+1 while the last seven samples of chirp k-1 are still
in the delay line.

Mean. The chirp sum adds 0 in place of each flagged sample and is still divided by 256:

    mean = (sum of the unflagged samples + 128) >>> 8

A sum over all samples would leave the interference's share of the mean on every kept sample: 16 samples at
+32767 give an offset of 2048 LSB. This one leaves only the flagged share of the true offset, F/256 of it for F
flagged samples. A division by the number of unflagged samples would remove that share too, but needs a
divider. With no sample flagged the mean is the base's.

Excision
~~~~~~~~

The chirp buffers are read as in the base, in 256 consecutive cycles a chirp, and the mean is subtracted as in
the base. Each sample then passes a seven-stage register delay line, carrying its valid and first marks, its
data, G and channel, while its flag enters a 15-entry flag window. When sample n leaves the last stage, the
window holds the flags of samples n - 7 to n + 7, and n leaves as zero when any of them within n - G to n + G
belongs to the same chirp and is set. The unit counts the position p of the leaving sample within its chirp,
and an entry at distance j counts only when p - j >= 0 on the earlier side and p + j <= 255 on the later side.
Because a chirp's 256 samples arrive in consecutive cycles, the window never takes an entry of a neighbouring
chirp, also with chirps back to back. A flush frame carries no flags.

The masks of G and position for the leaving sample are registered one stage ahead, so the decision is a
15-input AND-OR in front of the window's input register. The added latency is seven cycles for every G, so tile
timing, the end-of-burst flush and the read-out schedule move by a constant. The frame description moves with
the first sample, and the window coefficient follows the delayed sample.

With excision off, the samples entering the window (valid, first, data and frame description, in every cycle)
equal the base's seven cycles later. Nothing else is a delayed copy of the base. The writer's bank cycles move
by seven, so a DMA request can be served a cycle later, and a tile at the overrun margin can be kept where the
base drops it. The final revision's ports are therefore checked against the interface document and the model,
and only the window input against the base.

Counting. Each zeroed sample raises a count pulse with its channel one cycle after it leaves the delay line, and
``rfft_lane_regs`` adds it to ``EXCISE_COUNTk`` of that channel. The counters are 24 bits and saturate at
0xFFFFFF. A write to a counter in the same cycle as its count pulse clears it and then adds the count, so the
counter holds 1.

Clipped burst. Take a chirp whose unflagged samples all have the level d (in I or in Q), with a burst of F
consecutive flagged samples at least G samples from either end. The burst and G samples on each side are zeroed,
so K = 256 - F - 2G samples are kept, each leaving DC removal at ``r = d - mean`` with

    ``mean = ((256 - F) d + 128) >>> 8`` and ``|r| <= |F d| / 256 + 1/2``

The window's coefficients are below 1, and bin 0 of the FFT output is the sum of its input divided by 256 with
less than 4 LSB added by the rounding of the stages (up to 0.5 LSB in each of the eight). So bin 0 in I and in Q
is bounded by

    ``|bin 0| <= K |r| / 256 + 4``

For the case of 16 samples at +32767 with T = 30000, G = 7 and d = 0, the kept samples leave at 0 and bin 0 is
at most 1 LSB. The base's mean rule gives a mean of 2048 for the same chirp and leaves the 226 kept samples at
-2048.

Resets. Every register that the final revision adds has a synchronous reset: T to 0xFFFF, G to 0, the counters
to 0, and the delay line, the flag window and the count pulse to empty. A core reset in mid-chirp therefore
drops the samples in flight with their flags, as the base drops the rest of the stream. Flags left in the chirp
buffers are never read, because a chirp is read only after it has been written whole after the reset.

Size. Synthesis with the same script gives 25,869 cells (7,801 registers) for the final lane against 24,181
(7,312 registers) for the base lane, 1,688 cells or 7% more (``make synth-lane-final`` and ``make
synth-lane``). Of the registers, ``rfft_excise`` holds 344, the settings and counters in
``rfft_lane_regs`` 121, and the additions to DC removal 27. ``LANE_VERSION`` is 2 in the final revision.

Build. The base revision's RTL, bench and scripts stay as frozen. The final revision is a set of patches in
``eco/``, applied in name order by ``make final-source`` to a copy of ``rtl/``, ``tb/``, ``sim/``,
``constraints/`` and ``designs/`` in ``build/final/src``. The copy is redone when the content of any input
changes, and a patch that does not apply exactly stops the build. ``designs/rfft_lane_final.json`` and
``designs/rfft_top_final.json`` name the files of the copy, and ``signoff/rfft_lane_final.toml`` and
``signoff/rfft_top_final.toml`` include the same locked limits as the base configurations.
