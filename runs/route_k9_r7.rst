Late capture of the top partial products and split clock leaves
===============================================================

Run ``route-k9-r7`` rebuilds ``route-k9-r6-skew`` from the clock tree on, with the two fixes that its sign-off run called for, both in the tree hook (``flow/post_cts.tcl``, commit 57f1b3d).
Synthesis, floorplan and placement are those of ``route-k9-r6-skew``, whose inputs are unchanged.

Causes
------

The one setup miss of ``route-k9-r6-skew`` at sign-off (-9.6 ps at SS) ended at ``g_lane[2].u_lane.z_part_3[19]``, the product of the position with the five-bit top slice of the weight.
The group also held the worst endpoints at global routing (-34.2 ps, against -21.5 ps for the pT sums and -20.5 ps for the divider remainders).
Its capture leaf reached the register at 373.6 ps and the launch leaf of ``weight[13]`` at 441.1 ps, with derates, and the paths that start at ``z_part_3`` had 34 ps or more to spare at sign-off.

The clock slew miss (66.0 ps at TT on 15 pins) sat on two gated leaves, ``record_clk`` of the sequencer and ``lane_clk`` of the weight store, which the hook had left at 59.6 and 60.5 ps at SS with BUFx16f, the largest buffer.
Comparing every leaf net of the routed and extracted database at TT with the hook's placement estimate at SS gave a ratio of 0.81 in the median and up to 1.11.
A limit of 55 ps at SS therefore let a leaf reach 61 ps at TT.

Fixes
-----

- The z_part_3 clock pins of each leaf get a BUFx4 of their own, about 28 ps, where that raises the worse of setup into the group and setup out of it. Groups with 60 ps of setup or more are left alone, and a buffer that makes the worse slack lower is taken out again.
- Leaves are held to 50 ps at SS (about 55.5 ps at TT at the worst ratio). A leaf whose driver is already BUFx16f or ICGx3 is split: a copy of the driver on the same inputs takes the half of the clock pins beyond the median on the longer side of the net.

The hook's log on this run::

  post_cts: 20 buffers clock 64 of 198 z_part_3 registers late
  post_cts: 19 leaf drivers upsized and 5 leaf nets split for clock slew
  post_cts: worst register or macro clock pin slew at SS 49.6 ps, on clknet_4_10_0_u_track_store.g_buffer\[0\].open_clk

The worst late group went from -53.8 to -27.8 ps of setup before the tree's repair, with 437 ps left on its paths out.

Global routing
--------------

==============================  ==================  ==================
figure                          route-k9-r6-skew    route-k9-r7
==============================  ==================  ==================
setup after the tree's repair   -17.3 ps            -2.4 ps
hold after the tree's repair    -51.8 ps            -51.8 ps
setup WNS at global routing     -34.2 ps            -19.3 ps
setup TNS at global routing     -0.34 ns, 73 ends   -0.20 ns, 20 ends
after the two-mode pass         -34.2 ps            -20.5 ps
overflow                        0                   0
==============================  ==================  ==================

Setup at global routing is the flow's figure at SS in func with the global-route estimate. The worst endpoint is now a divider remainder of lane 7 (``u_divider.remainder[23]``).
The two-mode pass buffered 2,202 scan hops and left shift hold at +5.6 ps, removal at +5.2 ps and func hold at +5.2 ps.
The stages took 16 min 14 s (tree, 2.9 GB) and 51 min 27 s (global routing, 4.1 GB).

Detailed routing
----------------

Detailed routing took 1 h 33 min on 7 threads and ended with no violation and no antenna violation::

  [INFO DRT-0199]   Number of violations = 31902.
  [INFO DRT-0199]   Number of violations = 2944.
  [INFO DRT-0199]   Number of violations = 1579.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:18:19, elapsed time = 01:24:23, memory = 41969.08 (MB), peak = 44704.92 (MB)

The process peaked at 45.8 GB by the flow's count, again above the 40 GB aimed at.

Extraction and the ECO
----------------------

The ECO stage's first extraction of the routed database, timed in both modes at SS and FF, gave::

  eco: pass 1   func  setup      9.9 ps, hold and removal     -8.8 ps
  eco: pass 1   shift setup   1036.2 ps, hold and removal     -8.4 ps
  eco: pass 1   slew 11, capacitance 0 violations
  eco: repaired 1 func  setup      9.9 ps, hold and removal      3.0 ps
  eco: repaired 1 shift setup   1036.2 ps, hold and removal      4.1 ps
  eco: repaired 1 slew 5, capacitance 0 violations

Setup in func at SS is positive after extraction, against -9.5 ps at the same point of ``route-k9-r6-skew``, so the late capture closed the setup miss before any ECO edit.
The hold misses are of the kind that the ECO mended on ``route-k9-r6-skew``.

The clock slew at TT was read on the same extraction with the TT Liberty (OpenSTA, every register and macro clock pin of each net driven by a tree buffer or clock gate, not the tree buffers' own inputs).
The worst leaf reads 50.1 ps (``clknet_3_4_0_u_sequencer.record_clk``, 8 pins after the split), against 66.0 ps in sign-off on ``route-k9-r6-skew`` and the specification's 60 ps.
This is the project's own reading of the flow's extraction, not the sign-off figure.

The ECO did not finish.
Its router for the second of 17 windows stopped on 4 threads with heap corruption and then hung in its signal handler instead of exiting::

  corrupted size vs. prev_size
  Signal 6 received

The stage waited on it for 55 minutes until the session was stopped.
The same window session, run again by hand on one thread, routed clean in 25 s with no violation.
The window script now runs a session that fails or passes 10 minutes again on one thread (``flow/eco_route.tcl``).
A second run of the stage met the same crash in the same window, and the one-thread rerun started, but a watch script that stopped hung routers stopped that rerun as well, so the fallback has not yet routed a window inside the stage.

The cause of the crash
----------------------

The crash was not a matter of threads. A copy of the window's session, run again on the same inputs, stopped the same way on one thread and on four, with "corrupted size vs. prev_size" or "corrupted double-linked list", and gdb placed the abort in the router's region query set-up (``drt::frRegionQuery::Impl::init``, called from ``io::Parser::postProcess``), so the heap had been damaged while the design was read in.
Cut-down copies of the session gave the cause:

===============================================================  ==================
session                                                          result
===============================================================  ==================
held nets in eight parts, each alone, and none at all            all eight and the empty one crash
no earlier window's wires read                                   crash
every supply shape kept, not only those near the window          segmentation fault
window two gcells larger on each side                            clean, 0 violations
cells kept outside the window removed                            clean, 0 violations
die grown over the kept cells, window and guides unchanged       clean, 0 violations
===============================================================  ==================

The session keeps every cell within 1 um of the window as an obstacle, but its die was the window itself, so 52 kept cells and taps lay wholly or partly outside the die.
The run by hand on one thread that routed clean in the first attempt was a matter of the heap's layout, not of the thread count.
The window script now grows the session's die from the window by whole gcells until it holds every kept cell, with the gcell grid on the same lines, so that the guides stay on it (``flow/eco_route.tcl``, commit 7000a65).
With that die the window routes clean on four threads (die 5.70 to 32.49 um by 92.34 to 135.09 um for the window 7.98 to 29.64 um by 122.55 to 126.54 um; a kept macro makes it tall).
The one-thread rerun, which had only hidden the crash, was removed, and a session that fails or runs past 10 minutes fails the stage.

The ECO to its end
------------------

``make signoff`` then ran the ECO stage again from the routed database, with the same edits as before::

  [INFO FLW-0932] eco route: 114 nets routed in 17 windows, 150564 other nets unchanged
  eco: pass 2   func  setup      9.9 ps, hold and removal      2.0 ps
  eco: pass 2   shift setup   1036.2 ps, hold and removal      4.1 ps
  eco: pass 2   slew 0, capacitance 0 violations
  eco: clean after 1 passes

Four held nets were routed again with their windows' nets to clear a violation (``_014744_``, ``_000892_``, ``net26502``, ``net41372``).

Sign-off
--------

The whole sign-off command then ran on the final database (commit 2744848: the inputs of 57f1b3d with the ECO window fix of 7000a65).
Every check passed except two items, and those two were the command's call to remove the two pending rows, under which nothing failed any more::

  FAIL  slack        45 of 46 items passed, 589 s
        fail pending/setup/func/SS: nothing fails under the pending row mvf_fitter:slack:setup/func/SS: remove the row
  FAIL  clocks       16 of 17 items passed, 941 s
        fail pending/slew/*/TT: nothing fails under the pending row mvf_fitter:clocks:slew/*/TT: remove the row
  SIGNOFF FAIL mvf_fitter (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The rows were removed (commit 0b7cddd), and the whole command ran again on the same database with ``--record`` (``build/signoff/record_r7``), which writes the figures to ``runs/signoff.csv``::

  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run with the release bars (``--release``) started beside it was stopped by the kernel's out-of-memory killer, with 14.7 GB in the command's own process, so two whole sign-off runs do not fit side by side on the build machine.
Run alone afterwards (``build/signoff/release_r7``), with the release run's ECO stage beside it, the release bars passed::

  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed on the final database: SLVT ban (0 SLVT, LVT share 43.8% without fill, decap and taps), the routed floorplan rules with 12 chains of 1,586 flops, the clock report, the scan shift simulation through all 12 chains and the four-state reset simulation.
``make views`` and ``make check-views`` passed, and ``make reports`` wrote the excerpt in ``route_k9_r7_reports.rst``.
The figures of the run, from its report (the same in the recorded run):

==============================  ==============================================================================
item                            figure
==============================  ==============================================================================
setup, func, SS                 +9.9 ps, ``g_lane[5].u_lane.sum_z[2]`` to ``sum_z[39]`` (was -9.6 ps on z_part_3 in r6-skew)
setup, func, TT and FF          +260 ps and +344 ps
hold, both modes                +23.3 ps at SS, +12.3 ps at TT, +2.5 ps at FF
removal, shift                  +58 ps at SS, +30 ps at TT, +16 ps at FF
clock slew at TT                49.99 ps at worst, 0 of 19,039 pins over 60 ps (was 66.0 ps on 15 pins)
clock insertion, mean           clk_core 0.423 ns, clk_rx 0.165 ns at SS
port-register skew              clk_core 7.6 ps, clk_rx 12.6 ps at SS in func
data slew, capacitance          0 pins over in both modes at each corner; worst 0.316 ns against 0.32 ns at SS
IR drop at SS, 3 mW per SRAM    VDD 2.38%, VSS 2.65%
power on the workload at SS     80.1 mW
routing                         0 violations, 0 shorts, 0 opens, wire 637,736 um
DRC                             0 violations on 141 of 704 windows; 83,860 markers in stock-block rules, not judged
cells                           121,978 after synthesis, 19,038 registers
==============================  ==============================================================================

