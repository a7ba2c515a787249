# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r9.png)

The picture is the final database of run `route-k9-r9`, which the release run of 2.0 rebuilt exactly, drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the shared delay line of the track's attributes and the normalizer's registers in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Releases

**Release 2.0** (commit d739149) is the signed-off release. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit (run `release-d739149`, `runs/release_d739149.rst`) rebuilt every stage and ended SIGNOFF PASS with every own check, and the run with the release bars (`signoff run --release`) passed too.
It carries the track's z0, pT, pass flags, index, shift and cut result once, in a delay line that all lanes share, keeps the lanes' pT sums as three 12-bit blocks, and moves the outline once, to the smaller area that this RTL needs at 50% over the L (the specification, sections Pipeline and Floorplan). Function, ports and the cycles at the ports are those of release 1.1, and the locked testbench passes every run unchanged. The chip's floorplan sees a new footprint, pins and supply straps, which the integration notes give.

**Release 1.1** (commit 008505a) was signed off the same way (run `release-008505a`, `runs/release_008505a.rst`) and stays buildable from its commit (see Building and testing). Release 1.0 was cut from run `route-k9-r6-skew` (commit 3b2c577).

| figure | release 1.1 (`release-008505a`) | release 2.0 (`release-d739149`) |
| --- | --- | --- |
| standard cells after synthesis | 121,978 | 114,167 |
| flip-flops after synthesis | 19,038 | 14,448 (4,590 fewer) |
| synthesized standard-cell area (LEF) | 16,140 um2 | 14,689 um2 |
| routed standard-cell area, without fill and taps | 20,376 um2 | 17,771 um2 |
| die area | 67,900 um2 (319.14 x 212.76 um) | 62,338 um2 (305.80 x 203.85 um) |
| power on the workload at SS | 80.1 mW (estimate) | 70.4 mW (estimate) |
| LVT share of cell area, without fill, decap and taps | 43.8% | 38.8% |
| clock-tree buffers | 3,012 | 2,562 |
| registers, clock gates and lockup latch (tree sinks besides the macros) | 19,120 | 14,539 |
| hold and repair buffers | 30,595 | 22,466 |
| setup at SS, hold at FF, sign-off | +9.9 ps, +2.5 ps | +18.5 ps, +6.4 ps |
| detailed routing, 7 threads | 1 h 39 min, peak 46.5 GB | 1 h 17 min 28 s, peak 43.6 GB |
| clean `make signoff` | 5 h 3 min with two stops and a 20-minute hold (about 4 h 30 min of stages) | 3 h 2 min 56 s in one session, with no stop |

## Targets and results of release 2.0

Sign-off figures come from the whole `signoff run ... --record` in both modes at SS, TT and FF in the release run `release-d739149`. The report excerpt is `runs/release_d739149_reports.rst`, and the runs table is `runs/runs.rst`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.0185 ns func (TT +0.265, FF +0.340) | sign-off |
| hold at SS, TT and FF, extracted | >= 0 | +0.0064 ns worst over both modes (FF, removal in shift), +0.0069 ns hold in func | sign-off |
| shift mode at 100 MHz | setup, hold and removal >= 0 | setup +0.910 ns, hold +0.007 ns, removal +0.006 ns | sign-off, `make reports` |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.405 ns mean at SS, port registers within 11.2 ps (sign-off); 0.433 ns late, within 11.4 ps (own report) | sign-off, `scripts/clock_report.tcl` |
| clk_rx insertion, port-register skew | as above | 0.158 ns mean at SS, within 12.7 ps (sign-off); 0.172 ns late, within 15.7 ps (own report) | as above |
| clock slew | Liberty and 60 ps at TT | 53.4 ps at worst at TT, 0 of 14,449 clock pins over | sign-off |
| data slew and capacitance | Liberty | pass; worst 0.306 ns against 0.32 ns at SS | sign-off |
| global-route overflow | 0 | 0 | flow |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, pass (77,316 markers of stock-block rules), clean | sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | flow |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.37%, VSS 2.63% (estimate, typical-only SRAM models) | sign-off |
| power on the workload at SS | reported | 70.4 mW (estimate) | sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off |
| SLVT instances | 0 | 0 in every netlist from synthesis to hand-off | `scripts/check_vt.py`, `make reports` |
| LVT share of cell area | reported | 38.8% without filler, decap and taps | `scripts/check_vt.py` |
| die area | at most 68,250 um2 | 62,338 um2 (305.80 x 203.85 um) | sign-off |
| utilization over the L | 50% | 48.9% (17,936 um2 of cells and taps, 2,857 um2 of macros) | `scripts/check_floorplan.py` |
| cells and area | about 50,000 planned, 100,000 ceiling | 114,167 after synthesis (107,209 without buffers and ties); 17,771 um2 routed without fill or taps | sign-off |
| scan chains | 12, balanced | 12 of 1,203 or 1,204 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py` |
| testbench on RTL and final netlist | every run passes | pass, 9 of 9 runs | sign-off |
| coverage | 90% lines and branches | 99.8% lines, 98.3% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off |

## Status

Release 2.0 is signed off. Its release run, the views and the reports are recorded in `runs/release_d739149.rst`, and the integration notes give its outline, pins, supply, clocks, port budgets and scan chains.

Closed in release 2.0:

- the area breakdown of release 1.1 by unit and by register (`scripts/area_breakdown.py`, `runs/area_breakdown.rst`): 612 flip-flops in each lane only carried the track's attributes,
- the shared delay line (`rtl/mvf_track_delay.sv`), with a kept landing register in every lane one stage before the stage that reads each field, and its design review (findings A1 to A5 in `doc/design_review.rst`),
- the lanes' pT sums as three 12-bit blocks whose carries settle in two idle cycles, which removed the 36-bit carry chain that was the worst path of the first run on the new outline (`runs/route_k9_r8.rst`, `runs/route_k9_r9.rst`),
- the locked testbench passes all nine runs on the changed RTL, and the five surviving mutants are proved unobservable at the ports, the lane proofs now including the shared line and the block carries (`make formal`, `runs/verification.rst`),
- the new outline with the macros, pins and IR feed points that follow it (the integration notes, sections Outline, Pins and Supply),
- the detailed router's memory: it is the router's own live data, not memory that the allocator keeps, and no allocator setting lowers it (the specification, section Routing and closure),
- the fast-corner library's added XOR, XNOR and half-adder arcs (STA-1111): the flow's sessions with both corners time those cells from the FF tables but without the added arcs, and only the sign-off command's FF figures count (the specification, same section),
- the normalizer stays where the placer puts it, since its hops hold over 0.5 ns of setup (the specification, section Floorplan),
- `make stage-times` gives every step's time and peak memory, and the ECO logs each window session's time. The 10-minute limit of a window session is 18 times the longest measured (33.6 s on `route-k9-r9`), so a machine at half the speed keeps a margin of 9,
- the stitching's check that finished chains differ by at most one cell was seen to fire on a faulty copy of the script (`runs/scan_shift.rst`).

Open:

- detailed routing peaks at 43.6 GB (41.6 GiB of the machine's 47 GiB) on 7 threads in the release run, 1 h 17 min, above the 40 GB aimed at. The memory is the router's own live data, and no allocator setting on this machine lowers it, so nothing else can run beside the stage.
- CI takes about the 20 minutes aimed at, and not always less: 19 min 34 s on a clean clone of commit 3f42833 with an empty HOME and nothing beside it, and 22 min 13 s when commit d739149 landed. Most of it is the flow from synthesis to the legal placement (20 min 42 s in the release run). The floorplan check cannot move to the global placement, where cells still lie in the notch before legalization.
- the cell count is about 114,000 after synthesis against the planned 50,000, at K = 9.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests and `signoff run --only lock,design,bench,coverage,mutants` beside the flow from synthesis through the legal placement (before the placement's timing repair), then the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make eco` (the timing ECO on the routed database, part of the build), `make formal` (the proofs for the surviving mutants), `make reports RUN=NAME` (timing, IR and Vt-mix reports with an excerpt in `runs/`), `make check-views` (the hand-off views against each other and the L), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views`), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes, so `make signoff` resumes from the last stage whose inputs are unchanged as long as `build/` is kept, also across sessions. `make stage-times` lists the time and peak memory of every step from its log.

A release is built from its own commit in a checkout of its own with an empty `build/`, for example `git worktree add ../mvf-1.1 008505a` for release 1.1 or `git worktree add ../mvf-2.0 d739149` for release 2.0, then `make signoff SIGNOFF_FLAGS=--record` in that folder. Runs `release-008505a` and `release-d739149` did exactly that.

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
