# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/release_51fc69d.png)

The picture is the final database of the release run of 2.1, `release-51fc69d`, drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the shared delay line of the track's attributes and the normalizer's registers in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Releases

**Release 2.2** (commit f23c99a) is not signed off. It mends the status queue, which lost events at the stated event rate when more than 16 configuration packets met in it: at one event every 1,530 cycles an event's status words wait until its header leaves, after its fit, so the queue must hold the words of the event being fitted beside those of the next one. The queue now holds 32 words, an open event is dropped only when 16 or more words wait for its end word (its own and those behind it), and a packet that finds the queue full otherwise waits for the words of earlier events to leave. The interface document, section Status words, gives the bound at the stated event rate: at most 32 packets between a header and the third header after it, and 16 before each header for events of 192 tracks on consecutive edges. The status count is six bits wide inside the block and keeps its 8-bit field in the header. Ports, pins, outline, word formats and constraints are those of release 2.1, and the locked testbench is unchanged, with two new runs, `config_burst` and `config_steady`, that fail on release 2.1's RTL. The layout is new from synthesis on, so its timing views replace those of 2.1.
`make signoff SIGNOFF_FLAGS=--record` ran in a fresh clone with an empty `build/` (run `release-f23c99a`, `runs/release_f23c99a.rst`). It started at commit 000a133, which holds the whole change to the RTL, and the later commits up to f23c99a, which change only test cases, the case generator and documents and no input of any flow stage, were pulled into the clone during its global placement. Routing ended clean, but the timing ECO stopped in its second pass with RSZ-0074 (a net's global route reached one of its three pins after the window routing), after its first pass had left `func` setup at -0.5 ps and the `capture` removal of the core reset synchronizer at -8.7 ps on its own timing. So the new layout has no final database, no GDS and no sign-off run, and `signoff/pending` lists it. The record gives the path, a second session's reading of it (+6.6 ps at FF) and the next run's work.
No ECO script or patch belongs to release 2.1's layout alone: the timing ECO is a stage of the flow (`flow/eco.tcl`) and ran again on the new routed database.
Until 2.2 is signed off, the signed-off layout is release 2.1's, built from commit 51fc69d, whose status queue has 16 entries and loses events as described above.

**Release 2.1** (commit 51fc69d) is the last signed-off release. It adds the scan capture cycle to sign-off and hands the chip what its test team needs: the `capture` constraint mode (both clocks at the tester's 10 ns in phase, `test_mode` held at 1, `scan_en` timed from its port to all 14,532 SE pins of scan flip-flops and clock gates, every port budgeted at 4.0 ns into both clocks), a planned `scan_en` buffer tree in place of the 67-stage chain that the general repair had built, the flow's repair of all three modes, a capture simulation of the final netlist, a chain description, and a `capture` SDC and Liberty view with the `scan_en` arcs. Function, RTL, ports, pins and outline are those of release 2.0, and the locked testbench is unchanged.
The first cut of 2.1, commit 5835244, was built by `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty `build/` (run `release-5835244`, `runs/release_5835244.rst`) and ended SIGNOFF PASS in all three modes, but its `func` setup was 9.6 ps below release 2.0's floor. Commit 51fc69d changes only the timing ECO among the flow's inputs: it meets a +24 ps `func` setup target and a +8 ps hold target first by LVT/RVT swaps, which keep every wire and are timed exactly on the extracted parasitics. `make signoff SIGNOFF_FLAGS=--record` at 51fc69d in the same clone (run `release-51fc69d`, `runs/release_51fc69d.rst`) rebuilt the ECO and everything after it, as the stage stamps follow the content of the inputs, and ended SIGNOFF PASS in `func`, `shift` and `capture` at SS, TT and FF with every own check. The run with the release bars (`signoff run --release`) passed too. A clean `make signoff SIGNOFF_FLAGS=--record` of 51fc69d in a fresh clone with an empty `build/` (run `clean-51fc69d`) then built the same placed, routed and final databases, the same GDS apart from its date stamps and the same sign-off figures, and passed the same checks.

**Release 2.0** (commit d739149, run `release-d739149`, `runs/release_d739149.rst`) and **release 1.1** (commit 008505a, run `release-008505a`) were signed off the same way in the `func` and `shift` modes and stay buildable from their commits (see Building and testing). Release 1.0 was cut from run `route-k9-r6-skew` (commit 3b2c577).

| figure | release 2.0 (`release-d739149`) | release 2.1 (`release-51fc69d`) |
| --- | --- | --- |
| constraint modes in sign-off | `func`, `shift` | `func`, `shift`, `capture` |
| timed endpoints over the modes (sign-off) | 58,792 | 102,725 |
| standard cells and flip-flops after synthesis | 114,167 and 14,448 | the same netlist |
| `scan_en` tree | a chain of 1,332 buffers, 67 deep, 7 SE pins on the port | 588 buffers, SE pins at depth 5 to 7, one buffer on the port |
| `scan_en` insertion to the SE pins at SS | 0.027 to 3.565 ns | 0.252 to 0.575 ns |
| `scan_en` hold at the SE pins in `capture`, sign-off at FF | -23.0 ps (not timed in 2.0; timed on its layout) | +108 ps into `clk_core` flip-flops, +313 ps into `clk_rx` flip-flops, +192 ps into clock gates |
| routed standard-cell area, without fill and taps | 17,771 um2 | 17,588 um2 |
| die area | 62,338 um2 | 62,338 um2, the same outline and pins |
| power on the workload at SS | 70.4 mW (estimate) | 70.4 mW (estimate) |
| LVT share of cell area, without fill, decap and taps | 38.8% | 39.2% |
| `func` setup at SS, sign-off | +18.5 ps | +24.1 ps (5.6 ps more) |
| `func` hold at FF, sign-off | +6.878 ps | +7.382 ps (0.5 ps more) |
| worst hold and removal over all modes, sign-off | +6.4 ps (removal in `shift`) | +7.4 ps (hold, the same scan hop in every mode; removal +10.0 ps) |
| detailed routing, 7 threads | 1 h 17 min 28 s, peak 43.6 GB | 1 h 14 min 50 s, peak 43.0 GB |
| clean `make signoff` | 3 h 2 min 56 s in one session | 3 h 30 min 40 s in one call (`clean-51fc69d`), and 55 min 17 s from the ECO on in the first cut's clone |

## Targets and results of release 2.1

The layout figures below are those of release 2.1. The rows of the testbench, coverage and mutants are those of the RTL of 2.2 at commit f23c99a, from its local CI run, and the layout of 2.2 has not reached sign-off.

Sign-off figures come from the whole `signoff run ... --record` in the three modes at SS, TT and FF in the release run `release-51fc69d`. The report excerpt is `runs/release_51fc69d_reports.rst`, and the runs table is `runs/runs.rst`. Figures that the ECO does not touch (the `scan_en` tree, the clock report) are the same as in `release-5835244`, and were read again in `release-51fc69d`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.0241 ns func (TT +0.268, FF +0.340) | sign-off |
| hold at SS, TT and FF, extracted | >= 0 | +0.0074 ns worst over the three modes (FF, the same scan hop in each), removal +0.0100 ns | sign-off |
| shift mode at 100 MHz | setup, hold and removal >= 0 | setup +0.912 ns, hold +0.007 ns, removal +0.010 ns | sign-off |
| capture mode at 100 MHz | setup, hold and removal >= 0 | setup +0.912 ns, hold +0.007 ns, removal +0.010 ns; `scan_en` to SE pins setup +5.046 ns at SS and hold +0.108 ns at FF, into both clocks and the clock gates | sign-off, `make reports` |
| `scan_en` tree | planned, slew within Liberty | 588 buffers, insertion 0.252 to 0.575 ns at SS and 0.149 to 0.398 ns at FF, worst SE slew 164 ps at SS | `make scan-en-report` |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.430 ns mean at SS, port registers within 15.1 ps (sign-off); 0.461 ns late (own report) | sign-off, `scripts/clock_report.tcl` |
| clk_rx insertion, port-register skew | as above | 0.160 ns mean at SS, within 13.7 ps (sign-off); 0.174 ns late (own report) | as above |
| clock slew | Liberty and 60 ps at TT | 54.3 ps at worst at TT, 0 of 14,449 clock pins over | sign-off |
| data slew and capacitance | Liberty | pass; worst 0.297 ns against 0.32 ns at SS | sign-off |
| global-route overflow | 0 | 0 | flow |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, pass (77,309 markers of stock-block rules), clean | sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | flow |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.37%, VSS 2.63% (estimate, typical-only SRAM models) | sign-off |
| power on the workload at SS | reported | 70.4 mW (estimate) | sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off |
| SLVT instances | 0 | 0 in every netlist from synthesis to hand-off | `scripts/check_vt.py`, `make reports` |
| LVT share of cell area | reported | 39.2% without filler, decap and taps | `scripts/check_vt.py` |
| die area | at most 68,250 um2 | 62,338 um2 (305.80 x 203.85 um) | sign-off |
| utilization over the L | 50% | 48.4% (17,752 um2 of cells and taps, 2,857 um2 of macros) | `scripts/check_floorplan.py` |
| cells and area | about 50,000 planned, 100,000 ceiling | 114,167 after synthesis (107,209 without buffers and ties); 17,588 um2 routed without fill or taps | sign-off |
| scan chains | 12, balanced | 12 of 1,203 or 1,204 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py` |
| scan capture | every chain bit as expected | pass on the final netlist, 16 random patterns for each clock, 457,984 unloaded bits, 260 SRAM data registers masked | `scripts/scan_capture.py` |
| test views | chain description, capture SDC and Liberty | written and checked, `make check-views` passes | `make views`, `scripts/check_views.py` |
| testbench on RTL and final netlist | every run passes | 2.2: 11 of 11 runs on the RTL, and on the synthesized netlist of `release-f23c99a`; no final netlist. 2.1: 9 of 9 on RTL and final netlist | CI, `signoff run --only gatesim`, sign-off of 2.1 |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches (2.2) | CI |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (2.2) | CI |

## Status

Release 2.2 (commit f23c99a) mends the status queue in the RTL, its tests and its documents, and is not signed off: its first release run, `release-f23c99a`, stopped in the timing ECO (`runs/release_f23c99a.rst`). Release 2.1 (commit 51fc69d) stays the signed-off release, with its release run, views and reports in `runs/release_51fc69d.rst`. The integration notes describe release 2.1's layout, with the interface of 2.2's RTL.

Closed in release 2.2:

- the status queue at the stated event rate: 32 entries, an open event dropped only when 16 or more words wait for its end word, and a packet that finds the queue full waiting for the words of earlier events (`rtl/mvf_config.sv`, `rtl/mvf_ingest.sv`, the interface document, section Status words, and rows S7, C1 and C2 of `doc/design_review.rst`),
- the bench runs `config_burst` and `config_steady`, which send 17 packets between two events, nine, sixteen and ten packets before each header (the last with the words of three events waiting at once), a full queue behind an earlier event's words with the output stalled, and an event that owns all 32 words. Both fail on release 2.1's RTL and pass now, and the locked runs pass unchanged (`runs/verification.rst`),
- twelve statements of the interface, the integration notes, the review and the plan that were missing or wrong, among them the minimum reset length over both clocks, the order of association words, the output's 27 of every 100 cycles, and the reciprocal's scale,
- local CI on a clean clone of f23c99a with an empty HOME and only the system's PATH, which passed in 23 min 3 s beside the release run's placement and clock tree.

Open in release 2.2:

- the link can carry up to 256 configuration packets beside each event of 192 tracks, and the queue holds the words of at most three events, 32 in all. More packets between a header and the third header after it wait in the FIFO, and beyond its eight words the link's words are lost and, for packets, neither echoed nor counted. A queue for the link's full rate would need about 770 entries of 57 bits, which the plan's flip-flop and macro budget does not give,
- an event that is open while 16 or more words wait for its end word is dropped by the next packet inside it, so packets sent inside events are held to that limit. The locked `config` run expects this drop,
- the layout of 2.2 is not signed off. Its release run stopped in the timing ECO with `func` setup at -0.5 ps (lane 6's exponential) and the `capture` removal of `u_core_reset.stage1` and `stage2` at -8.7 ps on the ECO's own timing, where a second session reads +6.6 ps at FF. The next run times that removal with the sign-off command's scripts, gives the reset path its delay before routing if the miss is real, and keeps the second pass's slew repair off nets whose global routes the window routing left partial (`runs/release_f23c99a.rst`, `signoff/pending`),
- detailed routing of the 2.2 netlist took 1 h 58 min and peaked at 45.3 GB (43.2 GiB of the machine's 47 GiB), against 43.0 GB for 2.1, since synthesis gives 117,468 cells and 15,370 flip-flops (2.1: 114,167 and 14,448) and the pass after global routing adds 2,330 buffers on scan hops (2.1: 1,526),
Closed in release 2.1, and still closed in 2.2:

- the `capture` mode in the constraints (`constraints/mvf_fitter_capture.sdc`), the sign-off configuration and the flow's repair, with only the FIFO pin exceptions of `shift` and no exception between the clocks (the specification, section Test, and findings B1 to B5 in `doc/design_review.rst`),
- `scan_en` timed to every SE pin at SS, TT and FF, and its buffer tree planned by location from the SE pins that the flow finds on the port's net (`flow/scan_enable_tree.tcl`, `make scan-en-report`),
- the capture simulation of the final netlist, 16 random patterns for each capture clock, seen to fail on three faulty netlists (`scripts/scan_capture.py`, `runs/scan_capture.rst`),
- the test hand-off: the chain description, the `capture` SDC and a `capture` Liberty view for each corner, which `make check-views` covers and was seen to fail on a description with two cells swapped (`runs/test_views.rst`),
- the pass after global routing no longer stops when a round of scan hop buffers leaves as many pins under its margin as the round before, which stopped the first attempt of the release run (`runs/release_5835244.rst`),
- release 2.0's floors: `func` setup +24.1 ps at SS against +18.5 ps, `func` hold +7.382 ps at FF against +6.878 ps, and +7.4 ps worst over all hold and removal checks against +6.4 ps. The first cut missed the setup floor by 9.6 ps, and the timing ECO now meets its targets by threshold swaps timed on the extracted wires, 15 for setup and 7 for hold, where the resizer's estimate on unwired nets had been 10 ps too good (`runs/release_51fc69d.rst`, the specification, section Routing and closure),
- one clean `make signoff` of 51fc69d from an empty `build/`, which repeated the resumed build's databases exactly (`runs/release_51fc69d.rst`, section Clean build),
- the timing ECO routes again the nets of a cell whose pins changed nets without the cell changing, which input swaps had left unrouted in a trial outside the build,
- the comment in `flow/post_grt.tcl` on the first attempt's stop now gives the two different pins of the two rounds. It was corrected after commit 51fc69d and changes no command, but its stamp makes a build at a later commit run global routing again.

Open since release 2.1:

- the timing ECO's own timing reads the worst `func` hold (a scan hop) at least 0.6 ps higher than sign-off, and the removal of the reset ports about 3.6 ps lower, so its +8 ps hold target is not a sign-off figure.
- the capture simulation cannot see a stuck SE at 1,575 gated flip-flops whose gates the random patterns never opened at the right time, at the 260 masked SRAM data registers, or at 16 of the 90 clock gates. Its three faulty netlists, made again from the release run's final netlist, fail with 16 patterns for each clock, but they tie the same three cells as the first copies (`runs/scan_capture.rst`).
- the `capture` Liberty constraints leave out the sign-off's derates and uncertainty, about 10% on the `scan_en` figures, as the func views do (`runs/test_views.rst`). The chain description lists no buffers on the scan paths, and the check's rule that a chain changes clock only at a lockup latch has not been seen to fail.
- detailed routing peaks at 43.0 GB (41.0 GiB of the machine's 47 GiB) on 7 threads, 1 h 15 min, above the 40 GB aimed at. The memory is the router's own live data, and no allocator setting on this machine lowers it, so nothing else can run beside the stage.
- CI takes about the 20 minutes aimed at, and not always less: 23 min 3 s on a clean clone of f23c99a beside the placement and clock tree of the release run, 20 min 21 s on a clean clone of commit 5bbfa25 with an empty HOME beside the clock tree and global routing of another build, 20 min 52 s on commit 1cdebd1 beside an ECO trial, and 19 min 34 s for 2.0's commit 3f42833 with nothing beside it. Most of it is the flow from synthesis to the legal placement. The floorplan check cannot move to the global placement, where cells still lie in the notch before legalization.
- the cell count is about 114,000 after synthesis against the planned 50,000, at K = 9.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests and `signoff run --only lock,design,bench,coverage,mutants` beside the flow from synthesis through the legal placement (before the placement's timing repair), then the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make eco` (the timing ECO on the routed database, part of the build), `make formal` (the proofs for the surviving mutants), `make reports RUN=NAME` (timing, IR and Vt-mix reports with an excerpt in `runs/`), `make check-views` (the hand-off views against each other and the L), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF for `func` and `capture`, netlist, SPEF, SDCs and the scan chain description in `build/views`), `make scan-capture` (the capture simulation), `make scan-en-report` (the `scan_en` tree in `capture` at SS and FF), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes, so `make signoff` resumes from the last stage whose inputs are unchanged as long as `build/` is kept, also across sessions. `make stage-times` lists the time and peak memory of every step from its log.

A release is built from its own commit in a checkout of its own with an empty `build/`, for example `git worktree add ../mvf-1.1 008505a` for release 1.1 or `git worktree add ../mvf-2.0 d739149` for release 2.0 or `git worktree add ../mvf-2.1 51fc69d` for release 2.1, then `make signoff SIGNOFF_FLAGS=--record` in that folder. Runs `release-008505a`, `release-d739149`, `release-5835244` and `clean-51fc69d` did that, and run `release-51fc69d` resumed `release-5835244`'s build at 51fc69d from its ECO stage. Run `release-f23c99a` did that for 2.2 and stopped in the timing ECO.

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
