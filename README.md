Kolguyev-RFFT
=============

Kolguyev-RFFT is the range-FFT and corner-turn subsystem of an imaging radar processor, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). Eight identical lanes each take four receive channels of complex baseband at one sample
per cycle, remove each chirp's mean, apply a window, run a 256-point radix-2^4 single-delay-feedback FFT and
store range bins 0 to 127 in a skewed eight-bank corner-turn memory. The top holds the AHB-Lite registers, the
chirp sequencer, ingest distribution and the merge of the eight lanes' Doppler-vector reads onto one 256-bit
network-on-chip stream.

![Placed lane](doc/pictures/rfft_lane_placed.png)

The placed lane (run bank-row-2, commit adf8cfa): eight 256x128 banks along the north edge as mirrored pairs,
the chirp buffers, delay memories and window table in the west, logic in the west part and the band under the
banks.

Status
------

This is the trial netlist: specification, reference model, protocol models, full RTL of both levels, benches,
constraints and the flow through placement. The design is not signed off: no level has a clock tree, routing,
GDS or a whole sign-off run yet, and the RTL is not frozen.

Closed: the specification and interface, the review table (DR-01 to DR-18), both protocol models, the RTL of
both levels at full size, the lane bench (nine runs) and the top bench (ten runs), all passing against the
model, the lane and top placed with positive setup slack at SS, `signoff run --early` at both
levels, and equivalence of the placed lane with its RTL.

Open: clock trees, routing, GDS, hand-off views and the whole sign-off at both levels; the scan shift
simulation, four-state reset simulation, flat timing, IR and utilization scripts of the first full pass;
coverage; the items in `signoff/pending`. The figures below come from the runs named in their rows, on
commits up to ab1d784. CI takes about 40 minutes on this machine, over its 20-minute aim, most of it in
the top's mutants (21 minutes) and the two levels' bench builds.

Targets against results
-----------------------

Figures at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, ideal clocks, from the
placed databases. A dash means the stage that measures it has not run yet.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Core clock, setup WNS after placement | 1.0 GHz, >= 0 ps | +63.5 ps, TNS 0 | +58.5 ps, TNS 0 | bank-row-2 (adf8cfa), top-place-3 (0ea2313) |
| Lane bench, top bench | every run passes | 9 of 9 | 10 of 10 | `signoff run --only bench` in CI (ab1d784) |
| Mutants | 85% of 30, 70% of 20 control | pass | 83% of 30 (open), control pass | `signoff run --only mutants` in CI (ab1d784) |
| Sustained workload, samples per 1,000 cycles per lane | 1000 | | 1000 | top bench `+test=workload` in `signoff run --only bench` (ab1d784) |
| Cells, synthesized / placed | 24,000 lane, 14,000 top (plan); 48,000 / 28,000 limit | 24,210 / 25,730 | 15,489 / 23,922 | bank-row-2, top-place-3 |
| SRAM macros | 13 a lane, 104 in all | 13 | 8 lanes | floorplan |
| Utilization, lane | 52% routed (base) | 51.55% placed | | bank-row-2 |
| SLVT share of cells | <= 25% | 3.82% | 3.21% | bank-row-2, top-place-3 |
| Channels between lanes | <= 12 um | | 12 um, strips 21.6 / 21.6 / 18.9 um | top floorplan |
| Clock insertion / skew, derated | <= 600 ps / <= 100 ps | - | - | clock tree not built |
| Static IR drop | <= 3% (0.5% lane, 2.5% top) | - | - | grid analysis not run |
| Hold, routing, DRC, LVS, power | sign-off | - | - | not run |
| Protocol models | no error | tile ownership: 3.9 M states, no error | handshake: 4.3 M states, no error | `make model` (143bf68) |
| FFT SQNR, full-scale tone | stated in the specification | 62.1 dB | | `python3 model/rfft_model.py` |

Documents
---------

- `doc/specification.rst`: function, arithmetic, memory map, clocks, resets, floorplan and budgets.
- `doc/interface.rst`: ports, registers and the outcome of every conflict, for verification.
- `doc/design_review.rst`: the review's findings and the run or test covering each.
- `doc/protocol_models.rst`: the Murphi models of tile ownership and the register handshake.
- `runs/README.rst`: the run table and the records of runs that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and the step
  each runs.

Use
---

Required tools: the installed `signoff` command (the project's sign-off), the four tools of `tools/README.rst`,
OpenROAD, Verilator, Python 3 with NumPy, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, generated-file checks, the floorplan check's self-test, `signoff run --only lock,design,bench,mutants` on both levels, the lane through placement with the floorplan check and equivalence with the RTL, `signoff run --early` on the placed lane and the synthesized top. Ends with a count of passed and failed steps. |
| `make place-lane`, `make place-top` | Synthesis, floorplan and placement of each level, with a database after each stage. |
| `make model` | The protocol models (about 75 s, not in CI). |
| `make pictures` | The layout picture above. |
