Release run of 51fc69d
======================

Run ``release-51fc69d`` is the release run of 2.1. Release run ``release-5835244`` had signed off the ``capture`` mode but left ``func`` setup at +8.9 ps, 9.6 ps below release 2.0's floor of +18.5 ps, and ``func`` hold at FF 0.02 ps below 2.0's +6.878 ps.
Commit 51fc69d changes only the timing ECO (``flow/eco.tcl``) among the flow's inputs, so the build of ``release-5835244`` was resumed in its own clone with ``make signoff SIGNOFF_FLAGS=--record`` at 51fc69d. The stage stamps follow the content of the inputs, and the call rebuilt the ECO, the final database and the GDS, then ran the whole sign-off command and every own check.
Every stage up to detailed routing is that of ``release-5835244`` (``release_5835244.rst``), which built them from a clean checkout with an empty ``build/``.
A second clone of 51fc69d with an empty ``build/`` then built everything in one call (run ``clean-51fc69d``, section Clean build below), and every database from synthesis to the final one came out the same.

Cause and fix
-------------

The ECO of 5835244 mended setup only below a 5 ps margin. A trial with a 20 ps target on a copy of the routed database came to +11.1 ps after extraction, where the resizer's own estimate had said +21.2 ps.
The resizer drops the extracted parasitics of every net that it edits and times those nets without wires, so each sizing or input swap looked better than it was. The trial also showed that an input swap left its two nets unrouted, since the stage looked only at each cell's master and place to find the nets to route again.

The worst paths had RVT cells or an early capture clock. Lane 4's ``z_pos[0]`` to ``dz_abs[14]`` is a 17-bit ripple subtractor of RVT ``MAJx2`` cells behind a position register whose gated clock arrives 66 ps after that of ``dz_abs``. Lane 1's ``weight_shift_1[4]`` to ``weight_product[32]`` is all LVT, but its capture leaf arrives 61 ps before the launching one.
An LVT cell and its RVT version have the same pins and obstructions in the kit, so a swap keeps every wire, and on the extracted wires it is timed exactly. The ECO now meets its targets first by such swaps, worst endpoint first:

- Setup, in ``func``, to +24 ps: a data cell of the path to LVT, or the clock buffer of the capturing register to RVT.
- Hold and removal, in every mode, to +8 ps: a data cell to RVT, or the clock buffer of the launching register to RVT.
- A move is kept only if it raises its endpoint, leaves the worst slack of its own check no lower, and keeps the other check's worst slack at its value or its target.

The resizer's sizing and repairs follow only for what the moves leave, and nets are routed again wherever a cell that stayed has a different net on a pin.
On a copy of this database outside the build, the same script gave the lines that the build gave below.

Timing ECO
----------

The stage took 8 min 20 s and peaked at 6.9 GiB::

  pass 1   func  setup      8.9 ps, hold and removal      5.7 ps
  pass 1   capture setup    912.0 ps, hold and removal      3.8 ps
  max g_lane[4].u_lane.dz_abs[14]$_DFF_P_/D: _172673_ to AO21x1_ASAP7_75t_L, 8.9 to 20.1 ps
  max g_lane[1].u_lane.weight_product[32]$_DFF_P_/D: clkbuf_leaf_277_clk_core_regs to BUFx12_ASAP7_75t_R, 15.3 to 24.1 ps
  max g_lane[0].u_lane.sum_z[33]$_SDFF_PP0_/D: _188840_ to OA21x2_ASAP7_75t_L, 16.9 to 24.9 ps
  ...
  min u_weight_store.g_buffer[0].g_bank[2].u_sram.u_macro/wd_in[26]: u_sequencer.record_data\[90\]$_SDFF_PP0_ to SDFHx1_ASAP7_75t_R, 5.7 to 12.9 ps
  min u_core_reset.stage1$_DFF_PN0_/RESETN stays at 6.7 ps, no threshold move raises it
  moved 1  func  setup     24.1 ps, hold and removal      8.0 ps
  moved 1  capture setup    912.0 ps, hold and removal      6.7 ps
  pass 1: nets routed again: 2
  pass 2   func  setup     24.1 ps, hold and removal      8.0 ps
  pass 2   capture setup    912.0 ps, hold and removal      6.4 ps
  targets met in pass 2, with 0 threshold moves in it

It made 15 setup moves (14 data cells to LVT and one clock leaf buffer to RVT) and 7 hold moves (5 launching flip-flops and 2 reset-path gates to RVT), all in the first pass.
A slew repair of one net then added a buffer, whose two nets were routed again, and the second pass extracted the result and found the targets met.
The removal of the two core reset synchronizer flip-flops stays under the hold target in this stage's timing. Their input delay counts from a mean clock arrival that the stage takes again, and sign-off gives them +10.0 ps.

Sign-off
--------

The call ended with status 0 after 55 min 17 s: 8 min 20 s of ECO, 6 min 14 s of final reports and 13 s of GDS, then the whole sign-off command with ``--record`` and every own check::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        69 of 69 items passed, 473 s
  PASS  electrical   19 of 19 items passed, 466 s
  PASS  drc          3 of 3 items passed, 672 s
  PASS  routing      6 of 6 items passed, 1086 s
  ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_vt: PASS, no SLVT instance
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1203 to 1204 flops, 14442 scan flops, 26 s
  SCAN_CAPTURE PASS: 16 patterns per clock, 14442 scan flops, 260 masked after clk_core captures, 457984 unloaded bits compared, 0 mismatches, 1175 s
  RESET_XSIM PASS

Against release 2.0, whose margins are the floor, and the first cut of 2.1:

=====================================  ====================  ====================  ====================
figure                                 release-d739149       release-5835244       release-51fc69d
=====================================  ====================  ====================  ====================
``func`` setup at SS                   +18.5 ps              +8.9 ps               +24.1 ps
``func`` hold at FF                    +6.878 ps             +6.861 ps             +7.382 ps
worst hold and removal, all modes      +6.4 ps (removal)     +6.9 ps (hold)        +7.4 ps (hold)
worst removal, all modes               +6.4 ps               +9.6 ps               +10.0 ps
``capture`` setup and hold             not timed             +0.912 ns, +6.9 ps    +0.912 ns, +7.4 ps
``scan_en`` to SE pins in ``capture``  not timed             +5.045 ns, +0.108 ns  +5.046 ns, +0.108 ns
power on the workload at SS            70.41 mW              70.44 mW              70.44 mW
routed cell area                       17,771.5 um2          17,588.1 um2          17,588.1 um2
LVT share of cell area                 38.8%                 39.2%                 39.2%
=====================================  ====================  ====================  ====================

Every floor is kept. The worst ``func`` setup path is now lane 1's ``weight_shift_1[4]`` to ``weight_product[32]``, which the moved clock leaf holds at +24.1 ps, and the worst hold is ``g_lane[6].u_lane.weight_part_0[10]`` to the SI pin of ``u_config.g_queue[10].entry_value[46]``, a scan hop, at +7.4 ps at FF in every mode.
Sign-off's worst ``func`` hold is 0.6 ps under the stage's own +8.0 ps target, because the two sessions time that hop differently, and it is still 0.5 ps over the floor.
TT and FF keep +0.268 and +0.340 ns of ``func`` setup. The swaps change no wire and no cell area, and the power moved by less than 0.01 mW.
The clock report gives 0.461 ns of mean late arrival over 13,817 ``clk_core`` register clock pins and 0.174 ns over 640 of ``clk_rx``, as before.
The capture simulation found the same lists as in ``release-5835244``: no scan flip-flop whose D never differed from its SI, 1,575 gated ones that differed only while their gate was shut, 16 of 90 clock gates that would hide a stuck SE, and 260 masked.

The run with the release bars followed on the same database, beside the views and two of the faulty capture simulations of ``scan_capture.rst``::

  signoff run signoff/mvf_fitter.toml --release --out build/signoff/release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 26 min 49 s.

Views and reports
-----------------

``make views`` wrote the hand-off views from the final database, and ``make check-views`` passed on them.
``make reports RUN=release-51fc69d`` wrote ``release_51fc69d_reports.rst``, with the timing, IR-drop and Vt-mix excerpts and the ``capture`` rows, and ``make scan-en-report`` gave the ``scan_en`` tree figures of ``release_5835244.rst`` again, since the moves touched no cell of it.
The layout picture ``release_51fc69d.png`` is drawn from the final database by ``flow/layout_picture.py``, and it is the same image as that of ``release-5835244``, since a threshold swap changes no shape.

Clean build
-----------

Run ``clean-51fc69d`` is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 51fc69d with an empty ``build/``, beside the folder of the locked copies, in one call that ended with status 0 after 3 h 30 min 40 s. The steps took 2 h 50 min 53 s (``make stage-times``), with detailed routing at 1 h 18 min 55 s and 41.3 GiB.
CI ran beside its clock tree and global routing, and the faulty capture simulations beside its synthesis and placement.

Every stage repeated the resumed build exactly:

=========================================  ====================================================
result                                     against ``release-51fc69d``
=========================================  ====================================================
``1_synth.odb`` to ``4_cts.odb``           the same SHA-1 at every step
``5_1_grt.odb``                            other bytes, the same log line for line, 48 bytes
                                           shorter
``5_route_drt.odb``, ``5_route.odb``       the same SHA-1
``6_final.odb``, ``6_final.v``             the same SHA-1
``6_final.gds``                            the same digest without its 186 date stamps
                                           (``scripts/gds_digest.py``)
``eco.rpt``                                the same lines
detailed routing                           30,452, 3,063, 1,633, 20, 1, 1 and 0 violations
``runs/signoff.csv``                       the same 15 figures
=========================================  ====================================================

The global-route database differs in its bytes, but the routed database written from it is the same, so the difference is in data that detailed routing does not read.
The sign-off run gave SIGNOFF PASS with 28 checks in ``func``, ``shift`` and ``capture``, with the same worst slacks at every corner, and every own check passed::

  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_vt: PASS, no SLVT instance
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1203 to 1204 flops, 14442 scan flops, 25 s
  SCAN_CAPTURE PASS: 16 patterns per clock, 14442 scan flops, 260 masked after clk_core captures, 457984 unloaded bits compared, 0 mismatches, 1179 s
  RESET_XSIM PASS

The run with the release bars on this build's database passed too::

  signoff run signoff/mvf_fitter.toml --release --out build/signoff/release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 min 14 s, beside the own checks.

Not run
-------

- The memory of the runs with the release bars was not measured.
- The views, the reports and the ``scan_en`` report were not made again from the clean build, whose final database is the same file as that of ``release-51fc69d``.
- CI was not run on a clean clone of 51fc69d itself, whose changes are in the ECO and the specification, which CI does not run. It passed on a clean clone of the later commit 5bbfa25 with an empty HOME in 20 min 21 s.
