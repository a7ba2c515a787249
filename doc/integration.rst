mvf_fitter integration notes
============================

The block is the multi-vertex fitter of one Level-1 track trigger processor, built flat on ASAP7 without SLVT cells.
It takes link words on ``clk_rx`` at 250 MHz, fits on ``clk_core`` at 850 MHz and sends its results on a 64-bit valid/ready stream.
It holds eight SRAM macros and 138,442 cells (hand-off netlist) on an L-shaped outline, and its northeast corner is left to the chip for the timing receiver.

These notes describe release 2.2, commit 7ee1bbb.
The figures come from its release run ``release-7ee1bbb``, a ``make signoff`` of that commit from a clean checkout with an empty ``build/``, and from the whole sign-off run in it, unless another run is named.
The whole sign-off run ended SIGNOFF PASS in the ``func``, ``shift`` and ``capture`` modes, and so did the run with the release bars. The limits that are not sign-off items are listed under Known limits below.
The SRAM models are typical only, so figures on paths through a macro, and the power and IR figures, are estimates.

Release 2.2 has the ports, pins, outline, word formats and constraints of release 2.1 (commit 51fc69d). Its status queue holds 32 words where 2.1's held 16, which changes what the block does with configuration packets at the stated event rate (the interface document, section Status words), and its layout is new from synthesis on, so its timing views replace those of 2.1.
Release 2.1 added the capture mode, the planned ``scan_en`` tree and the test views to the ports, pins, outline, function and port cycles of release 2.0 (commit d739149).
Release 2.0 had the ports, function and port cycles of release 1.1 (commit 008505a) on a smaller outline.

Outline
-------

The die origin (0, 0) is the lower-left corner of the bounding box, and all coordinates are in um from it.
The floorplan script derives the outline by the rule in the specification, section Floorplan, from a fixed standard-cell area of 18,390 um2, so that a new synthesis does not move it.
The box is 305.802 by 203.85 um (62,338 um2, 67,900 in release 1.1), and the notch is its northeast 0.6 W by 0.5 H, 183.492 by 101.79 um (30.0% of the box).
The outline is the polygon (0, 0), (305.802, 0), (305.802, 102.06), (122.31, 102.06), (122.31, 203.85), (0, 203.85).

=====================  ==================  ==================
area                   lower left          upper right
=====================  ==================  ==================
box (die)              0, 0                305.802, 203.85
notch                  122.31, 102.06      305.802, 203.85
core box               1.08, 1.08          304.722, 202.77
=====================  ==================  ==================

The core has 747 rows of 0.27 um. Rows at and above y = 100.98 end at x = 121.23, one margin short of the notch.
Nothing of the block lies in the notch. It has no rows, a hard placement blockage and routing obstructions on M1 to M9, and the routed floorplan check of the release run found no instance, row, pin, wire, via or supply shape inside it.
The standard cells with taps take 18,479 um2, and with the macros 50.1% of the L.

We call the part of the L north of the notch's south edge the north column, and the part east of its west edge the east arm.

- The weight store stands along the south edge in the southwest, as three mirrored pairs from x = 1.08 to 102.81 and y = 2.16 to 44.16.
- The track store is a stacked pair on the west edge, and the FIFO sits in the channel between it and the west pins.
- The registers of lanes 0 to 3 are centred west of the notch and at its inner corner (x = 52 to 123, y = 102 to 120), and those of lanes 4 to 8 along the notch's south edge (x = 112 to 227, y = 62 to 88).
- The shared delay line of the track's attributes is centred at (122, 51), south of the inner corner, the configuration at (247, 81) in the east arm, and the normalizer at (77, 173) in the north column.
- The output unit sits at the south edge by its pins.

===========================  =================  ===============  ===========
macro                        master             lower left       orientation
===========================  =================  ===============  ===========
weight A, bank 0             fakeram7_256x32    1.080, 2.160     MY
weight B, bank 0             fakeram7_256x32    26.622, 2.160    R0
weight A, bank 1             fakeram7_256x32    34.992, 2.160    MY
weight B, bank 1             fakeram7_256x32    60.534, 2.160    R0
weight A, bank 2             fakeram7_256x32    68.904, 2.160    MY
weight B, bank 2             fakeram7_256x32    94.446, 2.160    R0
track T0                     fakeram7_256x34    18.252, 88.560   R0
track T1                     fakeram7_256x34    18.252, 130.680  MX
===========================  =================  ===============  ===========

The instances are ``u_weight_store.g_buffer[n].g_bank[b].u_sram.u_macro`` and ``u_track_store.g_buffer[n].u_sram.u_macro``, with n = 0 for A and T0 and n = 1 for B and T1.
Against release 1.1 the weight store is where it was, and the track store is 4.32 um lower.

Pins
----

The signal pins sit on the die edge and on routing tracks, 0.96 um (20 tracks) apart.
A pin is 0.024 um wide and reaches 0.192 um into the block.
Within a group the order below runs from south to north on the west edge and from west to east on the others.
The centres are those of the LEF of the release run.

=====  =====  ==================================================================  ======================
edge   layer  pins in order                                                       centres
=====  =====  ==================================================================  ======================
west   M4     ``clk_rx``, ``rst_rx_n``, ``rx_valid``, ``rx_data[0]`` to ``[63]``  y = 98.940 to 162.300
south  M5     ``out_valid``, ``out_data[0]`` to ``[63]``, ``out_ready``           x = 198.156 to 260.556
north  M5     ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``,            x = 93.228 to 119.148
              ``test_mode``, ``scan_en``, ``rst_core_n``, ``clk_core``
=====  =====  ==================================================================  ======================

``clk_rx`` is at (0, 98.940) and ``clk_core`` at (119.148, 203.85), 3.162 um west of the notch.
The east edge and both notch edges have no pins. Signals use M2 to M7 inside the block, and no signal runs on M8 or M9.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V in the SS corner, with no second domain and no power switch.
Its supply pins are the M9 straps, which run north to south, and the M8 straps, which run east to west.
On both layers each rail has a 1.6 um strap every 5.4 um, VDD and VSS alternating 1.1 um apart. The LEF lists each strap, 55 VDD and 56 VSS straps on M9 and 37 of each on M8.
They stop short of the notch. The rest of the grid (M7, M6 and M5 straps and the M1 and M2 rails) is given in the specification, section Power grid.
The grid script draws the M8 and M9 straps at this width, within the technology's 2.0 um maximum width and 1.0 um wide-metal spacing, and no later stage changes them.

The specification allows a static drop of 3% of each rail (18.9 mV) at SS, with 3 mW for each SRAM. This is the block's own share, and the chip's drop from its supply to the feed points adds to it.
Our IR check feeds each rail at fixed points on M9 under a bump array that we assumed above the block (``signoff/power_sources.toml``, written by ``make power-sources``):

- bump rows 50 um apart at y = 20, 70, 120 and 170,
- VDD bumps at x = 25 + 50 k and VSS bumps at x = 50 + 50 k, each pad 16 um square,
- no bump whose pad reaches into the notch or past the east edge, which leaves 16 VDD and 14 VSS bumps,
- under each pad, every M9 strap of the rail fed at three points 6 um apart (162 points on VDD, 138 on VSS).

The static drop in the sign-off run is worst at weight A, bank 1 (``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``) on both rails:

=====  ===================  ======  ===========================
rail   drop at SS           limit   worst point
=====  ===================  ======  ===========================
VDD    2.37% (14.9 mV)      3%      (39.17, 23.33)
VSS    2.63% (16.5 mV)      3%      (39.17, 22.94)
=====  ===================  ======  ===========================

If the chip feeds the block through other bumps, these figures do not hold, and the IR check has to be run again on the chip's feed points.
Dynamic drop was not measured.
Power on the sustained workload of the testbench (``test=workload``) is 70.8 mW at SS, of which 43.4 mW is counted in the SRAMs. Its activity comes from a simulation without cell delays, so glitch power is not included.

Clocks
------

The figures in this table are the sign-off figures with extracted parasitics.

============  =========  ========  =======================  ======================  ==========================
clock         frequency  period    uncertainty              mean arrival SS/TT/FF   port registers at SS
============  =========  ========  =======================  ======================  ==========================
``clk_core``  850 MHz    1.176 ns  setup 35 ps, hold 8 ps   0.431/0.323/0.262 ns    within 7.3 ps (limit 58.8)
``clk_rx``    250 MHz    4.000 ns  setup 120 ps, hold 8 ps  0.160/0.115/0.090 ns    within 12.0 ps (limit 200)
============  =========  ========  =======================  ======================  ==========================

The mean arrival is each register's clock latency, midway between early and late, averaged over the clock's registers without the clock gates and macros.
The last column gives how far the registers on port paths lie from that mean.
Our clock report, which takes the late arrival alone, reads 0.461 and 0.174 ns at SS on the same database.

The two clocks are asynchronous in mission mode and need no phase or frequency relation. No port belongs to both clocks, and the chip times no path between them at the boundary.
Inside, they meet only at the FIFO, whose Gray pointers cross through two-flop synchronizers, and at the reset handshake.
``clk_core`` enters at the north edge next to the notch and drives a BUFx16f at the port, and ``clk_rx`` enters at the west edge. Both trees are built from LVT buffers (2,833 in all), and the 98 clock gates of ``clk_core`` are balanced against its ungated registers after the tree is built. ``clk_rx`` has 8 clock gates.

Resets
------

``rst_core_n`` and ``rst_rx_n`` are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its own clock.
Each must be held low for at least 12 ns and at least three ``clk_rx`` periods and ten ``clk_core`` periods, with both clocks running.
At power-up the chip should:

#. start both clocks and hold ``test_mode`` and ``scan_en`` at 0,
#. assert both resets,
#. hold both low for at least 12 ns and at least three ``clk_rx`` and ten ``clk_core`` periods once both clocks run,
#. release them, in either order.

After the later release a word at the first two rising edges of ``clk_rx`` is ignored, a word at the third may be taken or not, and from the fourth edge on words are taken.
``out_valid`` stays 0 for at least two rising edges of ``clk_core`` after ``rst_core_n`` rises.
A core reset alone drops ``out_valid`` at once, clears the configuration and loses all events in the block. A link reset alone empties the FIFO and drops the open event, while stored events are fitted and sent and the configuration is kept.
The interface document, section Resets, gives the full outcome of each.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the registers, not from the clock pin.
An input delay d lets the launch and wire on the chip take d after the edge reaches those registers, and the chip must therefore count the insertion delay of the clock table from the clock pin. The Liberty views contain it.
In both modes the inputs are driven by ``BUFx2_ASAP7_75t_R`` (pin Y), the clocks included, and the outputs drive 5 fF.

Mission mode (``func``):

================================  ============  ============================================
ports                             clock         budget
================================  ============  ============================================
``rx_valid``, ``rx_data``         ``clk_rx``    input delay 1.80 ns max, 0 min
``out_ready``                     ``clk_core``  input delay 0.55 ns max, 0 min
``out_valid``, ``out_data``       ``clk_core``  output delay 0.50 ns max, 0 min
``rst_core_n``, ``rst_rx_n``      none          asynchronous, 1.176 ns bound inside, no hold
``scan_in``                       none          asynchronous, 1.176 ns bound inside, no hold
``test_mode``, ``scan_en``        none          held at 0
``scan_out``                      none          0 while ``test_mode`` is 0
================================  ============  ============================================

In the test modes both clocks have a 10 ns period, in phase at the pins, and ``test_mode`` is held at 1. The shift mode (``shift``) also holds ``scan_en`` at 1, while the capture mode (``capture``) leaves it free.
The inputs get 4.0 ns max and 0 min, ``rx_valid`` and ``rx_data`` on ``clk_rx`` and all others on ``clk_core``, the resets and ``scan_en`` included. The outputs get 4.0 ns max and 0 min on ``clk_core``.
Every input keeps its setup and hold check into both clocks, so ``scan_en``, ``scan_in[10]`` and the resets are timed into the ``clk_rx`` flip-flops and clock gates as well.

The worst slack of each port group in mission mode (ns, setup at SS and hold at FF, from ``make reports``):

=========================  ==========  ==========
ports                      setup       hold
=========================  ==========  ==========
``rx_valid``               +1.899      +0.026
``rx_data``                +1.884      +0.008
``out_ready``              +0.157      +0.021
``out_valid``              +0.299      +0.084
``out_data``               +0.438      +0.055
``scan_in``                +0.919      not checked
``rst_core_n``             +0.831      not checked
=========================  ==========  ==========

The clock-to-output of ``out_data[0]`` from ``clk_core`` in the views (ps, rise and fall):

======  ================  ================
view    smallest load     5 fF
======  ================  ================
SS      550.4, 551.0      562.8, 561.5
TT      410.2, 410.7      418.0, 417.7
FF      330.9, 331.3      336.2, 336.3
======  ================  ================

Scan test
---------

All flip-flops except those of the reset synchronizers are scan flip-flops. They form 12 chains, from ``scan_in[i]`` to ``scan_out[i]``, of 1,280 or 1,281 flops (15,364 in all), and one load takes 1,281 shift cycles.
The ASAP7 scan flip-flop has only a QN output, and the data inverts at each cell of a chain.
The 637 ``clk_rx`` flops sit at the head of chain 9, which passes into ``clk_core`` once through a lockup latch, ``scan_lockup_9``. The latch is open while ``clk_rx`` is low and holds the last ``clk_rx`` bit for half a cycle.
``scan_out`` is ANDed with ``test_mode`` and is 0 in mission mode.

The chain description ``mvf_fitter_scan_chains.txt`` is written from the final database. Its first lines explain the format. Each chain has a header line with its ports, cell count, the inversions between the last cell and ``scan_out`` and the polarity at ``scan_out``, and one line follows for each cell in shift order with its instance, master, clock, shifting edge, the inversions in front of it and its polarity against the ``scan_in`` bit. The lockup latch has a line of its own in its place. ``make check-views`` traces every chain again in the hand-off netlist and compares it with the description.

A pattern is applied at the tester's 100 MHz:

#. Set ``test_mode`` to 1 and hold it, which bypasses the reset synchronizers so that the reset ports act directly, and hold both resets high, because a reset would clear the chains.
#. Set ``scan_en`` to 1, which also opens all clock gates, and run both clocks from one source, in phase at the pins, for 1,281 shift cycles.
#. Drop ``scan_en`` after the last shift edge.
#. Pulse one clock once, ``clk_core`` or ``clk_rx``, never both. The flip-flops of that clock take their D inputs, except behind a clock gate whose enable is 0, and the other clock's flip-flops keep their bits.
#. Raise ``scan_en`` after the capture edge, and shift the result out while the next pattern is loaded.

The block does not offer at-speed capture, which needs an on-chip clock controller that the chip does not give it.
The ``capture`` mode times this cycle at 10 ns, with ``scan_en`` budgeted like every other input at 4.0 ns max and 0 min on ``clk_core``.
That budget counts from the mean register arrival of ``clk_core``, so the window that sign-off covers at the block's clock pins, where both clocks arrive in phase, is the following for either capture clock (ns):

======  ===============  =====================================  ===================================
corner  t\ :sub:`core`   least lead before the capture edge     least hold after the capture edge
======  ===============  =====================================  ===================================
SS      0.431            5.569                                  0.431
TT      0.323            5.677                                  0.323
FF      0.262            5.738                                  0.262
======  ===============  =====================================  ===================================

Here t\ :sub:`core` is the mean register arrival of ``clk_core`` in the release run, and the lead is 10 − 4.0 − t\ :sub:`core`.
The block's own need at its pins is smaller. The ``capture`` Liberty views give these constraints for ``scan_en``, the worse of its two edges, without the sign-off's derates and uncertainty (ns):

======  ==================  =================  ==================  =================
corner  setup to clk_core   hold to clk_core   setup to clk_rx     hold to clk_rx
======  ==================  =================  ==================  =================
SS      0.210               0.175              0.377               -0.146
TT      0.151               0.121              0.278               -0.121
FF      0.127               0.093              0.227               -0.103
======  ==================  =================  ==================  =================

``scan_en`` must therefore not change at the same moment as the clock edge at the pins. A chip that passes the tester's edges straight to the pins has to give ``scan_en`` at least the hold above after the capture edge, and the sign-off window, which the tester's usual timing (``scan_en`` changed in the middle of a cycle) leaves far behind.

``scan_en`` drives one root buffer at its port, and a tree of 591 buffers reaches the 15,470 SE pins of scan flip-flops and clock gates at depths 5 and 6, planned by location in the flow. Its insertion delay from the port runs from 0.288 to 0.501 ns at SS and from 0.175 to 0.337 ns at FF, and the worst slew at an SE pin is 145 ps at SS (``make scan-en-report``).

The shift mode has +0.914 ns of setup at SS, +0.006 ns of hold and +0.019 ns of removal at FF, and the capture mode the same worst figures, with +5.025 ns of setup at SS and +0.119 ns of hold at FF from ``scan_en`` to the SE pins (+0.323 ns of hold into the ``clk_rx`` flip-flops and +0.193 ns into the clock gates).
The scan shift simulation passes through all 12 chains, and the capture simulation passes with 16 random patterns for each clock (``runs/scan_capture.rst`` gives what it covers and what it misses).

Hand-off views
--------------

``make views`` writes the views from the final database:

=====================  ===================================================================================
view                   files
=====================  ===================================================================================
layout                 ``mvf_fitter.gds``
abstract               ``mvf_fitter.lef``
timing model           ``mvf_fitter_ss.lib``, ``mvf_fitter_tt.lib`` and ``mvf_fitter_ff.lib``
capture timing model   ``mvf_fitter_capture_ss.lib``, ``mvf_fitter_capture_tt.lib`` and ``mvf_fitter_capture_ff.lib``
netlist                ``mvf_fitter.v``, the final netlist with scan chains and clock trees
parasitics             ``mvf_fitter.spef``, one extraction, since the kit has one set of rules
constraints            ``mvf_fitter_func.sdc``, ``mvf_fitter_shift.sdc`` and ``mvf_fitter_capture.sdc``
model constraints      ``model_func.sdc`` and ``model_capture.sdc``, the SDCs without their driving cells
scan chains            ``mvf_fitter_scan_chains.txt``
=====================  ===================================================================================

The mission-mode Liberty views model ``func``, and the capture views model ``capture``, with ``scan_en`` setup and hold arcs to both clock pins. Each was written in a session of its own from its model constraints, the SPEF and the propagated clocks with zero source latency, so its arcs contain the insertion delay.
The shift mode is timed at chip level on the netlist and SPEF with the shift SDC.
Both SDCs source ``/opt/signoff/sdc.tcl`` of the sign-off installation for the mean arrival, and expect ``clock_tree_built`` to be set once the trees are in. They stop the session if a pin pattern of theirs matches nothing.
The SRAM macros have typical Liberty views only, which we use at all corners with a 10% derate instead of 5%.

The LEF gives the block as ``CLASS BLOCK`` with ``SIZE 305.802 BY 203.85`` from the origin (0, 0), the signal pins as placed above, and ``VDD`` and ``VSS`` as the M8 and M9 straps.
A LEF macro is a rectangle, so the L is carried by the obstructions. OpenROAD writes the abstract with one obstruction over the whole box on each occupied layer, and the views target clips every one of them to the L (``flow/lef_outline.py``).
Each layer from M1 to M9, and each implant layer, is obstructed by the same two rectangles, (0, 0) to (305.802, 102.06) and (0, 102.06) to (122.31, 203.85), and an ``OVERLAP`` obstruction of those two rectangles gives the true outline. The notch is free on every layer.

``make check-views`` passed on the views of the release run. It found:

- the LEF's 163 pins in each Liberty view, with equal directions, and its 161 signal pins in the netlist,
- the L on ``OVERLAP``, with the notch from x = 122.31, y = 102.06 (30.0% of the box),
- two obstruction rectangles on each of M1 to M7 that cover the L and leave the notch free,
- 92 supply shapes on M8 and M9 for ``VDD`` and 93 for ``VSS``,
- every signal pin on a box edge outside the notch (28 north, 66 south, 67 west).

Known limits
------------

Nothing fails in the whole sign-off run of the release. The items below are limits of the block or of its checks that are not sign-off failures.

======================  =======================================================  ====================================================
item                    figure                                                   notes
======================  =======================================================  ====================================================
setup margin            +4.0 ps at SS in func, from                              0.3% of the period (release 2.1: +24.1 ps). The
                        ``g_lane[6].u_lane.u_exp.fraction_q[5]``                 capturing leaf is reached 61 ps before the
                        to ``u_exp.g[16]``                                       launching one. TT and FF have +0.273 and +0.338 ns
hold margin             +5.8 ps at FF in every mode, lane 7's                    release 2.1: +7.4 ps
                        ``weight_combined[13]`` to ``sum_w[13]``, and +18.6 ps
                        of removal
cell count              117,460 cells after synthesis, against about 50,000      at K = 9, and 138,442 in the hand-off netlist.
                        in the specification                                     The sign-off size check passes
normalizer placement    registers centred at (77, 173) in the north column       about 71 um north and 45 um west of the inner
                                                                                 corner of the L. The worst path into or out of
                                                                                 its registers has +25.9 ps of setup at SS
DRC and LVS coverage    the DRC deck ran on 131 of the die's 651 windows         both checks take the SRAMs as their LEF pins, and
                                                                                 LVS traces the metal to the cells' pins without
                                                                                 device extraction, since the kit has no LVS deck.
                                                                                 The chip's DRC and LVS cover the rest
routing memory          45.0 GB (42.9 GiB) of the machine's 47 GiB on 7          It is the router's own data, and limits a rebuild
                        threads, 2 h 40 min                                      of the block, not the views
SRAM models             typical Liberty only                                     paths through the macros, power and IR drop are
                                                                                 estimates
======================  =======================================================  ====================================================

The release run's record gives each stage's time and memory.
