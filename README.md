# Murchison-MVF: multi-vertex fitter for a Level-1 track trigger

`mvf_fitter` is the multi-vertex fitter of one trigger processor.
It takes events of up to 192 tracks from the link on `clk_rx`, runs six iterations of deterministic annealing in z over K = 9 vertex lanes on `clk_core`, and sends vertex records and per-track association words on a valid/ready stream.
It is one flat block on ASAP7 with the SLVT cells removed, at 850 MHz, with eight SRAM macros on an L-shaped outline whose northeast corner is left free for the chip's timing receiver.

![layout after global routing](runs/route_k9_r4_grt.png)

The picture is the database of run `route-k9-r4` after the clock tree and global routing (commit 68bc1ce), drawn by `flow/layout_picture.py`: SRAMs in dark grey (weight store in mirrored pairs along the south edge, track store on the west edge), each lane's registers in its own colour across both arms of the L, the normalizer's in black, the FIFO and ingest in navy, other cells in light grey, and the notch empty.

## Targets and results

Figures are from the runs named, at the commit named (table in `runs/runs.rst`). Placement figures use ideal clocks and placement parasitics, and clock tree figures the flow's placement estimate with propagated clocks, so none of them is a sign-off figure.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk_core at SS, placed setup WNS | within 5% of 1.176 ns (-0.059 ns) | -0.007 ns | `ci-b7eada4` (`make ci` on a clean clone), b7eada4 |
| clk_core at SS, placed setup TNS | 0 at sign-off | -0.115 ns | `ci-b7eada4`, b7eada4 |
| setup and hold at SS after the tree and repair | >= 0 | -0.003 ns setup, -0.028 ns hold | `route-k9-r4`, 68bc1ce |
| setup and hold at SS after global-route repair | >= 0 | -0.019 ns setup (TNS -0.077 ns), +0.005 ns hold | `route-k9-r4`, 68bc1ce with the 5 ps margin of 8ef9b79 |
| clk_core tree | built from the north edge | latency 0.38 to 0.53 ns, 0.155 ns between extremes, gated group means within 24 ps | `route-k9-r4`, 68bc1ce |
| port registers near the mean arrival | 5% of the period or 30 ps | 5.3 ps (rx), 11.6 ps (out) | `scripts/clock_report.tcl`, `route-k9-r4` |
| global-route overflow | 0 | 0 | `route-k9-r4`, 68bc1ce |
| event period | <= 1,530 cycles (`bench_event_cycles`) | 1,441 | bench `test=workload`, 77caefe |
| iteration turnaround | <= 48 cycles (`bench_max_turnaround_cycles`) | 40 | bench, 77caefe |
| SLVT instances | 0 | 0 | `scripts/check_vt.py`, `place-k9-repair`, 86d7fc3 |
| LVT share of cell area | reported | 44.0% | `place-k9-repair`, 86d7fc3 |
| utilization over the L | 50% at routing | 45.6% placed, 50.2% after global routing | `scripts/check_floorplan.py`, 68bc1ce, `route-k9-r4` |
| utilization over the box (sign-off tool's figure) | reported | 31.7% placed, 34.9% after global routing | `scripts/check_floorplan.py`, 68bc1ce, `route-k9-r4` |
| antenna at global routing | no violation | 0 nets | `route-k9-r4` |
| region density at global placement | <= 60% | 56% (10.8 um bins) | `place-k9-split`, 82a5e96 |
| cells | about 50,000 planned, 100,000 ceiling | 123,147 after synthesis | `place-k9-split`, 82a5e96 |
| scan chains | 12, balanced | 12 of 1,586 flops, shift simulation passes | `scripts/scan_shift.py` on the tree's netlist, `route-k9-r4` |
| testbench | every run passes | 9 of 9, also on the synthesized netlist | `signoff --only bench,gatesim`, 68bc1ce |
| coverage | 90% lines and branches | 99.8% lines, 98.2% branches | `signoff --only coverage`, 77caefe |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff --only mutants`, 77caefe |
| routing, GDS, IR drop, DRC, LVS, power, timing with extracted parasitics | sign-off | not run | |

## Status

The design is not signed off. The RTL, testbench, reference model, constraints and flow through the clock tree and global routing are in place at full size, with all nine lanes and eight macros. Detailed routing stopped on DRT-0255 at one SRAM's pin edge, so the GDS and the whole sign-off run have not been reached.

Closed:

- the specification, interface and design review (`doc/`), and the bit-exact reference model with its float comparison,
- every RTL unit, and the self-checking testbench with its coverage and mutant bars met,
- the func and shift constraints, the SLVT-free library set-up, synthesis, scan replacement and stitching into 12 chains,
- the L floorplan with its empty notch, macros, pins and power grid, placement with timing repair within 5% of the period, and `signoff run --early` on the placed database (SIGNOFF PARTIAL, no failure),
- the clock trees, with the SRAM clock pins on the register tree and the gated groups balanced by `flow/clock_balance.tcl` (`runs/clock_tree.rst`), and global routing without overflow,
- the own checks: four-state reset simulation in Icarus (`make reset-xsim`), scan shift simulation through all 12 chains (`scripts/scan_shift.py`), clock insertion and port-register skew (`scripts/clock_report.tcl`), SLVT ban and LVT share, and the floorplan rules.

Open:

- detailed routing, antenna repair after it, the GDS and the whole `signoff run` in both modes at every corner. Detailed routing of `route-k9-r4` stopped after 18 minutes with DRT-0255 on seven nets at the east pin edge of the westmost weight macro, where buffers stand in the first sites next to the pins (`runs/clock_tree.rst`). `make signoff` is written for these stages but has not run through; every check that needs them stands in `signoff/pending`.
- setup after global-route repair is -19 ps on six endpoints of lane 5's weight product, which detailed routing and extraction have still to confirm; the ungated register tree spreads by about 70 ps, which costs hold buffers on SI paths (`runs/clock_tree.rst`).
- RTL freeze has not been declared. The present outline (box 319.1 by 212.8 um) reaches 50.2% over the L after global routing, so it is the candidate outline for the freeze, once routing confirms the area.
- the cell count is about 123,000 after synthesis against the planned 50,000, at K = 9, the smallest K that keeps eight macros (`runs/first_synthesis.rst`).
- the normalizer lands in the north column, about 70 um from the inner corner where the plan puts it, with no placement guidance yet.
- CI takes about 70 minutes (run `ci-b7eada4`; the flow through placement and its repair is most of it), over the 20 minutes aimed at.
- two scan paths (`scan_stitch.tcl`'s chain-balance and chain-fit errors) have not been seen to fire on a bad input.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement, the placed timing report, the floorplan check, and `signoff run --early` on the placed database.
`make signoff` builds the GDS and runs the whole sign-off command and every own check; it takes hours and runs outside CI.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make place-timing`, `make check-floorplan`, `make own-checks`, `make power-sources` (the IR check's feed points, `signoff/power_sources.toml`), `make reset-xsim`, `make clean`.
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
