# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r4m.png)

The picture is the routed database of run `route-k9-r4m` (commit aec705f for the routing stages), drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Targets and results

Sign-off figures come from the first whole `signoff run` in both modes at SS, TT and FF, on run `route-k9-r4m` (`runs/signoff_r4m.rst`). That database is run `route-k9-r4` with its macros moved onto the M4 tracks by a one-off script and routed again, so `make` does not rebuild it. The runs table is `runs/runs.rst`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.001 ns func (TT +0.266, FF +0.344) | `route-k9-r4m`, sign-off |
| hold at SS and FF, extracted | >= 0 | func +0.005 ns SS, -0.007 ns FF (62 endpoints) | `route-k9-r4m`, sign-off |
| shift mode at 100 MHz | setup and hold >= 0 | setup +1.53 ns, hold -0.221 ns SS on the FIFO crossings | `route-k9-r4m`, sign-off |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.428 ns mean at SS, port registers within 12.2 ps (limit 58.8) | `route-k9-r4m`, sign-off |
| clk_rx insertion, port-register skew | as above | 0.171 ns mean at SS, within 5.9 ps | `route-k9-r4m`, sign-off |
| clock slew | Liberty and 60 ps at TT | 70.2 ps on 4 of 19,039 clock pins at TT | `route-k9-r4m`, sign-off |
| global-route overflow | 0 | 0 | `route-k9-r4m` |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, 0, clean | `route-k9-r4m`, sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | `route-k9-r4m` |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 3.17%, VSS 4.24% | `route-k9-r4m`, sign-off |
| power on the workload at SS | reported | 80.6 mW | `route-k9-r4m`, sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off on `route-k9-r4m` |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off on `route-k9-r4m` |
| SLVT instances | 0 | 0 | `scripts/check_vt.py` on `6_final.odb`, `route-k9-r4m` |
| LVT share of cell area | reported | 43.4% (40.0% with filler and decap) | `scripts/check_vt.py`, `route-k9-r4m` |
| utilization over the L | 50% | 50.2% routed | `scripts/check_floorplan.py`, `route-k9-r4m` |
| utilization over the box (sign-off tool's figure) | reported | 34.9% | `scripts/check_floorplan.py`, `route-k9-r4m` |
| region density at global placement | <= 60% | 59% | `scripts/check_floorplan.py`, `route-k9-r5`, c0367d3 |
| cells and area | about 50,000 planned, 100,000 ceiling | 123,139 after synthesis; 148,852 placed and 20,257 um2 routed without fill or taps | sign-off on `route-k9-r4m` |
| scan chains | 12, balanced | 12 of 1,586 flops | `scripts/check_floorplan.py`, `route-k9-r4m` |
| testbench on RTL and final netlist | every run passes | 9 of 9 | sign-off on `route-k9-r4m` |
| coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off on `route-k9-r4m` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off on `route-k9-r4m` |

## Status

The design is not signed off. The first whole sign-off run (`route-k9-r4m`) passed 24 checks (17 of them had failed only on rows of the pending list that named the missing routed database, since removed) and left six open: hold at FF in func and in shift, clock slew at TT, one slew and the scan ports' buffers, IR drop, and the command's register comparison with the RTL. Each stands in `signoff/pending` with its figure and cause.

RTL freeze is declared: the RTL is frozen as of commit 3a525c3, its last change. From the routed area of `route-k9-r4m` (20,428 um2 of cells and taps for 16,231 um2 synthesized), the outline for 50% over the L is a box of 319.95 by 213.30 um with a notch of 192.0 by 106.7 um (`doc/plan.rst`, Floorplan). Run `route-k9-r5` rebuilds on it with `make`: placement passes the floorplan check (45.4% over the L placed, densest bin 59%), and after the tree and global routing there is no overflow, setup is -0.023 ns on 7 endpoints (TNS -0.090 ns), hold +0.004 ns, and the standard cells with taps take 20,428 um2, 49.9% of the frozen L. Its detailed routing has not been run.

Closed:

- the specification, interface and design review (`doc/`), and the bit-exact reference model with its float comparison,
- every RTL unit, and the self-checking testbench with its coverage and mutant bars met,
- the func and shift constraints, the SLVT-free library set-up, synthesis, scan replacement and stitching into 12 chains,
- the L floorplan with its empty notch, macros with their pins on the M4 tracks, pins and power grid, placement with timing repair, and `signoff run --early` on the placed database,
- the clock trees, with the SRAM clock pins on the register tree and the gated groups balanced by `flow/clock_balance.tcl` (`runs/clock_tree.rst`),
- detailed routing with no violation, the GDS, and the first whole sign-off run (`runs/detailed_route.rst`, `runs/signoff_r4m.rst`),
- the own checks: four-state reset simulation in Icarus with the kit's clock-gate model (`make reset-xsim`), scan shift simulation through all 12 chains (`scripts/scan_shift.py`), clock insertion and port-register skew (`scripts/clock_report.tcl`), SLVT ban and LVT share, and the floorplan rules.

Open:

- hold: -6.8 ps at FF in func on 62 scan SI endpoints, and -221 ps at SS in shift on the FIFO crossings, which the shift constraints time as synchronous between two clocks in phase whose trees differ by about 0.26 ns.
- IR drop of 3.17% (VDD) and 4.24% (VSS) at the westmost weight macros, whose supply reaches them only through M5 straps over their M4 bars.
- clock slew at TT on 4 pins, one data slew at SS, and 18 scan and test ports without a buffer.
- the command's register comparison with the RTL differs on 6 sequencer registers and on the weight address bits 7:6, which synthesis ties, while the equivalence check passes.
- the sign-off database is not one that `make` rebuilds; `route-k9-r5` on the frozen outline has to be routed and signed off. Detailed routing needs about 2.5 hours and 45 GB on 8 threads.
- on `route-k9-r4m` the routed floorplan check fails on the macros, which the one-off move left off the row grid. The scan shift simulation passes on its final netlist, the clock report with its SPEF puts the port registers within 14.3 ps of the mean, and the recipe of `make views` wrote every view (`runs/signoff_r4m.rst`).
- the cell count is about 123,000 after synthesis against the planned 50,000, at K = 9, the smallest K that keeps eight macros (`runs/first_synthesis.rst`).
- the normalizer lands in the north column, about 70 um from the inner corner where the plan puts it.
- CI takes about 70 minutes (run `ci-b7eada4`), over the 20 minutes aimed at.
- two scan paths (`scan_stitch.tcl`'s chain-balance and chain-fit errors) have not been seen to fire on a bad input.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement, the placed timing report, the floorplan check, and `signoff run --early` on the placed database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views`), `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
Every stage writes its database under `build/flow`, and a stage is rerun when the content of its inputs changes.

Tools that the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest (which CI installs), and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected words, generated by `model/gen_cases.py` |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | ORFS configuration, library set-up, floorplan generator, scan, power grid and placement scripts |
| `scripts/` | the project's own checks (SLVT ban and LVT share, floorplan rules, reset and scan shift simulations, clock report) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
