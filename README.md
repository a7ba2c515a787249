# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![routed layout](runs/route_k9_r5.png)

The picture is the routed database of run `route-k9-r5` (commit c0367d3 for the stages up to detailed routing, 9eb93bb for the straps stage), drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Targets and results

Sign-off figures come from the whole `signoff run` in both modes at SS, TT and FF on run `route-k9-r5`, the clean `make` on the frozen outline with the M8 and M9 straps widened by the straps stage (`runs/route_k9_r5.rst`). The runs table is `runs/runs.rst`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk_core setup at SS, extracted | >= 0 | +0.008 ns func (TT +0.293, FF +0.368) | `route-k9-r5`, sign-off |
| hold at SS and FF, extracted | >= 0 | func +0.011 ns SS, -0.001 ns TT (1 endpoint), -0.007 ns FF (36 endpoints) | `route-k9-r5`, sign-off |
| shift mode at 100 MHz | setup and hold >= 0 | setup +0.90 ns, hold -0.057 ns SS on scan_in into SI pins, removal -0.010 ns FF | `route-k9-r5`, sign-off |
| clk_core insertion, port-register skew | port budgets from the mean arrival | 0.428 ns mean at SS, port registers within 10.3 ps (limit 58.8) | `route-k9-r5`, sign-off |
| clk_rx insertion, port-register skew | as above | 0.170 ns mean at SS, within 15.7 ps | `route-k9-r5`, sign-off |
| clock slew | Liberty and 60 ps at TT | 69.6 ps on 4 of 19,039 clock pins at TT | `route-k9-r5`, sign-off |
| global-route overflow | 0 | 0 | `route-k9-r5` |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0, 0 (68,184 markers of stock-block rules), clean | `route-k9-r5`, sign-off |
| antenna | no violation | 0 nets (the kit has no antenna rules) | `route-k9-r5` |
| static IR drop at SS, 3 mW per SRAM | 3% per rail | VDD 2.46%, VSS 2.89% | `route-k9-r5`, sign-off |
| power on the workload at SS | reported | 80.6 mW | `route-k9-r5`, sign-off |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, sign-off on `route-k9-r5` |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, sign-off on `route-k9-r5` |
| SLVT instances | 0 | 0 | `scripts/check_vt.py` on `6_final.odb`, `route-k9-r5` |
| LVT share of cell area | reported | 43.2% (40.0% with filler and decap) | `scripts/check_vt.py`, `route-k9-r5` |
| utilization over the L | 50% | 49.9% routed | `scripts/check_floorplan.py`, `route-k9-r5` |
| utilization over the box (sign-off tool's figure) | reported | 34.7% | `scripts/check_floorplan.py`, `route-k9-r5` |
| region density at global placement | <= 60% | 59% | `scripts/check_floorplan.py`, `route-k9-r5` |
| cells and area | about 50,000 planned, 100,000 ceiling | 123,139 after synthesis (116,180 without buffers and ties); 148,852 placed and 20,256 um2 routed without fill or taps | sign-off on `route-k9-r5` |
| scan chains | 12, balanced | 12 of 1,586 flops, shift simulation passes | `scripts/check_floorplan.py`, `scripts/scan_shift.py`, `route-k9-r5` |
| testbench on RTL and final netlist | every run passes | 9 of 9 | sign-off on `route-k9-r5` |
| coverage | 90% lines and branches | 99.8% lines, 98.2% branches | sign-off on `route-k9-r5` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off on `route-k9-r5` |

## Status

The design is not signed off. The whole sign-off run on `route-k9-r5` ended SIGNOFF OPEN: 24 checks pass, and rtl, slack, clocks and electrical are open. Every miss stands in `signoff/pending` with its figure and cause.

RTL freeze is declared: the RTL is frozen as of commit 3a525c3, its last change. From the routed area of `route-k9-r4m` (20,428 um2 of cells and taps for 16,231 um2 synthesized), the outline for 50% over the L is a box of 319.95 by 213.30 um with a notch of 192.0 by 106.7 um (`doc/plan.rst`, Floorplan). Run `route-k9-r5` is the rebuild on it, and `make` rebuilds it from committed files.

Closed:

- the specification, interface and design review (`doc/`), and the bit-exact reference model with its float comparison,
- every RTL unit, and the self-checking testbench with its coverage and mutant bars met,
- the func and shift constraints, the SLVT-free library set-up, synthesis, scan replacement and stitching into 12 chains,
- the L floorplan with its empty notch, macros with their pins on the M4 tracks, pins and power grid, placement with timing repair, and `signoff run --early` on the placed database,
- the clock trees, with the SRAM clock pins on the register tree and the gated groups balanced by `flow/clock_balance.tcl` (`runs/clock_tree.rst`),
- detailed routing with no violation, the GDS, and the whole sign-off run on the frozen outline, where setup, DRC, LVS, IR drop, power, equivalence, gate simulation, crossings and the goals pass (`runs/route_k9_r5.rst`),
- the FIFO crossings in the shift mode, which now carry the mission mode's bound (`doc/plan.rst`, Clocks and resets),
- the own checks on `route-k9-r5`: four-state reset simulation in Icarus (`make reset-xsim`), scan shift simulation through all 12 chains (`scripts/scan_shift.py`), clock insertion and port-register skew (`scripts/clock_report.tcl`), SLVT ban and LVT share, and the routed floorplan rules, all passing.

Open:

- hold: -6.7 ps at FF and -0.7 ps at TT in func on scan SI paths; in shift, -57 ps at SS where scan_in ports reach SI pins directly, a few rx_data ports at FF, and removal on the core reset synchronizer (-10 ps at FF). The flow repairs hold under the func constraints only.
- clock slew at TT on 4 pins of one leaf in lane 0, one data net over the slew limit at SS, and 19 scan ports without a buffer.
- the timing ECO (`make eco`, `flow/eco.tcl`) that mends these: its repair works, but its detailed routing passed over the whole die again and ran out of the machine's 47 GB (`runs/route_k9_r5.rst`). It is not part of the build.
- the command's register comparison with the RTL differs on 3 sequencer registers, because the synthesis front end names the elements of two one-bit unpacked arrays in reverse, and on the weight address bits 7:6, which synthesis ties; the equivalence check passes. The fix is an RTL change (packed tags, record rows without constant register bits), which needs a full rebuild.
- the M8 and M9 straps are widened on the routed database by `flow/supply_straps.tcl`; the grid script should draw them at 3.2 um in the next rebuild.
- detailed routing needs 2 h 46 min and 46.0 GB of the machine's 47 GB on 8 threads, so nothing can run beside it.
- the cell count is about 123,000 after synthesis against the planned 50,000, at K = 9, the smallest K that keeps eight macros (`runs/first_synthesis.rst`).
- the normalizer lands in the north column, about 70 um from the inner corner where the plan puts it.
- CI takes about 40 minutes (`.ci/run` on a clean checkout of commit 140269a with an empty HOME), over the 20 minutes aimed at. It now stops at the legal placement before timing repair, and took about 70 minutes before (run `ci-b7eada4`).
- two scan paths (`scan_stitch.tcl`'s chain-balance and chain-fit errors) have not been seen to fire on a bad input.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow from synthesis through the legal placement (before the placement's timing repair), the placed timing report, the floorplan check, and `signoff run --early` on that database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make straps` (the M8 and M9 straps on the routed database), `make eco` (the timing ECO, outside the build), `make views` (the hand-off GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views`), `make synth`, `make floorplan`, `make gplace`, `make dplace`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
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
