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

Not run
-------

The ECO stage to its end, the final database, the sign-off run, the own checks on the routed database, ``make views`` and ``make reports`` were not run on ``route-k9-r7``.
The routed database and its stamps are kept, so ``make signoff`` resumes from the ECO stage.
