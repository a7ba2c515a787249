Reports of run release-7ee1bbb
==============================

Written by ``make reports`` from ``build/signoff/full`` (signoff 1.6d, verdict PASS) and the flow's netlists. The full reports are in ``build/reports``.

Timing
------

Worst slack of each check over the corners (ns):

=======  ============  ======  ======  =======
mode     check         worst   corner  failing
=======  ============  ======  ======  =======
capture  hold          +0.006  FF      0
capture  latch setup   +4.784  SS      0
capture  output hold   +0.055  FF      0
capture  output setup  +1.487  SS      0
capture  recovery      +5.239  SS      0
capture  removal       +0.019  FF      0
capture  setup         +0.914  SS      0
func     hold          +0.006  FF      0
func     latch setup   +1.784  SS      0
func     output hold   +0.055  FF      0
func     output setup  +0.299  SS      0
func     recovery      +0.854  SS      0
func     setup         +0.004  SS      0
shift    hold          +0.006  FF      0
shift    latch setup   +4.784  SS      0
shift    output hold   +0.055  FF      0
shift    output setup  +1.487  SS      0
shift    recovery      +5.239  SS      0
shift    removal       +0.019  FF      0
shift    setup         +0.914  SS      0
=======  ============  ======  ======  =======

Worst path of each path group over the corners:

=======  =====  ============  ======  ======  ================================================  =========================================
mode     side   group         slack   corner  startpoint                                        endpoint
=======  =====  ============  ======  ======  ================================================  =========================================
capture  setup  asynchronous  +5.239  SS      ``rst_core_n``                                    ``u_fifo.u_write_reset.stage1$_DFF_PN0_``
capture  setup  ``clk_core``  +1.487  SS      ``rst_core_n``                                    ``out_valid``
capture  setup  ``clk_rx``    +4.747  SS      ``rst_core_n``                                    ``u_fifo.g_entry[2].u_gate.u_icg``
capture  setup  path delay    +0.914  SS      ``u_fifo.g_entry[1].entry_value[38]$_DFF_P_``     ``u_fifo.out_entry[38]$_DFF_P_``
capture  hold   asynchronous  +0.019  FF      ``rst_core_n``                                    ``u_core_reset.stage2$_DFF_PN0_``
capture  hold   ``clk_core``  +0.006  FF      ``g_lane[7].u_lane.weight_combined[13]$_DFF_P_``  ``g_lane[7].u_lane.sum_w[13]$_SDFF_PP0_``
capture  hold   ``clk_rx``    +0.008  FF      ``rx_data[2]``                                    ``u_fifo.rx_data_q[2]$_DFF_P_``
func     setup  ``clk_core``  +0.004  SS      ``g_lane[6].u_lane.u_exp.fraction_q[5]$_DFF_P_``  ``g_lane[6].u_lane.u_exp.g[16]$_DFF_P_``
func     setup  ``clk_rx``    +1.784  SS      ``u_fifo.g_entry[5].entry_value[30]$_DFF_P_``     ``scan_lockup_9``
func     setup  path delay    +0.831  SS      ``rst_core_n``                                    ``_190220_/B``
func     hold   ``clk_core``  +0.006  FF      ``g_lane[7].u_lane.weight_combined[13]$_DFF_P_``  ``g_lane[7].u_lane.sum_w[13]$_SDFF_PP0_``
func     hold   ``clk_rx``    +0.008  FF      ``rx_data[2]``                                    ``u_fifo.rx_data_q[2]$_DFF_P_``
shift    setup  asynchronous  +5.239  SS      ``rst_core_n``                                    ``u_fifo.u_write_reset.stage1$_DFF_PN0_``
shift    setup  ``clk_core``  +1.487  SS      ``rst_core_n``                                    ``out_valid``
shift    setup  ``clk_rx``    +4.747  SS      ``rst_core_n``                                    ``u_fifo.g_entry[2].u_gate.u_icg``
shift    setup  path delay    +0.914  SS      ``u_fifo.g_entry[1].entry_value[38]$_DFF_P_``     ``u_fifo.out_entry[38]$_DFF_P_``
shift    hold   asynchronous  +0.019  FF      ``rst_core_n``                                    ``u_core_reset.stage2$_DFF_PN0_``
shift    hold   ``clk_core``  +0.006  FF      ``g_lane[7].u_lane.weight_combined[13]$_DFF_P_``  ``g_lane[7].u_lane.sum_w[13]$_SDFF_PP0_``
shift    hold   ``clk_rx``    +0.008  FF      ``rx_data[2]``                                    ``u_fifo.rx_data_q[2]$_DFF_P_``
=======  =====  ============  ======  ======  ================================================  =========================================

Port paths, worst over the corners:

=======  =========  ===============  =====  ======  ======
mode     direction  ports            side   worst   corner
=======  =========  ===============  =====  ======  ======
capture  input      ``out_ready``    setup  +5.531  SS
capture  input      ``out_ready``    hold   +0.021  FF
capture  input      ``rst_core_n``   setup  +4.747  SS
capture  input      ``rst_core_n``   hold   +0.019  FF
capture  input      ``rst_rx_n``     hold   +0.028  FF
capture  input      ``rx_data[*]``   setup  +5.684  SS
capture  input      ``rx_data[*]``   hold   +0.008  FF
capture  input      ``rx_valid``     hold   +0.026  FF
capture  input      ``scan_en``      setup  +5.025  SS
capture  input      ``scan_en``      hold   +0.119  FF
capture  input      ``scan_in[*]``   setup  +5.326  SS
capture  input      ``scan_in[*]``   hold   +0.020  FF
capture  output     ``out_data[*]``  setup  +5.762  SS
capture  output     ``out_data[*]``  hold   +0.055  FF
capture  output     ``out_valid``    setup  +1.487  SS
capture  output     ``out_valid``    hold   +0.084  FF
capture  output     ``scan_out[*]``  setup  +5.580  SS
capture  output     ``scan_out[*]``  hold   +0.089  FF
func     input      ``out_ready``    setup  +0.157  SS
func     input      ``out_ready``    hold   +0.021  FF
func     input      ``rst_core_n``   setup  +0.831  SS
func     input      ``rx_data[*]``   setup  +1.884  SS
func     input      ``rx_data[*]``   hold   +0.008  FF
func     input      ``rx_valid``     setup  +1.899  SS
func     input      ``rx_valid``     hold   +0.026  FF
func     input      ``scan_in[*]``   setup  +0.919  SS
func     output     ``out_data[*]``  setup  +0.438  SS
func     output     ``out_data[*]``  hold   +0.055  FF
func     output     ``out_valid``    setup  +0.299  SS
func     output     ``out_valid``    hold   +0.084  FF
shift    input      ``out_ready``    setup  +5.531  SS
shift    input      ``out_ready``    hold   +0.021  FF
shift    input      ``rst_core_n``   setup  +4.747  SS
shift    input      ``rst_core_n``   hold   +0.019  FF
shift    input      ``rst_rx_n``     hold   +0.028  FF
shift    input      ``rx_data[*]``   setup  +5.684  SS
shift    input      ``rx_data[*]``   hold   +0.008  FF
shift    input      ``rx_valid``     hold   +0.026  FF
shift    input      ``scan_in[*]``   setup  +5.326  SS
shift    input      ``scan_in[*]``   hold   +0.020  FF
shift    output     ``out_data[*]``  setup  +5.762  SS
shift    output     ``out_data[*]``  hold   +0.055  FF
shift    output     ``out_valid``    setup  +1.487  SS
shift    output     ``out_valid``    hold   +0.084  FF
shift    output     ``scan_out[*]``  setup  +5.580  SS
shift    output     ``scan_out[*]``  hold   +0.089  FF
=======  =========  ===============  =====  ======  ======

``scan_en`` to the SE pins, worst path by the clock of the flip-flops and to the clock gates (ns):

=======  ======  ==================  =====  =====  ======  ===================================================
mode     corner  SE pins of          side   pins   worst   endpoint
=======  ======  ==================  =====  =====  ======  ===================================================
capture  SS      ``clk_core flops``  setup  14727  +5.341  ``g_lane[6].u_lane.weight_part_0[10]$_DFF_P_/SE``
capture  SS      ``clk_core flops``  hold   14727  +0.175  ``g_lane[0].u_lane.sum_w[0]$_SDFF_PP0_/SE``
capture  SS      ``clk_rx flops``    setup  637    +5.131  ``u_fifo.rx_data_q[47]$_DFF_P_/SE``
capture  SS      ``clk_rx flops``    hold   637    +0.504  ``u_fifo.g_entry[2].entry_value[21]$_DFF_P_/SE``
capture  SS      clock gates         setup  106    +5.025  ``u_fifo.g_entry[5].u_gate.u_icg/SE``
capture  SS      clock gates         hold   106    +0.327  ``g_lane[0].u_lane.u_cg_sums.u_icg/SE``
capture  TT      ``clk_core flops``  setup  14727  +5.478  ``g_lane[1].u_lane.u_exp.fraction_q[5]$_DFF_P_/SE``
capture  TT      ``clk_core flops``  hold   14727  +0.141  ``g_lane[0].u_lane.sum_w[0]$_SDFF_PP0_/SE``
capture  TT      ``clk_rx flops``    setup  637    +5.306  ``u_fifo.rx_data_q[47]$_DFF_P_/SE``
capture  TT      ``clk_rx flops``    hold   637    +0.391  ``u_fifo.g_entry[2].entry_value[21]$_DFF_P_/SE``
capture  TT      clock gates         setup  106    +5.243  ``u_fifo.g_entry[5].u_gate.u_icg/SE``
capture  TT      clock gates         hold   106    +0.244  ``g_lane[0].u_lane.u_cg_sums.u_icg/SE``
capture  FF      ``clk_core flops``  setup  14727  +5.558  ``g_lane[1].u_lane.u_exp.fraction_q[5]$_DFF_P_/SE``
capture  FF      ``clk_core flops``  hold   14727  +0.119  ``g_lane[0].u_lane.sum_w[0]$_SDFF_PP0_/SE``
capture  FF      ``clk_rx flops``    setup  637    +5.408  ``u_fifo.rx_data_q[47]$_DFF_P_/SE``
capture  FF      ``clk_rx flops``    hold   637    +0.323  ``u_fifo.g_entry[2].entry_value[21]$_DFF_P_/SE``
capture  FF      clock gates         setup  106    +5.362  ``u_fifo.g_entry[5].u_gate.u_icg/SE``
capture  FF      clock gates         hold   106    +0.193  ``g_lane[0].u_lane.u_cg_sums.u_icg/SE``
=======  ======  ==================  =====  =====  ======  ===================================================

Exceptions and case analysis, as read in each mode:

=======  =====================  =========================  ========  ========================  ==========================================================
mode     command                options                    value     from                      to
=======  =====================  =========================  ========  ========================  ==========================================================
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``cell scan_lockup_9``    ``clock clk_core``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``2 pins, u_fifo.u_read_reset.stage1$_DFF_PN0_/RESETN``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``14 ports, rst_core_n``  -
func     ``set_false_path``     -hold                      -         ``cell scan_lockup_9``    ``clock clk_core``
func     ``set_false_path``     -hold                      -         ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
func     ``set_false_path``     -hold                      -         ``clock clk_rx``          ``75 pins, u_fifo.out_entry[0]$_DFF_P_/D``
func     ``set_false_path``     -hold                      -         ``14 ports, rst_core_n``  -
func     ``set_case_analysis``  -                          0         -                         ``port scan_en``
func     ``set_case_analysis``  -                          0         -                         ``port test_mode``
shift    ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
shift    ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
shift    ``set_false_path``     -hold                      -         ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
shift    ``set_false_path``     -hold                      -         ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
shift    ``set_case_analysis``  -                          1         -                         ``port scan_en``
shift    ``set_case_analysis``  -                          1         -                         ``port test_mode``
capture  ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
capture  ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
capture  ``set_false_path``     -hold                      -         ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
capture  ``set_false_path``     -hold                      -         ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
capture  ``set_case_analysis``  -                          1         -                         ``port test_mode``
=======  =====================  =========================  ========  ========================  ==========================================================

Clock insertion at the register clock pins (ns, spread in ps):

=======  ======  ============  =====  =====  =====  =====  ======
mode     corner  clock         sinks  mean   min    max    spread
=======  ======  ============  =====  =====  =====  =====  ======
func     SS      ``clk_core``  14731  0.431  0.409  0.477  68.1
func     SS      ``clk_rx``    640    0.160  0.148  0.169  21.2
func     TT      ``clk_core``  14731  0.323  0.306  0.363  57.1
func     TT      ``clk_rx``    640    0.115  0.108  0.119  10.4
func     FF      ``clk_core``  14731  0.262  0.248  0.301  53.4
func     FF      ``clk_rx``    640    0.090  0.086  0.093  6.7
shift    SS      ``clk_core``  14731  0.431  0.409  0.477  68.1
shift    SS      ``clk_rx``    640    0.160  0.148  0.169  21.2
shift    TT      ``clk_core``  14731  0.323  0.306  0.363  57.1
shift    TT      ``clk_rx``    640    0.115  0.108  0.119  10.4
shift    FF      ``clk_core``  14731  0.262  0.248  0.301  53.4
shift    FF      ``clk_rx``    640    0.090  0.086  0.093  6.7
capture  SS      ``clk_core``  14731  0.431  0.409  0.477  68.1
capture  SS      ``clk_rx``    640    0.160  0.148  0.169  21.2
capture  TT      ``clk_core``  14731  0.323  0.306  0.363  57.1
capture  TT      ``clk_rx``    640    0.115  0.108  0.119  10.4
capture  FF      ``clk_core``  14731  0.262  0.248  0.301  53.4
capture  FF      ``clk_rx``    640    0.090  0.086  0.093  6.7
=======  ======  ============  =====  =====  =====  =====  ======

Port registers against the mean arrival:

=================================  ======  ===================================================================================================================================
item                               status  text
=================================  ======  ===================================================================================================================================
``port_skew/func/SS/clk_rx``       pass    ``0.012034 ns (at most 0.2), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1478, mean 0.1599; 0 of 61 port registers over``
``port_skew/func/SS/clk_core``     pass    ``0.0072686 ns (at most 0.0588), u_output.port_valid$_SDFFE_PP0P_/CLK at 0.438, mean 0.4307; 0 of 68 port registers over``
``port_skew/func/TT/clk_rx``       pass    ``0.0070537 ns (at most 0.2), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1084, mean 0.1154; 0 of 61 port registers over``
``port_skew/func/TT/clk_core``     pass    ``0.0080594 ns (at most 0.0588), u_output.out_data[63]$_DFFE_PP_/CLK at 0.3316, mean 0.3235; 0 of 68 port registers over``
``port_skew/func/FF/clk_rx``       pass    ``0.004377 ns (at most 0.2), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.08608, mean 0.09046; 0 of 61 port registers over``
``port_skew/func/FF/clk_core``     pass    ``0.010892 ns (at most 0.0588), u_output.out_data[63]$_DFFE_PP_/CLK at 0.2732, mean 0.2623; 0 of 68 port registers over``
``port_skew/shift/SS/clk_rx``      pass    ``0.012034 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1478, mean 0.1599; 0 of 80 port registers over``
``port_skew/shift/SS/clk_core``    pass    ``0.031654 ns (at most 0.5), g_lane[4].u_lane.sum_z[28]$_SDFF_PP0_/CLK at 0.4624, mean 0.4307; 0 of 111 port registers over``
``port_skew/shift/TT/clk_rx``      pass    ``0.0070537 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1084, mean 0.1154; 0 of 80 port registers over``
``port_skew/shift/TT/clk_core``    pass    ``0.019884 ns (at most 0.5), g_lane[4].u_lane.sum_z[28]$_SDFF_PP0_/CLK at 0.3434, mean 0.3235; 0 of 111 port registers over``
``port_skew/shift/FF/clk_rx``      pass    ``0.0043769 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.08608, mean 0.09046; 0 of 80 port registers over``
``port_skew/shift/FF/clk_core``    pass    ``0.014224 ns (at most 0.5), u_config.g_queue[13].entry_value[7]$_DFF_P_/CLK at 0.2765, mean 0.2623; 0 of 111 port registers over``
``port_skew/capture/SS/clk_rx``    pass    ``0.012034 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1478, mean 0.1599; 0 of 639 port registers over``
``port_skew/capture/SS/clk_core``  pass    ``0.045923 ns (at most 0.5), g_lane[0].u_lane.sum_z[19]$_SDFF_PP0_/CLK at 0.4766, mean 0.4307; 0 of 14731 port registers over``
``port_skew/capture/TT/clk_rx``    pass    ``0.0070537 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.1084, mean 0.1154; 0 of 639 port registers over``
``port_skew/capture/TT/clk_core``  pass    ``0.039798 ns (at most 0.5), g_lane[7].u_lane.sum_z[29]$_SDFF_PP0_/CLK at 0.3633, mean 0.3235; 0 of 14731 port registers over``
``port_skew/capture/FF/clk_rx``    pass    ``0.004377 ns (at most 0.5), u_fifo.rx_data_q[14]$_DFF_P_/CLK at 0.08608, mean 0.09046; 0 of 639 port registers over``
``port_skew/capture/FF/clk_core``  pass    ``0.038895 ns (at most 0.5), g_lane[7].u_lane.sum_z[29]$_SDFF_PP0_/CLK at 0.3012, mean 0.2623; 0 of 14731 port registers over``
=================================  ======  ===================================================================================================================================

IR drop
-------

====  ======  ========  =========  =======  =======================================================  ==============
rail  kind    worst_mv  worst_pct  mean_mv  worst instance                                           at
====  ======  ========  =========  =======  =======================================================  ==============
VDD   power   14.94     2.371      1.64     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 23.33)
VSS   ground  16.54     2.626      2.16     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 22.94)
====  ======  ========  =========  =======  =======================================================  ==============

.. image:: release_7ee1bbb_ir_drop.png

Each panel is one rail, coloured from 0 (blue) to 16.54 mV (red), with the notch in grey.

Vt mix
------

LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:

===========  ================  ======  =========  ====  ========
netlist      file              cells   LVT share  SLVT  check_vt
===========  ================  ======  =========  ====  ========
synthesized  ``1_2_yosys.v``   117460  39.8%      0     PASS
placed       ``3_place.odb``   123083  40.9%      0     PASS
clocked      ``4_cts.odb``     139415  40.5%      0     PASS
routed       ``5_route.odb``   321203  40.2%      0     PASS
final        ``6_final.odb``   321203  40.2%      0     PASS
handoff      ``mvf_fitter.v``  138442  40.2%      0     PASS
===========  ================  ======  =========  ====  ========

LVT share by class in the databases:

=======  ===============  =====  ========  =========  ====
netlist  class            cells  area_um2  LVT share  SLVT
=======  ===============  =====  ========  =========  ====
placed   registers        15477  5631.32   99.5%      0
placed   clock tree       0      0.00      0.0%       0
placed   hold and repair  6586   562.90    1.8%       0
placed   logic            95390  10226.37  10.9%      0
clocked  registers        15477  5631.32   99.5%      0
clocked  clock tree       2833   543.10    96.1%      0
clocked  hold and repair  20085  1553.91   1.7%       0
clocked  logic            95390  10227.62  11.0%      0
routed   registers        15477  5631.32   99.3%      0
routed   clock tree       2833   543.10    96.0%      0
routed   hold and repair  22412  1735.53   3.7%       0
routed   logic            97720  10404.57  11.3%      0
final    registers        15477  5631.32   99.3%      0
final    clock tree       2833   543.10    96.0%      0
final    hold and repair  22412  1735.53   3.7%       0
final    logic            97720  10404.57  11.3%      0
=======  ===============  =====  ========  =========  ====
