# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r6_skew.png)

The picture is the final database of run `route-k9-r6-skew` (commit 3b2c577), drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Targets and results

Sign-off figures come from the whole `signoff run ... --record` in both modes at SS, TT and FF on run `route-k9-r6-skew` (`runs/route_k9_r6.rst`), built by commit 3b2c577. Its stages up to global routing were built by commit 1fa3b82 and have the same inputs as 3b2c577, and its ECO database is that of the stage's second pass, whose stamp was set without a rerun after the third pass was removed. The runs table is `runs/runs.rst`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | -0.0096 ns func on 1 of 38,491 endpoints (open) | `route-k9-r6-skew`, 3b2c577, sign-off |
| hold at SS, TT and FF, extracted | >= 0 | +0.004 ns worst over both modes | `route-k9-r6-skew`, sign-off |
| shift mode at 100 MHz | setup, hold and removal >= 0 | setup +0.909 ns, hold +0.004 ns, removal +0.014 ns | `route-k9-r6-skew`, sign-off |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.445 ns mean at SS, port registers within 10.3 ps | `scripts/clock_report.tcl`, `route-k9-r6-skew` |
| clk_rx insertion, port-register skew | as above | 0.179 ns mean at SS, within 15.5 ps | `scripts/clock_report.tcl`, `route-k9-r6-skew` |
| clock slew | Liberty and 60 ps at TT | 66.0 ps on 15 of 19,039 clock pins at TT (open) | `route-k9-r6-skew`, sign-off |
| data slew and capacitance | Liberty | pass | `route-k9-r6-skew`, sign-off |
| global-route overflow | 0 | 0 | `route-k9-r6-skew` |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, pass (83,889 markers of stock-block rules), clean | `route-k9-r6-skew`, sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | `route-k9-r6-skew` |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.38%, VSS 2.65% (estimate, typical-only SRAM models) | `route-k9-r6-skew`, sign-off |
| power on the workload at SS | reported | 80.0 mW (estimate) | `route-k9-r6-skew`, sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off on `route-k9-r6-skew` |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off on `route-k9-r6-skew` |
| SLVT instances | 0 | 0 | `scripts/check_vt.py` on `6_final.odb`, `route-k9-r6-skew` |
| LVT share of cell area | reported | 41.1% (43.9% without filler, decap and taps) | `scripts/check_vt.py`, `route-k9-r6-skew` |
| die area | at most 68,250 um2 | 67,900 um2 | `route-k9-r6-skew`, sign-off |
| cells and area | about 50,000 planned, 100,000 ceiling | 121,980 after synthesis; 20,374 um2 routed without fill or taps | sign-off on `route-k9-r6-skew` |
| scan chains | 12, balanced | 12 of 1,586 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py`, `route-k9-r6-skew` |
| testbench on RTL and final netlist | every run passes | pass | sign-off on `route-k9-r6-skew` |
| coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off on `route-k9-r6-skew` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off on `route-k9-r6-skew` |

## Status

The design is not signed off. The whole sign-off run on `route-k9-r6-skew` ended SIGNOFF OPEN with 26 checks passing and two items open, both in `signoff/pending` with their figures and causes. This is the state of release 1.0, cut from commit 3b2c577 and its routed database, with those two misses listed.

Closed:

- the specification, interface and design review (`doc/`), and the bit-exact reference model with its float comparison,
- every RTL unit, and the self-checking testbench with its coverage and mutant bars met. The four surviving mutants are proved unobservable at the ports by `make formal` (`runs/verification.rst`),
- the func and shift constraints, the SLVT-free library set-up, synthesis, scan replacement and stitching into 12 chains with a buffer at every scan port,
- the L floorplan with its empty notch, macros with their pins on the M4 tracks, pins, and a power grid whose M8 and M9 straps keep the technology's width and spacing rules,
- placement with timing repair, the clock trees, the two-mode pass after global routing, detailed routing with no violation, and the timing ECO stage (two passes, changed nets routed alone in windows),
- on `route-k9-r6-skew`: hold, removal, data slew, port buffers, the register comparison, DRC, LVS, IR drop, power, equivalence, gate simulation and crossings pass in sign-off,
- the own checks on `route-k9-r6-skew`: four-state reset simulation, scan shift through all 12 chains, clock insertion and port-register skew, SLVT ban and LVT share, and the routed floorplan rules,
- `make views`, `make check-views` and `make reports` on the final database (excerpt in `runs/route_k9_r6_skew_reports.rst`).

Open:

- setup: -9.6 ps at SS in func on one endpoint of release 1.0, the product of z0 with the five-bit top weight slice in lane 2 (`z_part_3[19]`), 29 LVT cells with a capture clock 67 ps earlier than its launch clock.
- clock slew at TT: 66.0 ps on 15 pins of two gated nets of release 1.0 whose drivers are already the largest buffer.
- the rebuild `route-k9-r7` (commit 57f1b3d, from the clock tree on) fixes both in the tree hook: the z_part_3 registers get a late leaf where that raises the worse of their setup slacks, and leaves are held to 50 ps at SS and split when their driver is already the largest (`runs/route_k9_r7.rst`). It is routed with no violation, and the ECO stage's extraction reads setup +9.9 ps in func at SS and our own TT reading of the leaves 50.1 ps at worst. Hold (-8.8 ps) and 11 slew violations before the ECO are of the kind the ECO mended on `route-k9-r6-skew`. Its ECO stage stopped when one window's router crashed on 4 threads and hung; the window routes clean on one thread, and the stage now falls back to one thread. The ECO, the final database and the sign-off run of `route-k9-r7` are still to run, and `make signoff` resumes from the ECO stage.
- the outline is derived from the synthesized area at every build, so the RTL change after the freeze moved it from the frozen 319.95 x 213.30 um to 319.14 x 212.76 um (67,900 um2, within the 68,250 um2 limit). Holding the frozen box needs the floorplan script's fixed-area setting and a rebuild from the floorplan.
- detailed routing needs 46.1 GB of the machine's 47 GB whatever its thread count (7 threads, 1 h 39 min), above the 40 GB aimed at.
- a clean `make signoff` takes about 5 hours (1.5 to global routing, 1.7 of detailed routing, 0.5 for the ECO, the final database and 0.4 of sign-off). Every stage keeps its database, and `make signoff` resumes from the last stage whose inputs are unchanged, as long as `build/` is kept.
- the cell count is about 122,000 after synthesis against the planned 50,000, at K = 9 (`runs/first_synthesis.rst`).
- the normalizer lands in the north column, about 70 um from the inner corner where the plan puts it.
- CI took 1,480 s (24.7 minutes) on a clean checkout of commit 1027e92, with the placed-database checks side by side, over the 20 minutes aimed at. Synthesis and placement to the legal database take about 23 of those minutes on 4 threads.
- the stitching's check that finished chains differ by at most one cell has not been seen to fire (`runs/scan_shift.rst`).
- the release run from a clean checkout of 3b2c577 has not been made; its databases were built stage by stage over two sessions with matching inputs.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
