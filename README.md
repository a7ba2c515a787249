# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/release_7ee1bbb.png)

The picture is the final database of the release run of 2.2, `release-7ee1bbb`, drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour along the notch's two inner edges, the normalizer in black in the north column, the shared delay line of the track's attributes in brown, the configuration in lavender in the east arm, the output unit in pink by its pins, the FIFO, ingest and track store logic in navy, other cells in light grey, and the notch empty.

## Releases

**Release 2.2** (commit 7ee1bbb) is signed off. It mends the status queue, which lost events at the stated event rate when more than 16 configuration packets met in it: at one event every 1,530 cycles an event's status words wait until its header leaves, after its fit, so the queue must hold the words of the event being fitted beside those of the next one. The queue now holds 32 words, an open event is dropped only when 16 or more words wait for its end word (its own and those behind it), and a packet that finds the queue full otherwise waits for the words of earlier events to leave. The interface document, section Status words, gives the bound at the stated event rate: at most 32 packets between a header and the third header after it, and 16 before each header for events of 192 tracks on consecutive edges. The status count is six bits wide inside the block and keeps its 8-bit field in the header. Ports, pins, outline, word formats and constraints are those of release 2.1, and the locked testbench is unchanged, with two new runs, `config_burst` and `config_steady`, that fail on release 2.1's RTL. The layout is new from synthesis on, so its timing views replace those of 2.1.
`make signoff SIGNOFF_FLAGS=--record` ran once in a fresh clone of 7ee1bbb with an empty `build/` (run `release-7ee1bbb`, `runs/release_7ee1bbb.rst`) and ended SIGNOFF PASS in `func`, `shift` and `capture` at SS, TT and FF with every own check, and the run with the release bars (`signoff run --release`) passed too. The testbench passed all 11 runs on the final netlist from every start.
The first release run of 2.2, `release-f23c99a`, stopped in the timing ECO, and commit 7ee1bbb changes only that stage among the flow's inputs (`runs/release_7ee1bbb.rst` gives the cause and the fix).
The margins are smaller than 2.1's: `func` setup is +4.0 ps at SS (2.1: +24.1 ps) on lane 6's exponential, whose capturing clock leaf is reached 61 ps before the launching one, and the worst hold over all modes is +5.8 ps at FF (2.1: +7.4 ps).
No ECO script or patch belongs to release 2.1's layout alone: the timing ECO is a stage of the flow (`flow/eco.tcl`) and ran again on the new routed database.
Later commits change only documents, run records and one comment in `flow/eco.tcl`. That comment changes no command, but its stamp makes a build at a later commit run the ECO again.

**Release 2.1** (commit 51fc69d, run `release-51fc69d`, `runs/release_51fc69d.rst`) added the scan capture cycle to sign-off and the test hand-off: the `capture` constraint mode (both clocks at the tester's 10 ns in phase, `test_mode` held at 1, `scan_en` timed from its port to every SE pin of scan flip-flops and clock gates, every port budgeted at 4.0 ns into both clocks), a planned `scan_en` buffer tree, the flow's repair of all three modes, a capture simulation of the final netlist, a chain description, and a `capture` SDC and Liberty view with the `scan_en` arcs. Its status queue has 16 entries and loses events as described above. A clean `make signoff` of 51fc69d (run `clean-51fc69d`) repeated its databases exactly.

**Release 2.0** (commit d739149, run `release-d739149`, `runs/release_d739149.rst`) and **release 1.1** (commit 008505a, run `release-008505a`) were signed off the same way in the `func` and `shift` modes and stay buildable from their commits (see Building and testing). Release 1.0 was cut from run `route-k9-r6-skew` (commit 3b2c577).

| figure | release 2.1 (`release-51fc69d`) | release 2.2 (`release-7ee1bbb`) |
| --- | --- | --- |
| status queue | 16 entries, events lost beyond 16 packets in the queue | 32 entries, the bound of the interface document, section Status words |
| standard cells and flip-flops after synthesis | 114,167 and 14,448 | 117,460 and 15,370 |
| clock gates | 90 (82 on `clk_core`, 8 on `clk_rx`) | 106 (98 and 8) |
| pass after global routing, buffers on scan hops | 1,526 | 2,330 |
| timed endpoints over the modes (sign-off) | 102,725 | 109,243 |
| routed standard-cell area, without fill and taps | 17,588 um2 | 18,315 um2 |
| utilization over the L | 48.4% | 50.1% |
| die area | 62,338 um2 | 62,338 um2, the same outline and pins |
| power on the workload at SS | 70.4 mW (estimate) | 70.8 mW (estimate) |
| LVT share of cell area, without fill, decap and taps | 39.2% | 40.2% |
| `func` setup at SS, sign-off | +24.1 ps | +4.0 ps |
| `func` hold at FF, sign-off | +7.382 ps | +5.761 ps |
| worst hold and removal over all modes, sign-off | +7.4 ps (removal +10.0 ps) | +5.8 ps (removal +18.6 ps) |
| timing ECO | 15 setup and 7 hold moves, one slew buffer | 20 setup and 35 hold moves, 4 hold buffers |
| detailed routing, 7 threads | 1 h 14 min 50 s, peak 43.0 GB | 2 h 39 min 34 s, peak 45.0 GB |
| clean `make signoff` | 3 h 30 min 40 s (`clean-51fc69d`) | 5 h 48 min 9 s in one call (`release-7ee1bbb`), with detailed routing 41 min longer than in `release-f23c99a` |

## Targets and results of release 2.2

Sign-off figures come from the whole `signoff run ... --record` in the three modes at SS, TT and FF in the release run `release-7ee1bbb`. The report excerpt is `runs/release_7ee1bbb_reports.rst`, and the runs table is `runs/runs.rst`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.0040 ns func (TT +0.273, FF +0.338) | sign-off |
| hold at SS, TT and FF, extracted | >= 0 | +0.0058 ns worst over the three modes (FF, lane 7's `weight_combined` to `sum_w` in each), removal +0.0186 ns | sign-off |
| shift mode at 100 MHz | setup, hold and removal >= 0 | setup +0.914 ns, hold +0.006 ns, removal +0.019 ns | sign-off |
| capture mode at 100 MHz | setup, hold and removal >= 0 | setup +0.914 ns, hold +0.006 ns, removal +0.019 ns; `scan_en` to SE pins setup +5.025 ns at SS and hold +0.119 ns at FF, into both clocks and the clock gates | sign-off, `make reports` |
| `scan_en` tree | planned, slew within Liberty | 591 buffers to 15,470 SE pins, insertion 0.288 to 0.501 ns at SS and 0.175 to 0.337 ns at FF, worst SE slew 145 ps at SS | `make scan-en-report` |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.431 ns mean at SS, port registers within 7.3 ps (sign-off); 0.461 ns late (own report) | sign-off, `scripts/clock_report.tcl` |
| clk_rx insertion, port-register skew | as above | 0.160 ns mean at SS, within 12.0 ps (sign-off); 0.174 ns late (own report) | as above |
| clock slew | Liberty and 60 ps at TT | 54.4 ps at worst at TT, 0 of 15,371 clock pins over | sign-off |
| data slew and capacitance | Liberty | pass; worst 0.299 ns against 0.32 ns at SS | sign-off |
| global-route overflow | 0 | 0 | flow |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, pass (77,073 markers of stock-block rules), clean | sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | flow |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.37%, VSS 2.63% (estimate, typical-only SRAM models) | sign-off |
| power on the workload at SS | reported | 70.8 mW (estimate) | sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off |
| SLVT instances | 0 | 0 in every netlist from synthesis to hand-off | `scripts/check_vt.py`, `make reports` |
| LVT share of cell area | reported | 40.2% without filler, decap and taps | `scripts/check_vt.py` |
| die area | at most 68,250 um2 | 62,338 um2 (305.80 x 203.85 um) | sign-off |
| utilization over the L | 50% | 50.1% (18,479 um2 of cells and taps, 2,857 um2 of macros) | `scripts/check_floorplan.py` |
| cells and area | about 50,000 planned, 100,000 ceiling | 117,460 after synthesis (110,255 without buffers and ties); 18,315 um2 routed without fill or taps | sign-off |
| scan chains | 12, balanced | 12 of 1,280 or 1,281 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py` |
| scan capture | every chain bit as expected | pass on the final netlist, 16 random patterns for each clock, 487,488 unloaded bits, 260 SRAM data registers masked | `scripts/scan_capture.py` |
| test views | chain description, capture SDC and Liberty | written and checked, `make check-views` passes | `make views`, `scripts/check_views.py` |
| testbench on RTL and final netlist | every run passes | 11 of 11 runs on the RTL, and on the synthesized and final netlists from three random starts and from all ones | sign-off |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off |

## Status

Release 2.2 (commit 7ee1bbb) is signed off: run `release-7ee1bbb` ended SIGNOFF PASS with every own check, and `signoff run --release` passed. Its record and report excerpt are `runs/release_7ee1bbb.rst` and `runs/release_7ee1bbb_reports.rst`, `make views` builds its hand-off views, and the integration notes describe it.

Closed in release 2.2:

- the status queue at the stated event rate: 32 entries, an open event dropped only when 16 or more words wait for its end word, and a packet that finds the queue full waiting for the words of earlier events (`rtl/mvf_config.sv`, `rtl/mvf_ingest.sv`, the interface document, section Status words, and rows S7, C1 and C2 of `doc/design_review.rst`),
- the bench runs `config_burst` and `config_steady`, which send 17 packets between two events, nine, sixteen and ten packets before each header (the last with the words of three events waiting at once), a full queue behind an earlier event's words with the output stalled, and an event that owns all 32 words. Both fail on release 2.1's RTL and pass on the RTL and on the final netlist of 2.2, and the locked runs pass unchanged (`runs/verification.rst`),
- twelve statements of the interface, the integration notes, the review and the plan that were missing or wrong, among them the minimum reset length over both clocks, the order of association words, the output's 27 of every 100 cycles, and the reciprocal's scale,
- the layout of 2.2, signed off in the three modes from a clean checkout (`runs/release_7ee1bbb.rst`),
- the timing ECO's stop in `release-f23c99a`, and the `capture` removal of the core reset synchronizer that the stage had read at -8.7 ps, which sign-off reads at +18.6 ps in the release, so the reset path needed no change (`flow/eco.tcl`, `runs/release_7ee1bbb.rst`).

Open in release 2.2:

- the link can carry up to 256 configuration packets beside each event of 192 tracks, and the queue holds the words of at most three events, 32 in all. More packets between a header and the third header after it wait in the FIFO, and beyond its eight words the link's words are lost and, for packets, neither echoed nor counted. A queue for the link's full rate would need about 770 entries of 57 bits, which the plan's flip-flop and macro budget does not give,
- an event that is open while 16 or more words wait for its end word is dropped by the next packet inside it, so packets sent inside events are held to that limit. The locked `config` run expects this drop,
- the timing margins are smaller than release 2.1's: `func` setup +4.0 ps at SS, on lane 6's exponential (`u_exp.fraction_q[5]` to `u_exp.g[16]`, where the capturing leaf is reached 61 ps before the launching one), and +5.8 ps of hold at FF. Every path that starts at lane 6's `u_exp.g[14]` to `g[16]` has 0.97 ns or more to spare, so a later clock on the exponential's output registers, as the flow gives the `z_part_3` registers after the clock tree, would give that path back its margin. It was not tried, since it changes every stage from the clock tree on,
- the timing ECO reads the removal of the reset ports about 13 ps lower than sign-off, since it takes the ports' reference clock arrival again with six scenes loaded. Its hold repair buffers the reset path for that reading (4 buffers in this release), and the stage ends on its pass count without meeting its own +24 ps setup target,
- detailed routing took 2 h 39 min 34 s and peaked at 45.0 GB (42.9 GiB of the machine's 47 GiB) on 7 threads, so nothing else can run beside it. The same routing took 1 h 58 min in run `release-f23c99a`, with the same result,
- the capture simulation cannot see a stuck SE at 2,471 gated flip-flops whose gates the random patterns never opened at the right time, at the 260 masked SRAM data registers, or at 18 of the 106 clock gates (`runs/scan_capture.rst`),
- the `capture` Liberty constraints leave out the sign-off's derates and uncertainty, about 10% on the `scan_en` figures, as the func views do (`runs/test_views.rst`). The chain description lists no buffers on the scan paths, and the check's rule that a chain changes clock only at a lockup latch has not been seen to fail,
- CI takes longer than the 20 minutes aimed at: 25 min 16 s on a clean clone of commit 7a93d3d with an empty HOME and only the system's PATH, with nothing beside it, and 31 min 7 s on a clean clone of 8d04faa beside the global routing and the start of detailed routing of the release run. Most of it is the flow from synthesis to the legal placement. The floorplan check cannot move to the global placement, where cells still lie in the notch before legalization,
- the cell count is about 117,000 after synthesis against the planned 50,000, at K = 9.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests and `signoff run --only lock,design,bench,coverage,mutants` beside the flow from synthesis through the legal placement (before the placement's timing repair), then the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make eco` (the timing ECO on the routed database, part of the build), `make formal` (the proofs for the surviving mutants), `make reports RUN=NAME` (timing, IR and Vt-mix reports with an excerpt in `runs/`), `make check-views` (the hand-off views against each other and the L), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF for `func` and `capture`, netlist, SPEF, SDCs and the scan chain description in `build/views`), `make scan-capture` (the capture simulation), `make scan-en-report` (the `scan_en` tree in `capture` at SS and FF), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes, so `make signoff` resumes from the last stage whose inputs are unchanged as long as `build/` is kept, also across sessions. `make stage-times` lists the time and peak memory of every step from its log.

A release is built from its own commit in a checkout of its own with an empty `build/`, for example `git worktree add ../mvf-2.2 7ee1bbb` for release 2.2, `git worktree add ../mvf-2.1 51fc69d` for release 2.1, `git worktree add ../mvf-2.0 d739149` for release 2.0 or `git worktree add ../mvf-1.1 008505a` for release 1.1, then `make signoff SIGNOFF_FLAGS=--record` in that folder. Runs `release-008505a`, `release-d739149`, `release-5835244`, `clean-51fc69d` and `release-7ee1bbb` did that, and runs `release-51fc69d` and `eco-7ee1bbb` resumed an earlier release run's build from its ECO stage.

Tools that the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), SymbiYosys with Yices (`make formal`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest (which CI installs), and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected words, generated by `model/gen_cases.py` |
| `tests/formal/` | SymbiYosys proofs that the surviving mutants cannot be seen at the ports (`make formal`) |
| `constraints/` | one SDC for each mode, `func`, `shift` and `capture` |
| `flow/` | ORFS configuration, library set-up, floorplan generator, scan, power grid and placement scripts |
| `scripts/` | the project's own checks (SLVT ban and LVT share, floorplan rules, reset, scan shift and scan capture simulations, clock report, hand-off views) and reports (area by unit, step times, the `scan_en` tree) |
| `signoff/` | the sign-off configuration, the locked limits and the IR check's feed points |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
