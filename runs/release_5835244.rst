Release run from a clean checkout of 5835244
============================================

Run ``release-5835244`` is the release run of 2.1. It built a clean clone with an empty ``build/`` by ``make signoff SIGNOFF_FLAGS=--record``, on the build machine, at the pinned thread counts, beside the folder that holds the locked copies, so the lock check compared them.
It took two ``make`` calls in one session, because the first stopped in the pass after global routing.

First attempt (``release-e06015a``)
-----------------------------------

The first call started from commit e06015a and stopped after 1 h 11 min 41 s, in the pass after global routing, which now repairs the ``capture`` mode as well::

  post_grt: round 1, 1526 SI pins under 15.0 ps of hold slack
  post_grt: round 2, 1 SI pins under 15.0 ps of hold slack
  post_grt: round 3, 1 SI pins under 15.0 ps of hold slack
  [ERROR FLW-0941] post_grt: the buffers on scan hops do not reduce the hold misses

The same pass on a copy of the stage's database, with the pins printed, showed that the rounds met two different pins. Round 2 found ``g_lane[0].u_lane.g_pipe[130]`` at 14.1 ps, and its buffer lifted it, while round 3 found ``u_fifo.out_entry[34]`` at 14.9 ps, which the legalization of the round's buffers had moved under the margin.
The stop rule took an equal count for a failing buffer. Commit 5835244 ends the rounds there instead and leaves the rest to the hold repair that follows, which has a 5 ps margin, and prints the pins that are still short. Its comment describes the case as one pin, which is not exact.
Nothing else changed in the flow's inputs. The stages up to the clock tree were kept, and the second call rebuilt global routing and everything after it from their own inputs, since the stage stamps follow the content of the inputs.

Second attempt
--------------

The second call ran at commit 5835244 and ended with status 0 after 2 h 46 min 21 s. Commits between e06015a and 5835244 change only the pass after global routing, the documents, the report script and the capture simulation, which no stage before the own checks reads.
The two calls took 3 h 58 min 2 s in all, with a minute between them. The steps of the build, each counted once, come to 2 h 42 min in the table below.

Stage times, from ``make stage-times`` (peak resident memory of each step in GiB)::

  =======================  ========  ==========
  step                     time      peak (GiB)
  =======================  ========  ==========
  1_2_yosys                0:03:47         0.6
  2_1_floorplan            0:01:42         1.1
  3_3_place_gp             0:06:32         2.1
  3_4_place_resized        0:02:48         1.4
  3_5_place_dp             0:02:48         1.5
  3_6_place_repair_timing  0:04:01         1.5
  4_1_cts                  0:14:42         2.5
  5_1_grt                  0:26:39         3.6
  5_1_grt_modes            0:09:25         4.7
  5_2_route                1:14:50        41.0
  5_4_eco                  0:07:21         6.3
  6_report                 0:06:05         4.3
  =======================  ========  ==========
  all steps                2:42:08        41.0
  =======================  ========  ==========

Steps of under 20 s are left out of the excerpt and counted in the sum. The first attempt's global routing, which the second repeated, is not in the table.
Detailed routing peaked at 43,007,712 KB (43.0 GB, 41.0 GiB) and ended with no violation after six iterations (30,452, 3,063, 1,633, 20, 1 and 1).

The planned ``scan_en`` tree
----------------------------

``flow/scan_enable_tree.tcl`` built the tree in the placement's repair step, from the 14,532 SE pins on the port's net::

  scan_enable_tree: level 1, 512 buffers of BUFx6f_ASAP7_75t_R
  scan_enable_tree: level 2, 64 buffers of BUFx12f_ASAP7_75t_R
  scan_enable_tree: level 3, 8 buffers of BUFx12f_ASAP7_75t_R
  scan_enable_tree: level 4, 1 buffers of BUFx12f_ASAP7_75t_R
  scan_enable_tree: 14532 SE pins, 585 buffers in 4 levels

``make scan-en-report`` gives the tree on the final database in the ``capture`` mode, one corner a session. The repair added three repeaters on long branch wires, so the SE pins sit at depths 5 to 7.

======  ===========  ===================  ==========  ===================  ====================  ==================
corner  SE pins      insertion (ns)       spread      worst SE slew        worst SE setup        worst SE hold
======  ===========  ===================  ==========  ===================  ====================  ==================
SS      14,532       0.252 to 0.575       323 ps      163.5 ps             +5.036 ns             +186.4 ps
FF      14,532       0.149 to 0.398       249 ps      108.3 ps             +5.376 ns             +107.3 ps
======  ===========  ===================  ==========  ===================  ====================  ==================

The slacks in this table come from the report's own session with the capture SDC. Sign-off's are close to them (setup +5.045 ns at SS, hold +0.108 ns at FF, the report excerpt), and ``scan_en`` is within its budget into both clocks and the clock gates at every corner.

The general repair of release 2.0 had strung the same net into a chain of 1,332 buffers, up to 67 deep, whose first seven SE pins hung on the port.
Timed in ``capture`` on the final database of ``route-k9-r9`` (release 2.0's layout), it missed hold at those pins by 32.1 ps at SS, 27.8 ps at TT and 23.0 ps at FF, and the sign-off's electrical check found no buffer at ``scan_en``.

Sign-off
--------

The whole sign-off command ran with ``--record`` in the same ``make`` call, and every own check after it::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        69 of 69 items passed, 448 s
  PASS  electrical   19 of 19 items passed, 442 s
  PASS  crossings    8 of 8 items passed, 315 s
  ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_vt: PASS, no SLVT instance
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1203 to 1204 flops, 14442 scan flops, 30 s
  SCAN_CAPTURE PASS: 16 patterns per clock, 14442 scan flops, 260 masked after clk_core captures, 457984 unloaded bits compared, 0 mismatches, 1335 s
  RESET_XSIM PASS

Against release 2.0, whose margins are the floor for this release:

=====================================  ====================  ====================  ===========
figure                                 release-d739149       release-5835244       change
=====================================  ====================  ====================  ===========
``func`` setup at SS                   +18.5 ps              +8.9 ps               -9.6 ps
``func`` hold at FF                    +6.878 ps             +6.861 ps             -0.02 ps
worst hold and removal, all modes      +6.4 ps (removal)     +6.9 ps (hold)        +0.5 ps
``capture`` setup and hold             not timed             +0.912 ns, +6.9 ps    new
power on the workload at SS            70.41 mW              70.44 mW              +0.03 mW
routed cell area                       17,771.5 um2          17,588.1 um2          -183 um2
=====================================  ====================  ====================  ===========

The ``func`` setup floor is missed by 9.6 ps.
The worst path is now ``g_lane[4].u_lane.z_pos[0]`` to ``dz_abs[14]`` in lane 4, and in release 2.0 it was ``g_lane[0].u_lane.g_pipe[1]`` to ``weight_part_1[19]``.
The planned ``scan_en`` tree enters in the placement's repair step, so legalization, the clock tree and both routers work on a different netlist from there on, although global placement is the same. The global-route estimate of ``func`` setup was close to 2.0's (-9.8 ps against -10.9 ps), and the detailed route came out 9.6 ps worse after extraction.
The timing ECO mends setup only below its 5 ps margin, so it left +8.9 ps as it was. After the run, a trial of the ECO stage with a 20 ps setup target (and its stop rule at that target) ran on a copy of this run's routed database, outside the build, and was not kept::

  eco: pass 1   func  setup      8.9 ps, hold and removal      5.7 ps
  eco: repaired 1 func  setup     21.2 ps, hold and removal      5.7 ps
  eco: pass 2   func  setup     10.4 ps, hold and removal      5.7 ps
  eco: pass 3   func  setup     11.1 ps, hold and removal      5.7 ps
  eco: misses left after 2 passes

The repair's estimate, with the edited nets unwired, was 10 ps better than the extracted result each time, so a larger margin alone does not restore the floor. The lane 4 path needs a fix of its own, for example a later clock on ``dz_abs`` as the top partial products have.
The ``func`` hold floor is kept to within 0.02 ps, and the worst hold and removal over all modes is 0.5 ps better, because the worst removal, now on ``rst_rx_n`` in ``shift`` and ``capture``, is +9.6 ps against 2.0's +6.4 ps on ``rst_core_n``.

The clock report gives 0.461 ns of mean late arrival over 13,817 ``clk_core`` register clock pins and 0.174 ns over 640 of ``clk_rx``.
The capture simulation ran on this run's final netlist with eight runs at once, beside the run with the release bars and ``make reports``, so its 22 min 15 s is longer than the 18 min 6 s that it took beside global routing on release 2.0's netlist. It found no scan flip-flop whose D never differed from its SI, 1,575 gated ones that differed only while their gate was shut, and 260 masked.

The run with the release bars followed on the same database, beside the own checks::

  signoff run signoff/mvf_fitter.toml --release --out build/signoff/release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 28 min 37 s with 13.8 GB in the command, beside the capture simulation and ``make reports`` (13 min 33 s alone for release 2.0).

Views and reports
-----------------

``make views`` wrote the hand-off views from the final database in 5 min 17 s, the func and capture Liberty views each in a session of its own for each corner, and ``make check-views`` passed on them, including the chain description against the hand-off netlist and the ``scan_en`` arcs of the capture views (``runs/test_views.rst``).
``make reports RUN=release-5835244`` wrote ``release_5835244_reports.rst``, with the timing, IR-drop and Vt-mix excerpts and the ``capture`` rows, which the integration notes quote.
The layout picture ``release_5835244.png`` is drawn from the final database by ``flow/layout_picture.py``.

Not run
-------

- The resident memory of detailed routing was not sampled during the run, so only its peak is known.
- The three faulty netlists of the capture simulation were made from the final netlist of ``route-k9-r9``, not from this run's, and ran with two patterns for each clock (``runs/scan_capture.rst``).
- CI ran on commit e06015a with an empty HOME beside the first attempt and passed in 20 min 50 s. It was not run on the later commits, which change no stage that CI runs.

Release 2.1 was cut again from commit 51fc69d, whose timing ECO meets the setup floor by threshold swaps. Its run ``release-51fc69d`` resumed this run's build from the ECO stage (``release_51fc69d.rst``).
