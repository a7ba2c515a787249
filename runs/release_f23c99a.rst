Release run of f23c99a, stopped in the timing ECO
=================================================

Run ``release-f23c99a`` is the first release run of 2.2, which mends the status queue.
``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty ``build/``, started at commit 000a133, which holds the whole change to the RTL.
Commits e0ecd19, 074301b and f23c99a change only test cases, the case generator and documents. They were pulled into the clone during global placement and change no input of any flow stage, so the build is that of 000a133.
The call stopped after 3 h 48 min in the second pass of the timing ECO, so there is no final database, no GDS and no sign-off run of the new layout.

The change
----------

At one event every 1,530 cycles an event's status words wait in the queue from their packet until the output reaches the event's header, after its fit, about 2,100 cycles after the header was accepted.
So the queue holds the words of the event being fitted beside those of the next one.
With 16 entries, 17 packets between two events, or nine before every event, filled it.
The ingest then held the next packet and the words behind it for hundreds of cycles, the eight-word FIFO overflowed, and the lost-before mark dropped the next event.
A packet that found the queue full while an event was open also dropped that event, even when the queued words belonged to earlier events that leave without it.

The queue now has 32 entries, and the status count is six bits wide in the track store's snapshot, the event record and the header's 8-bit field.
A packet drops the open event only when 16 or more words wait for that event's end word, its own and those behind it.
That is where the locked ``config`` run expects the drop (event 0x309, with 2 words of its own and 15 behind them), and a first version that dropped the open event only when no earlier event's word was in a full queue failed that run.
A packet that finds the queue full otherwise waits, since at least 17 of its words then belong to earlier events.

The words of three consecutive events can wait together, when a full event's fit ends after the next, small event has closed, or after a full event whose tracks come on every other edge.
The interface therefore bounds the packets between a header and the third header after it at 32, and gives 16 before each header only for events of 192 tracks on consecutive edges.
The review of the change (the design review, section Status queue) found that the first text claimed 16 packets before each header for any events.

Testbench
---------

The two new runs, before and after the change to the RTL (release 2.1's RTL with the new cases, then commit f23c99a)::

  fail run/test=config_burst,seed=10: BENCH FAIL config_burst: word 807: expected 94c0091100000802
       (header of event 802, N 192), seen 92c0090d00000803 (header of event 803, N 192)
  fail run/test=config_steady,seed=11: BENCH FAIL config_steady: word 808: expected 93c0090900000902
       (header of event 902, N 192), seen 800001120000b900 (status tag 112)

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        15 of 15 items passed, 19 s
  PASS  coverage     3 of 3 items passed, 22 s
  PASS  mutants      2 of 2 items passed, 157 s

``runs/verification.rst`` gives the coverage and the mutants. The bench on the synthesized netlist of this run (``signoff run --only gatesim`` with ``-D flow`` pointed at the clone) passed all 11 runs from every start in 179 s. Its part on the final netlist could not run, for want of one.

Flow
----

Synthesis gave 117,468 cells and 15,370 flip-flops, against 114,167 and 14,448 in release 2.1, and 17,958 um2.
The outline is fixed, and the placed utilization over the L is 45.7% before the placement's repair (CI's floorplan check on the same netlist).

=======================  ========  ==========
step                     time      peak (GiB)
=======================  ========  ==========
1_2_yosys                0:04:42         0.6
2_1_floorplan            0:02:56         1.1
3_3_place_gp             0:08:37         2.1
3_4_place_resized        0:02:33         1.4
3_5_place_dp             0:03:09         1.6
3_6_place_repair_timing  0:07:23         1.6
4_1_cts                  0:17:30         2.6
5_1_grt                  0:39:03         3.8
5_1_grt_modes            0:09:41         4.9
5_2_route                1:58:07        43.2
5_4_eco                  0:12:12         7.1
all steps                3:47:24        43.2
=======================  ========  ==========

Steps under 20 s are left out and counted in the sum (``make stage-times``).

- After the placement's repair the flow's own report gave -5.0 ps of setup (ideal clocks), on lane 1's exponential.
- After the clock tree: -0.3 ps setup and -35.6 ps hold before the pass after global routing.
- Global routing ended with -15.4 ps of ``func`` setup in the flow's repair (three endpoints, worst ``g_lane[6].u_lane.u_exp.g[16]``) and 1,575 hold buffers, and the pass after it added 2,330 buffers on scan hops (release 2.1: 1,526)::

    post_grt: after hold shift setup   1031.4 hold      7.9 removal      7.2 ps
    post_grt: after hold capture setup    904.9 hold      5.3 removal      9.7 ps
    post_grt: after hold func setup    -16.6 hold      5.3 removal     none ps

- Detailed routing ended with 0 violations (32,219, 3,101, 1,646, 26 and 0 at its iterations) and 633,919 um of wire, but took 1 h 58 min and peaked at 45.3 GB (43.2 GiB of the machine's 47 GiB), against 1 h 15 min and 43.0 GB in release 2.1.

Timing ECO
----------

The routed database, timed on its extracted wires, missed every target::

  eco: pass 1   func  setup     -3.9 ps, hold and removal     -0.1 ps
  eco: pass 1   shift setup   1036.4 ps, hold and removal     -7.8 ps
  eco: pass 1   capture setup    913.9 ps, hold and removal    -17.9 ps
  eco: min u_core_reset.stage2$_DFF_PN0_/RESETN stays at -17.9 ps, no threshold move raises it
  eco: moved 1  func  setup      4.0 ps, hold and removal      6.3 ps
  eco: repaired 1 capture setup    913.9 ps, hold and removal      5.6 ps
  eco: pass 1: nets routed again: 53
  eco: pass 2   func  setup     -0.5 ps, hold and removal      6.3 ps
  eco: pass 2   capture setup    913.9 ps, hold and removal     -8.7 ps
  eco: max g_lane[6].u_lane.u_exp.g[16]$_DFF_P_/D stays at -0.5 ps, no threshold move raises it
  eco: min u_core_reset.stage2$_DFF_PN0_/RESETN stays at -8.7 ps, no threshold move raises it
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_163170_/Y' and net '_094526_'
      at grid (69255, 176985): found route to 1 pins, expected 3
  Error: eco.tcl, 357 RSZ-0074

The threshold moves of the first pass took ``func`` setup from -3.9 to +4.0 ps, and the resizer's sizing, swaps and hold buffers then gave +16.8 ps and +5.6 ps of capture removal on its own estimate of the edited nets.
Routed and extracted again in the second pass, the same edits gave -0.5 ps and -8.7 ps.
The second pass's slew repair then stopped on a net whose global route reached one of its three pins after the window routing, the fault that the stage's comment records from ``route-k9-r6-skew`` for a third pass.

Two misses decide the next run:

- the removal of the two core reset synchronizer flip-flops in ``capture``, -17.9 ps before the ECO against +6.7 ps in the ECO's timing of release 2.1. The ECO moves only clock buffers to RVT, which cannot help a removal check at the capturing flip-flop, and the resizer's buffers on the reset path lost most of their delay once routed. Section Removal path below gives the path.
- ``func`` setup on lane 6's exponential, ``u_exp.g[16]``, the same path family that the placement and global routing reported.

Sign-off was not run. No figure in this record is a sign-off figure, and the ECO's own timing has read the reset removal about 3.6 ps lower than sign-off on release 2.1.

Removal path
------------

A session of its own read the first pass's output database (``5_route.odb``, the one that the second pass timed) with its extracted wires, the FF Liberty of the standard cells and the ``capture`` SDC, with propagated clocks::

  rst_core_n (in)                       9.4   256.6
  hold40093/Y (BUFx2_ASAP7_75t_R)      20.9   277.5
  input23/Y (BUFx2_ASAP7_75t_R)        26.1   303.5
  u_core_reset.stage1$_DFF_PN0_/RESETN  6.6   310.2   data arrival time
  clkbuf_leaf_143_clk_core_regs/Y             274.7
  u_core_reset.stage1$_DFF_PN0_/CLK           275.3
  clock uncertainty                     8.0   283.3
  library removal time                 20.3   303.6   data required time
                                                6.6   slack (MET)

The input delay counts from 247.2 ps, the clock arrival that the SDC takes as the reference, and the two synchronizer flip-flops sit on a leaf 28 ps later.
This session reads +6.6 ps where the ECO's own timing of the same database read -8.7 ps over its corners, so the miss is either at SS or in the way the two sessions take the reference arrival, as on release 2.1, where they differed by 3.6 ps.
It was not decided which, and neither figure is a sign-off figure.

Next run
--------

- Time the reset removal in ``capture`` at SS and FF with the sign-off command's own scripts on the routed database, and find where the ECO's figure differs.
- If the miss is real, give the reset path delay before routing, where the pass after global routing sees it, and not as buffers that the ECO's window routing places afresh.
- Stop the second pass's slew repair from running on nets whose global routes the window routing has left partial, or skip it when the pass finds no slew or capacitance violation, as here.
- Lane 6's exponential (``u_exp.g[16]``) needs a few ps more than the threshold moves give.
