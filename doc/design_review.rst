Design review
=============

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. Each
finding below was worked through a concrete case, and the plan was changed as its row states. The last column
names the bench run or flow run that covers the finding. Bench runs are the plusargs of the top bench
(``tb/rfft_top_tb.sv``) unless the lane bench is named. Rows whose run belongs to a later stage of the flow say
so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With every FFT register advancing only on a sample, the registers outside the delays keep the last
       outputs, so one flush frame of 256 zeros leaves the last chirp's b = 31 word (bins 31, 63, 95, 127) inside
       the FFT. The tile is never completed or reported.
     - Serious
     - Registers outside the feedback loops run every cycle with a valid bit. Only the delays and stage counters
       advance per sample.
     - ``+test=burst_end``: every bin of the last chirp is delivered and its tile is reported.
   * - DR-02
     - A flush started although the next frame's first chirp has begun delays that chirp's read-out by up to
       256 cycles, and the chirp after it overwrites a buffer still being read.
     - Serious
     - Flush only when no chirp has started to arrive as a read-out ends. A chirp arriving during a flush waits.
     - ``+test=gaps``: frame gaps of 0, 1, 255, 256 and 257 cycles, no chirp lost.
   * - DR-03
     - One lane returns one vector in four cycles, so one lane's tile takes at least 2,048 cycles, and eight
       lanes drained in turn take 16,384 against a tile period of 8,192. A shared request ready lets one busy
       lane block the rest.
     - Serious
     - Per-lane request queues in the read merge, and a registered ``noc_req_ready`` that holds back a request
       to a free lane for at most one cycle (see DR-16). The interface binds the DMA to interleave lanes (at most
       four requests in a row to one lane and at most four of any twelve, so at least three lanes are busy; see
       DR-17).
     - ``+test=workload`` with the worst allowed request order: ``FIGURE samples_per_kcycle`` 1000, no chirp
       dropped.
   * - DR-04
     - The lane sees a low ``dma_rsp_ready`` a cycle late and sends one more beat, which a full gather word
       cannot take. The request side has the same loop.
     - Serious
     - Credits on every registered handshake, with room for every transfer in flight: two beats per lane beyond
       the gather word in the merge, and the request round trip in the lane.
     - ``+test=backpressure``: long and random NoC back-pressure, every beat and request counted.
   * - DR-05
     - With two tiles, a DMA that drains at half the needed rate still delivers everything late and the figure
       reads 1000.
     - Serious
     - The workload runs at least four full-rate tile periods and fails on any dropped chirp or tile.
     - ``+test=workload`` itself.
   * - DR-06
     - A stage-1 difference (20,000 - (-20,000) = 40,000) needs 17 bits, but the packed 128-sample delay holds
       16.
     - Minor
     - Stage 1 halves both outputs with rounding, DC removal saturates to 16 bits, and the window keeps its
       output within -32760 to 32759. The specification states the SQNR.
     - Model SQNR figure (``python3 model/rfft_model.py``) and ``+test=full_scale`` with the model's
       full-scale opposite-sign chirp.
   * - DR-07
     - After ``hresetn`` alone, a stale acknowledge completes the next access. After a short ``rst_n`` pulse, a
       write reported as ERROR still lands.
     - Serious
     - Each reset synchronized into the other domain. The core stays in reset until its synchronized request
       reads zero. The fabric raises no request until its synchronized acknowledge reads zero. An ERROR access
       has no effect. Minimum pulse widths of two cycles.
     - ``+test=core_reset`` and ``+test=fabric_reset``: two-cycle pulses in mid-access and an access in the
       first cycle after each reset. Protocol model ``reg_handshake``.
   * - DR-08
     - Dropping single chirps lets the writer resume mid-tile, so every vector of the tile holds one sample
       from two periods earlier, with no error on the response.
     - Serious
     - On overrun the writer drops up to the next tile boundary of its chirp count. The tile is counted as
       dropped and never reported, and the tile parity stays tied to the count.
     - ``+test=overrun``: a DMA slower than the tile period, no stale sample delivered, dropped tile counted.
       Protocol model ``tile_ownership``.
   * - DR-09
     - A registered ``scan_en`` captures chain data on the first shift edge, and a synchronous reset behind a
       closed clock gate never takes effect.
     - Serious
     - Scan ports are not registered and are timed in ``shift``. Every clock gate is enabled during its
       domain's reset.
     - Scan shift simulation through every chain and the four-state reset simulation (first full pass, after
       chain stitching). The clock-gate enable is covered now by every bench run starting from reset.
   * - DR-10
     - 360 + 220 ps reads 609 ps with the 5% late derate, and a split at the root leaves about 550 ps unshared,
       which adds 55 ps of skew.
     - Serious
     - Budgets stated derated: lane 200 ps and 30 ps, top 360 ps to the lane pins and 20 ps between them. One
       trunk to the die centre.
     - Flat-timing script at SS with the sign-off derates, after the clock trees are built (first full pass).
   * - DR-11
     - Top registers clocked at the lane pins, about 200 ps before the lane registers, give 220 ps of skew on
       every lane port and thousands of hold buffers.
     - Serious
     - Top registers balanced to the lane registers' arrival, taken from the lane's timing view, within 15 ps.
     - Flat timing: skew between the two registers of every lane port, and the hold buffer count in the run
       record (first full pass).
   * - DR-12
     - Hold buffers on about 1,400 SRAM inputs and repair add 8 to 24% of cell area, so an outline set at 52%
       after placement ends at 56 to 64% routed.
     - Serious
     - Utilization is defined on the routed lane, and the outline is set at RTL freeze from a run past clock
       tree and hold repair.
     - Utilization from the floorplan check on the placed lane now, and on the routed base and final lanes
       (first full pass and final revision).
   * - DR-13
     - Logic in 8 to 18 um pin gaps and in 12 um strips and channels breaks the 30 um tap rule.
     - Serious
     - Pin gaps and the vertical channel carry wires only, strips are at least 18 um, short row segments get
       taps by script, and bank data crosses the banks on M5 and M6.
     - Floorplan check in CI (keep-outs, taps) and ``signoff run --early`` on the placed lane (taps).
   * - DR-14
     - At 1.6 W/mm2 from the macros alone, point feeds at 50 um bumps read 2.7% at the top, more than its share.
     - Serious
     - Bumps at 40 um per rail, sources along the straps under each 16 um pad, split 0.5% lane and 2.5% top.
     - Sign-off ir at both levels with the source map in the power configuration (first full pass).
   * - DR-15
     - The sizing rule counts synthesized cells, but the estimates are placed cells, and hold buffers add
       thousands after placement.
     - Minor
     - Placed cells are counted after the first placement, and again after clock tree and hold repair.
       ``FFT_MULTIPLIERS`` changes only with a written reason.
     - Cell counts in the run record of the first placement.
   * - DR-16
     - A ``noc_req_ready`` that follows ``noc_req_lane`` through a mux of room flags is a path from input port to
       output port with 1000 - 450 - 450 - 30 = 70 ps for the port buffers, the mux and the wires. Synthesis
       missed it by 50 ps and placement by 54 ps.
     - Serious
     - ``noc_req_ready`` is a register: after a waiting cycle it follows the waiting request's lane, after a
       transfer or an idle cycle it needs room in every lane. A busy lane holds back others for one cycle at
       most, and the port paths become register paths. Found in the first synthesis of the top, after the
       review.
     - ``+test=workload`` (figure 1000 with the worst allowed order) and ``+test=backpressure``; placed top
       timing in the run table.
   * - DR-17
     - The order rule "at most four in a row to one lane, at least three lanes busy" allows the order L L M N
       repeated. Lane L then limits the stream to 0.5 vectors a cycle, exactly the workload's need, and
       L L L M N to 0.42, so a drain takes longer than the tile period and tiles drop. Found by the review of
       DR-16, with a cycle model of the queues.
     - Serious
     - The interface adds "at most four of any twelve consecutive requests to one lane". The review's search over
       all orders that the rule allows found at least 0.75 vectors a cycle with the registered ready.
     - ``+test=workload`` with three lanes at a time, four requests each in turn, the worst order of the rule
       (see DR-22).
   * - DR-18
     - In the first cycle of a core reset the registered ``noc_req_ready`` still holds its value from the cycle
       before, so a request can transfer into queues that the reset is clearing.
     - Minor
     - The ready register is cleared by the core reset a cycle ahead of the read merge's own reset. Found by
       the review of DR-16.
     - ``+test=core_reset`` with ``noc_req_valid`` held high across the reset: ``noc_req_ready`` low in every
       reset cycle.
   * - DR-19
     - Tile periods counted from each lane's own chirps stay offset after a core reset that ends in mid-frame
       (the first tile mixes chirps 21 to 28 of two channels with 22 to 29 of the others), and a lane that
       loses one chirp stays a chirp behind the other seven, without an error. Found by a second review of the
       plan.
     - Serious
     - The period is the frame count divided by eight, and ``ing_frame_end`` advances the frame count in
       every lane, so the first period after a mid-frame reset is incomplete and dropped, and a lane that loses
       a chirp drops that period only. The interface states that periods count from the end of the core reset.
     - ``+test=realign``: reset released in mid-frame with channel 2 first, period 0 dropped in every lane,
       lane 7 alone loses a chirp in period 1, all eight lanes report period 2 with the model's data.
   * - DR-20
     - With the top's registers balanced to the lanes' register arrival (about 560 ps), NoC outputs counted
       from the clock port would need their data at the pin by 520 ps, before the register is clocked. Found
       by a second review of the plan.
     - Serious
     - The specification counts the top port budgets from the mean clock arrival at the top's registers, as
       the sign-off convention does, so the NoC and front-end registers are balanced to the same arrival. The
       port registers stay on the balanced tree.
     - Sign-off timing of the routed top with the built tree: port budgets, and registers on port paths
       within the bound of the mean arrival (check ``clocks``).
   * - DR-21
     - A ``noc_req_ready`` registered from the previous request's lane can accept a request for a full lane,
       and one that waits for room in every lane lets one busy lane block the rest. Found by a second review
       of the plan.
     - Serious
     - Covered by DR-16: after a transfer or an idle cycle ready needs room in every lane, after a waiting
       cycle only in the waiting request's lane, so a request never enters a full queue and a request to
       another lane waits one cycle at most. The single-bit port of the plan stays.
     - ``+test=ready_queue`` (lane 1 full under back-pressure, a lane-0 request waits one cycle, nothing lost),
       and a check of the ``noc_req_ready`` table in every run. The check fails on a read merge that waits for
       room in all lanes.
   * - DR-22
     - The plan's rule "at most four requests in a row to one lane" allows 0,0,0,0,1 repeated, which serves
       five vectors in 16 cycles against the eight needed, so tiles drop. A bench whose DMA takes four in a
       row around all eight lanes passes while a legal DMA loses data. Found by a second review of the plan.
     - Serious
     - Covered by DR-17: at most four of any twelve consecutive requests to one lane, which 0,0,0,0,1
       breaks. The bench's DMA model, which had given one lane 16 and 32 requests in a row, now issues the
       rule's worst order.
     - ``+test=workload`` with three lanes at a time, four requests each in turn, and a check of the order
       on every request; the check fails on 0,0,0,0,1 repeated.
   * - DR-23
     - With both resets at their two-cycle minimum from power-up, the core first samples the fabric's request
       register while that still holds its power-up value, so the core can leave reset and serve an access
       that the fabric never made. Found by the four-state reset simulation of the placed top, not by the
       review.
     - Serious
     - The interface adds a power-up rule: ``rst_n`` stays low until ``hresetn`` has been low at three
       rising edges of ``hclk``. A reset of one domain alone is unchanged.
     - Four-state reset simulation of the top netlist (``make check-reset-top``) with the rule's sequence.

Final revision
--------------

The final revision's plan (interference excision in the lane, on the frozen base) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-01
     - With chirps back to back, the guard length and channel held with a chirp buffer are overwritten by
       chirp k+1's first write while the last seven samples of chirp k-1 are still in the delay line. With G
       written from 7 to 0 during chirp k-1 and one flag at sample 250, samples 249 to 255 are decided with
       G = 0: 7 samples are zeroed and counted instead of 13, and the count can land in the next chirp's
       channel.
     - Serious
     - T and G are sampled at a chirp's first sample. G stays with the buffer only until the chirp's first
       read; from there G and the channel travel with each sample through the delay line.
     - Final lane bench ``+test=excise``, case ``guard_change``: back-to-back chirps, a flag in the last
       seven samples and G changed in mid-chirp, zeroed samples and per-channel counts against the model.
   * - FR-02
     - A re-laid-out lane moves its clock arrival away from the frozen top's balance. Rebuilding a lane with the
       same settings moved the top's registers against the lane's by 15 ps (runs skew-3 and skew-4 of the base),
       the whole port-pair window, and the top's placement is frozen in the ECO.
     - Serious
     - The final lane's tree is brought to the base lane's arrival at its port registers, a project check holds
       its mean and port-register arrival within 5 ps of the base's, and the top ECO adds and resizes cells
       but moves none.
     - ``make check-lane-clock-final`` on the two lanes' views, and the flat timing of the final top.
   * - FR-03
     - "Output equals the base's, seven cycles later" is false at the ports: the writer's bank cycles move by
       seven, so a DMA request granted at W+7 is served one cycle later, and a tile at the overrun margin can
       be kept where the base drops it.
     - Minor
     - The equivalence is stated only for the samples entering the window. The ports are checked against the
       interface and the model.
     - ``make check-window-input-selftest``: the window input of both lanes, cycle by cycle, seven cycles
       apart with excision off. Every base run of the lane and top benches on the final revision.
   * - FR-04
     - A mean over all samples leaves an excised chirp with a DC offset: 16 samples at +32767 with T = 30000
       and G = 7 give a mean of 2048 LSB, so 226 kept samples leave at -2048 and bin 0 reads about -31 dBFS, a
       false near-range return.
     - Minor
     - The sum for the mean adds 0 for each flagged sample and is still divided by 256. With no flag the mean
       is the base's, and the residual is the flagged share of the true offset.
     - Model tests and final lane bench ``+test=excise``, case ``clipped_burst``, with bin 0 within the
       specification's bound.

Lane clock plan
---------------

The lane's clock plan of release 1.1 was reviewed in the same way, by a reviewer who had only the statement of
work and the specification with the plan's draft (commit 0f53bb0: the trunk from the pin to ten tap points).
The plan that stands after it keeps the builder's tree; the rows below say what each finding changed and what
covers it. Figures of runs are in ``runs/lane_clock_structure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-01
     - With the top at its 360 ps budget and the lane at the trunk's 225 ps plus a latest tap 20 ps late, a
       register arrives at 605 ps derated, over the 600 ps limit; the draft drops the lane budget and gives no
       split that adds up.
     - Blocks release
     - Confirmed by a run: a rebuild of trunk-5 put the top's latest register at 604.8 ps. The trunk is not
       kept; the builder's tree stays, and the Budgets' figures stand as the plan's, with their misses in the
       pending list.
     - Flat timing's insertion check at every mode and corner (``make flat-timing``), a requirement that fails
       the target; builder-1 reads 498.8 ps.
   * - CR-02
     - Two registers under different taps at one nominal arrival: 8% of 160 ps is 12.8 ps for the pair, not 24
       to 26 ps, so the draft's "under 6 ps left for the nominal spread" does not follow; and faster early slews
       widen the gap rather than narrow it.
     - Must fix
     - The draft's 8% was each side's share, not the pair's spread. The record now gives the measured figures:
       the late arrival about 9% over its midway and the early 9% under, 24 to 29 ps on 305 to 340 ps of
       unshared branches, with the slews widening the gap.
     - ``make clock-paths`` (``checks/lane_clock_paths.py``), which splits the worst pair into nominal spread and
       derate on the unshared branches, on rebuild-2 and each trunk run.
   * - CR-03
     - The branch's 28 ps and 90 to 100 ps slew are those of a min-width wire, while the plan routes double
       width; either the plan is not built as written or the derivation describes another wire.
     - Must fix
     - The former: the router laid every branch segment as a ``TAPER`` wire at the layer's width; the rule's
       spacing held. Stated in the specification and the record.
     - The routed DEF of trunk-4 (``NONDEFAULTRULE clock_trunk``, ``TAPER`` on every segment) and its SPEF
       (2.8 kOhm per branch). Not mended: the trunk is not kept.
   * - CR-04
     - Memories hung on the hub are about 130 ps ahead of the registers; a register driving the farthest bank
       loses that much of its cycle, and hold at the memory outputs rests on typical-only views.
     - Must fix
     - With the builder's tree the memory buffers hang three levels above the nearest register's leaf, as in
       release 1.0: 137.5 to 202.9 ps against registers at 180.9 to 207.1 ps (rebuild-2). The specification
       says which pins the skew figures count (registers only).
     - Lane sign-off's slack and clocks checks (memory paths marked as estimates there); ``make clock-paths``
       lists the memory clock pins' arrival.
   * - CR-05
     - The plan does not say where the lane's port registers sit or whether the 15 ps port budget is nominal;
       a read-port tap left 12 ps early gives 16 to 22 ps across a port.
     - Must fix
     - The flat timing's port pairs are measured midway between early and late arrival, so nominal. builder-1
       reads 20.7 ps at the base and 25.6 ps at the final revision; the budget stays in the pending list.
     - Flat timing's port pair figures at both revisions.
   * - CR-06
     - The final lane's root can only be made later, and one root setting cannot bring both the mean and the
       port registers within 5 ps when the final lane's port registers sit differently against its mean.
     - Must fix
     - Confirmed: builder-1's final lane has its port registers 7.7 ps later against its own mean than the
       base's, and its mean read -6.07 ps. The match now keeps the root whose larger offset of the two is least,
       counted from the first cell's input on both lanes (the pin's driver had biased the figures by 2.8 ps),
       both lanes' roots are LVT so that the final lane has cells on either side, and a second match follows
       the route. builder-2 reads -1.87 ps and +4.31 ps.
     - ``make check-lane-clock-final`` on builder-2 and trial-3 (``runs/lane_clock_structure.rst``).
   * - CR-07
     - The tap balance has no defined target or stop; a stage can overshoot, the add-only rules ratchet the
       insertion, and a small branch buffer on 140 um worsens the slew.
     - Should fix
     - The balance's target became the latest tap, measured again each round, with eight rounds at most;
       trunk-5's insertion rose by 23 ps against trunk-4 by it. Not kept with the trunk.
     - The ECO logs' ``clock balance`` lines of trunk-4 and trunk-5.
   * - CR-08
     - Clock gate copies: untimed enables over 260 um, small copies arriving early, no bound on their number,
       and no statement of which checks cover them.
     - Should fix
     - trunk-1 made 21 copies. The lane sign-off on trunk-5's lane passed with them (equivalence, clocks,
       gating checks: trial-1). Not kept with the trunk.
     - trial-1's lane sign-off (not recorded).
   * - CR-09
     - The hub's place is a segment in Manhattan distance, partly over a bank, and the root-to-hub trunk has no
       term in the 48 ps.
     - Should fix
     - The hub takes the segment's middle and is pulled 2 um under the banks where it falls on one; the 48 ps
       is the measured root, trunk wire and hub (23.5, 3.3 and 24.4 ps in trunk-4).
     - ``make clock-paths`` on trunk-4.
   * - CR-10
     - Matching every branch to the longest makes every pair's unshared part 160 ps and puts about 1,400 um of
       meander on M5 and M6, up to 100 um of it in a band 17.5 um tall.
     - Should fix
     - Routed (trunk-1 to trunk-5 routed with no marker), and the cost stands as the review says: it is one of
       the reasons the trunk is not kept. trunk-2 halved the branches with relays and lost 9 ps of insertion.
     - trunk-1 to trunk-5's route logs; the record's table.
   * - CR-11
     - Hold and scan shift across taps are not planned.
     - Should fix
     - The scan chains are reordered by clock leaf after the tree in either structure; the reorder's two faults
       found on the way are mended.
     - ``make check-gates-lane`` and ``check-scan-top`` on the final netlists.
   * - CR-12
     - The budgets are stated twice and one statement is wrong; the stage figures name no run; the Vt of the
       trunk's cells is not given.
     - Note
     - The specification gives the chosen tree's figures with the record's run names; the trunk's cells are
       SLVT.
     - Reading.
