Rebuild with the closure fixes, judged at global routing
========================================================

Run ``route-k9-r6`` is a clean ``make`` with every fix that the sign-off run of ``route-k9-r5`` called for: the RTL change for the register comparison, the M8 and M9 straps drawn at their final metal by the grid script, buffers at the scan ports, clock slew sizing in the tree stage, and a pass after global routing that repairs hold and removal in both modes.
It was taken to global routing and judged there. Detailed routing was not started, because setup at global routing was -53 ps and a session cannot hold the 3 h of detailed routing and the sign-off run after the stages before it.
Run ``route-k9-r6-skew`` is the same database from the placement on, with two clock fixes that the setup paths of ``route-k9-r6`` called for.

Stage times and memory
----------------------

From the ORFS logs (``Elapsed time`` and ``Peak memory``), on 4 threads up to placement and 8 after:

=================================  ===========  ===========
stage                              time         peak memory
=================================  ===========  ===========
synthesis                          4 min 28 s   0.7 GB
floorplan                          2 min 40 s   1.2 GB
global placement                   7 min 47 s   2.3 GB
resize and detailed placement      7 min 37 s   1.8 GB
placement timing repair            5 min 37 s   1.8 GB
clock tree with repair             17 min 18 s  2.9 GB
global routing with repair         50 min 43 s  4.2 GB
two-mode pass                      about 7 min  not read
=================================  ===========  ===========

Global routing ended with no overflow::

  Total          6607118       1098782           16.63%             0 /  0 /  0

Clock tree
----------

The first build of the tree put both track SRAMs on one leaf, which read 78 ps at SS (placement estimate), and sizing every net of the tree over 65 ps took two nets above the leaves to 96 and 132 ps, because each larger driver loads the net above it.
The sizing also read stale slews after its first round, until a slack query brought the timing up to date.
With leaves only, a TT check of the tree (TT Liberty, placement estimate, clock wires on M5) still found 23 pins over 55 ps and one at 66 ps, on a ``settings_clk`` net that drives both registers and tree buffers and so was not a leaf by that rule.
On the long leaves the TT slew was 0.93 of the SS one, not the 0.79 assumed from ``route-k9-r5``, because it is mostly wire.
The final hook keeps leaves within 30 um, sizes every net with register or macro clock pins above 55 ps at SS, and gives each SRAM its own leaf::

  post_cts: round 1, 7 leaves over 55 ps at SS
  post_cts: round 2, 5 leaves over 55 ps at SS
  post_cts: round 3, 3 leaves over 55 ps at SS
  post_cts: 11 leaf drivers upsized for clock slew

Three gated leaves (``lane_clk``, ``record_clk`` and ``select_clk``, 9 to 22 pins) stay at 58.6 to 60.2 ps at SS with BUFx16f, about 56 ps at TT.

Hold and removal in both modes
------------------------------

The two-mode pass (``flow/post_grt.tcl``) first stopped in ``insert_buffer`` with a floating point error in the placer, which had no grid in the fresh session. One legalization ahead of the edits mended it, and the pass was run again by hand with the stage's own command on the stage's database::

  post_grt: before shift   setup   1031.1 hold      1.4 removal      4.8 ps
  post_grt: before func    setup    -53.9 hold      4.2 removal     none ps
  post_grt: round 1, 2345 SI pins under 15.0 ps of hold slack
  post_grt: round 2, 0 SI pins under 15.0 ps of hold slack
  post_grt: after shift    setup   1031.1 hold      5.6 removal      5.7 ps
  post_grt: after func     setup    -53.3 hold      6.3 removal     none ps

The scan port buffers and the stage's own repair had already taken the shift hold from -57 ps (sign-off, ``route-k9-r5``) to +1.4 ps at the estimate, and the pass brought hold and removal in both modes above the 5 ps margin without costing setup.
Its slew repair found 11 nets, and left two over the limit that it cannot repair, because they are clock nets::

  clkbuf_0_clk_core/A                   320.00  326.71   -6.71 (VIOLATED)
  clkbuf_regs_0_clk_core/A              320.00  321.42   -1.42 (VIOLATED)

Setup
-----

Setup at global routing was -53.3 ps in func at SS, with 198 endpoints below zero, 40 of the worst 50 on the lanes' sum registers.
The worst path is the 36-bit pT accumulation of lane 2, a chain of 27 MAJ cells from the registered product (the synthesis record gives why the mapper keeps the chain)::

  Startpoint: g_lane[1].u_lane.pt_product[2]$_DFF_P_
  Endpoint: g_lane[1].u_lane.sum_p[35]$_SDFF_PP0_
       148.686  148.686 ^ clk_core (in)
       ...
        34.264  565.480 ^ clkbuf_leaf_42_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
       ...
       135.344 1311.344 ^ clk_core (in)
       ...
        34.178 1666.343 ^ clkbuf_3_7_0_g_lane[1].u_lane.sums_clk/Y (BUFx8_ASAP7_75t_L)
         0.000 1633.973   clock reconvergence pessimism
                 -28.508   slack (VIOLATED)

(clock tree database, placement estimate). Two causes stand out:

- The sum registers' gated clock arrives 73 ps before the product registers' clock. The gate balancing aims every gated group at the mean of the ungated registers and left the sums groups of lanes 1 and 5 about 20 ps early, and the 5% derates of the two branches add the rest.
- The clock port drives 34 fF of wire to the root buffers at the middle of the tree, with 149 ps late and 135 ps early delay. None of it lies on a pin of the tree, so the common-path credit takes none of that derate back (``clock reconvergence pessimism 0.000``), and its slew breaks the library limit above.

Run ``route-k9-r6-skew`` adds a BUFx16f at the ``clk_core`` port and balances the sums gates 35 ps late (``flow/post_cts.tcl``, ``flow/clock_balance.tcl``). On the clock tree database of ``route-k9-r6`` the port buffer alone took the path above from -28.5 to -16.1 ps, with 6.8 ps of common-path credit.
The first try of the port buffer in the tree hook stopped with EST-0104 (inconsistent parasitics state), since the SRAM clock pins had just moved. The hook estimates the wires again before the insertion.

The two fixes took the mean register arrival at SS from 568 to 489 ps and setup from -52.1 to -34.2 ps at the end of the global-route stage (placement estimate after the tree: -28.5 to -17.3 ps)::

  route-k9-r6       final | ... |  -52.063 |    -8951.1 | ... | g_lane\[2\].u_lane.sum_p\[35\]$_SDFF_PP0_/D
  route-k9-r6-skew  final | ... |  -34.204 |    -8581.1 | ... | g_lane\[2\].u_lane.z_part_3\[19\]$_DFF_P_/D

=====================================  ==============  ==================
figure at global routing               route-k9-r6     route-k9-r6-skew
=====================================  ==============  ==================
setup WNS func SS                      -52.1 ps        -34.2 ps
setup TNS func SS                      -8.95 ns        -8.58 ns
hold after the tree's repair           -34.0 ps        -51.8 ps
hold buffers at the tree               18,010          18,592
overflow                               0               0
mean register arrival at SS            568 ps          489 ps
=====================================  ==============  ==================

The two-mode pass on ``route-k9-r6-skew`` buffered 2,200 scan hops and left shift hold at +5.6 ps, removal at +5.2 ps and func hold at +5.2 ps, with setup unchanged at -34.2 ps, and its final check found no slew or capacitance violation, so the clock port net is within the library's limit.

The worst endpoint is now a lane multiplier's partial sum (``z_part_3[19]`` of lane 2), not a sum register.
The later sums clock costs hold on the short paths into the sum registers, which the tree's and the stage's repair take up.
At -34 ps the block is still short of the nearly met timing at which detailed routing starts. On run ``route-k9-r4`` setup rose by 20 ps from global routing to extraction, which would leave about -14 ps.
The next steps are the lane multipliers' partial sums and the 36-bit accumulations themselves, which synthesis maps as carry chains.

CI
--

``.ci/run`` on a clean checkout of commit 0a23027 with an empty HOME passed in 1,464 s (24.4 min), against about 40 min on commit 140269a.
The model, testbench and mutant checks now run beside the flow, and the flow's part (synthesis to the legal placement, the placed timing report, the floorplan check and ``signoff run --early``) takes about 23 of those minutes.
The run before it, on commit e121eb1, failed the floorplan check's chain rule, which did not follow a chain's end through the new port buffer and the buffers that repair put in front of it. The check now follows up to six cells.

Not run
-------

Detailed routing, the timing ECO stage, the final database, the sign-off run, ``make views``, ``make reports`` and the own checks on the routed database were not run on ``route-k9-r6``.
The ECO stage and its changed-net routing (``flow/eco_route.tcl``) have run only on a small test block. The memory of detailed routing on 7 threads is the figure derived from ``route-k9-r5`` (about 5.2 GB a thread on top of 4 GB), not a measurement.

Detailed routing, ECO and sign-off of route-k9-r6-skew
-------------------------------------------------------

The global-route database of ``route-k9-r6-skew`` was routed in detail, mended by the timing ECO and signed off, on commits d3a558e to 3b2c577 for the ECO stage and the stages before it unchanged from 1fa3b82.
At -34 ps on 73 endpoints at the global-route estimate it was short of nearly met, and it was routed anyway because setup had risen by about 20 ps from global routing to extraction on run ``route-k9-r4``.
The setup TNS at global routing is -0.34 ns over 73 endpoints (OpenSTA at SS on the stage's database). The -8.58 ns of the table above is the repair log's StTNS column, not the endpoint TNS.

Detailed routing took 1 h 39 min on 7 threads and ended with no violation and no antenna violation::

  [INFO DRT-0199]   Number of violations = 32028.
  [INFO DRT-0199]   Number of violations = 3105.
  [INFO DRT-0199]   Number of violations = 1612.
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:43:57, elapsed time = 01:28:44, memory = 42436.93 (MB), peak = 45059.20 (MB)

The router's memory rose from 4.1 GB to 41.8 GB through its first pass (19.6 GB at 10%, 33.2 GB at 30%, 40.2 GB at 80%) and peaked at 45.1 GB in the second, 46.1 GB for the whole process by the flow's count.
Seven threads took it to almost the 46.0 GB of eight threads on ``route-k9-r5``, so the memory grows with the routed design, not with the thread count, and the 41 GB expected for 7 threads was wrong.
A 16 GB swap file was on the machine during the stage to keep the kernel from stopping it, and it stayed unused.
The stage therefore still needs about 46 GB of the machine's 47 GB, above the 40 GB aimed at, and nothing else can run beside it.

The timing ECO
~~~~~~~~~~~~~~

Extraction of the routed database found one setup miss, hold misses into the lanes' sum registers and ten slew violations::

  eco: pass 1   func  setup     -9.5 ps, hold and removal     -8.9 ps
  eco: pass 1   shift setup   1036.3 ps, hold and removal     -1.3 ps
  eco: pass 1   slew 10, capacitance 0 violations

=================  =========================  =======================  ==========================
pass               extracted at its start     after its repair         nets routed again
=================  =========================  =======================  ==========================
1                  setup -9.5, hold -8.9 ps   setup +8.7, hold +3.0    129 in 17 windows
2                  setup -13.1, hold +2.3     setup +1.7, hold +3.0    6 (49 with their windows)
3                  setup -9.6, hold +3.0      stopped, RSZ-0074        none
=================  =========================  =======================  ==========================

The first pass put in 5 slew buffers and 61 hold buffers and swapped the inputs of 3 cells on the setup path, and its changed-net routing took 19 minutes with no other net's wiring changed.
The repair times an edited net without any wire, and the routed wires took back 22 ps of the first pass's setup gain and 11 ps of the second's.
The third pass stopped in its slew repair, before any edit, because the global route of one edited net reached only one of its two pins::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_141298_/Y' and net '_081881_' at grid (53865, 90345): found route to 1 pins, expected 2

The stage now stops after two passes. The routed database of the second pass is the stage's result, and its stamp was set to it without running the two passes again.
Hold, removal and slew were cleared for good by the first pass, and setup stays at -9.6 ps on one endpoint.

The remaining setup path runs from ``g_lane[2].u_lane.weight[13]`` to ``z_part_3[19]``, the product of z0 with the five-bit top weight slice, 29 cells, all of them LVT.
Its capture clock arrives 67 ps before its launch clock (441.1 against 373.6 ps, 19.1 ps of common-path credit), and the ECO has no move that keeps the wires.

Sign-off
~~~~~~~~

``signoff run signoff/mvf_fitter.toml --record`` on the final database gave SIGNOFF OPEN with 26 checks passing and two open, both listed in ``signoff/pending``::

  fail setup/func/SS: -0.009624 ns (at least 0), g_lane[2].u_lane.weight[13]$_SDFF_PP0_/QN to g_lane[2].u_lane.z_part_3[19]$_DFF_P_/D; 1 of 38491 endpoints miss
  fail slew/func/TT: 65.959 ps (at most 60), u_sequencer.record_data[64]$_SDFF_PP0_/CLK; 15 of 19039 pins over
  SIGNOFF OPEN mvf_fitter (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  =============================  ==============================
item                              route-k9-r5                    route-k9-r6-skew
================================  =============================  ==============================
setup func SS                     +0.008 ns                      -0.0096 ns on one endpoint
hold, both modes, all corners     -0.057 ns                      +0.004 ns
removal in shift                  -0.010 ns at FF                passes
clock slew at TT                  69.6 ps on 4 pins              66.0 ps on 15 pins
data slew at SS                   0.434 ns on one net            passes
scan port buffers                 19 ports without               passes
register comparison (rtl)         3 registers, 2 address bits    passes
static IR drop at SS              VDD 2.46%, VSS 2.89% (grid     VDD 2.38%, VSS 2.65% (15.0 and
                                  no longer drawn)               16.7 mV of 0.63 V)
DRC, LVS, equivalence             pass                           pass
power on the workload at SS       80.6 mW                        80.0 mW
cell area                         20,256 um2                     20,374 um2
================================  =============================  ==============================

The rows of ``signoff/pending`` under which nothing failed on the run before the second ECO pass (hold in func and shift, removal in shift, data slew, port buffers and the register comparison) are removed, and the two open items have rows with their figures and causes.
The clock slew at TT is on two gated nets whose drivers are already BUFx16f (``clknet_3_5_0_u_sequencer.record_clk`` at 66.0 ps and ``clknet_3_5_0_u_weight_store.lane_clk`` at 64.5 ps). The tree stage sizes against 55 ps at SS on the placement estimate, which the routed wires exceed, and a net at the largest buffer has to be split in the tree stage, which takes a rebuild from the tree.

Own checks on the final database: SLVT ban (none; LVT 41.1% of cell area, 43.9% without filler, decap and taps), scan shift through the 12 chains of 1,586 flops, the four-state reset simulation, the clock report (mean register arrival 0.445 ns for ``clk_core`` and 0.179 ns for ``clk_rx``, port registers within 10.3 and 15.5 ps of it) and the routed floorplan rules pass.
The floorplan check first failed its chain rule on chain 2, where hold repair had put nine buffers on one hop into a sum register, one more than the check followed. It now follows 16 cells.
``make views`` and ``make check-views`` passed on the final database (clock-to-output of ``out_data[0]`` 528.7 ps at SS, 393.1 at TT and 316.0 at FF).
CI's three checks of the placed database now run side by side and took 1 min 44 s together on the legal placement of this run.
