# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r7.png)

The picture is the final database of run `route-k9-r7` (release 1.1), drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Releases

**Release 1.1** (commit 008505a) is the signed-off release. Its figures are in the next section.

**Release 2.0** is being closed on the main line and is not signed off. It carries the track's z0, pT, pass flags, index, shift and cut result once, in a delay line that all lanes share, keeps the lanes' pT sums as three 12-bit blocks, and moves the outline once, to the smaller area that this RTL needs at 50% over the L (the specification, sections Pipeline and Floorplan). Function, ports and the cycles at the ports are those of release 1.1, and the locked testbench passes every run unchanged.

The release table compares release 1.1 with release 2.0 as far as it is built. Release 2.0 figures come from run `route-k9-r9` (commit 0dba91f, flow inputs of 98a3660) and from the whole sign-off run on its final database (`runs/route_k9_r9.rst`).

| figure | release 1.1 (`route-k9-r7`, `release-008505a`) | release 2.0 (`route-k9-r9`) |
| --- | --- | --- |
| standard cells after synthesis | 121,978 | 114,167 |
| flip-flops after synthesis | 19,038 | 14,448 |
| synthesized standard-cell area (LEF) | 16,140 um2 | 14,689 um2 |
| routed standard-cell area, without fill and taps | 20,376 um2 | 17,771 um2 (48.9% of the L with taps and macros) |
| die area | 67,900 um2 (319.14 x 212.76 um) | 62,338 um2 (305.80 x 203.85 um) |
| power on the workload at SS | 80.1 mW (estimate) | 70.4 mW (estimate) |
| static IR drop at SS, VDD and VSS | 2.38%, 2.65% | 2.37%, 2.63% |
| LVT share of cell area, without fill, decap and taps | 43.8% | 38.8% |
| clock-tree buffers | 3,012 | 2,562 |
| registers, clock gates and lockup latch (tree sinks besides the macros) | 19,120 | 14,539 |
| hold and repair buffers | 30,595 | 22,466 |
| setup at SS, hold at FF, sign-off | +9.9 ps, +2.5 ps | +18.5 ps, +6.4 ps |
| clock slew at TT | 50.0 ps | 53.4 ps |
| detailed routing, 7 threads | 1 h 33 min, peak 45.8 GB (46.5 GB in the release run) | 1 h 20 min 31 s, peak 42.7 GB |
| clean `make signoff` | about 4 h 30 min (5 h 3 min with stops) | not run yet |

## Release 1.1: targets and results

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

**Release 1.1** is signed off: the whole sign-off run on `route-k9-r7` ended SIGNOFF PASS with 28 checks, the run with the release bars with 29, and one `make signoff` from a clean checkout of commit 008505a (run `release-008505a`, `runs/release_008505a.rst`) rebuilt every stage and ended SIGNOFF PASS with every own check. Its logs, final netlist and GDS (without date stamps, `scripts/gds_digest.py`) equal those of `route-k9-r7`. Release 1.0 was cut from run `route-k9-r6-skew` (commit 3b2c577).

Closed for release 2.0 on the main line:

- the area breakdown of release 1.1 by unit and by register (`scripts/area_breakdown.py`, `runs/area_breakdown.rst`): 612 flip-flops in each lane only carried the track's attributes,
- the shared delay line (`rtl/mvf_track_delay.sv`), with a kept landing register in every lane one stage before the stage that reads each field, and its design review (findings A1 to A5 in `doc/design_review.rst`),
- the lanes' pT sums as three 12-bit blocks whose carries settle in two idle cycles, which removed the 36-bit carry chain that was the worst path of the first run on the new outline (`runs/route_k9_r8.rst`, `runs/route_k9_r9.rst`),
- 14,448 flip-flops after synthesis against 19,038 (4,590 fewer), and 114,167 cells against 121,978,
- the locked testbench passes all nine runs on the changed RTL (1,441 event cycles, turnaround 40), with lines 99.8%, branches 98.3% and mutants 27 of 30 and 18 of 20. The five survivors are proved unobservable at the ports, the lane proofs now including the shared line and the block carries (`make formal`, `runs/verification.rst`),
- the new outline, 305.80 x 203.85 um (62,338 um2 against 67,900), with the macros, pins and IR feed points that follow it (`doc/integration.rst`),
- the detailed router's memory: it is the router's own live data, not memory that the allocator keeps, and no allocator setting lowers it (the specification, section Routing and closure),
- the fast-corner library's added XOR, XNOR and half-adder arcs (STA-1111): the flow's sessions with both corners time those cells from the FF tables but without the added arcs, and only the sign-off command's FF figures count (the specification, same section),
- the normalizer stays where the placer puts it, since its hops hold over 0.5 ns of setup (the specification, section Floorplan),
- run `route-k9-r9` on the working build: its whole sign-off run with `--record` ended SIGNOFF PASS with 28 checks (`runs/signoff.csv` now holds its figures), and every own check passed (`runs/route_k9_r9.rst`). The run without `--record` before it passed the same 28 checks and failed only the comparison with release 1.1's recorded figures, which are lower by design (area, cells, power, wire length). Setup is +18.5 ps at SS and hold +6.4 ps at FF, wider than release 1.1's,
- `make stage-times` gives every step's time and peak memory, and the ECO logs each window session's time. The 10-minute limit of a window session is 18 times the longest measured (33.6 s on `route-k9-r9`), so a machine at half the speed keeps a margin of 9.

Open for release 2.0:

- the release run of 2.0: one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of the release commit, then `signoff run --release`, `make views`, `make reports` and the rest of the integration notes.
- detailed routing peaks at 42.7 GB on 7 threads (`route-k9-r9`, 1 h 20 min, no violation left), above the 40 GB aimed at. The memory is the router's own live data, and no allocator setting on this machine lowers it, so nothing else can run beside the stage.
- the time of a clean `make signoff` for release 2.0 is not measured. Its steps took 4 min 13 s (synthesis), 2 min 7 s (floorplan), 8 min 38 s (global placement), 4 min 45 s (placement repair), 19 min 20 s (clock tree), 33 min 13 s (global routing) and about 6 min 30 s (two-mode pass) on `route-k9-r9`, detailed routing 1 h 20 min 31 s, the ECO 6 min and the whole sign-off run about 16 min, with the own checks about 5 min more.
- CI took 25 min 14 s on a clean clone of commit 98a3660 with an empty HOME, while global and detailed routing ran beside it, over the 20 minutes aimed at.
- the cell count is about 114,000 after synthesis against the planned 50,000, at K = 9.
- the integration notes still give release 1.1's figures, apart from the new outline, macros and pins.
- the stitching's check that finished chains differ by at most one cell has not been seen to fire (`runs/scan_shift.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests and `signoff run --only lock,design,bench,coverage,mutants` beside the flow from synthesis through the legal placement (before the placement's timing repair), then the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make eco` (the timing ECO on the routed database, part of the build), `make formal` (the proofs for the surviving mutants), `make reports RUN=NAME` (timing, IR and Vt-mix reports with an excerpt in `runs/`), `make check-views` (the hand-off views against each other and the L), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views`), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes, so `make signoff` resumes from the last stage whose inputs are unchanged as long as `build/` is kept, also across sessions. `make stage-times` lists the time and peak memory of every step from its log.

Release 1.1 is built from its own commit in a checkout of its own, for example `git worktree add ../mvf-1.1 008505a`, then `make signoff SIGNOFF_FLAGS=--record` in that folder with an empty `build/`. Run `release-008505a` did exactly that (`runs/release_008505a.rst`).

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
| `scripts/` | the project's own checks (SLVT ban and LVT share, floorplan rules, reset and scan shift simulations, clock report) and reports (area by unit, step times) |
| `signoff/` | the sign-off configuration, the locked limits and the IR check's feed points |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
