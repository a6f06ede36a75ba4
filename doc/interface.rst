Interface
=========

Kolguyev-RFFT is seen from outside through four groups of ports: eight ingest buses on the west edge, the
network-on-chip request and response streams on the east edge, the AHB-Lite register port and two interrupts on
the south edge, and the scan ports. Inside, each of the eight lanes has the same ports, which the top drives. This
document states what is seen at these ports and in the registers, fully enough to verify the design from it. The
arithmetic of the data path is in the specification.

All ports of the core side are sampled and driven on the rising edge of ``clk``. The AHB-Lite port and the
interrupts are on ``hclk``. Bus and field widths are in bits. A sample is 32 bits, ``{Q[15:0], I[15:0]}``, two's
complement, with I in the low half.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Synchronized inside.
   * - ``ing_valid[k]``
     - in
     - 8
     - clk
     - Lane k ingest sample valid.
   * - ``ing_data[32k+31:32k]``
     - in
     - 256
     - clk
     - Lane k sample ``{Q, I}``.
   * - ``ing_first[k]``
     - in
     - 8
     - clk
     - Marks sample 0 of a chirp. Only read with ``ing_valid[k]``.
   * - ``ing_chan[2k+1:2k]``
     - in
     - 16
     - clk
     - Channel (0 to 3) of the chirp. Read with ``ing_first[k]``.
   * - ``ing_frame_end[k]``
     - in
     - 8
     - clk
     - Marks the last sample of a frame. Only read with ``ing_valid[k]``.
   * - ``noc_req_valid``
     - in
     - 1
     - clk
     - Doppler-vector request valid.
   * - ``noc_req_ready``
     - out
     - 1
     - clk
     - Request accepted when high with ``noc_req_valid``.
   * - ``noc_req_lane``
     - in
     - 3
     - clk
     - Lane addressed.
   * - ``noc_req_tile``
     - in
     - 1
     - clk
     - Tile (0 or 1).
   * - ``noc_req_chan``
     - in
     - 2
     - clk
     - Channel.
   * - ``noc_req_bin``
     - in
     - 7
     - clk
     - Range bin, 0 to 127.
   * - ``noc_req_last``
     - in
     - 1
     - clk
     - Last request for this tile of this lane. Releases the tile once served.
   * - ``noc_req_tag``
     - in
     - 8
     - clk
     - Returned with the response.
   * - ``noc_rsp_valid``
     - out
     - 1
     - clk
     - Response word valid.
   * - ``noc_rsp_ready``
     - in
     - 1
     - clk
     - Response taken when high with ``noc_rsp_valid``.
   * - ``noc_rsp_data``
     - out
     - 256
     - clk
     - Doppler vector. Chirp n occupies bits ``[32n+31:32n]``.
   * - ``noc_rsp_lane``
     - out
     - 3
     - clk
     - Lane of the request.
   * - ``noc_rsp_tag``
     - out
     - 8
     - clk
     - Tag of the request.
   * - ``noc_rsp_error``
     - out
     - 1
     - clk
     - The tile was not held. Data is zero.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low. Synchronized inside.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST, HPROT, HWDATA, HREADY).
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs.
   * - ``irq_tile``
     - out
     - 1
     - hclk
     - Level interrupt: ``IRQ_STATUS.TILE & IRQ_ENABLE.TILE``.
   * - ``irq_error``
     - out
     - 1
     - hclk
     - Level interrupt: ``IRQ_STATUS.ERROR & IRQ_ENABLE.ERROR``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[34:0]``
     - in
     - 35
     -
     - Scan chain inputs.
   * - ``scan_out[34:0]``
     - out
     - 35
     -
     - Scan chain outputs.

Scan chains 4k to 4k+3 run through lane k. Chains 32 and 33 are the top's ``clk`` registers and chain 34 the
top's ``hclk`` registers. No chain mixes clocks. In the RTL the scan inputs are unconnected and the outputs of the
top's own chains are zero; chains are stitched after placement.

Lane ports
----------

Every lane port is driven by a register and received into a register on both sides of the lane edge, except the
scan ports. The lane has no clock-domain crossing, and its ``rst_n`` is already synchronous to ``clk``: the lane is
in reset in every cycle in which it samples ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset, active low.
   * - ``ing_valid``, ``ing_data[31:0]``, ``ing_first``, ``ing_chan[1:0]``, ``ing_frame_end``
     - in
     -
     - Ingest, as at the top.
   * - ``dma_req_valid``
     - in
     - 1
     - A request is transferred in every cycle in which it is high.
   * - ``dma_req_ready``
     - out
     - 1
     - Credit. The top sends a request only while the value it registered in the previous cycle is high.
   * - ``dma_req_tile``, ``dma_req_chan[1:0]``, ``dma_req_bin[6:0]``, ``dma_req_last``
     - in
     -
     - Request fields, as at the top.
   * - ``dma_rsp_valid``
     - out
     - 1
     - A response beat is transferred in every cycle in which it is high.
   * - ``dma_rsp_ready``
     - in
     - 1
     - Credit. The lane sends a beat only while the value it registered in the previous cycle is high.
   * - ``dma_rsp_data[63:0]``
     - out
     - 64
     - Beat b (0 to 3) of a Doppler vector holds chirps 2b and 2b+1: ``{sample[2b+1], sample[2b]}``.
   * - ``dma_rsp_last``
     - out
     - 1
     - Marks beat 3.
   * - ``dma_rsp_error``
     - out
     - 1
     - Same value on all four beats of a response to a tile that was not held. Data is zero.
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse that starts a register access.
   * - ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - Access fields, read with ``cfg_valid``. ``cfg_addr`` is a word address.
   * - ``cfg_done``
     - out
     - 1
     - One-cycle pulse when the access has completed.
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - Read data, valid with ``cfg_done``. Zero after a write.
   * - ``seq_tile_done``
     - out
     - 1
     - One-cycle pulse when a tile becomes held.
   * - ``seq_error``
     - out
     - 1
     - One-cycle pulse for each new error event (any bit of ``ERROR_STATUS`` being set again).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - Scan. ``scan_out`` is zero in the RTL.

An access completes only while the lane is out of reset, and its ``cfg_done`` leaves the lane even when the lane's
reset begins after it completed; ``cfg_done`` and ``cfg_rdata`` are zero from the fourth edge at which the lane
samples ``rst_n`` low.
The top starts a new configuration access only after the previous one has returned ``cfg_done``. On the request
and response ports the receiver keeps room for every transfer sent during the credit round trip: once the sender
sees the credit low in its register, at most three more transfers arrive after the receiver lowered it. The
credits are a flow-control detail of the lane edge. The NoC ports at the top are plain valid/ready handshakes.

Ingest
------

A chirp is 256 samples of one channel, the first marked by ``ing_first``. Samples may come in consecutive cycles
or with gaps of any length, inside a chirp and between chirps. A frame is four chirps, one of each channel, in any
order, and its last sample carries ``ing_frame_end``. A tile period is eight frames: the frame count since reset,
divided by eight, is the period, and its remainder is the chirp slot n (0 to 7) of every chirp of that frame. A
chirp belongs to the frame that is open when its last sample is ingested, which gives its slot and period. The
period's parity is the tile that its chirps are written to. There is no ready signal: the lane takes one sample
in every cycle.

The following are framing errors. Each sets ``ERROR_STATUS.FRAMING`` in the lane, counts in ``FRAMING_ERRORS``,
and marks the current tile period bad.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ing_first`` before the open chirp has 256 samples
     - The partial chirp is discarded. The new chirp starts.
   * - A sample with no chirp open (after 256 samples and before the next ``ing_first``)
     - The sample is discarded.
   * - A chirp whose channel was already received in this frame
     - The chirp is still processed.
   * - ``ing_frame_end`` on a sample that is not the 256th of a chirp
     - The frame still ends.
   * - ``ing_frame_end`` when the frame has not received all four channels
     - The frame still ends.

``ing_frame_end`` always advances the frame count, so every lane stays in step with the front-end interface.
The periods count from the end of the core reset, never from the front end's own chirp numbering. After a reset
that ends in mid-frame, the first ``ing_frame_end`` closes a partial frame, so the first period lacks chirps and is
dropped, and each later period holds eight whole frames of all four channels. A lane that loses a chirp to a
framing error marks only that period bad and keeps counting the same frame ends as the other lanes, so its next
period holds the same frames as theirs. A system that needs tile periods aligned to its own chirp sequences (64
chirps, say) releases the core reset between two sequences, and ``FRAME_COUNT`` gives the frame count at any time.
Each offending ingest sample counts once, whichever of the cases it meets, so a frame end that is both early and
short of a channel counts once. A channel counts as received when its chirp completes, in the frame open at that
moment, so a chirp that an early frame end leaves running completes in the next frame and can count there again as
a repeated channel. An error marks the period of the chirp or frame it concerns: a partial chirp marks the period
in which it started, a stray sample the period of the frame count at that sample. A bad period's tile is never
reported and is counted as dropped when the period closes.

Tile ownership and the DMA
--------------------------

Each lane has two tiles, each in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - The writer may fill it.
   * - filling
     - The writer is writing the current period into it.
   * - held
     - Complete and reported. Only DMA requests read it.

At reset both tiles are free. When the writer receives the first chirp of period P it takes tile P mod 2. If that
tile is free it becomes filling. If it is held, period P is dropped: no chirp of P is written, and ``ERROR_STATUS``
bit DROPPED is set and ``DROPPED_TILES`` counts one when the period closes. A period closes when the writer has
written the last word of its slot-7 chirp that carries ``ing_frame_end``, or when the first chirp of a later period
arrives at the writer, whichever is first. At close a filling tile becomes held and ``seq_tile_done`` pulses, if
the period closed on its slot-7 chirp carrying ``ing_frame_end`` and received all 32 chirps (eight frames of four
channels) without a framing error. A period closed by a later period's chirp is always dropped, because a framing
error on a stray sample may have ended it. Otherwise it becomes
free again and is counted as dropped. A dropped period never raises ``seq_tile_done``. Periods that no chirp
reaches at the writer close with the first chirp of a later period, each counted as dropped.

A DMA request names a tile, channel and bin, and reads the Doppler vector of that bin: eight samples, chirp n in
bits ``[32n+31:32n]``. A request to a held tile returns the vector. A request to a tile that is not held returns
``noc_rsp_error`` (``dma_rsp_error``) with zero data, sets ``ERROR_STATUS.DMA`` and counts in ``DMA_ERRORS``, and
changes no state, even when marked last. A served request marked last makes the tile free after its data has
been read. Requests may come in any order and may read a vector more than once before the last one.

Responses leave a lane in request order. A request's first beat leaves the lane at most six cycles after the
request reaches the lane's request register, when no writer or debug access takes the banks and the top's
response credit is high. The four beats follow in consecutive cycles while the credit stays high.

Network-on-chip ports
---------------------

``noc_req_valid`` and ``noc_req_ready`` form a valid/ready handshake: a request transfers in a cycle in which both
are high. The requester raises ``noc_req_valid`` without waiting for ``noc_req_ready``, and holds the request and
its fields steady until it transfers. Each lane has a queue of four
requests in the read merge, which frees an entry when it forwards the request to its lane. The number of requests
that one lane takes while ``noc_rsp_ready`` is low is free, and at least four. ``noc_req_ready`` is
a register, so its value in a cycle follows from the cycle before:

.. list-table::
   :header-rows: 1

   * - Previous cycle
     - ``noc_req_ready`` is high when
   * - Request waited (``noc_req_valid`` high, ``noc_req_ready`` low)
     - the waiting request's lane has room in its queue
   * - Request transferred, or ``noc_req_valid`` low
     - every lane has room in its queue
   * - Core in reset, or entering reset
     - never: it falls at the second rising edge of ``clk`` after the first one that samples ``rst_n`` low

While a lane's queue is full, a request to another lane therefore waits one cycle, and a request to the full
lane waits until the lane forwards one (the read merge forwards to a lane in groups of up to four, each once the
lane's own queue has emptied; while ``noc_rsp_ready`` is low a lane answers up to four requests into its response
buffer, and its queue empties only after those vectors have left, so with ``noc_rsp_ready`` high a request to the
full lane waits up to 21 cycles, or up to 15 once ``noc_rsp_ready`` has been high for ten cycles, and one cycle
more for each word of another lane that leaves meanwhile).

Each response is one word: the Doppler vector, the lane and tag of its request, and the error flag. Responses of
one lane leave in the order of its requests. The order between lanes is free. The read merge takes complete words
from the lanes round-robin into a two-word output buffer, so the words already in that buffer leave before the
lanes that became ready after them. ``noc_rsp_valid`` and ``noc_rsp_ready`` form a valid/ready handshake, and
the word is held steady until it transfers. ``noc_rsp_ready`` may stay low for any time without loss.

Request order that sustains full rate. One lane returns at most one vector every four cycles, and one lane's tile
holds 512 vectors, so draining one lane's tile takes at least 2,048 cycles against a tile period of 8,192 cycles
at full ingest rate, and the eight lanes together need 0.5 vectors a cycle. The DMA must send at most four
requests in a row to one lane and at most four of any twelve consecutive requests to one lane, so that at least
three lanes are busy, and must release each lane's tile (the request marked last) before that lane's next period
starts. Without the limit of four in twelve, an order such as two requests to one lane and one to each of two
others keeps two lanes busy at most half the time and falls to 0.5 vectors a cycle, with no margin. The worst order that these rules allow is: three lanes at a time, four
requests to each in turn, and the release as the last request of each lane's tile. With that order and ``noc_rsp_ready`` always high, every tile
is drained and released within one tile period, and no chirp is dropped.

Register map
------------

The AHB-Lite port is a slave of 64 KiB. Byte addresses below 0x1000 are the top's registers. Addresses
``0x8000 + 0x1000 k`` to ``0x8FFF + 0x1000 k`` are the register window of lane k, where ``haddr[11:2]`` is
``cfg_addr``. Other addresses return ERROR. Only 32-bit aligned accesses (``hsize`` = 2) are supported; any
other size or an unaligned address returns ERROR and has no effect. ``hprot`` and ``hburst`` are not used; a burst
is served as single transfers. Every access to a register takes wait states while it crosses to ``clk`` and back
(about 8 ``hclk`` cycles). IDLE and BUSY transfers get a zero-wait OKAY.

Reads of an unused address inside a mapped range return zero and writes there are ignored, with OKAY. Fields
marked RW1C clear the bits written as 1. Bits outside the listed fields read as zero, and writes to them are
ignored.

Top registers (byte offset):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52464654
     - ASCII "RFFT".
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - 32-bit register with no function.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] TILE: a tile completed in all lanes. [1] ERROR: a lane raised an error.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] TILE, [1] ERROR.
   * - 0x010
     - ``TILE_COUNT``
     - RO
     - 0
     - Tiles completed in all eight lanes. [31:0], wrapping to zero.
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames seen on lane 0's ingest (``ing_valid[0] & ing_frame_end[0]``). [31:0], wrapping to zero.
   * - 0x018
     - ``CHIRP_COUNT``
     - RO
     - 0
     - Chirps started on lane 0's ingest (``ing_valid[0] & ing_first[0]``). [31:0], wrapping to zero.
   * - 0x01C
     - ``ERROR_LANES``
     - RW1C
     - 0
     - [7:0] lane k has raised ``seq_error``.

The sequencer keeps a count of reports for each lane. When every lane has at least one, it takes one from each,
adds one to ``TILE_COUNT`` and sets ``IRQ_STATUS.TILE``. Each ``seq_error`` pulse sets ``ERROR_LANES[k]`` and
``IRQ_STATUS.ERROR``. A write that clears a status bit in the same cycle as a new event leaves the bit set.

Lane registers (``cfg_addr``, word address):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_VERSION``
     - RO
     - 1
     - 1 in the base revision.
   * - 0x001
     - ``LANE_STATUS``
     - RO
     - 0
     - [0] tile 0 held. [1] tile 1 held. [2] tile 0 filling. [3] tile 1 filling. [4] the period open at the writer is dropped (0 while no period is open).
       [31:16] frame count, low 16 bits.
   * - 0x002
     - ``ERROR_STATUS``
     - RW1C
     - 0
     - [0] FRAMING. [1] DROPPED. [2] DMA.
   * - 0x003
     - ``DROPPED_TILES``
     - RO
     - 0
     - [15:0] periods dropped, saturating.
   * - 0x004
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - [15:0] framing errors, saturating.
   * - 0x005
     - ``DMA_ERRORS``
     - RO
     - 0
     - [15:0] requests to a tile that was not held, saturating.
   * - 0x008
     - ``DEBUG_ADDR``
     - RW
     - 0
     - [10:8] bank, [7:0] word address. A write starts a read of that bank word, and its ``cfg_done`` comes when
       the word is in ``DEBUG_DATA``.
   * - 0x00C to 0x00F
     - ``DEBUG_DATA0`` to ``DEBUG_DATA3``
     - RO
     - 0
     - Bits [31:0], [63:32], [95:64] and [127:96] of the last word read.
   * - 0x010
     - ``EXCISE_THRESHOLD``
     - reserved
     - 0
     - Reads zero in the base revision. Writes are ignored.
   * - 0x011
     - ``EXCISE_GUARD``
     - reserved
     - 0
     - Reads zero in the base revision. Writes are ignored.
   * - 0x014 to 0x017
     - ``EXCISE_COUNT0`` to ``EXCISE_COUNT3``
     - reserved
     - 0
     - Read zero in the base revision.
   * - 0x100 to 0x13F
     - ``WINDOW[j]``
     - RW
     - none
     - [11:0] coefficient 2j, [23:12] coefficient 2j+1. Bits [31:24] read as zero.

The window table is a memory and reset does not change it. Software writes all 64 words before the first chirp.
Coefficient i (0 to 127) applies to samples i and 255 - i of every chirp. A write to the table takes effect from
the next chirp that starts its read-out after ``cfg_done``. A chirp being read out while the table is written uses
old and new coefficients, word by word.

Resources shared inside a lane
------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requesters
     - Outcome
   * - Corner-turn banks
     - Writer, DMA reader, debug read
     - The writer always wins and is never delayed. The DMA reader, which needs all eight banks in one cycle,
       waits while the writer uses any bank. A debug read waits for a cycle in which neither uses the banks, and
       returns the word as written before that cycle.
   * - Window table
     - Stream read, configuration access
     - The stream reads one word every two samples. A configuration access uses a cycle in which the stream
       does not read, and never stalls the stream. A flush frame reads no coefficient, so an access during it
       waits no more than with the stream idle.
   * - ``ERROR_STATUS`` and counters
     - Events, RW1C write
     - An event in the same cycle as a clear leaves the bit set.

Resets
------

``rst_n`` alone resets every register of the core domain: all lanes, the ingest registers, the read merge and its
queues, the sequencer and the top's core registers. It does not reset the AHB-Lite slave, and it does not clear the
window table or the corner-turn banks. Requests queued and responses in flight are discarded. The core logic leaves
reset at the seventh rising edge of ``clk`` at which ``rst_n`` is high, or later while an access from the fabric is
still requested. ``noc_req_ready`` rises in the first cycle in which the core is out of reset; ingest samples are
read from that cycle on. ``noc_req_ready`` is first sampled high at the eighth rising edge of ``clk`` at which
``rst_n`` is high (later while the hold applies), and ingest sampled at that edge is the first that is read. A DMA
request to a tile after a core reset returns an error response, because both tiles are free.

An AHB access to a core register while the core is in reset ends with a two-cycle ERROR response and has no effect.
The AHB-Lite slave sees the core leave reset through a two-stage synchronizer, so an access whose address phase
comes within three ``hclk`` cycles after ``noc_req_ready`` rises may also end with ERROR, with no effect. An access
that was waiting for the core when ``rst_n`` fell ends with ERROR and no effect if the core had not performed it,
and with OKAY if the core performed it before its reset began (the reset then clears the register). An access ends
with ERROR exactly when it has no effect.

``hresetn`` alone resets the AHB-Lite slave, the fabric side of the handshake and the interrupt outputs. It does
not change any core register. An access in flight when ``hresetn`` falls is abandoned: a write may or may not
have reached its register, and it is never performed twice. After ``hresetn`` rises, the slave holds
``ahb_hreadyout`` low on the first access until the core side has finished any abandoned access; the access
then completes normally.

From the edge at which ``noc_req_ready`` falls until the core leaves reset, the system takes no transfer on the NoC
ports, and ``noc_rsp_valid`` falls at that edge too. A request that transfers before that edge is discarded with
the queues. The core's registers have synchronous resets only, so at power-up they hold no defined value until the
reset reaches them, and ``noc_rsp_valid`` may be high in the first cycles; in mid-traffic a response still offered
is discarded with the rest. In the same way ``irq_tile`` and ``irq_error`` have no defined level while ``hresetn``
is low at power-up.

The minimum pulse width of each reset is two cycles of its own clock. Both resets may be asserted at any time
without regard to the other clock.

At power-up both resets must be low from the time the clocks start, and ``rst_n`` must stay low until ``hresetn``
has been low at three rising edges of ``hclk``. The fabric side has then cleared its request to the core before
the core side first samples it, so the core never leaves reset on the power-up value of that register and never
performs an access that the fabric did not make. The resets may rise in either order after that. A power-on reset
that drives both pins and lasts at least three ``hclk`` cycles meets the rule.

Final revision
--------------

The final revision adds interference excision to the lane. A sample whose I or Q exceeds a threshold in
magnitude is flagged as it is ingested, and the flagged sample and its neighbours in the same chirp are zeroed
before the window. The ports, the top's registers and every register of the base keep their addresses and
function. The excision registers take the lane's reserved addresses, and ``LANE_VERSION`` reads 2.

Lane registers added or changed (``cfg_addr``, word address):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_VERSION``
     - RO
     - 2
     - 2 in the final revision.
   * - 0x010
     - ``EXCISE_THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] threshold T, unsigned. Bits [31:16] read as zero.
   * - 0x011
     - ``EXCISE_GUARD``
     - RW
     - 0
     - [2:0] guard length G, 0 to 7. Bits [31:3] read as zero.
   * - 0x014 to 0x017
     - ``EXCISE_COUNT0`` to ``EXCISE_COUNT3``
     - RO, write clears
     - 0
     - [23:0] samples zeroed in chirps of channel 0 to 3, saturating at 0xFFFFFF. A write of any value clears
       the addressed counter. Bits [31:24] read as zero.

The other unused addresses below 0x100 stay unused, as in the base.

Excision
~~~~~~~~

A sample is flagged when ``|I| > T`` or ``|Q| > T``, where ``|-32768|`` is 32768. Sample n of a chirp enters
the window as zero in I and Q when any sample of the same chirp from n - G to n + G is flagged. Samples of
another chirp never count, also when the chirps follow back to back, and a flush frame is never flagged. Every
chirp is flagged and excised with the T and G that the registers hold when its first sample is ingested.

.. list-table::
   :header-rows: 1

   * - T
     - Samples flagged
   * - 0xFFFF (reset) and 0x8000
     - None. Excision is off.
   * - 0x7FFF
     - Those with I or Q at -32768.
   * - 0
     - Every sample with a non-zero I or Q.

The chirp mean leaves out the flagged samples, which add 0 to the sum, and is still divided by 256:
``mean = (sum of the unflagged samples + 128) >>> 8``. With no sample flagged it is the base's mean. The
zeroed neighbours of a flagged sample count in the mean as usual.

Excision adds a constant seven cycles between DC removal and the window, whatever G is. With excision off the
samples entering the window equal the base's, seven cycles later. The ports are not a delayed copy of the
base's: the corner-turn writer's bank cycles move by seven, so a DMA response can start one cycle later than
in the base, and a tile at the overrun margin can be kept where the base drops it. ``seq_tile_done`` and the
tile reports follow the stream seven cycles later.

Counting. ``EXCISE_COUNTk`` counts the zeroed samples of every chirp of channel k that is read out of DC
removal, each sample once however many flags cover it. A chirp of a dropped or bad period is read out and
counted like any other. A chirp cut short by an early ``ing_first`` is never read out, so it is neither excised
nor counted. All counts of a chirp are seen by a read whose ``cfg_valid`` the lane samples at the 267th rising
edge after the one at which it samples the chirp's last sample, or later.

Where events meet
~~~~~~~~~~~~~~~~~

The cycles below are the lane's rising edges of ``clk`` at which it samples its ports.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to ``EXCISE_THRESHOLD`` or ``EXCISE_GUARD`` and the start of a chirp
     - A chirp whose ``ing_first`` the lane samples at the edge at which the write's ``cfg_done`` rises, or
       later, uses the new value. A chirp whose ``ing_first`` was sampled at an earlier edge uses the old value
       for all its samples.
   * - A write to ``EXCISE_THRESHOLD`` or ``EXCISE_GUARD`` in mid-chirp
     - The new value applies from the next chirp. The chirp in flight keeps its own T and G to its last sample,
       also while the next chirp follows back to back and G has changed.
   * - A write to ``EXCISE_COUNTk`` (clear) and a count of that counter in the same cycle
     - The clear, then that cycle's count: the counter holds 1 afterwards.
   * - A read of ``EXCISE_COUNTk`` and a count in the same cycle
     - The read returns the value before the count. The count is seen by the next read.
   * - A count at 0xFFFFFF
     - The counter stays at 0xFFFFFF until it is cleared.
   * - Guard windows that overlap
     - Each sample is zeroed and counted once.
   * - A core reset in mid-chirp, with flagged samples in flight
     - T returns to 0xFFFF, G to 0 and every counter to 0. The samples between DC removal and the window, their
       flags and their counts are discarded with the rest of the stream, so no sample ingested before the reset
       is ever counted. Flags left in the chirp buffers are never read, because a chirp is read out only after
       all its 256 samples have been written after the reset.
   * - An access in the first cycle after a core reset
     - Performed like any other. Reads return the reset values (``LANE_VERSION`` 2, ``EXCISE_THRESHOLD``
       0xFFFF, ``EXCISE_GUARD`` 0, counters 0), and a write to a setting applies by the first row.

At the AHB-Lite port a write has reached its lane before the OKAY of the transfer, so a chirp whose first
sample enters the chip after that OKAY uses the new setting. A chirp that starts while the write is crossing
to ``clk`` may use either value, but one value for all its samples.
