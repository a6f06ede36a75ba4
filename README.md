Kolguyev-RFFT
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Eight identical lanes each take four receive channels of complex baseband at one sample
per cycle, remove each chirp's mean, apply a window, run a 256-point radix-2^4 single-delay-feedback FFT and
store range bins 0 to 127 in a skewed eight-bank corner-turn memory. The top holds the AHB-Lite registers, the
chirp sequencer, ingest distribution and the merge of the eight lanes' Doppler-vector reads onto one 256-bit
network-on-chip stream.

![Routed top](doc/pictures/rfft_top_routed.png)

The routed top of commit e751a2f: two columns of four lanes (217.08 x 101.52 um each) in a 510.84 x 461.16 um
die, the ingest strip on the west, the read merge in the wider east strip, the AHB-Lite slave and sequencer in
the south strip; the top's signals cross the lanes on M7 under the M8 and M9 supply mesh. The routed lane is
in `doc/pictures/rfft_lane_routed.png`.

Status
------

This is the first full pass of the base revision: both levels run from RTL through scan, clock trees,
routing and an ECO round to GDS and hand-off views, and each has had a whole sign-off run. The lane is signed
off. The top is not: it is open on the items listed below and in `signoff/pending`.

RTL freeze: commit 6852afb. The RTL has not changed since; from here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The lane outline is frozen at 4,020 sites by 376
rows (217.08 x 101.52 um, 22,038.0 um2 of core); the derivation is in the specification, section Floorplan.

The figures below come from commit e751a2f and the runs named in the table; the run records are in `runs/`.

Open:
- Top sign-off items listed in `signoff/pending`, with their figures and causes.
- Clock skew across all lanes: 106.7 ps against the 100 ps limit in the flat timing of e751a2f, after three
  attempts (`runs/clock_skew.rst`). Insertion (531.9 ps) is within its limit. The architecture's clock
  budgets (lane 200 ps and 30 ps, lane pins 20 ps, port pairs 15 ps) are missed by the same run.
- Static IR drop at the top: 4.29% on VDD and 4.67% on VSS at a lane against the top's 2.5%.
- Slew at the top: 8 pins over the 320 ps limit; the ECO round that mends all but one was added after the
  layout was made, and the top has not been rebuilt with it.
- 16 end-of-line markers on M5 at two south pins of each lane in the top (`runs/signoff/rfft_top.txt`).
- Two top mutants survive: the reset value of `product_first` in the FFT rounding and one bit of an FFT
  meta entry, neither of which changes a port or register that the specification defines.
- The final revision (interference excision) has not started.

Targets against results
-----------------------

Figures at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, on extracted
parasitics. Lane figures are from the sign-off run of lane-final-4 (e751a2f), top figures from
top-final-1 (e751a2f), whole-design figures from the project's flat timing and figure scripts on the same
layouts.

| Target | Limit | Lane | Top | Whole design | Run |
|---|---|---|---|---|---|
| Core clock, setup WNS | 1.0 GHz, >= 0 ps | +51.5 ps | +18.2 ps | +38.3 ps flat | sign-off runs lane-final-4, top-final-1; flat timing |
| Hold WNS (FF) | >= 0 ps | +8.0 ps | +6.0 ps | +8.0 ps flat | as above |
| Clock insertion, derated | <= 600 ps (200 lane, 360 top) | 191.9 ps alone, 215.6 ps in the top | 299.5 ps to the lane pins | 531.9 ps | lane sign-off; flat timing, e751a2f |
| Clock skew, derated | <= 100 ps (30 lane, 20 lane pins) | 28.6 ps alone, 58.8 ps in the top | lane pins 29.9 ps | 106.7 ps (open) | lane sign-off; flat timing, e751a2f |
| Port register pairs across a lane edge | 15 ps (budget) | | | 41.6 ps worst, 713 of 1,520 over | flat timing, e751a2f |
| Utilization, routed lane | 52% (base) | 51.82% | | | lane-final-4 |
| Cells placed | 48,000 lane, 28,000 top (limits) | 26,955 | 27,465 | 243,105 | sign-off runs |
| SRAM macros | 13 a lane, 104 in all | 13 | 8 lanes | 104 | floorplan |
| SLVT share of cells | <= 25% | 4.06% | 5.93% | 4.3% | lane-final-4, top-final-1 |
| Channels between lanes | <= 12 um | | 11.592 um, 11.952 um | | top floorplan, e751a2f |
| Static IR drop | <= 3% (0.5% lane, 2.5% top) | 0.43% | 4.29% VDD, 4.67% VSS (open) | | sign-off runs; top rerun with `--only power,ir` |
| Power at 1.0 GHz, workload | memories at the specification's figures | 96.2 mW, 81.7 mW of it memories | 778.2 mW, 769.5 mW of it the lanes | | sign-off runs |
| Sustained workload, samples per 1,000 cycles per lane | 1000 | | 1000 | | top bench `+test=workload` |
| Mutants | 85% general, 70% control | 86.7%, 90% | 93.3%, 90% | | sign-off runs |
| Coverage, lines / branches | sign-off | 99.3% / 98.9% | 99.1% / 98.3% | | sign-off runs |
| DRC, LVS | no error | 0 DRC, LVS pass | 0 DRC, LVS pass | | sign-off runs |
| Router markers | none | 0 | 16 (open) | | sign-off runs |
| Protocol models | no error | tile ownership: 3.9 M states | handshake: 4.3 M states | | `make model` (143bf68) |
| FFT SQNR, full-scale tone | stated in the specification | 62.1 dB | | | `python3 model/rfft_model.py` |

Documents
---------

- `doc/specification.rst`: function, arithmetic, memory map, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, registers and the outcome of every conflict, for verification.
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
| `make ci` | The test command. Model tests and generated-file checks, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane through placement with the floorplan check, equivalence with the RTL and the gate-level scan and reset checks, `signoff run --early` on the placed lane and the synthesized top. The three lines of steps run side by side; it ends with a count of passed and failed steps. |
| `make final-lane`, `make final-top` | Each level from synthesis to the final routed database, with a database after each stage. |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, in `build/handoff/`. |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level, then the project's checks: scan shift and four-state reset simulations, flat timing, utilization, SLVT share, channels, taps and memory power. |
| `make model` | The protocol models (about 75 s, not in CI). |
| `make pictures` | The layout pictures of the routed lane and top. |
