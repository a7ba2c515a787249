Reports of run route-k9-r6-skew
===============================

Written by ``make reports`` from ``build/signoff/full`` (signoff 1.6d, verdict OPEN) and the flow's netlists. The full reports are in ``build/reports``.

Timing
------

Worst slack of each check over the corners (ns):

=====  ============  ======  ======  =======
mode   check         worst   corner  failing
=====  ============  ======  ======  =======
func   hold          +0.004  FF      0
func   latch setup   +1.783  SS      0
func   output hold   +0.047  FF      0
func   output setup  +0.299  SS      0
func   recovery      +0.843  SS      0
func   setup         -0.010  SS      1
shift  hold          +0.004  FF      0
shift  latch setup   +4.783  SS      0
shift  output hold   +0.047  FF      0
shift  output setup  +1.486  SS      0
shift  recovery      +5.245  SS      0
shift  removal       +0.014  FF      0
shift  setup         +0.909  SS      0
=====  ============  ======  ======  =======

Worst path of each path group over the corners:

=====  =====  ============  ======  ======  =============================================  =========================================
mode   side   group         slack   corner  startpoint                                     endpoint
=====  =====  ============  ======  ======  =============================================  =========================================
func   setup  ``clk_core``  -0.010  SS      ``g_lane[2].u_lane.weight[13]$_SDFF_PP0_``     ``g_lane[2].u_lane.z_part_3[19]$_DFF_P_``
func   setup  ``clk_rx``    +1.783  SS      ``u_fifo.g_entry[6].entry_value[26]$_DFF_P_``  ``scan_lockup_10``
func   setup  path delay    +0.821  SS      ``rst_core_n``                                 ``_191404_/B``
func   hold   ``clk_core``  +0.004  FF      ``g_lane[6].u_lane.z_product[29]$_DFF_P_``     ``g_lane[6].u_lane.sum_z[30]$_SDFF_PP0_``
func   hold   ``clk_rx``    +0.007  FF      ``rx_data[28]``                                ``u_fifo.rx_data_q[28]$_DFF_P_``
shift  setup  asynchronous  +5.245  SS      ``rst_core_n``                                 ``u_fifo.u_write_reset.stage2$_DFF_PN0_``
shift  setup  ``clk_core``  +1.486  SS      ``rst_core_n``                                 ``out_valid``
shift  setup  ``clk_rx``    +4.732  SS      ``rst_core_n``                                 ``u_fifo.g_entry[1].u_gate.u_icg``
shift  setup  path delay    +0.909  SS      ``u_fifo.g_entry[1].entry_value[14]$_DFF_P_``  ``u_fifo.out_entry[14]$_DFF_P_``
shift  hold   asynchronous  +0.014  FF      ``rst_rx_n``                                   ``u_fifo.u_read_reset.stage2$_DFF_PN0_``
shift  hold   ``clk_core``  +0.004  FF      ``g_lane[6].u_lane.z_product[29]$_DFF_P_``     ``g_lane[6].u_lane.sum_z[30]$_SDFF_PP0_``
shift  hold   ``clk_rx``    +0.007  FF      ``rx_data[28]``                                ``u_fifo.rx_data_q[28]$_DFF_P_``
=====  =====  ============  ======  ======  =============================================  =========================================

Port paths, worst over the corners:

=====  =========  ===============  =====  ======  ======
mode   direction  ports            side   worst   corner
=====  =========  ===============  =====  ======  ======
func   input      ``out_ready``    setup  +0.111  SS
func   input      ``out_ready``    hold   +0.015  FF
func   input      ``rst_core_n``   setup  +0.820  SS
func   input      ``rx_data[*]``   setup  +1.891  SS
func   input      ``rx_data[*]``   hold   +0.007  FF
func   input      ``rx_valid``     setup  +1.901  SS
func   input      ``rx_valid``     hold   +0.027  FF
func   input      ``scan_in[*]``   setup  +0.933  SS
func   output     ``out_data[*]``  setup  +0.417  SS
func   output     ``out_data[*]``  hold   +0.047  FF
func   output     ``out_valid``    setup  +0.299  SS
func   output     ``out_valid``    hold   +0.063  FF
shift  input      ``out_ready``    setup  +5.485  SS
shift  input      ``out_ready``    hold   +0.015  FF
shift  input      ``rst_core_n``   setup  +4.732  SS
shift  input      ``rst_core_n``   hold   +0.042  FF
shift  input      ``rst_rx_n``     hold   +0.014  FF
shift  input      ``rx_data[*]``   setup  +5.691  SS
shift  input      ``rx_data[*]``   hold   +0.007  FF
shift  input      ``rx_valid``     hold   +0.027  FF
shift  input      ``scan_in[*]``   setup  +5.335  SS
shift  input      ``scan_in[*]``   hold   +0.026  FF
shift  output     ``out_data[*]``  setup  +5.741  SS
shift  output     ``out_data[*]``  hold   +0.047  FF
shift  output     ``out_valid``    setup  +1.486  SS
shift  output     ``out_valid``    hold   +0.063  FF
shift  output     ``scan_out[*]``  setup  +5.598  SS
shift  output     ``scan_out[*]``  hold   +0.098  FF
=====  =========  ===============  =====  ======  ======

Clock insertion at the register clock pins (ns, spread in ps):

=====  ======  ============  =====  =====  =====  =====  ======
mode   corner  clock         sinks  mean   min    max    spread
=====  ======  ============  =====  =====  =====  =====  ======
func   SS      ``clk_core``  18399  0.416  0.387  0.487  100.1
func   SS      ``clk_rx``    640    0.165  0.152  0.175  22.2
func   TT      ``clk_core``  18399  0.317  0.297  0.374  77.6
func   TT      ``clk_rx``    640    0.118  0.111  0.123  12.7
func   FF      ``clk_core``  18399  0.259  0.244  0.308  64.6
func   FF      ``clk_rx``    640    0.093  0.087  0.097  9.9
shift  SS      ``clk_core``  18399  0.416  0.387  0.487  100.1
shift  SS      ``clk_rx``    640    0.165  0.152  0.175  22.2
shift  TT      ``clk_core``  18399  0.317  0.297  0.374  77.6
shift  TT      ``clk_rx``    640    0.118  0.111  0.123  12.7
shift  FF      ``clk_core``  18399  0.259  0.244  0.308  64.6
shift  FF      ``clk_rx``    640    0.093  0.087  0.097  9.9
=====  ======  ============  =====  =====  =====  =====  ======

Port registers against the mean arrival:

===============================  ======  ===================================================================================================================================
item                             status  text
===============================  ======  ===================================================================================================================================
``port_skew/func/SS/clk_rx``     pass    ``0.012446 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1524, mean 0.1648; 0 of 61 port registers over``
``port_skew/func/SS/clk_core``   pass    ``0.0086804 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.4075, mean 0.4162; 0 of 68 port registers over``
``port_skew/func/TT/clk_rx``     pass    ``0.007761 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1106, mean 0.1184; 0 of 61 port registers over``
``port_skew/func/TT/clk_core``   pass    ``0.0065991 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.3103, mean 0.3169; 0 of 68 port registers over``
``port_skew/func/FF/clk_rx``     pass    ``0.0052342 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.08744, mean 0.09268; 0 of 61 port registers over``
``port_skew/func/FF/clk_core``   pass    ``0.0059256 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.2534, mean 0.2593; 0 of 68 port registers over``
``port_skew/shift/SS/clk_rx``    pass    ``0.012446 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1524, mean 0.1648; 0 of 79 port registers over``
``port_skew/shift/SS/clk_core``  pass    ``0.018059 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.4343, mean 0.4162; 0 of 111 port registers over``
``port_skew/shift/TT/clk_rx``    pass    ``0.007761 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1106, mean 0.1184; 0 of 79 port registers over``
``port_skew/shift/TT/clk_core``  pass    ``0.014108 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.331, mean 0.3169; 0 of 111 port registers over``
``port_skew/shift/FF/clk_rx``    pass    ``0.0052341 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.08744, mean 0.09268; 0 of 79 port registers over``
``port_skew/shift/FF/clk_core``  pass    ``0.012517 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.2718, mean 0.2593; 0 of 111 port registers over``
===============================  ======  ===================================================================================================================================

IR drop
-------

====  ======  ========  =========  =======  =======================================================  ==============
rail  kind    worst_mv  worst_pct  mean_mv  worst instance                                           at
====  ======  ========  =========  =======  =======================================================  ==============
VDD   power   15.02     2.383      1.97     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 23.33)
VSS   ground  16.66     2.645      2.31     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 22.94)
====  ======  ========  =========  =======  =======================================================  ==============

.. image:: route_k9_r6_skew_ir_drop.png

Each panel is one rail, coloured from 0 (blue) to 16.66 mV (red), with the notch in grey.

Vt mix
------

LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:

===========  ================  ======  =========  ====  ========
netlist      file              cells   LVT share  SLVT  check_vt
===========  ================  ======  =========  ====  ========
synthesized  ``1_2_yosys.v``   121978  44.8%      0     PASS
placed       ``3_place.odb``   129035  45.6%      0     PASS
clocked      ``4_cts.odb``     151074  44.1%      0     PASS
routed       ``5_route.odb``   347345  43.9%      0     PASS
final        ``6_final.odb``   347345  43.9%      0     PASS
handoff      ``mvf_fitter.v``  150906  43.9%      0     PASS
===========  ================  ======  =========  ====  ========

LVT share by class in the databases:

=======  ===============  =====  ========  =========  ====
netlist  class            cells  area_um2  LVT share  SLVT
=======  ===============  =====  ========  =========  ====
placed   registers        19120  6961.82   99.7%      0
placed   clock tree       0      0.00      0.0%       0
placed   hold and repair  8044   903.57    0.6%       0
placed   logic            95982  10065.36  12.2%      0
clocked  registers        19120  6961.82   99.7%      0
clocked  clock tree       2987   605.22    96.8%      0
clocked  hold and repair  27096  2297.20   1.1%       0
clocked  logic            95982  10067.87  12.4%      0
routed   registers        19120  6961.82   99.7%      0
routed   clock tree       2987   605.22    96.8%      0
routed   hold and repair  30617  2570.03   3.1%       0
routed   logic            98182  10237.07  13.0%      0
final    registers        19120  6961.82   99.7%      0
final    clock tree       2987   605.22    96.8%      0
final    hold and repair  30617  2570.03   3.1%       0
final    logic            98182  10237.07  13.0%      0
=======  ===============  =====  ========  =========  ====
