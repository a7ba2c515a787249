pT sum in blocks
================

Run ``route-k9-r9`` builds commit 0dba91f, the shared delay line with the lane's pT sum kept as three 12-bit blocks, on the outline of ``route-k9-r8`` (flow inputs of commit 98a3660, built with ``make`` in a folder of its own).

Cause and fix
-------------

On ``route-k9-r8`` the worst setup endpoints from the legal placement to global routing were the lanes' pT sums, a 36-bit accumulation of a registered product, whose carry ran through 28 cells in 1,078 ps at SS.
Synthesis maps every stage to the delay of the slowest path of the whole netlist, so the sum was mapped as a chain of MAJ cells, and its gate's late clock cannot help a path from a sum back into the same sum.
Only the primary selection and the record read S_p, at least 18 cycles after the last product, so the carry between 12-bit blocks now waits one cycle in a register of its own and settles in two idle cycles (the specification, section Pipeline).
The change adds two flip-flops and a clock gate in each lane, 18 flip-flops, 1,107 cells and 94 um2 of LEF area in all, and the outline stays.

Results
-------

==============================  ==================  ==================  ==================
figure                          route-k9-r7         route-k9-r8         route-k9-r9
==============================  ==================  ==================  ==================
flip-flops after synthesis      19,038              14,430              14,448
legal placement, setup          not read            -105 ps, 618 ends   -53 ps, 124 ends
after the placement repair      not read            -19.5 ps            +13 ps
after the tree's repair         -2.4 ps             -21.6 ps            +11 ps
setup WNS at global routing     -19.3 ps            -49.4 ps            -5.3 ps, 1 end
after the two-mode pass         -20.5 ps            -50.5 ps            -10.9 ps
hold after the two-mode pass    +5.2 ps             +5.2 ps             +8.1 ps
shift hold, removal             +5.6, +5.2 ps       +7.4, +8.6 ps       +7.6, +8.8 ps
scan hops buffered              2,202               2,220               1,444
==============================  ==================  ==================  ==================

Setup is func at SS, the legal placement with ideal clocks and the placement estimate (``make place-timing``), the later figures the flow's own with propagated clocks.
The worst endpoint at global routing is now a weight product of lane 1 (``weight_product[32]``), and the pT sums no longer appear among the endpoints under 0.

===============================  ==========  ==========
step                             time        peak
===============================  ==========  ==========
global placement                 8 min 38 s  2.2 GB
placement repair                 4 min 45 s  1.6 GB
clock tree and its repair        19 min 20 s 2.6 GB
global routing and its repair    33 min 13 s 3.9 GB
===============================  ==========  ==========

The two-mode pass ran through the flow's run target, which printed no time for it. Its log was last written 6 min 27 s after that of global routing, which bounds the pass. From commit a99a3ec on, both steps that run this way get the flow's time line.

Detailed routing
----------------

Detailed routing took 1 h 20 min 31 s on 7 threads with the installed allocator and ended with no violation::

  [INFO DRT-0199]   Number of violations = 29074.
  [INFO DRT-0199]   Number of violations = 3085.
  [INFO DRT-0199]   Number of violations = 1462.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:00:46, elapsed time = 01:13:25, memory = 38745.46 (MB), peak = 41680.39 (MB)
  Elapsed time: 1:20:31[h:]min:sec. CPU time: user 30512.32 sys 1004.22 (652%). Peak memory: 42680720KB.

Resident memory, sampled every 20 s: 7.7 GB at the start of the first pass, 22.8 GB at 10%, 31.4 GB at 20%, 37.3 GB at 70%, 40.3 GB at the start of the second pass and 42.7 GB at its peak, against 19.7, 29.8 and 36 GB at 10, 20 and 60% and 44 GB in the second pass on release 1.1.

The routed database before the timing ECO, by ``scripts/check_vt.py`` (without filler, decap and tap cells):

=================  ==============================  ==============================
class              route-k9-r7, routed             route-k9-r9, routed
=================  ==============================  ==============================
registers          19,120 cells, 6,961.8 um2       14,539 cells, 5,290.8 um2
clock tree         3,012 cells, 609.4 um2          2,562 cells, 503.5 um2
hold and repair    30,595 cells, 2,567.5 um2       22,464 cells, 1,916.3 um2
logic              98,184 cells, 10,236.8 um2      94,136 cells, 10,060.8 um2
all                20,375.6 um2, LVT 43.8%         17,771.3 um2, LVT 38.8%
=================  ==============================  ==============================

The route-k9-r7 column is that of its final database (after its ECO), from its report excerpt.

Timing ECO
----------

The ECO stage extracts the routed database with the kit's rules and times both modes at SS and FF. Before its edits it found no setup or hold miss and four slew misses::

  eco: pass 1   func  setup     18.5 ps, hold and removal      6.8 ps
  eco: pass 1   shift setup   1039.1 ps, hold and removal      5.6 ps
  eco: pass 1   slew 4, capacitance 0 violations
  [INFO FLW-0934] eco route: window 1 session took 33.6 s
  [INFO FLW-0934] eco route: window 2 session took 10.8 s
  [INFO FLW-0934] eco route: window 3 session took 23.0 s
  eco: pass 2   func  setup     18.5 ps, hold and removal      4.6 ps
  eco: pass 2   shift setup   1039.1 ps, hold and removal      5.4 ps
  eco: pass 2   slew 0, capacitance 0 violations

Release 1.1 left its ECO at +9.9 ps of setup and +2.5 ps of hold at sign-off.
These are the ECO's own figures, and only the sign-off command's count.

Broadcast hops
--------------

The hops that the shared line adds, and those into and out of the normalizer, timed on the final database with the flow's extracted parasitics (``6_final.spef``), propagated clocks and the SS libraries (worst setup, by a timing run of our own):

==================================================  ==========
hop                                                 setup
==================================================  ==========
track bus to the lanes' ``in_z0``                   +0.781 ns
line to ``product_z0``                              +0.708 ns
line to ``product_pt``                              +0.631 ns
line to ``argument_shift``                          +0.794 ns
line to ``combine_first``, ``combine_last``         +0.753 ns
lanes' g to the normalizer                          +0.975 ns
normalizer's y and h to the lanes                   +0.541 ns
==================================================  ==========

Every hop ends in a register, and none is near the block's worst path. The normalizer's registers centre at (86.2, 168.5).

Sign-off timing
---------------

``signoff run signoff/mvf_fitter.toml --only slack,clocks,electrical`` on the final database (PARTIAL, all three groups passed)::

  PASS  electrical   13 of 13 items passed, 313 s
  PASS  slack        45 of 45 items passed, 313 s
  PASS  clocks       16 of 16 items passed, 542 s
  figures: period_ns=1.176 setup_slack_ns=0.018452 hold_slack_ns=0.006367

==================================  ==================  ==================
figure                              route-k9-r7         route-k9-r9
==================================  ==================  ==================
setup, func, SS                     +9.9 ps             +18.5 ps
setup, func, TT and FF              +260, +344 ps       +265, +340 ps
setup, shift, SS                    +914 ps             +910 ps
hold, worst of both modes (FF)      +2.5 ps             +6.4 ps
hold, func, FF                      not read            +6.9 ps
clock slew at TT                    50.0 ps             53.4 ps
port-register skew                  7.6 ps, 12.6 ps     14.0 ps (worst)
==================================  ==================  ==================

Both margins are wider than those of release 1.1, so the pT sum in blocks leaves the position sum's 40-bit chain and the other stages with room that release 1.1 did not have.

Whole sign-off run
------------------

``make signoff`` on the final database ran the whole sign-off command and every own check. The command passed 28 checks and failed one::

  FAIL  record       10 of 17 items passed, 0 s
        fail cell_area_um2: 17771, recorded as 20376 (within 408)
        fail die_area_um2: 62338, recorded as 67900 (within 1.36e+03)
        fail power_mw: 70.41, recorded as 80.062 (within 1.6)
        fail synth_cells: 1.1417e+05, recorded as 1.2198e+05 (within 2.44e+03)
  SIGNOFF FAIL mvf_fitter (not signed off): 28 passed; failed: record; ...

The recorded figures were those of release 1.1, and each miss is a reduction that this release sets out to make (core area, timed endpoints and wire length missed the same way).
A second run with ``--record`` wrote this run's figures to ``runs/signoff.csv``::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: ``check_vt`` PASS (no SLVT, LVT 38.8% without filler, decap and taps), ``check_floorplan`` PASS (48.9% of the L, 12 chains of 1,203 to 1,204 flops, empty notch), the clock report (clk_core 0.433 ns mean late arrival, port registers within 15.7 ps), ``SCAN_SHIFT PASS`` through all 12 chains and ``RESET_XSIM PASS``.

===============================  ==================  ==================
figure                           route-k9-r7         route-k9-r9
===============================  ==================  ==================
power on the workload at SS      80.1 mW             70.4 mW
static IR drop, VDD and VSS      2.38%, 2.65%        2.37%, 2.63%
DRC, LVS, router violations      0, clean, 0         0, clean, 0
cell area (sign-off)             20,376 um2          17,771 um2
die area                         67,900 um2          62,338 um2
===============================  ==================  ==================

The worst IR point is still at weight A, bank 1 (39.17, 22.94), so the two VSS bumps that the smaller outline lost lay too far east to matter.
Not run here: ``make views``, ``make reports`` and ``signoff run --release``, which belong to the release run.
