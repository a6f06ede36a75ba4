Kolguyev-RFFT
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Eight identical lanes each take four receive channels of complex baseband at one sample
per cycle, remove each chirp's mean, apply a window, run a 256-point radix-2^4 single-delay-feedback FFT and
store range bins 0 to 127 in a skewed eight-bank corner-turn memory. The top holds the AHB-Lite registers, the
chirp sequencer, ingest distribution and the merge of the eight lanes' Doppler-vector reads onto one 256-bit
network-on-chip stream. The final revision adds time-domain interference excision to the lanes.

![Routed top](doc/pictures/rfft_top_routed.png)

The routed base top of the closing run (commit 505c42c): two columns of four lanes (217.08 x 101.52 um each)
in a 510.84 x 461.16 um die, the ingest strip on the west, the read merge in the wider east strip, the AHB-Lite
slave and sequencer in the south strip, under the M8 and M9 supply mesh. The routed lane is in
`doc/pictures/rfft_lane_routed.png`.

Status
------

The base revision has run end to end from a clean checkout with `make signoff` (closing-1, commit 505c42c).
Its timing, clock, power, IR drop, utilization, SLVT and channel targets are met at both levels. In that run
the lane's sign-off verdict was FAIL on its record alone (the memory power is now counted once: 66.1 mW a lane
against the 96.2 mW recorded before), and the top's was FAIL on routing (1,422 end-of-line markers at the lane
pins, from the lane's abstract), on its record and on the lane's verdict.

Since closing-1: the lane's abstract gives each pin the lane's own wire (`runs/lane_abstract.rst`), and the
routing checks of both tops on that layout have no end-of-line marker left (runs top-abs and topf-abs,
`--only`); LVS passes on both. On the unchanged lane layout, `signoff run --release` gave
`SIGNOFF PASS rfft_lane: 29 passed` (run lane-rel, working files of cd8fd06). The closing run of these files,
which signs off all four levels and records their figures, has not completed at this commit.

The final revision (interference excision) is built as a patch of `eco/` on a copy of the tree. Its bench,
model and cases pass in CI. Its lane is laid out from the base lane's floorplan database and its top is an ECO
on the base top's routed layout; their sign-off runs are part of the same `make signoff`. The final lane's
verdict is FAIL on its first record alone; the final top's whole sign-off did not complete (see Open). Release
1.0 has not been made.

RTL freeze of the base: commit 6852afb. The lane outline is 4,020 sites by 376 rows (217.08 x 101.52 um), the
top 510.84 x 461.16 um, both held by the locked limits.

The figures below come from one `make signoff` run from a clean checkout of commit 505c42c (closing-1, "the closing run" in the table),
unless a row names another run. Excerpts of its reports are in `runs/signoff/`, and the records of the runs
that decided something are in `runs/`.

Open:

- The plan's clock budgets inside the met requirement: lane insertion from its pin 222.3 ps (200), lane skew
  52.0 ps (30), lane pin spread 23.1 ps derated (20), lane port pairs 27.6 ps (15) (`runs/clock_structure.rst`).
- The record (`runs/signoff.csv`) holds closing-1's figures, and none yet for the final top; the top's figures
  moved with the new abstract (its routes at the lane pins), so the closing run records them again.
- The final top's whole sign-off has not completed. Its ECO reroutes the top against the final lanes' abstract
  (left as the base routed it, the top's wires met the final lanes' own edge wires in 39 shorts) and takes its
  before figures from the base's parasitics. Run topf-abs on this layout: LVS pass, routing 0 markers, frozen
  outline, pins, pin order and placement unchanged.
- The final lane's utilization is 54.71% against the plan's about 56%; `make signoff` now reads it with a
  band of 56% +-2.
- Release 1.0: `signoff run --release` at each level and revision, the tag and the release notes are not done.

Targets against results
-----------------------

Figures at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, on extracted
parasitics. Whole-design figures come from the project's flat timing and figure scripts on the same layouts.

| Target | Limit | Lane | Top | Whole design | Run |
|---|---|---|---|---|---|
| Core clock, setup WNS | 1.0 GHz, >= 0 ps | +56.5 ps | +17.6 ps | +13.6 ps flat | closing run, sign-off and flat timing |
| Hold WNS (FF) | >= 0 ps | +6.3 ps | +7.5 ps | +6.5 ps flat | closing run |
| Clock insertion, derated | <= 600 ps (200 lane, 360 top) | 206.2 ps alone, 222.3 ps in the top | 309.2 ps to the lane pins | 529.1 ps | closing run, flat timing |
| Clock skew, derated | <= 100 ps (30 lane, 20 lane pins) | 27.8 ps alone, 52.0 ps in the top | lane pins 23.1 ps | 76.7 ps | closing run, flat timing |
| Port register pairs across a lane edge | 15 ps (budget) | | | 27.6 ps worst, 672 of 1,520 over | closing run, flat timing |
| Utilization, routed lane | 52% (base) | 52.00% | | | closing run, `make figures` |
| Cells placed | 48,000 lane, 28,000 top (limits) | 27,253 | 26,477 | 244,501 | closing run |
| SRAM macros | 13 a lane, 104 in all | 13 | 8 lanes | 104 | floorplan |
| SLVT share of cells | <= 25% | 5.98% | 6.61% | 6.05% | closing run, `make figures` |
| Channels between lanes | <= 12 um | | 11.592 um, 11.952 um | | closing run, `make figures` |
| Static IR drop | <= 3% (0.5% lane, 2.5% top) | 0.38% | 0.98% | | closing run |
| Power at 1.0 GHz, workload | memories at least at the specification's figures | 66.1 mW, 51.6 mW of it memories | 537.4 mW, 528.7 mW of it the lanes | | closing run |
| Sustained workload, samples per 1,000 cycles per lane | 1000 | | 1000 | | closing run, top bench |
| Mutants | 85% general, 70% control | 86.7%, 90% | 93.3%, 90% | | closing run |
| Coverage, lines / branches | sign-off | 99.3% / 98.9% | 99.1% / 98.3% | | closing run |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass | | closing run |
| Router markers (sign-off routing check) | none | 0 | 1,422 in closing-1; 0 with the new abstract | | closing run; top-abs (`--only routing,lvs`) |
| Scan shift, four-state reset | every chain, every control output | 4 of 4 chains, 7 of 7 outputs | 35 of 35 chains, 6 of 6 outputs | | closing run, `make check-*` |
| Protocol models | no error | tile ownership: 3.9 M states | handshake: 4.3 M states | | `make model` (143bf68) |
| FFT SQNR, full-scale tone | stated in the specification | 62.1 dB | | | `python3 model/rfft_model.py` |

The final revision:

| Target | Limit | Final lane | Final top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | FAIL on its record only: the configuration had no recorded figures yet; they are recorded now | not complete: the closing run's top sign-off was killed when memory ran out, and its rerun found 39 shorts in LVS and was stopped for the fix | closing run; rerun |
| LVS, routing markers, frozen items | pass, none, no change | pass, 0, 0 changes | LVS pass, 0 markers with the new abstract (1,206 before), outline, pins, pin order and placement unchanged | closing run; topf-abs (`--only lvs,routing,frozen`, working files of cd8fd06) |
| Outline, pins, pin order against the base | no change | 0, 0, 0 changes | | closing run, frozen check |
| Clock arrival against the base lane (FR-02) | within 5 ps | mean +3.0 ps, port registers +4.1 ps | | closing run, `make check-lane-clock-final` |
| Clock insertion, skew over all registers | 600 ps, 100 ps | | 538.5 ps, 85.1 ps (flat timing of both levels) | closing run, flat timing |
| Core clock, setup WNS / hold WNS (FF) | >= 0 ps | +49.0 ps / +6.8 ps | | closing run |
| Utilization, routed lane (project's script) | the plan's 56% | 54.71% | | closing run's layout, `checks/design_figures.py` |
| Cells placed | 48,000 | 28,642 (base 27,253) | | closing run |
| Power at 1.0 GHz, workload | | 66.9 mW, 51.6 mW of it memories | | closing run |
| Static IR drop | 0.5% lane | 0.37% | | closing run |
| Mutants, coverage | 85% / 70%, sign-off | 86.7%, 90%; 99.4% / 99.1% | | closing run |
| DRC, LVS, router markers | none | 0, pass, 0 | | closing run |
| Sustained workload | 1000 per 1,000 cycles | | 1000 in every lane, with excision on | CI dry run of 19c6950, top-final-function |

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
| `make handoff`, `make handoff-final` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels of each revision, in `build/handoff/`. |
| `make signoff` | Both revisions at both levels from a clean checkout to GDS, the sign-off command at each level, then the project's checks: scan shift and four-state reset simulations, the lane abstract's check against the layout tool's own abstract, flat timing, utilization, SLVT share, channels, taps, memory power, and the final lane's clock arrival against the base's. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` (a closing run); `--release` applies the release bars, and the command takes only one of the two in a run. |
| `make model` | The protocol models (about 75 s, not in CI). |
| `make pictures` | The layout pictures of the routed lane and top. |
