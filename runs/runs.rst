Runs
====

Placement figures are func setup and hold at SS from ``make place-timing`` (ideal clocks, placement parasitics), unless marked GP (the flow's own report after global placement, before repair).
Figures marked CTS or GRT are the flow's own after the repair of that stage, with propagated clocks and the placement or global-route estimate of the wires.
Figures marked SO are the sign-off command's, with extracted parasitics, at SS in func.
SO2: the FF hold before the ECO, which never wrote its database.
EX: the ECO stage's own timing of the routed database, extracted, worst over SS and FF, before its edits.
GRT TNS of ``route-k9-r6`` was not read. The repair log's StTNS column (-8.95 ns) is not the endpoint TNS, which on ``route-k9-r6-skew`` is -0.34 ns against a StTNS of -8.58 ns.

================  ================================  =====================  ==========  ==========  ==========  =========  ===  =====================
run               commit                            stage reached          WNS (ns)    TNS (ns)    hold (ns)   overflow   DRC  cell area um2
================  ================================  =====================  ==========  ==========  ==========  =========  ===  =====================
synth-k12         846b2ca, K = 12                   synthesis              --          --          --          --         --   23,199
place-k12         846b2ca, K = 12                   detailed placement     -0.191      -39.1       0.018       not run    not  22,831
place-k9          c86f408                           detailed placement     -0.129      -23.2       0.018       not run    not  18,019
place-k9-booth    82a5e96, ``synth -booth``         global placement       -0.086 GP   -5.31 GP    --          not run    not  20,561 synth
place-k9-split    82a5e96                           detailed placement     -0.066      -2.76       0.018       not run    not  17,903
place-k9-copies   9ede0d9                           detailed placement     -0.123      -28.4       0.018       not run    not  18,843 synth
synth-k9-abc      9ede0d9, ABC delay target 850 ps  synthesis              --          --          --          --         --   18,843 synth
cts-k9-r1         3a525c3 with the tree hooks       global route, stopped  -0.016 CTS  --          -0.076 CTS  not ended  not  +5.5% in hold buffers
place-k9-repair   86d7fc3                           placement repair       -0.003      -0.014      0.018       not run    not  not read
route-k9-r4       68bc1ce                           detailed route, error  -0.019 GRT  -0.077 GRT  0.005 GRT   0          not  20,428 at GRT
ci-b7eada4        b7eada4, clean ``make ci``        placement repair       -0.007      -0.115      0.018       not run    not  not read
route-k9-r4m      aec705f, macros on M4 tracks      GDS, whole sign-off    +0.001 SO   0 SO        +0.005 SO   0          0    20,257 SO
route-k9-r5       c0367d3, frozen outline           GDS, whole sign-off    +0.008 SO   0 SO        +0.011 SO   0          0    20,256 SO
route-k9-r5-eco   9eb93bb, ``make eco``             ECO route, killed      --          --          -0.007 SO2  --         not  +1,051 hold buffers
route-k9-r6       9ee0b8d, closure fixes            global route, pass     -0.053 GRT  not read    +0.006 GRT  0          not  23,186 at GRT
route-k9-r6-skew  1fa3b82, port buffer, skew        global route, pass     -0.034 GRT  -0.34 GRT   +0.005 GRT  0          not  23,232 at GRT
r6-skew routed    3b2c577, two-pass ECO             GDS, whole sign-off    -0.010 SO   -0.010 SO   +0.004 SO   0          0    20,374 SO
route-k9-r7       57f1b3d, late z_part_3, leaves    global route, pass     -0.019 GRT  -0.20 GRT   +0.005 GRT  0          not  not read
r7 routed         57f1b3d, before the ECO           ECO route, crash       +0.010 EX   not read    -0.009 EX   0          not  not read
r7 signed off     2744848, ECO window die           GDS, whole sign-off    +0.010 SO   0 SO        +0.003 SO   0          0    20,376 SO
release-008505a   008505a, clean checkout           GDS, whole sign-off    +0.010 SO   0 SO        +0.003 SO   0          0    20,376 SO
route-k9-r8       b052ec5, shared delay line        global route, pass     -0.049 GRT  -0.47 GRT   +0.005 GRT  0          not  17,390 synth
route-k9-r9       0dba91f, pT sum in blocks         global route, pass     -0.005 GRT  -0.005 GRT  +0.005 GRT  0          not  17,484 synth
r9 signed off     0dba91f, flow of 98a3660          GDS, whole sign-off    +0.018 SO   0 SO        +0.006 SO   0          0    17,771 SO
release-d739149   d739149, clean checkout           GDS, whole sign-off    +0.018 SO   0 SO        +0.006 SO   0          0    17,771 SO
release-e06015a   e06015a, capture mode             global route, stopped  -0.010 GRT  --          +0.004 GRT  0          not  --
release-5835244   5835244, clean checkout           GDS, whole sign-off    +0.009 SO   0 SO        +0.007 SO   0          0    17,588 SO
release-51fc69d   51fc69d, threshold moves in ECO   GDS, whole sign-off    +0.024 SO   0 SO        +0.007 SO   0          0    17,588 SO
clean-51fc69d     51fc69d, clean checkout           GDS, whole sign-off    +0.024 SO   0 SO        +0.007 SO   0          0    17,588 SO
release-f23c99a   f23c99a, status queue of 32       timing ECO, stopped    -0.004 EX   not read    -0.018 EX   0          not  17,958 synth
eco-7ee1bbb       7ee1bbb, ECO in f23c99a's clone   GDS, whole sign-off    +0.004 SO   0 SO        +0.006 SO   0          0    18,315 SO
release-7ee1bbb   7ee1bbb, clean checkout           GDS, whole sign-off    +0.004 SO   0 SO        +0.006 SO   0          0    18,315 SO
================  ================================  =====================  ==========  ==========  ==========  =========  ===  =====================

Records: first synthesis and the choice of K (``first_synthesis.rst``), the first placements and the scan-swap exception fault (``first_placement.rst``), the lane multiplies (``lane_products.rst``), the testbench's coverage and mutants (``verification.rst``), the clock trees and global routing (``clock_tree.rst``), the synthesis delay target and placement repair (``place_repair.rst``), the scan shift simulation (``scan_shift.rst``), detailed routing (``detailed_route.rst``), the first whole sign-off run (``signoff_r4m.rst``), the rebuild on the frozen outline with its sign-off, the supply straps and the timing ECO (``route_k9_r5.rst``), the rebuild with the closure fixes, judged at global routing, with its clock fixes (``route_k9_r6.rst``), the late capture of the top partial products and the split clock leaves (``route_k9_r7.rst``), the release run from a clean checkout (``release_008505a.rst``), the area breakdown of release 1.1 (``area_breakdown.rst``), the first run of the shared delay line with the detailed router's memory (``route_k9_r8.rst``), the pT sum in blocks (``route_k9_r9.rst``), the release run of 2.0 from a clean checkout (``release_d739149.rst``, reports in ``release_d739149_reports.rst``), the scan capture simulation (``scan_capture.rst``), the test views and their check (``test_views.rst``), the first release run of 2.1, whose first attempt stopped in the pass after global routing and whose ``func`` setup missed 2.0's floor (``release_5835244.rst``, reports in ``release_5835244_reports.rst``), the release run of 2.1 with the threshold moves in the timing ECO (``release_51fc69d.rst``, reports in ``release_51fc69d_reports.rst``), the first release run of 2.2 with the status queue of 32 entries, which stopped in the timing ECO (``release_f23c99a.rst``), and the release run of 2.2, with the same ECO first resumed in that run's clone (``release_7ee1bbb.rst``, reports in ``release_7ee1bbb_reports.rst``).
