Reports of run release-d739149
==============================

Written by ``make reports`` from ``build/signoff/full`` (signoff 1.6d, verdict PASS) and the flow's netlists. The full reports are in ``build/reports``.

Timing
------

Worst slack of each check over the corners (ns):

=====  ============  ======  ======  =======
mode   check         worst   corner  failing
=====  ============  ======  ======  =======
func   hold          +0.007  FF      0
func   latch setup   +1.783  SS      0
func   output hold   +0.041  FF      0
func   output setup  +0.259  SS      0
func   recovery      +0.845  SS      0
func   setup         +0.018  SS      0
shift  hold          +0.007  FF      0
shift  latch setup   +4.783  SS      0
shift  output hold   +0.041  FF      0
shift  output setup  +1.492  SS      0
shift  recovery      +5.253  SS      0
shift  removal       +0.006  FF      0
shift  setup         +0.910  SS      0
=====  ============  ======  ======  =======

Worst path of each path group over the corners:

=====  =====  ============  ======  ======  =============================================  =======================================================
mode   side   group         slack   corner  startpoint                                     endpoint
=====  =====  ============  ======  ======  =============================================  =======================================================
func   setup  ``clk_core``  +0.018  SS      ``g_lane[0].u_lane.g_pipe[1]$_DFF_P_``         ``g_lane[0].u_lane.weight_part_1[19]$_DFF_P_``
func   setup  ``clk_rx``    +1.783  SS      ``u_fifo.g_entry[5].entry_value[29]$_DFF_P_``  ``scan_lockup_10``
func   setup  path delay    +0.823  SS      ``rst_core_n``                                 ``_184757_/B``
func   hold   ``clk_core``  +0.007  FF      ``u_sequencer.record_data[89]$_SDFF_PP0_``     ``u_weight_store.g_buffer[1].g_bank[2].u_sram.u_macro``
func   hold   ``clk_rx``    +0.010  FF      ``rx_data[30]``                                ``u_fifo.rx_data_q[30]$_DFF_P_``
shift  setup  asynchronous  +5.253  SS      ``rst_core_n``                                 ``u_fifo.u_write_reset.stage2$_DFF_PN0_``
shift  setup  ``clk_core``  +1.492  SS      ``rst_core_n``                                 ``out_valid``
shift  setup  ``clk_rx``    +4.774  SS      ``rst_core_n``                                 ``u_fifo.g_entry[2].u_gate.u_icg``
shift  setup  path delay    +0.910  SS      ``u_fifo.g_entry[5].entry_value[42]$_DFF_P_``  ``u_fifo.out_entry[42]$_DFF_P_``
shift  hold   asynchronous  +0.006  FF      ``rst_core_n``                                 ``u_core_reset.stage1$_DFF_PN0_``
shift  hold   ``clk_core``  +0.007  FF      ``u_sequencer.record_data[89]$_SDFF_PP0_``     ``u_weight_store.g_buffer[1].g_bank[2].u_sram.u_macro``
shift  hold   ``clk_rx``    +0.010  FF      ``rx_data[30]``                                ``u_fifo.rx_data_q[30]$_DFF_P_``
=====  =====  ============  ======  ======  =============================================  =======================================================

Port paths, worst over the corners:

=====  =========  ===============  =====  ======  ======
mode   direction  ports            side   worst   corner
=====  =========  ===============  =====  ======  ======
func   input      ``out_ready``    setup  +0.131  SS
func   input      ``out_ready``    hold   +0.021  FF
func   input      ``rst_core_n``   setup  +0.822  SS
func   input      ``rx_data[*]``   setup  +1.899  SS
func   input      ``rx_data[*]``   hold   +0.010  FF
func   input      ``rx_valid``     setup  +1.918  SS
func   input      ``rx_valid``     hold   +0.023  FF
func   input      ``scan_in[*]``   setup  +0.929  SS
func   output     ``out_data[*]``  setup  +0.456  SS
func   output     ``out_data[*]``  hold   +0.041  FF
func   output     ``out_valid``    setup  +0.259  SS
func   output     ``out_valid``    hold   +0.075  FF
shift  input      ``out_ready``    setup  +5.505  SS
shift  input      ``out_ready``    hold   +0.021  FF
shift  input      ``rst_core_n``   setup  +4.774  SS
shift  input      ``rst_core_n``   hold   +0.006  FF
shift  input      ``rst_rx_n``     hold   +0.007  FF
shift  input      ``rx_data[*]``   setup  +5.699  SS
shift  input      ``rx_data[*]``   hold   +0.010  FF
shift  input      ``rx_valid``     hold   +0.023  FF
shift  input      ``scan_in[*]``   setup  +5.348  SS
shift  input      ``scan_in[*]``   hold   +0.016  FF
shift  output     ``out_data[*]``  setup  +5.780  SS
shift  output     ``out_data[*]``  hold   +0.041  FF
shift  output     ``out_valid``    setup  +1.492  SS
shift  output     ``out_valid``    hold   +0.075  FF
shift  output     ``scan_out[*]``  setup  +5.584  SS
shift  output     ``scan_out[*]``  hold   +0.074  FF
=====  =========  ===============  =====  ======  ======

Clock insertion at the register clock pins (ns, spread in ps):

=====  ======  ============  =====  =====  =====  =====  ======
mode   corner  clock         sinks  mean   min    max    spread
=====  ======  ============  =====  =====  =====  =====  ======
func   SS      ``clk_core``  13809  0.405  0.384  0.451  67.5
func   SS      ``clk_rx``    640    0.158  0.146  0.170  24.6
func   TT      ``clk_core``  13809  0.302  0.284  0.333  48.4
func   TT      ``clk_rx``    640    0.115  0.107  0.120  13.3
func   FF      ``clk_core``  13809  0.243  0.226  0.268  41.5
func   FF      ``clk_rx``    640    0.090  0.085  0.093  8.1
shift  SS      ``clk_core``  13809  0.405  0.384  0.451  67.5
shift  SS      ``clk_rx``    640    0.158  0.146  0.170  24.6
shift  TT      ``clk_core``  13809  0.302  0.284  0.333  48.4
shift  TT      ``clk_rx``    640    0.115  0.107  0.120  13.3
shift  FF      ``clk_core``  13809  0.243  0.226  0.268  41.5
shift  FF      ``clk_rx``    640    0.090  0.085  0.093  8.0
=====  ======  ============  =====  =====  =====  =====  ======

Port registers against the mean arrival:

===============================  ======  ==========================================================================================================================
item                             status  text
===============================  ======  ==========================================================================================================================
``port_skew/func/SS/clk_core``   pass    ``0.011193 ns (at most 0.0588), u_output.out_data[31]$_DFFE_PP_/CLK at 0.3934, mean 0.4046; 0 of 68 port registers over``
``port_skew/func/SS/clk_rx``     pass    ``0.012728 ns (at most 0.2), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.1457, mean 0.1585; 0 of 61 port registers over``
``port_skew/func/TT/clk_core``   pass    ``0.0096537 ns (at most 0.0588), u_output.out_data[31]$_DFFE_PP_/CLK at 0.2919, mean 0.3016; 0 of 68 port registers over``
``port_skew/func/TT/clk_rx``     pass    ``0.0078122 ns (at most 0.2), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.1067, mean 0.1145; 0 of 61 port registers over``
``port_skew/func/FF/clk_core``   pass    ``0.0082803 ns (at most 0.0588), u_output.out_data[31]$_DFFE_PP_/CLK at 0.2345, mean 0.2428; 0 of 68 port registers over``
``port_skew/func/FF/clk_rx``     pass    ``0.0051261 ns (at most 0.2), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.08472, mean 0.08985; 0 of 61 port registers over``
``port_skew/shift/SS/clk_core``  pass    ``0.013996 ns (at most 0.5), u_core_reset.stage1$_DFF_PN0_/CLK at 0.4186, mean 0.4046; 0 of 111 port registers over``
``port_skew/shift/SS/clk_rx``    pass    ``0.012728 ns (at most 0.5), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.1457, mean 0.1585; 0 of 80 port registers over``
``port_skew/shift/TT/clk_core``  pass    ``0.011025 ns (at most 0.5), u_core_reset.stage1$_DFF_PN0_/CLK at 0.3126, mean 0.3016; 0 of 111 port registers over``
``port_skew/shift/TT/clk_rx``    pass    ``0.0078122 ns (at most 0.5), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.1067, mean 0.1145; 0 of 80 port registers over``
``port_skew/shift/FF/clk_core``  pass    ``0.0091037 ns (at most 0.5), u_core_reset.stage1$_DFF_PN0_/CLK at 0.2519, mean 0.2428; 0 of 111 port registers over``
``port_skew/shift/FF/clk_rx``    pass    ``0.005126 ns (at most 0.5), u_fifo.rx_data_q[47]$_DFF_P_/CLK at 0.08472, mean 0.08985; 0 of 80 port registers over``
===============================  ======  ==========================================================================================================================

IR drop
-------

====  ======  ========  =========  =======  =======================================================  ==============
rail  kind    worst_mv  worst_pct  mean_mv  worst instance                                           at
====  ======  ========  =========  =======  =======================================================  ==============
VDD   power   14.94     2.371      1.64     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 23.33)
VSS   ground  16.56     2.629      2.19     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 22.94)
====  ======  ========  =========  =======  =======================================================  ==============

.. image:: release_d739149_ir_drop.png

Each panel is one rail, coloured from 0 (blue) to 16.56 mV (red), with the notch in grey.

Vt mix
------

LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:

===========  ================  ======  =========  ====  ========
netlist      file              cells   LVT share  SLVT  check_vt
===========  ================  ======  =========  ====  ========
synthesized  ``1_2_yosys.v``   114167  38.4%      0     PASS
placed       ``3_place.odb``   120510  38.9%      0     PASS
clocked      ``4_cts.odb``     136227  38.6%      0     PASS
routed       ``5_route.odb``   315326  38.8%      0     PASS
final        ``6_final.odb``   315326  38.8%      0     PASS
handoff      ``mvf_fitter.v``  133703  38.8%      0     PASS
===========  ================  ======  =========  ====  ========

LVT share by class in the databases:

=======  ===============  =====  ========  =========  ====
netlist  class            cells  area_um2  LVT share  SLVT
=======  ===============  =====  ========  =========  ====
placed   registers        14539  5290.79   99.5%      0
placed   clock tree       0      0.00      0.0%       0
placed   hold and repair  7649   816.25    0.8%       0
placed   logic            92692  9946.93   9.9%       0
clocked  registers        14539  5290.79   99.5%      0
clocked  clock tree       2562   503.51    96.1%      0
clocked  hold and repair  20804  1780.33   1.3%       0
clocked  logic            92692  9949.39   10.0%      0
routed   registers        14539  5290.79   99.5%      0
routed   clock tree       2562   503.51    96.1%      0
routed   hold and repair  22466  1916.41   3.7%       0
routed   logic            94136  10060.77  10.7%      0
final    registers        14539  5290.79   99.5%      0
final    clock tree       2562   503.51    96.1%      0
final    hold and repair  22466  1916.41   3.7%       0
final    logic            94136  10060.77  10.7%      0
=======  ===============  =====  ========  =========  ====
