Rebuild on the frozen outline and the closure ECO
=================================================

Run ``route-k9-r5`` is the clean ``make`` on the frozen outline (commit c0367d3 for every stage up to detailed routing).
It is the first sign-off database that ``make`` rebuilds from committed files.
Its M8 and M9 straps were then widened by the new straps stage, and the timing ECO (``flow/eco.tcl``) was tried on it as run ``route-k9-r5-eco``.

Global routing ended with no overflow (from the stage's log)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          6653947       1097475           16.49%             0 /  0 /  0

Detailed routing
----------------

Detailed routing ran on 8 threads for 2 h 46 min, with a peak of 46.0 GB of the machine's 47 GB::

  [INFO DRT-0199]   Number of violations = 32380.
  [INFO DRT-0199]   Number of violations = 3132.
  [INFO DRT-0199]   Number of violations = 1754.
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The memory grows through the first pass over the die (from 4 GB to 40 GB) and stays there, so nothing else can run beside this stage.

Misses before the ECO
---------------------

``signoff run --only slack,clocks,electrical`` on the routed database before the ECO, with the shift constraints that now carry the FIFO crossing exceptions:

=====================================  ===================================================================
item                                   figure
=====================================  ===================================================================
setup func SS, TT, FF                  +0.008, +0.293, +0.368 ns
hold func SS, TT, FF                   +0.011, -0.001 (1 endpoint), -0.007 ns (40 endpoints, scan SI paths)
setup shift, worst corner              +0.904 ns
hold shift SS, TT, FF                  -0.057, -0.039, -0.032 ns, ``scan_in[8]`` straight into an SI pin
removal shift TT, FF                   -0.005, -0.011 ns, ``rst_core_n`` into ``u_core_reset.stage2``
clock slew at TT                       69.6 ps against 60 ps on 4 of 19,039 clock pins, all in lane 0
data slew at SS                        3 pins, worst 0.434 ns against 0.32 ns
port buffers                           19 scan ports meet a flop or gate directly
=====================================  ===================================================================

The FIFO crossings no longer appear in the shift mode: the shift constraints now give their D pins the same one-period bound and no hold check as the mission mode, because with ``scan_en`` at 1 those pins capture nothing (``doc/plan.rst``, Clocks and resets).

IR drop
-------

The westmost weight macros had 3.17% (VDD) and 4.24% (VSS) in run ``route-k9-r4m``. The drop at the macros and in the cells beside them differed by only 4 mV, so most of it is in the path from the bumps, and the nearest VSS bump is 45 um east of the worst macro.
A one-off copy of that database with its M8 and M9 straps widened from 1.6 to 3.2 um, run through ``signoff run --only ir``, gave::

  drop/VDD pass 2.4678 % (at most 3), 15.5 mV at u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro (39.172, 22.272)
  drop/VSS pass 2.907 % (at most 3), 18.3 mV at u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro (39.172, 21.888)

No signal runs on M8 or M9, so the new straps stage (``flow/supply_straps.tcl``) widens them on the routed database, before the final report and the GDS. The floorplan's grid script still draws them at 1.6 um, and the next rebuild moves the width there.

Sign-off
--------

``signoff run signoff/mvf_fitter.toml -D flow=build/flow_r5 --record`` on the database with the widened straps (commit 9eb93bb), both modes at SS, TT and FF, ended::

  SIGNOFF OPEN mvf_fitter (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The straps changed no signal, so the open timing items have the figures of the table above, within a picosecond. IR drop, which failed on run ``route-k9-r4m``, passes::

  PASS  ir           2 of 2 items passed, 1528 s
  PASS  drc          3 of 3 items passed, 1560 s

==========================================  ==========================================
figure                                      route-k9-r5
==========================================  ==========================================
setup WNS func SS, TT, FF                   +0.008, +0.293, +0.368 ns
hold WNS func SS, TT, FF                    +0.011, -0.001, -0.007 ns
setup WNS shift, worst corner               +0.904 ns
hold WNS shift SS, TT, FF                   -0.057, -0.038, -0.032 ns
removal shift TT, FF                        -0.004, -0.010 ns
clk_core mean arrival SS, TT, FF            0.428, 0.318, 0.255 ns
clk_rx mean arrival SS, TT, FF              0.170, 0.122, 0.095 ns
port-register skew, clk_core and clk_rx     10.3 ps (limit 58.8), 15.7 ps (limit 200) at SS in func
clock slew at TT                            69.6 ps on 4 of 19,039 pins (limit 60)
router violations, DRC, LVS                 0, 0 (68,184 markers of stock-block rules), clean
IR drop VDD, VSS at SS with 3 mW per SRAM   2.46%, 2.89%
power on the workload at SS                 80.6 mW
wire length, vias                           632,859 um, 1,300,664
placed cells, cell area (no fill or taps)   148,852, 20,256 um2
utilization over the L, over the box        49.9%, 34.7% (``scripts/check_floorplan.py``)
LVT share of cell area                      43.2% without filler, decap and tap cells (``scripts/check_vt.py``)
SLVT instances                              0
==========================================  ==========================================

The worst setup path at SS (func, clk_core) is a lane's distance subtractor, a ripple of 15 MAJx2 carry cells from the position register, launched from the gated position clock::

  Startpoint: g_lane[3].u_lane.z_pos[0]$_DFF_P_
  Endpoint: g_lane[3].u_lane.dz_abs[10]$_DFF_P_
                                          1.5027   data required time
                                         -1.4946   data arrival time

The worst hold path at FF is a scan hop from lane 8 into lane 7, which the func mode still times although scan_en is held at 0 there::

  Startpoint: g_lane[8].u_lane.weight[1]$_SDFF_PP0_
  Endpoint: g_lane[7].u_lane.u_divider.remainder[3]$_DFFE_PP_
                      0.0055    0.0001    0.2813 v g_lane[7].u_lane.u_divider.remainder[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                0.0049    0.2880   library hold time
                                         -0.0067   slack (VIOLATED)

``--record`` wrote these figures to ``runs/signoff.csv``. The exceptions there grew from 16 to 20 and the endpoints that they cover from 196 to 350, which are the shift mode's new FIFO crossing bounds.
The DRC deck ran on 141 of the die's 704 windows, as the command samples them. The SRAM views are typical only, so slack on paths through them, power and IR drop are estimates.
The register comparison now lists 3 sequencer registers (``tag_first`` and ``track_first``) where run ``route-k9-r4m`` listed 6. In the synthesized netlist the flop named ``tag_first[0]`` takes ``tag_first[1]`` as its D input, the reverse of the RTL, so the synthesis front end has named the two elements of the one-bit unpacked array in reverse. The weight address bits 7:6 come from ``record_row[7:6]``, which synthesis removes because they are 1 after the first cycle, while the comparison starts them free. Both are mended in the RTL by a packed tag vector and a record row without constant register bits, which needs the next full rebuild.

Own checks
----------

``make own-checks WORK=build/flow_r5`` passed every check:

- ``scripts/check_vt.py`` on ``6_final.odb``: PASS, no SLVT instance.
- ``scripts/check_floorplan.py --stage routed --chains``: PASS (49.9% over the L, notch empty, pins, macros, layers M2 to M7 for signals, 12 chains of 1,586).
- ``scripts/scan_shift.py`` on ``6_final.v``: ``SCAN_SHIFT PASS: 12 chains of 1586 to 1586 flops, 19032 scan flops, 79 s``.
- ``scripts/clock_report.tcl`` with ``6_final.spef`` at SS::

    clk_core: mean late arrival 0.456 ns over 18407 register clock pins
    clk_rx: mean late arrival 0.184 ns over 640 register clock pins
    rx_valid rx_data       clk_rx           61     0.165     0.169           19.1
    out_ready              clk_core         67     0.444     0.466           11.9
    out_valid out_data     clk_core         66     0.444     0.466           11.6

- ``make reset-xsim``: RESET_XSIM PASS in all cases.

``make views WORK=build/flow_r5`` wrote the GDS, LEF, netlist, SPEF, both SDCs and one Liberty view per corner, each corner in its own session. The clock-to-output of ``out_data[0]`` at the smallest load is 548 ps in the SS view and 316 ps in the FF view.

CI
--

CI now stops at the legal placement (``3_5_place_dp.odb``) and leaves out the placement's timing repair, about 18 of its 70 minutes.
On the database of this run, the floorplan check passed on that placement (45.4% over the L, densest bin 59%) and ``signoff run --early`` ended PARTIAL with 5 checks passed.
The globally placed database was tried first and failed the notch check, since the global placer leaves 49 cells inside the notch until legalization.

The timing ECO
--------------

``make eco`` runs ``flow/eco.tcl`` on ``5_route_unfixed.odb``, the route stage's result (``doc/plan.rst``, Routing and closure). Its own extraction read the same worst setup slack as sign-off, +7.6 ps::

  eco: before    max worst slack 7.6 ps, total negative slack 0.0 ps
  eco: before    min worst slack -7.1 ps, total negative slack -84.9 ps
  eco: port buffers inserted: 19
  eco: clock leaf clkbuf_leaf_353_clk_core_regs BUFx12_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, sink g_lane[0].u_lane.accept_pipe[3]$_DFF_P_/CLK at 77.6 ps
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0032] Inserted 1051 hold buffers.
  eco: repaired  min worst slack 10.0 ps, total negative slack 0.0 ps
  eco: nets rerouted: 2139

The detailed routing that follows passed over the whole die again, although only 2,139 nets had lost their wires, and its memory grew faster than in the first routing. The kernel stopped it at 44.6 GB, 20% of the way through its first pass::

  Completing 20% with 0 violations.
  elapsed time = 00:10:25, memory = 44610.18 (MB).
  make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 137

The ECO is therefore not part of the build yet, and its misses stay open. A hold repair under the func constraints alone would also leave the shift misses, because ``scan_in`` and the resets have no hold check in mission mode. The next attempt has to route only the changed nets, for example with every other net held as special wiring in a scratch session, and to repair hold in the shift mode as well.
