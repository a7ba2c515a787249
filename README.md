# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r7.png)

The picture is the final database of run `route-k9-r7`, drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Targets and results

Sign-off figures come from the whole `signoff run ... --record` in both modes at SS, TT and FF on run `route-k9-r7` (`runs/route_k9_r7.rst`), which ended SIGNOFF PASS, and equal those of the release run `release-008505a` from a clean checkout of commit 008505a. Its placement is that of run `route-k9-r6-skew` (commit 1fa3b82, same inputs), its clock tree, global and detailed routing were built by commit 57f1b3d, and its ECO, final database and sign-off by commit 2744848; the flow inputs of these commits are the same from the clock tree on, apart from the ECO window fix. The report excerpt is `runs/route_k9_r7_reports.rst`, and the runs table is `runs/runs.rst`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.0099 ns func (TT +0.260, FF +0.344) | `route-k9-r7`, 2744848, sign-off |
| hold at SS, TT and FF, extracted | >= 0 | +0.0025 ns worst over both modes (FF) | `route-k9-r7`, sign-off |
| shift mode at 100 MHz | setup, hold and removal >= 0 | setup +0.914 ns, hold +0.003 ns, removal +0.016 ns | `route-k9-r7`, sign-off |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.423 ns mean at SS, port registers within 7.6 ps (sign-off); 0.452 ns late, within 9.2 ps (own report) | `route-k9-r7`, sign-off and `scripts/clock_report.tcl` |
| clk_rx insertion, port-register skew | as above | 0.165 ns mean at SS, within 12.6 ps (sign-off); 0.179 ns late, within 15.7 ps (own report) | `route-k9-r7`, as above |
| clock slew | Liberty and 60 ps at TT | 50.0 ps at worst at TT, 0 of 19,039 clock pins over | `route-k9-r7`, sign-off |
| data slew and capacitance | Liberty | pass; worst 0.316 ns against 0.32 ns at SS | `route-k9-r7`, sign-off |
| global-route overflow | 0 | 0 | `route-k9-r7` |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, pass (83,860 markers of stock-block rules), clean | `route-k9-r7`, sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | `route-k9-r7` |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.38%, VSS 2.65% (estimate, typical-only SRAM models) | `route-k9-r7`, sign-off |
| power on the workload at SS | reported | 80.1 mW (estimate) | `route-k9-r7`, sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off on `route-k9-r7` |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off on `route-k9-r7` |
| SLVT instances | 0 | 0 in every netlist from synthesis to hand-off | `scripts/check_vt.py`, `make reports` on `route-k9-r7` |
| LVT share of cell area | reported | 41.0% (43.8% without filler, decap and taps) | `scripts/check_vt.py`, `route-k9-r7` |
| die area | at most 68,250 um2 | 67,900 um2 (319.14 x 212.76 um) | `route-k9-r7`, sign-off |
| cells and area | about 50,000 planned, 100,000 ceiling | 121,978 after synthesis; 20,376 um2 routed without fill or taps | sign-off on `route-k9-r7` |
| scan chains | 12, balanced | 12 of 1,586 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py`, `route-k9-r7` |
| testbench on RTL and final netlist | every run passes | pass | sign-off on `route-k9-r7` |
| coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off on `route-k9-r7` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off on `route-k9-r7` |

## Status

The block is signed off: the whole sign-off run on `route-k9-r7` ended SIGNOFF PASS with 28 checks passing and none open, the run with the release bars ended SIGNOFF PASS with 29, and `signoff/pending` is gone. Every own check passed on its final database.

**Release 1.1** is commit 008505a. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of it with an empty `build/` (run `release-008505a`, `runs/release_008505a.rst`) rebuilt every stage and ended SIGNOFF PASS with every own check passing (its lock check had nothing to compare, since that checkout lay outside the folder of the locked copies). Its logs match those of `route-k9-r7` line for line, its final netlist is the same byte for byte, and its GDS is the same once the date stamps are left out (`scripts/gds_digest.py`), so the figures, views, reports and picture of `route-k9-r7` are those of the release. Later commits change documents and a comparison script only. Release 1.0 was cut from run `route-k9-r6-skew` (commit 3b2c577) with two misses listed, both closed in 1.1.

Closed:

- the specification, interface and design review (`doc/`), and the bit-exact reference model with its float comparison,
- every RTL unit, and the self-checking testbench with its coverage and mutant bars met. The four surviving mutants are proved unobservable at the ports by `make formal` (`runs/verification.rst`),
- the func and shift constraints, the SLVT-free library set-up, synthesis, scan replacement and stitching into 12 chains with a buffer at every scan port,
- the L floorplan with its empty notch and an outline held by a fixed cell area, macros with their pins on the M4 tracks, pins, and a power grid whose M8 and M9 straps keep the technology's width and spacing rules,
- placement with timing repair, the clock trees with the late capture of the lanes' top partial products and leaves held to 50 ps at SS, the two-mode pass after global routing, detailed routing with no violation, and the timing ECO stage (changed nets routed alone in windows whose die holds every kept cell),
- on `route-k9-r7`: every sign-off check, including setup (+9.9 ps) and clock slew at TT (50.0 ps), the two misses of release 1.0,
- the own checks on `route-k9-r7`: four-state reset simulation, scan shift through all 12 chains, clock insertion and port-register skew, SLVT ban and LVT share, and the routed floorplan rules,
- `make views`, `make check-views` and `make reports` on the final database of `route-k9-r7` (excerpt in `runs/route_k9_r7_reports.rst`).
- the release bars: `signoff run --release` on `route-k9-r7` ended SIGNOFF PASS with 29 checks passing, its figures within the record's tolerance.
- the release run from a clean checkout of 008505a (`release-008505a`): SIGNOFF PASS and every own check, in 5 h 3 min including two stops and a 20-minute hold of detailed routing.

Open:

- detailed routing needs 45.8 GB of the machine's 47 GB whatever its thread count (7 threads, 1 h 33 min on `route-k9-r7`), above the 40 GB aimed at. Nothing else can run beside it, and two whole sign-off runs side by side ran out of memory.
- a clean `make signoff` takes about 4 h 30 min without holds (run `release-008505a`: 1.7 h to global routing, 1.65 h of detailed routing, 0.6 h for the ECO and the final database, 0.5 h of sign-off and own checks). Every stage keeps its database, and `make signoff` resumes from the last stage whose inputs are unchanged, as long as `build/` is kept.
- the cell count is about 122,000 after synthesis against the planned 50,000, at K = 9 (`runs/first_synthesis.rst`).
- the normalizer lands in the north column, about 70 um from the inner corner where the plan puts it.
- the margins are thin: setup +9.9 ps at SS and hold +2.5 ps at FF.
- CI took 1,547 s (25.8 minutes) on a clean checkout of commit 8a1b786 with an empty HOME (1,480 s on 1027e92 before), with the placed-database checks side by side, over the 20 minutes aimed at. Synthesis and placement to the legal database take about 23 of those minutes on 4 threads.
- the stitching's check that finished chains differ by at most one cell has not been seen to fire (`runs/scan_shift.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests and `signoff run --only lock,design,bench,coverage,mutants` beside the flow from synthesis through the legal placement (before the placement's timing repair), then the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make eco` (the timing ECO on the routed database, part of the build), `make formal` (the proofs for the surviving mutants), `make reports RUN=NAME` (timing, IR and Vt-mix reports with an excerpt in `runs/`), `make check-views` (the hand-off views against each other and the L), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views`), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes.

Tools that the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), SymbiYosys with Yices (`make formal`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest (which CI installs), and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected words, generated by `model/gen_cases.py` |
| `tests/formal/` | SymbiYosys proofs that the surviving mutants cannot be seen at the ports (`make formal`) |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | ORFS configuration, library set-up, floorplan generator, scan, power grid and placement scripts |
| `scripts/` | the project's own checks (SLVT ban and LVT share, floorplan rules, reset and scan shift simulations, clock report) |
| `signoff/` | the sign-off configuration, the locked limits and the IR check's feed points |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
