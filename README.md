Kolguyev-RFFT
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Eight identical lanes each take four receive channels of complex baseband at one sample
per cycle, remove each chirp's mean, apply a window, run a 256-point radix-2^4 single-delay-feedback FFT and
store range bins 0 to 127 in a skewed eight-bank corner-turn memory. The top holds the AHB-Lite registers, the
chirp sequencer, ingest distribution and the merge of the eight lanes' Doppler-vector reads onto one 256-bit
network-on-chip stream. The final revision adds time-domain interference excision to the lanes.

![Routed top](doc/pictures/rfft_top_routed.png)

The routed base top of run builder-2 (commit 5e6fa20; `make pictures`), as closing-3's of release 1.0 but for
its lanes' strap cut and clock match: two columns of four lanes (217.08 x 101.52 um each)
in a 510.84 x 461.16 um die, the ingest strip on the west, the read merge in the wider east strip, the AHB-Lite
slave and sequencer in the south strip, under the M8 and M9 supply mesh. The routed lane is in
`doc/pictures/rfft_lane_routed.png`.

Status
------

The RTL on `main` differs from the signed-off layouts below (release 1.0 and the runs named in this section)
and has not been signed off again.

Release 1.0 (below) is the signed-off design. Work towards release 1.1 is open on `main`: the lane's clock
tree as a designed structure, its south pins clear of the supply straps, both revisions laid out again, and
`make signoff` split into steps that run side by side. Where it stands:

- Lane clock: five trunk structures from the pin to ten register clusters brought the lane's skew to 42 to
  47 ps and its port pairs to about 21 ps, but left its insertion at 225 to 250 ps, and in one run put the
  top's latest register at 604.8 ps, over the 600 ps limit. The builder's tree stays
  (`runs/lane_clock_structure.rst`, which also reads where release 1.0's 221.5 ps and 52.0 ps come from, and
  why the lane alone reads 27.8 ps by the sign-off's measure and 52.0 ps by the flat timing's). The
  specification's Clocks section describes the tree and the trunk's figures, and the plan change had a review
  of its own (`doc/design_review.rst`, Lane clock plan, CR-01 to CR-12).
- Router markers: the lane's grid cuts one strap end clear of the south pin `cfg_wdata[2]`, with no pin moved
  (outline and all 210 pins of both lane revisions equal release 1.0's base lane); 0 markers at all four levels
  and no waiver left (`runs/lane_router_marker.rst`).
- Faults of the flow found and mended: the scan reorder could leave a functional load, such as the reset
  synchroniser's fanout, on a chain's new end, and the scan shift check failed a good chain through a clock
  inverter; parasitics were read for the slow corner only in sessions with both corners, which hid a 2.8 ps
  hold miss at FF in the top; the final lane's clock match compared figures biased by the pin's driver
  (`runs/lane_clock_structure.rst`).
- Run builder-2 (the layouts of 5e6fa20, built at 6 threads): the final lane's clock arrival against the base's
  -1.87 ps on the mean and +4.31 ps at the port registers (5 ps); flat timing insertion 554.1 / 554.2 ps and
  skew over all registers 93.1 / 94.5 ps at base / final (requirement met); lane insertion 218.1 ps, lane skew
  52.5 ps, lane pins 23.7 ps and port pairs 22.6 ps at the base: the plan's budgets still miss
  (`signoff/pending`). Scan shift, reset, router markers and the final top's frozen check pass.
- Sign-off on `main`: run trial-2 (0f53bb0, builder-1, whose lanes differ from builder-2's in the root cell and
  the final lane's match) signed off both lanes, SIGNOFF PASS rfft_lane (29 passed) and rfft_lane_final (30
  passed), not recorded; its top runs were stopped for trial-3, a clean checkout of 5e6fa20 with an empty build
  folder (`make -j3 signoff THREADS=6 SIGNOFF_THREADS=10`, without `--record`). trial-3 wrote builder-2's
  four final DEF files byte for byte, and signed off both lanes: SIGNOFF PASS rfft_lane (29
  passed) and SIGNOFF PASS rfft_lane_final (30 passed), each with its record check against closing-3's record
  passed (excerpts in `runs/signoff/trial3.txt`). Its project checks: scan shift and reset, abstract pins, bump
  plan, router markers with no waiver, the final top's frozen check and FR-02's arrival pass; the flat timing
  fails on the 14 budget misses at each revision, as in closing-3. Its base top failed one check: SIGNOFF FAIL
  rfft_top, 29 passed, failed crossings (6 of 7), since the scan reorder had ended chain 34 on a synchroniser's
  first stage (`u_interrupt_sync.first_stage[0]`, whose second load was then `scan_out[34]`). Its final top's
  run, on the same chain, was stopped.
- Builder-3 (0e41a6f): the reorder never ends a chain on a synchroniser's first stage. The lanes' layouts are
  builder-2's byte for byte, and the rebuilt tops pass the crossings check (`signoff run --only crossings`,
  7 of 7 at both revisions), scan shift (35 of 35 chains), reset, router markers and the final top's frozen
  check (0 cells moved, 138 resized, 228 added). Flat timing, base / final: setup +22.3 / +23.0 ps, hold at FF
  +5.0 / +5.0 ps, insertion 553.8 / 553.8 ps, skew over all registers 92.3 / 93.7 ps; lane insertion 218.1 ps,
  lane skew 52.5 ps, lane pins 26.1 ps and port pairs 23.2 ps at the base. Run b3-top, the base top's
  sign-off alone in a build folder that held no lane run: SIGNOFF FAIL rfft_top, 28 passed, crossings among
  them; failed levels (no run of the lane's own had judged that build's lane GDS, which `make signoff` runs
  first) and record against closing-3's figures (setup slack 24.9 ps against 45.5 ps, 20 ps allowed; power
  8.9 mW against 538.1 mW, the lanes counted by their Liberty alone, as the run's note says, with no lane run there). Excerpts in `runs/signoff/trial3.txt`. The base top's setup slack
  is thinner than release 1.0's, and the next closing run writes a new record.
- `make signoff` from an empty build folder: trial-3's layouts and checks ended within 16 minutes, while the lane
  runs went on (808 s and 605 s), and its base top's run took 2,897 s, on 15 cores (`-j3`, 6 layout threads,
  10 sign-off threads). With the final top's run of about the same length, the whole target takes about two
  hours. Whether `SIGNOFF_THREADS` changes any figure was not compared. The closing run and the release runs
  of 1.1 have not run.

Closing-3: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit b94445c, with the build folder
of the run before it (closing-2, cd8fd06), from which make redid every stage whose inputs had changed. Its
verdicts:

    SIGNOFF PASS rfft_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rfft_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfft_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Both revisions are signed off at both levels. The run wrote the figures to `runs/signoff.csv`, so its record check reads "not compared";
`signoff run --release`, which compares with that record, passes at both levels of both revisions (see
Release).

The project's checks of the run pass: scan shift (4 of 4 lane chains, 35 of 35 top chains), four-state reset
(7 of 7, 6 of 6), the lane abstract's check (and its self-test on the layout tool's abstract), the bump plan
against the routed top, flat timing against the requirement at both revisions, utilization (52.00% base, 54.71%
final against the plan's 56% +-2), SLVT share, channels, taps, memory power, the final lane's clock arrival
against the base's (+3.03 ps mean, +4.11 ps at the port registers, within 5 ps) and the final top's frozen
comparison (outline, 0 of 766 pins, 0 cells moved, removed, resized or added). The flat timing target fails on
the plan's budgets inside the met requirement, so `make signoff` ends with an error; that item is open below.

Closing-3's layouts are what make builds from the committed files alone: `make handoff handoff-final` on a
clean checkout with an empty build folder (run rebuild-1, on 7ac5d3f) wrote the same final databases and the same
hand-off views, byte for byte apart from the GDS files' date fields (`runs/rebuild.rst`).

What changed since closing-1 (505c42c): the lane abstract gives each pin the lane's own wire and closes the cut
layers over the lane (1,422 end-of-line markers at the base top and 1,206 at the final top gone, and the two V4
markers of closing-2 with them, `runs/lane_abstract.rst`), and the final top's ECO ties the supply pins of the
cells it places.

RTL freeze of the base: commit 6852afb. The lane outline is 4,020 sites by 376 rows (217.08 x 101.52 um), the
top 510.84 x 461.16 um, both held by the locked limits.

The figures below come from closing-3 (commit b94445c) unless a row names another run. Excerpts of its reports
are in `runs/signoff/`, its figures in `runs/signoff.csv`, and the records of the runs that decided something in
`runs/`.

Open:

- The plan's clock budgets inside the met requirement (`signoff/pending`, row flat_timing): lane insertion from
  its pin 221.5 ps (200), lane skew 52.0 ps (30), lane pin spread 26.2 ps derated (20), lane port pairs 31.4 ps
  (15). The lane's own tree sets the first two; the structures tried are in `runs/clock_structure.rst`.
- Waived for release 1.0: one router marker in each lane revision (so eight in each merged top), M5 spacing
  between the south pin cfg_wdata[2] and the end of a 0.12 um VSS strap, 71.5 nm corner to corner against the
  technology LEF's 72 nm beside a wide wire. The kit's DRC deck has no spacing rule for wide M5, and the shapes
  are wider apart than its 24 nm and 40 nm. The cause is the south pins' strap keep-out, which sits half a
  strap east of the straps. Mended on `main` by cutting the strap's end, with no pin moved; the waiver is gone,
  and the mended layouts are not yet released (`runs/lane_router_marker.rst`).

Known limits of the sign-off evidence, from the reports of closing-3 (`runs/signoff/`) unless named:

- DRC: the command's deck runs on a sample of windows each run (489 of 2,444 at the top, 49 of 242 at the
  lane) and does not judge markers in the rules that the kit's own blocks break too; its routing check also
  takes sampled tiles. The router's own check covers each whole layout: 0 markers at both tops, 1 at each lane
  (the waived marker above); 0 at all four levels on `main` (trial-3).
- LVS: the kit has no LVS deck; the command traces metal and vias to the cells' pins and extracts no devices,
  and at the top it traces the lanes to their pins only.
- Memories: the memory models' timing views are typical only, so memory paths, memory power and IR drop are
  estimates (marked in `doc/integration.rst`).
- Equivalence is compared with scan_en = 0 only; at the lane 34 of 23,448 compare points (the window product)
  rest on 20,000 random cycles, not a proof.
- IR drop is static with ideal supplies; power activity comes from a run without cell delays (no glitch power);
  one set of RC rules serves the slow and the fast corner.
- Mutants that survive the benches are listed in the reports (base lane 6, base top 4, final lane 6, final top 6,
  some the same mutant at both revisions). Since release 1.0 the lane bench catches two of the lane's; three
  more change no lane port (read from the RTL and shown on mutated copies, not proved), and the saturating
  dropped-tiles counter is out of the bench's reach (`runs/lane_mutants.rst`). The final top bench catches its
  two excision survivors, and the tops' four others change no top port (read from the RTL, not proved or run
  on mutated copies; `runs/top_mutants.rst`).

Release
-------

Release 1.0 is commit b8df759, tagged `v1.0`: the commit that records the four release verdicts below. Its design,
scripts, patches and locked limits are those of b94445c, on which closing-3 ran; the commits since change only
documents, run records, the record in `runs/signoff.csv` and the figures in the text of the pending row.

It contains both revisions at both levels, as `make handoff` (base) and `make handoff-final` (final) write them
from the tagged commit into `build/handoff/{base,final}/{rfft_lane,rfft_top}`: GDS, LEF, Liberty at SS, TT and
FF, the netlist with scan stitched, SPEF and SDC. With them go the integration notes (`doc/integration.rst`),
the specification, the interface document, the design review's findings, and the records in `runs/` and
`signoff/`. The base revision is for the sample tapeout and the final revision for the production stepping.

Its bars are `signoff run --release` at each level and revision, on closing-3's layouts and against closing-3's
record; all four pass, each with its record check passed (excerpts in `runs/signoff/release.txt`):

| Level | Revision | `--release` verdict | Run |
|---|---|---|---|
| rfft_lane | base | SIGNOFF PASS rfft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | rfft_lane_release, on 7ac5d3f (record 14 of 14) |
| rfft_lane | final | SIGNOFF PASS rfft_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults | rfft_lane_final_release, on 6ff0659 (frozen 3 of 3, record 14 of 14) |
| rfft_top | base | SIGNOFF PASS rfft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults | rfft_top_release, on 30b3f31 (record 16 of 16) |
| rfft_top | final | SIGNOFF PASS rfft_top_final: 31 passed; not applicable: antenna, rebuilt, faults | rfft_top_final_release, on 30b3f31 (frozen 4 of 4, record 16 of 16) |

Every revision and level is signed off. Open at the release: the plan's clock budgets inside the met clock
requirement (`signoff/pending`, row flat_timing), and the waived router marker in each lane revision (see
Status).

Since release 1.0, `main` adds checks and tests (the router markers of the four final databases held to
`checks/router_waivers.tsv`, lane and final top bench cases against surviving mutants, `runs/lane_mutants.rst`,
`runs/top_mutants.rst`), and lays both revisions out again: the lane's strap end cut clear of its south pin,
the scan reorder and the parasitics of two corners mended, the final lane's clock match redone, and
`make signoff` split into steps (Status). The RTL, the benches and the locked limits do not change. These
layouts are not released; `git checkout v1.0` and `make handoff handoff-final` build release 1.0's.

Targets against results
-----------------------

Figures at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, on extracted
parasitics. Whole-design figures come from the project's flat timing and figure scripts on the same layouts.

| Target | Limit | Lane | Top | Whole design | Run |
|---|---|---|---|---|---|
| Core clock, setup WNS | 1.0 GHz, >= 0 ps | +56.5 ps | +45.5 ps | +37.9 ps flat | closing-3, sign-off and flat timing |
| Hold WNS (FF) | >= 0 ps | +6.3 ps | +4.0 ps | +5.3 ps flat | closing-3 |
| Clock insertion, derated | <= 600 ps (200 lane, 360 top) | 206.2 ps alone, 221.5 ps in the top | 319.8 ps to the lane pins | 544.2 ps | closing-3, flat timing |
| Clock skew, derated | <= 100 ps (30 lane, 20 lane pins) | 27.8 ps alone, 52.0 ps in the top | lane pins 26.2 ps | 82.1 ps | closing-3, flat timing |
| Port register pairs across a lane edge | 15 ps (budget) | | | 31.4 ps worst, 663 of 1,520 over | closing-3, flat timing |
| Utilization, routed lane | 52% (base) | 52.00% | | | closing-3, `make figures` |
| Cells placed | 48,000 lane, 28,000 top (limits) | 27,253 | 26,348 | 244,372 | closing-3 |
| SRAM macros | 13 a lane, 104 in all | 13 | 8 lanes | 104 | floorplan |
| SLVT share of cells | <= 25% | 5.98% | 8.15% | 6.21% | closing-3, `make figures` |
| Channels between lanes | <= 12 um | | 11.592 um, 11.952 um | | closing-3, `make figures` |
| Static IR drop | <= 3% (0.5% lane, 2.5% top) | 0.38% | 1.09% | | closing-3 |
| Power at 1.0 GHz, workload | memories at least at the specification's figures | 66.1 mW, 51.6 mW of it memories | 538.1 mW, 528.7 mW of it the lanes | | closing-3 |
| Sustained workload, samples per 1,000 cycles per lane | 1000 | | 1000 | | closing-3, top bench |
| Mutants | 85% general, 70% control | 86.7%, 90% (90%, 95% with the bench of e29f8f8, run mutants-lane) | 93.3%, 90% | | closing-3; `runs/lane_mutants.rst` |
| Coverage, lines / branches | sign-off | 99.3% / 98.9% | 99.1% / 98.3% | | closing-3 |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC (2 in closing-2, before the closed cut layers), LVS pass | | closing-3 |
| Router markers (sign-off routing check, sampled tiles) | none | 0 | 0 (1,422 in closing-1, before the abstract's fix) | | closing-3 |
| Router markers (the router's check of the whole layout) | none | 1, waived (`runs/lane_router_marker.rst`) | 0 | | closing-3's databases, logs read in rebuild-1 |
| Scan shift, four-state reset | every chain, every control output | 4 of 4 chains, 7 of 7 outputs | 35 of 35 chains, 6 of 6 outputs | | closing-3, `make check-*` |
| Protocol models | no error | tile ownership: 3.9 M states | handshake: 4.3 M states | | `make model` (143bf68) |
| FFT SQNR, full-scale tone | stated in the specification | 62.1 dB | | | `python3 model/rfft_model.py` |

The final revision:

| Target | Limit | Final lane | Final top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | closing-3 |
| Outline, pins, pin order against the base (frozen) | no change | 0, 0, 0 changes | outline, 0 of 766 pins, pin order and placement unchanged; 0 cells moved, removed, resized or added | closing-3, sign-off frozen check and `make check-top-final-frozen` |
| Clock arrival against the base lane (FR-02) | within 5 ps | mean +3.03 ps, port registers +4.11 ps | | closing-3, `make check-lane-clock-final` |
| Clock insertion, skew over all registers | 600 ps, 100 ps | | 549.2 ps, 91.6 ps (flat timing of both levels) | closing-3, flat timing |
| Core clock, setup WNS / hold WNS (FF) | >= 0 ps | +49.0 ps / +6.8 ps | +46.4 ps / +4.0 ps; +36.3 ps / +5.3 ps flat | closing-3 |
| Utilization, routed lane (project's script) | the plan's 56% | 54.71% | | closing-3, `checks/design_figures.py` |
| Cells placed | 48,000 lane, 28,000 top (limits) | 28,642 (base 27,253) | 26,348 (the ECO adds none) | closing-3 |
| Power at 1.0 GHz, workload, with excision | memories at least at the specification's figures | 66.9 mW, 51.6 mW of it memories | 544.7 mW, 535.2 mW of it the lanes | closing-3 |
| Static IR drop | 0.5% lane, 2.5% top | 0.37% | 1.10% | closing-3 |
| Mutants | 85% general, 70% control | 86.7%, 90% (86.7%, 95% with the bench of e29f8f8, run mutants-lane-final) | 90.0%, 85% (93.3%, 90% with the bench of a2e9f11, run mutants-top-final) | closing-3; `runs/lane_mutants.rst`, `runs/top_mutants.rst` |
| Coverage, lines / branches | sign-off | 99.4% / 99.1% | 99.2% / 98.5% | closing-3 |
| DRC, LVS, router markers (sign-off) | none | 0, pass, 0 | 0, pass, 0 | closing-3 |
| Router markers (the router's whole layout) | none | 1, waived, as at the base lane | 0 | closing-3's databases, rebuild-1 |
| Sustained workload | 1000 per 1,000 cycles | | 1000, with interference bursts that the threshold flags | closing-3, top bench |

Documents
---------

- `doc/specification.rst`: function, arithmetic, memory map, clocks, resets, floorplan, power and budgets, and
  the final revision's differences.
- `doc/interface.rst`: ports, registers and the outcome of every conflict, for verification.
- `doc/integration.rst`: the integration notes for both revisions.
- `doc/design_review.rst`: the reviews' findings and the run or test covering each.
- `doc/protocol_models.rst`: the Murphi models of tile ownership and the register handshake.
- `runs/README.rst`: the run table and the records of runs that decided something; `runs/signoff/` holds
  excerpts of the sign-off reports and `runs/signoff.csv` the recorded figures.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and the step
  each runs.

Use
---

Required tools: the installed `signoff` command (the project's sign-off), the four tools of `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 with NumPy, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests and generated-file checks, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane through placement with the floorplan check, equivalence with the RTL and the gate-level scan and reset checks, `signoff run --early` on the placed lane and the synthesized top, and the final revision's patched copy with its excision cases, both benches and the window-input check. Four lines of steps run side by side; it ends with a count of passed and failed steps. |
| `make final-lane`, `make final-top` | Each base level from synthesis to the final routed database, with a database after each stage. |
| `make final-source` | The final revision's copy of the tree with the patches of `eco/` applied, in `build/final/src`. |
| `make final-lane-final`, `make final-top-final` | The final lane from the base lane's floorplan database, and the final top as an ECO on the base top's routed layout. |
| `make handoff`, `make handoff-final` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and a stand-alone SDC for each mode and corner, of both levels of each revision, in `build/handoff/`. |
| `make check-handoff-sdc` | After both hand-offs: each hand-off SDC read alone against the flow's constraints read as the sign-off reads them, port by port on the delivered netlist and SPEF, within 0.1 ps (`checks/handoff_sdc_compare.py`). `make check-handoff-sdc-selftest` shows it failing on four bad SDCs. |
| `make signoff` | Both revisions at both levels from a clean checkout to GDS, the sign-off command at each level, then the project's checks: scan shift and four-state reset simulations, the lane abstract's check against the layout tool's own abstract, the router's markers in the four final databases against `checks/router_waivers.tsv`, the hand-off SDCs against the flow's constraints, flat timing, utilization, SLVT share, channels, taps, memory power, and the final lane's clock arrival against the base's. Each sign-off run and each check is a step of its own (`mk/signoff.mk`), so `make -j3 signoff` runs the layouts, the checks and the sign-off runs side by side; the four sign-off runs take one lock and run one at a time, since a top's run needs up to 33 GB. `THREADS` sets the layout stages' threads and `SIGNOFF_THREADS` the sign-off runs'. Every step leaves its exit status, wall time and log in `build/signoff/status/`, and the target prints them and fails if any step failed. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` (a closing run); `--release` applies the release bars, and the command takes only one of the two in a run. |
| `make clock-paths` | Each lane's clock insertion and worst register pair from the flat timing and from the lane's own tree, split into stages, nominal spread and the derates on the branches the pair does not share (`checks/lane_clock_paths.py`). |
| `make model` | The protocol models (about 75 s, not in CI). |
| `make pictures` | The layout pictures of the routed lane and top. |
