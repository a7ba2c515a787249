Reports of run route-k9-r7
==========================

Written by ``make reports`` from ``build/signoff/record_r7`` (signoff 1.6d, verdict PASS) and the flow's netlists. The full reports are in ``build/reports``.

Timing
------

Worst slack of each check over the corners (ns):

=====  ============  ======  ======  =======
mode   check         worst   corner  failing
=====  ============  ======  ======  =======
func   hold          +0.003  FF      0
func   latch setup   +1.783  SS      0
func   output hold   +0.048  FF      0
func   output setup  +0.301  SS      0
func   recovery      +0.876  SS      0
func   setup         +0.010  SS      0
shift  hold          +0.003  FF      0
shift  latch setup   +4.783  SS      0
shift  output hold   +0.048  FF      0
shift  output setup  +1.507  SS      0
shift  recovery      +5.271  SS      0
shift  removal       +0.016  FF      0
shift  setup         +0.914  SS      0
=====  ============  ======  ======  =======

Worst path of each path group over the corners:

=====  =====  ============  ======  ======  =============================================  =========================================
mode   side   group         slack   corner  startpoint                                     endpoint
=====  =====  ============  ======  ======  =============================================  =========================================
func   setup  ``clk_core``  +0.010  SS      ``g_lane[5].u_lane.sum_z[2]$_SDFF_PP0_``       ``g_lane[5].u_lane.sum_z[39]$_SDFF_PP0_``
func   setup  ``clk_rx``    +1.783  SS      ``u_fifo.g_entry[6].entry_value[26]$_DFF_P_``  ``scan_lockup_10``
func   setup  path delay    +0.854  SS      ``rst_core_n``                                 ``_191404_/B``
func   hold   ``clk_core``  +0.003  FF      ``g_lane[7].u_lane.z_product[32]$_DFF_P_``     ``g_lane[7].u_lane.sum_z[32]$_SDFF_PP0_``
func   hold   ``clk_rx``    +0.007  FF      ``rx_data[28]``                                ``u_fifo.rx_data_q[28]$_DFF_P_``
shift  setup  asynchronous  +5.271  SS      ``rst_core_n``                                 ``u_fifo.u_write_reset.stage2$_DFF_PN0_``
shift  setup  ``clk_core``  +1.507  SS      ``rst_core_n``                                 ``out_valid``
shift  setup  ``clk_rx``    +4.760  SS      ``rst_core_n``                                 ``u_fifo.g_entry[2].u_gate.u_icg``
shift  setup  path delay    +0.914  SS      ``u_fifo.g_entry[5].entry_value[12]$_DFF_P_``  ``u_fifo.out_entry[12]$_DFF_P_``
shift  hold   asynchronous  +0.016  FF      ``rst_rx_n``                                   ``u_fifo.u_read_reset.stage2$_DFF_PN0_``
shift  hold   ``clk_core``  +0.003  FF      ``g_lane[7].u_lane.z_product[32]$_DFF_P_``     ``g_lane[7].u_lane.sum_z[32]$_SDFF_PP0_``
shift  hold   ``clk_rx``    +0.007  FF      ``rx_data[28]``                                ``u_fifo.rx_data_q[28]$_DFF_P_``
=====  =====  ============  ======  ======  =============================================  =========================================

Port paths, worst over the corners:

=====  =========  ===============  =====  ======  ======
mode   direction  ports            side   worst   corner
=====  =========  ===============  =====  ======  ======
func   input      ``out_ready``    setup  +0.113  SS
func   input      ``out_ready``    hold   +0.013  FF
func   input      ``rst_core_n``   setup  +0.854  SS
func   input      ``rx_data[*]``   setup  +1.892  SS
func   input      ``rx_data[*]``   hold   +0.007  FF
func   input      ``rx_valid``     setup  +1.901  SS
func   input      ``rx_valid``     hold   +0.028  FF
func   input      ``scan_in[*]``   setup  +0.932  SS
func   output     ``out_data[*]``  setup  +0.414  SS
func   output     ``out_data[*]``  hold   +0.048  FF
func   output     ``out_valid``    setup  +0.301  SS
func   output     ``out_valid``    hold   +0.063  FF
shift  input      ``out_ready``    setup  +5.487  SS
shift  input      ``out_ready``    hold   +0.013  FF
shift  input      ``rst_core_n``   setup  +4.760  SS
shift  input      ``rst_core_n``   hold   +0.033  FF
shift  input      ``rst_rx_n``     hold   +0.016  FF
shift  input      ``rx_data[*]``   setup  +5.692  SS
shift  input      ``rx_data[*]``   hold   +0.007  FF
shift  input      ``rx_valid``     hold   +0.028  FF
shift  input      ``scan_in[*]``   setup  +5.328  SS
shift  input      ``scan_in[*]``   hold   +0.014  FF
shift  output     ``out_data[*]``  setup  +5.738  SS
shift  output     ``out_data[*]``  hold   +0.048  FF
shift  output     ``out_valid``    setup  +1.507  SS
shift  output     ``out_valid``    hold   +0.063  FF
shift  output     ``scan_out[*]``  setup  +5.590  SS
shift  output     ``scan_out[*]``  hold   +0.095  FF
=====  =========  ===============  =====  ======  ======

Clock insertion at the register clock pins (ns, spread in ps):

=====  ======  ============  =====  =====  =====  =====  ======
mode   corner  clock         sinks  mean   min    max    spread
=====  ======  ============  =====  =====  =====  =====  ======
func   SS      ``clk_core``  18399  0.423  0.391  0.494  102.3
func   SS      ``clk_rx``    640    0.165  0.152  0.175  22.2
func   TT      ``clk_core``  18399  0.323  0.301  0.380  79.4
func   TT      ``clk_rx``    640    0.119  0.111  0.124  13.1
func   FF      ``clk_core``  18399  0.265  0.248  0.314  66.1
func   FF      ``clk_rx``    640    0.093  0.087  0.098  10.3
shift  SS      ``clk_core``  18399  0.423  0.391  0.494  102.3
shift  SS      ``clk_rx``    640    0.165  0.152  0.175  22.2
shift  TT      ``clk_core``  18399  0.323  0.301  0.380  79.4
shift  TT      ``clk_rx``    640    0.119  0.111  0.124  13.1
shift  FF      ``clk_core``  18399  0.265  0.248  0.314  66.1
shift  FF      ``clk_rx``    640    0.093  0.087  0.098  10.3
=====  ======  ============  =====  =====  =====  =====  ======

Port registers against the mean arrival:

===============================  ======  ===================================================================================================================================
item                             status  text
===============================  ======  ===================================================================================================================================
``port_skew/func/SS/clk_rx``     pass    ``0.0126 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1523, mean 0.1649; 0 of 61 port registers over``
``port_skew/func/SS/clk_core``   pass    ``0.0076168 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.415, mean 0.4227; 0 of 68 port registers over``
``port_skew/func/TT/clk_rx``     pass    ``0.0079438 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1106, mean 0.1185; 0 of 61 port registers over``
``port_skew/func/TT/clk_core``   pass    ``0.0057846 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.3168, mean 0.3226; 0 of 68 port registers over``
``port_skew/func/FF/clk_rx``     pass    ``0.0054395 ns (at most 0.2), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.08743, mean 0.09287; 0 of 61 port registers over``
``port_skew/func/FF/clk_core``   pass    ``0.0052448 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.2595, mean 0.2647; 0 of 68 port registers over``
``port_skew/shift/SS/clk_rx``    pass    ``0.0126 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1523, mean 0.1649; 0 of 79 port registers over``
``port_skew/shift/SS/clk_core``  pass    ``0.019208 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.4419, mean 0.4227; 0 of 111 port registers over``
``port_skew/shift/TT/clk_rx``    pass    ``0.0079438 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.1106, mean 0.1185; 0 of 79 port registers over``
``port_skew/shift/TT/clk_core``  pass    ``0.014865 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.3375, mean 0.3226; 0 of 111 port registers over``
``port_skew/shift/FF/clk_rx``    pass    ``0.0054394 ns (at most 0.5), u_fifo.rx_data_q[8]$_DFF_P_/CLK at 0.08743, mean 0.09287; 0 of 79 port registers over``
``port_skew/shift/FF/clk_core``  pass    ``0.013029 ns (at most 0.5), u_config.g_queue[9].entry_value[22]$_DFF_P_/CLK at 0.2777, mean 0.2647; 0 of 111 port registers over``
===============================  ======  ===================================================================================================================================

IR drop
-------

====  ======  ========  =========  =======  =======================================================  ==============
rail  kind    worst_mv  worst_pct  mean_mv  worst instance                                           at
====  ======  ========  =========  =======  =======================================================  ==============
VDD   power   15.02     2.384      1.97     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 23.33)
VSS   ground  16.66     2.645      2.32     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 22.94)
====  ======  ========  =========  =======  =======================================================  ==============

.. image:: route_k9_r7_ir_drop.png

Each panel is one rail, coloured from 0 (blue) to 16.66 mV (red), with the notch in grey.

Vt mix
------

LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:

===========  ================  ======  =========  ====  ========
netlist      file              cells   LVT share  SLVT  check_vt
===========  ================  ======  =========  ====  ========
synthesized  ``1_2_yosys.v``   121978  44.8%      0     PASS
placed       ``3_place.odb``   129035  45.6%      0     PASS
clocked      ``4_cts.odb``     151057  44.1%      0     PASS
routed       ``5_route.odb``   347383  43.8%      0     PASS
final        ``6_final.odb``   347383  43.8%      0     PASS
handoff      ``mvf_fitter.v``  150911  43.8%      0     PASS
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
clocked  clock tree       3012   609.44    96.8%      0
clocked  hold and repair  27054  2293.71   1.0%       0
clocked  logic            95982  10067.74  12.4%      0
routed   registers        19120  6961.82   99.7%      0
routed   clock tree       3012   609.44    96.8%      0
routed   hold and repair  30595  2567.51   2.9%       0
routed   logic            98184  10236.84  12.9%      0
final    registers        19120  6961.82   99.7%      0
final    clock tree       3012   609.44    96.8%      0
final    hold and repair  30595  2567.51   2.9%       0
final    logic            98184  10236.84  12.9%      0
=======  ===============  =====  ========  =========  ====
