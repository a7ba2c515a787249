Clock tree and the gated groups
===============================

Runs ``cts-k9-r1`` (commit 3a525c3 with the clock tree hooks of 68bc1ce but not yet the balancing) and ``route-k9-r4`` (68bc1ce), both from the global placement of ``place-k9-split``'s RTL.
Figures are the flow's own, at SS with placement parasitics after the tree, and group means are the late arrival at the registers averaged over each clock gate's registers.

Cause
-----

``clk_core`` has 73 clock gates, one for each group of registers that holds most of the time (sums, divider, positions, configuration, queue entries, output buffer).
The tree builder puts the gates on a tree of their own and balances it against the register tree with delay buffers, but it misjudges the gated subtrees::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 73 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 13934 sinks.

In ``cts-k9-r1`` the means of the gated groups lay between 429 ps (``u_sequencer.record_clk``) and 549 ps (lane 6's position register), against 495 ps for the ungated registers, and the latency at SS ran from 394 to 592 ps.
Scan chains, stitched by location, cross from group to group, so most of the 15,898 hold misses were on SI pins.
Repair inserted 13,024 hold buffers (5.5% more area) and still ended at -76 ps::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 13024 hold buffers.
  worst slack max -16.39
  worst slack min -76.41

The same run routed ``scan_en`` as one net of 19,114 terminals, because func holds it at 0 by case analysis and repair_design leaves such a net alone.
Global routing had not ended its overflow iterations after 25 minutes, and the run was stopped.

Fixes
-----

- ``flow/clock_balance.tcl`` runs after the tree and before repair. A gate whose registers are late takes its clock from an earlier net of the register tree within 80 um, and an early gate gets BUFx4 buffers in front of it, one at a time, until its mean is within 8 ps of the ungated registers' mean. Tree buffers left without a load are removed. Two rounds are run.
- The eight SRAM clock pins are taken off before the tree and joined to the leaf net of the nearest ungated register afterwards (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``).
- ``flow/pre_resize.tcl`` lifts the case analysis on ``scan_en`` and ``test_mode`` for the placement's repair_design, which then buffers both nets (1,817 buffers in 39 nets).

Results
-------

==========================================  ==============  ==============
figure                                      cts-k9-r1       route-k9-r4
==========================================  ==============  ==============
spread of group means after the tree        128 ps          114.8 ps
spread of group means after balancing       not balanced    23.8 ps
gates moved, buffers added                  --              48, 90
setup WNS before repair                     -112 ps         -96 ps
hold WNS before repair                      -135 ps         -46 ps
hold buffers inserted                       13,024          683
setup WNS after repair                      -16 ps          -3 ps
hold WNS after repair                       -76 ps          -28 ps
==========================================  ==============  ==============

Global routing
--------------

``route-k9-r4`` routed globally without overflow, in 40 s, with M2 the fullest layer::

  M2             1112589        405617           36.46%             0 /  0 /  0
  Total          6607093       1103766           16.71%             0 /  0 /  0

Repair at global routing left setup at -18.6 ps on six endpoints (TNS -0.052 ns), all in lane 5's weight product.
Hold repair with the 20 ps margin found 4,194 endpoints and had brought hold from -27.5 to -3.9 ps after the first 1,000 of them, in about 15 minutes, with 2,041 buffers.
The run was stopped there and the stage restarted with a margin of 5 ps, which ``make grt`` now uses.
With that margin, 856 endpoints needed hold repair, and the stage ended in 46 minutes of repair with no hold miss::

  final |  0 |  1048 |  0 |  +0.3% |  5.002 |  0.000 | u_output.g_entry[2].entry_value[61]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 1048 hold buffers.
  [INFO ANT-0002] Found 0 net violations.

=============================================  ===========================
figure at the end of global routing            route-k9-r4, 5 ps margin
=============================================  ===========================
setup WNS, TNS at SS (global-route estimate)   -0.019 ns, -0.077 ns
hold WNS                                       +0.005 ns
setup and hold buffers of this stage           802, 1,048
instances, standard-cell area with taps        154,726, 20,428 um2
utilization over the L, over the core box      50.2%, 34.9%
densest 10.8 um bin                            77% (49 of 360 bins above 60%)
antenna violations                             0
=============================================  ===========================

The density rule of 60% holds at global placement, before the tree; the bins above it at this stage are filled by tree, repair and hold buffers.

Detailed routing
----------------

Detailed routing of ``route-k9-r4`` (10 threads) stopped after 18 minutes, at 20% of the first iteration, with a peak of 33.8 GB::

  [ERROR DRT-0255] Maze Route cannot find path of net u_weight_store.g_buffer\[0\].g_bank\[0\].u_sram.macro_out\[15\] in worker of routeBox ( 7980 7980 ) ( 11970 11970 ).
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_0_clk_core_regs in worker of routeBox ( 7980 39900 ) ( 11970 43890 ).
  Error: detail_route.tcl, 54 DRT-0255

All seven failing nets end at the east pin edge of the westmost weight macro (x = 9.44 um), where rows begin 1.08 um from the macro and hold, repair and clock buffers stand in the first sites.
The other five weight macros, with the same orientation or its mirror, gave no such error.
The cause was the macros' position between M4 tracks, not the buffers in front of the pins (``detailed_route.rst``).

Balancing on the frozen outline
-------------------------------

On the placement of ``route-k9-r5`` the two rounds of ``flow/clock_balance.tcl`` first narrowed the group means from 110.8 to 49.1 ps and then widened them to 68.4 ps, because one group (``g_lane[1].u_lane.u_cg_sums``, 100 registers) ended 51 ps late after the second round.
A gate moved onto a tap delays the tap's other loads, and the rounds never looked back at a group once it had been edited.
The script now takes the target again in each of three rounds, and undoes a move or a balance buffer at once when it leaves its own group further from the target.
The same placement, run on the tree step alone with each version::

  clock_balance: round 1, group means span 49.1 ps        clock_balance: round 1, group means span 46.9 ps
  clock_balance: round 2, group means span 68.4 ps        clock_balance: round 2, group means span 31.2 ps
                                                          clock_balance: round 3, group means span 31.2 ps

==============================================  ====================  ====================
figure after the tree stage of route-k9-r5      two rounds            three rounds, undo
==============================================  ====================  ====================
gated group means, span                         68.4 ps               31.2 ps
setup WNS after repair (placement estimate)     -0.6 ps               -0.6 ps
hold WNS after repair                           -40.1 ps              -19.8 ps
hold buffers                                    2,358                 2,489
==============================================  ====================  ====================

The hold buffer count did not fall with the span, since most hold repair at this stage sits on SI paths inside the ungated tree.

Open
----

The ungated register tree still spreads by about 70 ps from register to register, and the worst hold paths after the tree are SI paths between a register early in that tree and one of a late gated group, 120 ps apart (``g_lane[4].u_lane.weight_q[0]`` to ``g_lane[7].u_lane.sum_p[25]``, -40.7 ps at SS after repair).
Repair stopped inserting buffers on such paths with RSZ-0064, and why it does is not found.
