Release run of 7ee1bbb
======================

Run ``release-7ee1bbb`` is the release run of 2.2, the status queue of 32 entries.
``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit 7ee1bbb with an empty ``build/``, beside the locked copies, and ended SIGNOFF PASS in ``func``, ``shift`` and ``capture`` at SS, TT and FF with every own check.
Commit 7ee1bbb changes only the timing ECO (``flow/eco.tcl``) among the flow's inputs against the first release run of 2.2, ``release-f23c99a`` (``release_f23c99a.rst``), which stopped in that stage.
The same change was first run in that run's clone from its routed database (run ``eco-7ee1bbb``, section Resumed ECO below).

Cause and fix
-------------

To decide the two misses that ``release-f23c99a`` left, the first pass's output database of that run (``5_route.odb``, with the ECO's threshold moves, the resizer's edits and their routing) was copied into a scratch flow folder as ``6_final.odb`` and judged with ``signoff run --only slack``, with ``-D flow`` pointed at that folder::

  FAIL  slack        68 of 69 items passed, 342 s
        fail setup/func/SS: -0.000533 ns (at least 0), g_lane[6].u_lane.u_exp.fraction_q[5]$_DFF_P_/QN
             to g_lane[6].u_lane.u_exp.g[16]$_DFF_P_/D; 1 of 31180 endpoints miss
        pass removal/capture/FF: 0.004765 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN

Sign-off read the ``capture`` removal of the core reset synchronizer at +4.8 ps, where the ECO's second pass had read -8.7 ps on the same database.
The ECO loads six scenes in one session, and the reset ports' input delays count from a mean clock arrival that it takes again there, so its removal figure on those ports is not sign-off's.
That miss was not real, and the reset path needs no change.

The ``func`` setup miss was real and equal in both readings.
Lane 6's exponential computes ``base - ((slope * fraction + 32) >> 6)`` in one cycle, a 14 by 6 bit multiply, a rounding add and a 17-bit subtract, 983 ps of cells and wires after the launching register's output here.
Its launching register sits on a leaf that the clock reaches at 458.9 ps, and the capturing one on a leaf reached at 398.1 ps.
The first pass's threshold moves (the capturing leaf buffer to RVT) had raised the endpoint from -3.9 to +4.0 ps, timed exactly on the extracted wires.
The resizer's sizing and input swaps that followed were timed on unwired nets, estimated +16.8 ps, and left -0.5 ps once routed.
In the second pass, ``repair_design`` then stopped with RSZ-0074 although the pass had no slew or capacitance miss to mend.

Commit 7ee1bbb leaves setup to the threshold moves, runs ``repair_design`` only when a slew or capacitance limit is missed, and ends the stage when a pass changes nothing.
The hold repair with its 3 ps margin stays.
No input of any stage before the ECO changes, so every database up to detailed routing is that of ``release-f23c99a``'s inputs.

Resumed ECO
-----------

Run ``eco-7ee1bbb`` was ``make signoff SIGNOFF_FLAGS=--record`` at 7ee1bbb in the clone of ``release-f23c99a``, whose stage stamps follow the content of the inputs.
It rebuilt the ECO, the final database and the GDS, ran the whole sign-off command and every own check, and ended with status 0 after 1 h 11 min 36 s.
The ECO took 13 min 33 s and peaked at 7.1 GiB::

  pass 1   func  setup     -3.9 ps, hold and removal     -0.1 ps
  pass 1   capture setup    913.9 ps, hold and removal    -17.9 ps
  moved 1  func  setup      4.0 ps, hold and removal      6.3 ps
  repaired 1 shift setup   1036.4 ps, hold and removal      7.6 ps
  pass 1: nets routed again: 6
  pass 2   func  setup      4.0 ps, hold and removal      6.3 ps
  pass 2   shift setup   1036.4 ps, hold and removal      1.4 ps
  pass 2   capture setup    913.9 ps, hold and removal     -8.7 ps
  pass 2: nets routed again: 2
  pass 3   func  setup      4.0 ps, hold and removal      6.3 ps
  pass 3   capture setup    913.9 ps, hold and removal      4.8 ps
  misses left after 2 passes

The first pass made 20 setup moves and 35 hold moves, and the hold repair added 3 buffers. The second pass added one hold buffer on the reset path.
The stage ends on its pass count, because its own setup target (+24 ps) is not met and its removal reading on the reset ports is low, as above.
Sign-off then passed every check::

  PASS  slack        69 of 69 items passed, 671 s
  PASS  gatesim      22 of 22 items passed, 374 s
  PASS  drc          3 of 3 items passed, 1030 s
  PASS  routing      6 of 6 items passed, 1391 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SCAN_SHIFT PASS: 12 chains of 1280 to 1281 flops, 15364 scan flops, 49 s
  SCAN_CAPTURE PASS: 16 patterns per clock, 15364 scan flops, 260 masked after clk_core captures,
      487488 unloaded bits compared, 0 mismatches, 1408 s

Clean build
-----------

Run ``release-7ee1bbb`` built everything in one call from a fresh clone of 7ee1bbb with an empty ``build/`` (``make stage-times``):

=======================  ========  ==========
step                     time      peak (GiB)
=======================  ========  ==========
1_2_yosys                0:04:56         0.6
2_1_floorplan            0:01:56         1.1
3_3_place_gp             0:07:01         2.1
3_4_place_resized        0:03:17         1.4
3_5_place_dp             0:02:58         1.6
3_6_place_repair_timing  0:09:42         1.6
4_1_cts                  0:20:57         2.6
5_1_grt                  0:39:49         3.8
5_1_grt_modes            0:13:26         4.9
5_2_route                2:39:33        42.9
5_4_eco                  0:13:16         7.1
6_report                 0:08:02         4.4
all steps                4:46:36        42.9
=======================  ========  ==========

Steps under 20 s are left out and counted in the sum.

The placed, clocked and routed databases (``3_place.odb``, ``4_cts.odb``, ``5_route_drt.odb``) have the same SHA-1 as those of ``release-f23c99a``, and the synthesized netlist differs only in the checkout path in its source attributes.
The global-route database differs in its bytes, as it did between the two builds of 2.1, while its log and the routed database made from it are the same.
The pass after global routing added the same 2,330 buffers on scan hops, and detailed routing repeated the violation sequence (32,219, 3,101, 1,646, 26 and 0).
Detailed routing took 2 h 39 min against 1 h 58 min in ``release-f23c99a``, at a peak of 45.0 GB (42.9 GiB of the machine's 47 GiB). The local CI run ran beside its first eight minutes and nothing else beside the rest, so the longer time was not explained.
The ECO repeated the lines of ``eco-7ee1bbb`` above. Its database, the final database and the final netlist have the same SHA-1 as those of ``eco-7ee1bbb``, the SPEF differs only in its date line, and the GDS has the same digest once its date stamps are left out.

Sign-off
--------

The whole sign-off command with ``--record`` passed every check, and its figures equal those of ``eco-7ee1bbb`` but for the bench's own simulation time::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        15 of 15 items passed, 54 s
  PASS  mutants      2 of 2 items passed, 208 s
  PASS  equiv        6 of 6 items passed, 307 s
  PASS  gatesim      22 of 22 items passed, 424 s
  PASS  lvs          7 of 7 items passed, 668 s
  PASS  slack        69 of 69 items passed, 762 s
  PASS  ir           2 of 2 items passed, 998 s
  PASS  drc          3 of 3 items passed, 1119 s
  PASS  routing      6 of 6 items passed, 1667 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check's worst items::

  pass setup/func/SS: 0.003968 ns (at least 0), g_lane[6].u_lane.u_exp.fraction_q[5]$_DFF_P_/QN
       to g_lane[6].u_lane.u_exp.g[16]$_DFF_P_/D
  pass hold/func/FF: 0.005761 ns (at least 0), g_lane[7].u_lane.weight_combined[13]$_DFF_P_/QN
       to g_lane[7].u_lane.sum_w[13]$_SDFF_PP0_/D
  pass removal/capture/FF: 0.018553 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN

Every own check passed::

  check_vt: PASS, no SLVT instance
  ok    utilization: 50.1% over the L, 34.8% over the core box as signoff reports it (ratio 0.695)
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1280 to 1281 flops, 15364 scan flops, 41 s
  SCAN_CAPTURE PASS: 16 patterns per clock, 15364 scan flops, 260 masked after clk_core captures,
      487488 unloaded bits compared, 0 mismatches, 1808 s
  RESET_XSIM PASS

The call ended with status 0 after 5 h 48 min 9 s, of which 4 h 46 min 36 s were flow steps.
``signoff run --release`` on the same build, with ``signoff/pending`` removed as in the commit that closes the release, passed::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views``, ``make check-views``, ``make scan-en-report`` and ``make reports RUN=release-7ee1bbb`` passed. The reports excerpt is ``release_7ee1bbb_reports.rst``, and it equals the excerpt that the same target wrote from ``eco-7ee1bbb``'s build, which is not kept, but for the run's name.
The layout picture ``release_7ee1bbb.png`` was drawn from the final database by ``flow/layout_picture.py``.

Figures
-------

==============================================  ====================  ====================
figure                                          release 2.1           release 2.2
==============================================  ====================  ====================
``func`` setup at SS                            +24.1 ps              +4.0 ps
``func`` setup at TT and FF                     +0.268, +0.340 ns     +0.273, +0.338 ns
hold, worst over the modes (FF)                 +7.4 ps               +5.8 ps
removal, worst over the modes (FF)              +10.0 ps              +18.6 ps
``scan_en`` to SE pins, setup at SS             +5.046 ns             +5.025 ns
``scan_en`` to SE pins, hold at FF              +0.108 ns             +0.119 ns
clock slew at TT                                54.3 ps               54.4 ps
static IR drop, VDD and VSS                     2.37%, 2.63%          2.37%, 2.63%
power on the workload at SS                     70.4 mW               70.8 mW
cell area without fill and taps                 17,588 um2            18,315 um2
utilization over the L                          48.4%                 50.1%
LVT share of cell area                          39.2%                 40.2%
flip-flops, clock gates                         14,448, 90            15,370, 106
scan chains                                     1,203 to 1,204 flops  1,280 to 1,281 flops
router violations, DRC markers of stock rules   0, 77,309             0, 77,073
==============================================  ====================  ====================

Power, IR drop and the paths through the SRAMs rest on the typical-only SRAM models and are estimates.

Not run or not met
------------------

- The stage's own setup target of +24 ps is not met, and the stage ends on its pass count. Sign-off's +4.0 ps on lane 6's exponential is the release's setup margin, 20 ps less than 2.1's. A later clock on the exponential's output registers, whose paths all have 0.97 ns or more to spare, was not tried, since it changes every stage from the clock tree on.
- The hold repair buffered the reset path (4 buffers) for the stage's low removal reading, which sign-off does not share.
- The DRC deck ran on 131 of the die's 651 windows, as in every release run.
