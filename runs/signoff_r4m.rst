First whole sign-off run
========================

Run ``route-k9-r4m`` is the global-routed database of ``route-k9-r4`` with its eight macros moved onto the M4 tracks (24 nm up for the weight macros, 12 nm for the track macros), routed globally again without repair and then taken through the flow's detailed routing, fill, final report and GDS (commit aec705f for the route stages).
The move and the second global route were a one-off script, so ``make`` does not rebuild this database.
The clean rebuild on the frozen outline is run ``route-k9-r5``.

Detailed routing
----------------

Detailed routing ran on 8 threads for 2 h 21 min with a peak of 45.3 GB, which is all that the machine can give, so nothing else may run beside it::

  [INFO DRT-0199]   Number of violations = 30154.
  [INFO DRT-0199]   Number of violations = 3128.
  [INFO DRT-0199]   Number of violations = 1689.
  [INFO DRT-0199]   Number of violations = 37.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

No DRT-0255 came back.

Sign-off
--------

``signoff run signoff/mvf_fitter.toml -D flow=build/flow_r4 --record``, both modes at SS, TT and FF, ended::

  SIGNOFF FAIL mvf_fitter (not signed off): 7 passed; failed: gatesim, equiv, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, structure, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed only on its own pending row, which named the missing routed database (``nothing fails under the pending row``).
Each of those 17 checks passed all of its own items, and their rows are now removed.
The open items, each now a row of ``signoff/pending``:

===================================  ==========================================================================
item                                 figure and cause
===================================  ==========================================================================
slack hold/func/FF                   -6.8 ps on 62 endpoints, scan SI paths; the global-route repair keeps 5 ps
slack hold/shift (SS, TT, FF)        -221, -170, -144 ps on the FIFO crossings, timed as synchronous in shift
clocks slew at TT                    70.2 ps against 60 ps on 4 of 19,039 clock pins
electrical slew at SS                0.334 ns against 0.32 ns on one pin
electrical port_buffers              18 scan and test ports reach logic with no buffer
ir                                   VDD 3.17%, VSS 4.24% against 3%, at the westmost weight macros
rtl                                  6 sequencer registers and weight address bits 7:6 differ in the register comparison
structure                            rx_data[59:56] unread; now under ``[[allow]]``, since no word format uses them
===================================  ==========================================================================

Figures
-------

==========================================  ==========================================
figure                                      route-k9-r4m
==========================================  ==========================================
setup WNS func SS, TT, FF                   +0.001, +0.266, +0.344 ns
hold WNS func SS, TT, FF                    +0.005, +0.000, -0.007 ns
setup WNS shift SS, TT, FF                  +1.53 ns or more
hold WNS shift SS, TT, FF                   -0.221, -0.170, -0.144 ns
clk_core mean arrival SS, TT, FF            0.428, 0.318, 0.255 ns
clk_rx mean arrival SS, TT, FF              0.171, 0.123, 0.097 ns
port-register skew, clk_core and clk_rx     12.2 ps (limit 58.8), 5.9 ps (limit 200) at SS
router violations, DRC, LVS                 0, 0 (67,502 markers of stock-block rules), clean
antenna                                     0 nets
IR drop VDD, VSS at SS with 3 mW per SRAM   3.17%, 4.24%
power on the workload at SS                 80.6 mW
wire length, vias                           635,838 um, 1,316,988
placed cells, cell area (no fill or taps)   148,852, 20,257 um2
utilization over the L, over the box        50.2%, 34.9% (``scripts/check_floorplan.py``)
LVT share of cell area                      43.4% without filler, decap and tap cells (``scripts/check_vt.py``)
SLVT instances                              0
scan chains                                 12 of 1,586 flops
==========================================  ==========================================

The DRC deck ran on 141 of the die's 704 windows, as the command samples them; the SRAM views are typical only, so slack on paths through them and the IR figures are estimates.

Own checks on this database
---------------------------

- ``scripts/check_vt.py`` on ``6_final.odb``: PASS, no SLVT instance.
- ``scripts/check_floorplan.py --stage routed --chains``: FAIL on the macros alone, which the one-off move left 24 nm (weight) and 12 nm (track) off the row grid; outline, utilization, notch, pins, layers and the 12 chains pass.
- ``scripts/scan_shift.py`` on ``6_final.v``::

    SCAN_SHIFT PASS: 12 chains of 1586 to 1586 flops, 19032 scan flops, 126 s

- ``scripts/clock_report.tcl`` with ``6_final.spef`` at SS (the command's own figures above use its own extraction)::

    clk_core: mean late arrival 0.457 ns over 18407 register clock pins
    clk_rx: mean late arrival 0.186 ns over 640 register clock pins
    rx_valid rx_data       clk_rx           61     0.186     0.190            3.9
    out_ready              clk_core         67     0.452     0.471           14.3
    out_valid out_data     clk_core         66     0.452     0.471           14.3

- The recipe of ``make views`` on this database wrote the GDS, LEF, netlist, SPEF, both SDCs and one Liberty view per corner, each in its own session. The clock-to-output of ``out_data[0]`` at the smallest load is 545 ps in the SS view and 317 ps in the FF view.
- The reset simulation runs on the RTL and passed (``make reset-xsim``, all three cases).
