Kolguyev-RFFT
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Eight identical lanes each take four receive channels of complex baseband at one sample
per cycle, remove each chirp's mean, apply a window, run a 256-point radix-2^4 single-delay-feedback FFT and
store range bins 0 to 127 in a skewed eight-bank corner-turn memory. The top holds the AHB-Lite registers, the
chirp sequencer, ingest distribution and the merge of the eight lanes' Doppler-vector reads onto one 256-bit
network-on-chip stream. The final revision adds time-domain interference excision to the lanes.

![Routed top](doc/pictures/rfft_top_routed.png)

The routed base top of run closing-5 (commit b9cbfdc; drawn from its final DEF by `flow/picture.tcl`, as `make
pictures` does): two columns of four lanes (217.08 x 101.52 um each) in a 510.84 x 461.16 um die, the ingest
strip on the west, the read merge in the wider east strip, the AHB-Lite slave and sequencer in the south strip,
under the M8 and M9 supply mesh. The routed lane is in `doc/pictures/rfft_lane_routed.png`.

Status
------

Both revisions are signed off at both levels on `main`, in the closing run closing-5: `make -j3 signoff
SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_THREADS=10` on a clean checkout of commit b9cbfdc with an empty build
folder (`runs/lane_clock_budgets.rst`). The commits after b9cbfdc change documents, run records, the layout
pictures and the figures that the run wrote to `runs/signoff.csv`, and one procedure of
`flow/rfft_top/clock_balance.tcl` (534bce4), with which a rebuild wrote the run's four final DEF files byte for
byte. Its verdicts:

    SIGNOFF PASS rfft_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfft_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rfft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rfft_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check reads "not compared" in a run that writes the record. Excerpts of the reports are in
`runs/signoff/`.

The project's checks of the run pass: scan shift (4 of 4 lane chains, 35 of 35 top chains), four-state reset (7
of 7, 6 of 6 control outputs), the lane abstract's check, the bump plan against the routed top, the router's
markers (0 in each of the four final databases, no waiver), the hand-off SDCs against the flow's constraints (24
of 24, within 0.0018 ps), the final top against the base (outline, 0 of 766 pins, 0 cells moved, removed,
resized or added), the final lane's clock arrival against the base's (+1.31 ps mean, -3.28 ps at the port
registers, within 5 ps), flat timing against the requirement at both revisions, utilization, SLVT share,
channels, taps and memory power. The flat timing misses the plan's budgets inside the met requirement, so
`make signoff` ends with an error; that item is open below.

`signoff run --release` passes on these layouts at all four levels, each with its lock check and its record
check against closing-5's record passed (runs rel5-lane, rel5-lane-final, rel5-top and rel5-top-final, in
closing-5's checkout; `runs/signoff/release_closing5.txt`):

    SIGNOFF PASS rfft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfft_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rfft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rfft_top_final: 31 passed; not applicable: antenna, rebuilt, faults

No release is tagged from them; release 1.0 (below) stays the released design. Against release 1.0, `main`
holds:

- A lane access that races the core reset ends with OKAY exactly when the lane performed it (specification,
  Lane registers and Resets; interface, Resets).
- Each tile period that no chirp reaches at the writer is counted as dropped (interface, Ingest).
- A hand-off SDC for each level, revision, mode and corner that loads on its own, with the port references as
  numbers (`doc/integration.rst`, Constraints), checked against the flow's constraints by `make
  check-handoff-sdc`.
- The lane's grid cuts one strap end clear of the south pin `cfg_wdata[2]`, with no pin moved, so no router
  marker is waived (`runs/lane_router_marker.rst`).
- The scan reorder never ends a chain on a synchroniser's first stage; the flow reads parasitics for each corner
  in sessions with two; the final lane's clock match was redone (`runs/lane_clock_structure.rst`).
- `make signoff` in steps that run side by side (`mk/signoff.mk`).
- The lane's tree at the plan's lane skew budget as its skew limit, the RTL's clock gates as SLVT `ICGx2`, and
  the top's lane pins trimmed to within 2 ps: the lane insertion from its pin 199.1 ps at the base (221.5 ps at
  release 1.0), lane skew 49.9 ps (52.0), lane pin spread 21.9 ps (26.2), port pairs 28.3 ps (31.4)
  (`runs/lane_clock_budgets.rst`).
- Bench cases against surviving mutants (`runs/lane_mutants.rst`, `runs/top_mutants.rst`).
- The wait of a request to a full lane is given whatever `noc_rsp_ready` did before it (interface,
  Network-on-chip ports).

The lane keeps the tree builder's clock tree; five trunk structures that were tried are recorded in
`runs/lane_clock_structure.rst`, and the specification's Clocks section describes the tree.

RTL freeze of the base: commit 6852afb; the mends above change the RTL of both revisions since. The lane outline
is 4,020 sites by 376 rows (217.08 x 101.52 um), the top 510.84 x 461.16 um, both held by the locked limits.

The figures below come from closing-5 (commit b9cbfdc) unless a row names another run. Its figures are in
`runs/signoff.csv`, and the records of the runs that decided something in `runs/`.

Open:

- The plan's clock budgets inside the met requirement (`signoff/pending`, row flat_timing): at the base lane
  skew 49.9 ps (30), lane pin spread 21.9 ps (20), lane port pairs 28.3 ps (15), while the lane insertion from
  its pin, 199.1 ps, meets its 200 ps; at the final revision 201.6, 54.4, 21.6 and 25.4 ps, the insertion
  included. Each is below release 1.0's figure at the same revision.

Known limits of the sign-off evidence, from closing-5's reports:

- DRC: the command's deck runs on a sample of windows each run (489 of 2,444 at the top, 49 of 242 at the
  lane) and does not judge markers in the rules that the kit's own blocks break too; its routing check also
  takes sampled tiles. The router's own check covers each whole layout: 0 markers at all four levels.
- LVS: the kit has no LVS deck; the command traces metal and vias to the cells' pins and extracts no devices,
  and at the top it traces the lanes to their pins only.
- Memories: the memory models' timing views are typical only, so memory paths, memory power and IR drop are
  estimates (marked in `doc/integration.rst`).
- Equivalence is compared with scan_en = 0 only; at the lane 34 of 23,931 compare points (the window product)
  rest on 20,000 random cycles, not a proof.
- IR drop is static with ideal supplies; power activity comes from a run without cell delays (no glitch power);
  one set of RC rules serves the slow and the fast corner.
- Mutants that survive the benches are listed in the reports (base lane 3 of 30 and 1 of 20 control, base top 2
  and 1, final lane 4 and 0, final top 2 and 2); each is read in `runs/lane_mutants.rst`,
  `runs/top_mutants.rst` or `runs/reset_race_and_empty_periods.rst`, none proved.
- The wait bound of a request to a full lane (interface, Network-on-chip ports) rests on simulation and a
  reading of the RTL, not a proof.
- Flat hold at FF is +2.6 ps, on the `hclk` path from `u_ahb.irq_error` to the `irq_error` port (+6.7 ps on
  `clk`); closing-4 read +7.6 ps.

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
record (`runs/signoff.csv` at `v1.0`; on `main` that file holds closing-5's); all four pass, each with its record check passed (excerpts in `runs/signoff/release.txt`):

| Level | Revision | `--release` verdict | Run |
|---|---|---|---|
| rfft_lane | base | SIGNOFF PASS rfft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | rfft_lane_release, on 7ac5d3f (record 14 of 14) |
| rfft_lane | final | SIGNOFF PASS rfft_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults | rfft_lane_final_release, on 6ff0659 (frozen 3 of 3, record 14 of 14) |
| rfft_top | base | SIGNOFF PASS rfft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults | rfft_top_release, on 30b3f31 (record 16 of 16) |
| rfft_top | final | SIGNOFF PASS rfft_top_final: 31 passed; not applicable: antenna, rebuilt, faults | rfft_top_final_release, on 30b3f31 (frozen 4 of 4, record 16 of 16) |

Every revision and level is signed off. Open at the release: the plan's clock budgets inside the met clock
requirement (`signoff/pending`, row flat_timing), and the waived router marker in each lane revision
(`runs/lane_router_marker.rst`).

`main` differs from release 1.0 as listed under Status; its layouts are signed off (closing-5) and pass the
release bars (Status), and no release is tagged from them.
`git checkout v1.0` and `make handoff handoff-final` build release 1.0's.

Targets against results
-----------------------

Figures at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, on extracted
parasitics. Whole-design figures come from the project's flat timing and figure scripts on the same layouts.

| Target | Limit | Lane | Top | Whole design | Run |
|---|---|---|---|---|---|
| Core clock, setup WNS | 1.0 GHz, >= 0 ps | +51.7 ps | +107.3 ps | +48.6 ps flat | closing-5, sign-off and flat timing |
| Hold WNS (FF) | >= 0 ps | +5.1 ps | +6.7 ps | +2.6 ps flat | closing-5 |
| Clock insertion, derated | <= 600 ps (200 lane, 360 top) | 202.7 ps alone, 199.1 ps in the top | 319.8 ps to the lane pins | 518.7 ps | closing-5, flat timing |
| Clock skew, derated | <= 100 ps (30 lane, 20 lane pins) | 29.0 ps alone, 49.9 ps in the top | lane pins 21.9 ps | 87.1 ps | closing-5, flat timing |
| Port register pairs across a lane edge | 15 ps (budget) | | | 28.3 ps worst, 955 of 1,520 over | closing-5, flat timing |
| Utilization, routed lane | 52% (base) | 52.32% | | | closing-5, `checks/design_figures.py` |
| Cells placed | 48,000 lane, 28,000 top (limits) | 27,101 | 26,128 | 242,936 | closing-5 |
| SRAM macros | 13 a lane, 104 in all | 13 | 8 lanes | 104 | floorplan |
| SLVT share of cells | <= 25% | 5.76% | 5.74% | 5.76% | closing-5, `checks/design_figures.py` |
| Channels between lanes | <= 12 um | | 11.592 um, 11.952 um | | closing-5, `checks/design_figures.py` |
| Static IR drop | <= 3% (0.5% lane, 2.5% top) | 0.37% | 0.98% | | closing-5 |
| Power at 1.0 GHz, workload | memories at least at the specification's figures | 66.0 mW, 51.6 mW of it memories | 537.1 mW, 528.3 mW of it the lanes | | closing-5 |
| Sustained workload, samples per 1,000 cycles per lane | 1000 | | 1000 | | closing-5, top bench |
| Mutants | 85% general, 70% control | 90.0%, 95.0% | 93.3%, 95.0% | | closing-5; `runs/lane_mutants.rst`, `runs/top_mutants.rst` |
| Coverage, lines / branches | sign-off | 99.3% / 98.6% | 99.1% / 98.1% | | closing-5 |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass | | closing-5 |
| Router markers (sign-off routing check, sampled tiles) | none | 0 | 0 | | closing-5 |
| Router markers (the router's check of the whole layout) | none | 0, no waiver | 0 | | closing-5, `make check-router-markers` |
| Scan shift, four-state reset | every chain, every control output | 4 of 4 chains, 7 of 7 outputs | 35 of 35 chains, 6 of 6 outputs | | closing-5, `make check-*` |
| Hand-off SDC against the flow's constraints | every port within 0.1 ps | 12 of 12 files | 12 of 12 files | largest difference 0.0018 ps | closing-5, `make check-handoff-sdc` |
| Protocol models | no error | tile ownership: 3.9 M states | handshake: 4.3 M states | | `make model` (143bf68) |
| FFT SQNR, full-scale tone | stated in the specification | 62.1 dB | | | `python3 model/rfft_model.py` |

The final revision:

| Target | Limit | Final lane | Final top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | closing-5 |
| Outline, pins, pin order against the base (frozen) | no change | 0, 0, 0 changes | outline, 0 of 766 pins, pin order and placement unchanged; 0 cells moved, removed, resized or added | closing-5, sign-off frozen check and `make check-top-final-frozen` |
| Clock arrival against the base lane (FR-02) | within 5 ps | mean +1.31 ps, port registers -3.28 ps | | closing-5, `make check-lane-clock-final` |
| Clock insertion, skew over all registers | 600 ps, 100 ps | | 519.5 ps, 87.9 ps (flat timing of both levels) | closing-5, flat timing |
| Core clock, setup WNS / hold WNS (FF) | >= 0 ps | +64.6 ps / +6.6 ps | +105.8 ps / +6.7 ps; +56.5 ps / +2.6 ps flat | closing-5 |
| Utilization, routed lane (project's script) | the plan's 56% | 55.78% | | closing-5, `checks/design_figures.py` |
| Cells placed | 48,000 lane, 28,000 top (limits) | 28,969 (base 27,101) | 26,128 (the ECO adds none) | closing-5 |
| Power at 1.0 GHz, workload, with excision | memories at least at the specification's figures | 67.0 mW, 51.6 mW of it memories | 544.8 mW, 535.8 mW of it the lanes | closing-5 |
| Static IR drop | 0.5% lane, 2.5% top | 0.37% | 0.99% | closing-5 |
| Mutants | 85% general, 70% control | 86.7%, 100% | 93.3%, 90.0% | closing-5; `runs/reset_race_and_empty_periods.rst` |
| Coverage, lines / branches | sign-off | 99.4% / 98.8% | 99.2% / 98.3% | closing-5 |
| DRC, LVS, router markers (sign-off) | none | 0, pass, 0 | 0, pass, 0 | closing-5 |
| Router markers (the router's whole layout) | none | 0 | 0 | closing-5, `make check-router-markers` |
| Sustained workload | 1000 per 1,000 cycles | | 1000, with interference bursts that the threshold flags | closing-5, top bench |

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
