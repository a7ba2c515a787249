Reports of run release-51fc69d
==============================

Written by ``make reports`` from ``build/signoff/full`` (signoff 1.6d, verdict PASS) and the flow's netlists. The full reports are in ``build/reports``.

Timing
------

Worst slack of each check over the corners (ns):

=======  ============  ======  ======  =======
mode     check         worst   corner  failing
=======  ============  ======  ======  =======
capture  hold          +0.007  FF      0
capture  latch setup   +4.783  SS      0
capture  output hold   +0.045  FF      0
capture  output setup  +1.522  SS      0
capture  recovery      +5.217  SS      0
capture  removal       +0.010  FF      0
capture  setup         +0.912  SS      0
func     hold          +0.007  FF      0
func     latch setup   +1.783  SS      0
func     output hold   +0.045  FF      0
func     output setup  +0.293  SS      0
func     recovery      +0.835  SS      0
func     setup         +0.024  SS      0
shift    hold          +0.007  FF      0
shift    latch setup   +4.783  SS      0
shift    output hold   +0.045  FF      0
shift    output setup  +1.522  SS      0
shift    recovery      +5.217  SS      0
shift    removal       +0.010  FF      0
shift    setup         +0.912  SS      0
=======  ============  ======  ======  =======

Worst path of each path group over the corners:

=======  =====  ============  ======  ======  ==============================================  ================================================
mode     side   group         slack   corner  startpoint                                      endpoint
=======  =====  ============  ======  ======  ==============================================  ================================================
capture  setup  asynchronous  +5.217  SS      ``rst_core_n``                                  ``u_fifo.u_write_reset.stage2$_DFF_PN0_``
capture  setup  ``clk_core``  +1.522  SS      ``rst_core_n``                                  ``out_valid``
capture  setup  ``clk_rx``    +4.738  SS      ``rst_core_n``                                  ``u_fifo.g_entry[2].u_gate.u_icg``
capture  setup  path delay    +0.912  SS      ``u_fifo.g_entry[0].entry_value[44]$_DFF_P_``   ``u_fifo.out_entry[44]$_DFF_P_``
capture  hold   asynchronous  +0.010  FF      ``rst_core_n``                                  ``u_core_reset.stage1$_DFF_PN0_``
capture  hold   ``clk_core``  +0.007  FF      ``g_lane[6].u_lane.weight_part_0[10]$_DFF_P_``  ``u_config.g_queue[10].entry_value[46]$_DFF_P_``
capture  hold   ``clk_rx``    +0.009  FF      ``rx_data[4]``                                  ``u_fifo.rx_data_q[4]$_DFF_P_``
func     setup  ``clk_core``  +0.024  SS      ``g_lane[1].u_lane.weight_shift_1[4]$_DFF_P_``  ``g_lane[1].u_lane.weight_product[32]$_DFF_P_``
func     setup  ``clk_rx``    +1.783  SS      ``u_fifo.g_entry[5].entry_value[29]$_DFF_P_``   ``scan_lockup_10``
func     setup  path delay    +0.812  SS      ``rst_core_n``                                  ``_184757_/B``
func     hold   ``clk_core``  +0.007  FF      ``g_lane[6].u_lane.weight_part_0[10]$_DFF_P_``  ``u_config.g_queue[10].entry_value[46]$_DFF_P_``
func     hold   ``clk_rx``    +0.009  FF      ``rx_data[4]``                                  ``u_fifo.rx_data_q[4]$_DFF_P_``
shift    setup  asynchronous  +5.217  SS      ``rst_core_n``                                  ``u_fifo.u_write_reset.stage2$_DFF_PN0_``
shift    setup  ``clk_core``  +1.522  SS      ``rst_core_n``                                  ``out_valid``
shift    setup  ``clk_rx``    +4.738  SS      ``rst_core_n``                                  ``u_fifo.g_entry[2].u_gate.u_icg``
shift    setup  path delay    +0.912  SS      ``u_fifo.g_entry[0].entry_value[44]$_DFF_P_``   ``u_fifo.out_entry[44]$_DFF_P_``
shift    hold   asynchronous  +0.010  FF      ``rst_core_n``                                  ``u_core_reset.stage1$_DFF_PN0_``
shift    hold   ``clk_core``  +0.007  FF      ``g_lane[6].u_lane.weight_part_0[10]$_DFF_P_``  ``u_config.g_queue[10].entry_value[46]$_DFF_P_``
shift    hold   ``clk_rx``    +0.009  FF      ``rx_data[4]``                                  ``u_fifo.rx_data_q[4]$_DFF_P_``
=======  =====  ============  ======  ======  ==============================================  ================================================

Port paths, worst over the corners:

=======  =========  ===============  =====  ======  ======
mode     direction  ports            side   worst   corner
=======  =========  ===============  =====  ======  ======
capture  input      ``out_ready``    setup  +5.512  SS
capture  input      ``out_ready``    hold   +0.084  FF
capture  input      ``rst_core_n``   setup  +4.738  SS
capture  input      ``rst_core_n``   hold   +0.010  FF
capture  input      ``rst_rx_n``     hold   +0.015  FF
capture  input      ``rx_data[*]``   setup  +5.698  SS
capture  input      ``rx_data[*]``   hold   +0.009  FF
capture  input      ``rx_valid``     hold   +0.021  FF
capture  input      ``scan_en``      setup  +5.046  SS
capture  input      ``scan_en``      hold   +0.108  FF
capture  input      ``scan_in[*]``   setup  +5.358  SS
capture  input      ``scan_in[*]``   hold   +0.022  FF
capture  output     ``out_data[*]``  setup  +5.772  SS
capture  output     ``out_data[*]``  hold   +0.045  FF
capture  output     ``out_valid``    setup  +1.522  SS
capture  output     ``out_valid``    hold   +0.070  FF
capture  output     ``scan_out[*]``  setup  +5.535  SS
capture  output     ``scan_out[*]``  hold   +0.075  FF
func     input      ``out_ready``    setup  +0.138  SS
func     input      ``out_ready``    hold   +0.084  FF
func     input      ``rst_core_n``   setup  +0.812  SS
func     input      ``rx_data[*]``   setup  +1.898  SS
func     input      ``rx_data[*]``   hold   +0.009  FF
func     input      ``rx_valid``     setup  +1.921  SS
func     input      ``rx_valid``     hold   +0.021  FF
func     input      ``scan_in[*]``   setup  +0.896  SS
func     output     ``out_data[*]``  setup  +0.448  SS
func     output     ``out_data[*]``  hold   +0.045  FF
func     output     ``out_valid``    setup  +0.293  SS
func     output     ``out_valid``    hold   +0.070  FF
shift    input      ``out_ready``    setup  +5.512  SS
shift    input      ``out_ready``    hold   +0.084  FF
shift    input      ``rst_core_n``   setup  +4.738  SS
shift    input      ``rst_core_n``   hold   +0.010  FF
shift    input      ``rst_rx_n``     hold   +0.015  FF
shift    input      ``rx_data[*]``   setup  +5.698  SS
shift    input      ``rx_data[*]``   hold   +0.009  FF
shift    input      ``rx_valid``     hold   +0.021  FF
shift    input      ``scan_in[*]``   setup  +5.358  SS
shift    input      ``scan_in[*]``   hold   +0.022  FF
shift    output     ``out_data[*]``  setup  +5.772  SS
shift    output     ``out_data[*]``  hold   +0.045  FF
shift    output     ``out_valid``    setup  +1.522  SS
shift    output     ``out_valid``    hold   +0.070  FF
shift    output     ``scan_out[*]``  setup  +5.535  SS
shift    output     ``scan_out[*]``  hold   +0.075  FF
=======  =========  ===============  =====  ======  ======

``scan_en`` to the SE pins, worst path by the clock of the flip-flops and to the clock gates (ns):

=======  ======  ==================  =====  =====  ======  ===================================================
mode     corner  SE pins of          side   pins   worst   endpoint
=======  ======  ==================  =====  =====  ======  ===================================================
capture  SS      ``clk_core flops``  setup  13805  +5.257  ``g_lane[7].u_lane.pt_part_0[9]$_DFF_P_/SE``
capture  SS      ``clk_core flops``  hold   13805  +0.181  ``g_lane[2].u_lane.g_pipe[141]$_DFF_P_/SE``
capture  SS      ``clk_rx flops``    setup  637    +5.143  ``u_fifo.rx_data_q[47]$_DFF_P_/SE``
capture  SS      ``clk_rx flops``    hold   637    +0.492  ``u_fifo.g_entry[1].entry_value[17]$_DFF_P_/SE``
capture  SS      clock gates         setup  90     +5.046  ``u_fifo.g_entry[0].u_gate.u_icg/SE``
capture  SS      clock gates         hold   90     +0.332  ``u_track_store.g_buffer[1].u_close_gate.u_icg/SE``
capture  TT      ``clk_core flops``  setup  13805  +5.401  ``g_lane[7].u_lane.pt_part_0[9]$_DFF_P_/SE``
capture  TT      ``clk_core flops``  hold   13805  +0.134  ``g_lane[2].u_lane.g_pipe[14]$_DFF_P_/SE``
capture  TT      ``clk_rx flops``    setup  637    +5.318  ``u_fifo.rx_valid_q$_SDFF_PN0_/SE``
capture  TT      ``clk_rx flops``    hold   637    +0.379  ``u_fifo.g_entry[1].entry_value[17]$_DFF_P_/SE``
capture  TT      clock gates         setup  90     +5.257  ``u_fifo.g_entry[0].u_gate.u_icg/SE``
capture  TT      clock gates         hold   90     +0.244  ``u_config.g_shadow[6].u_gate.u_icg/SE``
capture  FF      ``clk_core flops``  setup  13805  +5.490  ``g_lane[7].u_lane.pt_part_0[9]$_DFF_P_/SE``
capture  FF      ``clk_core flops``  hold   13805  +0.108  ``g_lane[2].u_lane.g_pipe[14]$_DFF_P_/SE``
capture  FF      ``clk_rx flops``    setup  637    +5.420  ``u_fifo.g_entry[7].entry_value[3]$_DFF_P_/SE``
capture  FF      ``clk_rx flops``    hold   637    +0.313  ``u_fifo.g_entry[1].entry_value[17]$_DFF_P_/SE``
capture  FF      clock gates         setup  90     +5.374  ``u_fifo.g_entry[0].u_gate.u_icg/SE``
capture  FF      clock gates         hold   90     +0.192  ``u_config.g_shadow[6].u_gate.u_icg/SE``
=======  ======  ==================  =====  =====  ======  ===================================================

Exceptions and case analysis, as read in each mode:

=======  =====================  =========================  ========  ========================  ==========================================================
mode     command                options                    value     from                      to
=======  =====================  =========================  ========  ========================  ==========================================================
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``cell scan_lockup_10``   ``clock clk_core``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_core``        ``4 pins, u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``2 pins, u_fifo.u_read_reset.stage1$_DFF_PN0_/RESETN``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``clock clk_rx``          ``73 pins, u_fifo.out_entry[0]$_DFF_P_/D``
func     ``set_max_delay``      ``-ignore_clock_latency``  1.176000  ``14 ports, rst_core_n``  -
func     ``set_false_path``     -hold                      -         ``cell scan_lockup_10``   ``clock clk_core``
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
func     SS      ``clk_core``  13809  0.430  0.409  0.474  65.3
func     SS      ``clk_rx``    640    0.160  0.146  0.170  24.4
func     TT      ``clk_core``  13809  0.321  0.305  0.353  48.4
func     TT      ``clk_rx``    640    0.115  0.107  0.121  13.6
func     FF      ``clk_core``  13809  0.259  0.245  0.285  40.6
func     FF      ``clk_rx``    640    0.091  0.085  0.095  9.7
shift    SS      ``clk_core``  13809  0.430  0.409  0.474  65.3
shift    SS      ``clk_rx``    640    0.160  0.146  0.170  24.4
shift    TT      ``clk_core``  13809  0.321  0.305  0.353  48.4
shift    TT      ``clk_rx``    640    0.115  0.107  0.121  13.6
shift    FF      ``clk_core``  13809  0.259  0.245  0.285  40.6
shift    FF      ``clk_rx``    640    0.091  0.085  0.095  9.7
capture  SS      ``clk_core``  13809  0.430  0.409  0.474  65.3
capture  SS      ``clk_rx``    640    0.160  0.146  0.170  24.4
capture  TT      ``clk_core``  13809  0.321  0.305  0.353  48.4
capture  TT      ``clk_rx``    640    0.115  0.107  0.121  13.6
capture  FF      ``clk_core``  13809  0.259  0.245  0.285  40.6
capture  FF      ``clk_rx``    640    0.091  0.085  0.095  9.7
=======  ======  ============  =====  =====  =====  =====  ======

Port registers against the mean arrival:

=================================  ======  ===============================================================================================================================
item                               status  text
=================================  ======  ===============================================================================================================================
``port_skew/func/SS/clk_core``     pass    ``0.015143 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.4152, mean 0.4304; 0 of 68 port registers over``
``port_skew/func/SS/clk_rx``       pass    ``0.013693 ns (at most 0.2), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.146, mean 0.1597; 0 of 61 port registers over``
``port_skew/func/TT/clk_core``     pass    ``0.010443 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.3108, mean 0.3213; 0 of 68 port registers over``
``port_skew/func/TT/clk_rx``       pass    ``0.0082767 ns (at most 0.2), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.1071, mean 0.1154; 0 of 61 port registers over``
``port_skew/func/FF/clk_core``     pass    ``0.0081063 ns (at most 0.0588), u_output.skid_valid$_SDFFE_PP0P_/CLK at 0.2507, mean 0.2588; 0 of 68 port registers over``
``port_skew/func/FF/clk_rx``       pass    ``0.0053284 ns (at most 0.2), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.08517, mean 0.0905; 0 of 61 port registers over``
``port_skew/shift/SS/clk_core``    pass    ``0.023912 ns (at most 0.5), u_config.status_head[55]$_DFF_P_/CLK at 0.4543, mean 0.4304; 0 of 111 port registers over``
``port_skew/shift/SS/clk_rx``      pass    ``0.013693 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.146, mean 0.1597; 0 of 80 port registers over``
``port_skew/shift/TT/clk_core``    pass    ``0.016258 ns (at most 0.5), u_config.status_head[55]$_DFF_P_/CLK at 0.3375, mean 0.3213; 0 of 111 port registers over``
``port_skew/shift/TT/clk_rx``      pass    ``0.0082767 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.1071, mean 0.1154; 0 of 80 port registers over``
``port_skew/shift/FF/clk_core``    pass    ``0.012023 ns (at most 0.5), u_track_delay.z0_pipe[136]$_DFF_P_/CLK at 0.2708, mean 0.2588; 0 of 111 port registers over``
``port_skew/shift/FF/clk_rx``      pass    ``0.0053284 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.08517, mean 0.0905; 0 of 80 port registers over``
``port_skew/capture/SS/clk_core``  pass    ``0.043858 ns (at most 0.5), g_lane[5].u_lane.z_part_3[16]$_DFF_P_/CLK at 0.4742, mean 0.4304; 0 of 13809 port registers over``
``port_skew/capture/SS/clk_rx``    pass    ``0.013693 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.146, mean 0.1597; 0 of 639 port registers over``
``port_skew/capture/TT/clk_core``  pass    ``0.031906 ns (at most 0.5), g_lane[8].u_lane.sum_z[35]$_SDFF_PP0_/CLK at 0.3532, mean 0.3213; 0 of 13809 port registers over``
``port_skew/capture/TT/clk_rx``    pass    ``0.0082767 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.1071, mean 0.1154; 0 of 639 port registers over``
``port_skew/capture/FF/clk_core``  pass    ``0.026512 ns (at most 0.5), g_lane[8].u_lane.sum_z[35]$_SDFF_PP0_/CLK at 0.2853, mean 0.2588; 0 of 13809 port registers over``
``port_skew/capture/FF/clk_rx``    pass    ``0.0053284 ns (at most 0.5), u_fifo.rx_data_q[46]$_DFF_P_/CLK at 0.08517, mean 0.0905; 0 of 639 port registers over``
=================================  ======  ===============================================================================================================================

IR drop
-------

====  ======  ========  =========  =======  =======================================================  ==============
rail  kind    worst_mv  worst_pct  mean_mv  worst instance                                           at
====  ======  ========  =========  =======  =======================================================  ==============
VDD   power   14.94     2.371      1.64     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 23.33)
VSS   ground  16.56     2.628      2.20     ``u_weight_store.g_buffer[0].g_bank[1].u_sram.u_macro``  (39.17, 22.94)
====  ======  ========  =========  =======  =======================================================  ==============

.. image:: release_51fc69d_ir_drop.png

Each panel is one rail, coloured from 0 (blue) to 16.56 mV (red), with the notch in grey.

Vt mix
------

LVT share of the cell area without fill, decap and tap cells, as ``scripts/check_vt.py`` gives it:

===========  ================  ======  =========  ====  ========
netlist      file              cells   LVT share  SLVT  check_vt
===========  ================  ======  =========  ====  ========
synthesized  ``1_2_yosys.v``   114167  38.4%      0     PASS
placed       ``3_place.odb``   119765  39.4%      0     PASS
clocked      ``4_cts.odb``     135396  39.1%      0     PASS
routed       ``5_route.odb``   315693  39.2%      0     PASS
final        ``6_final.odb``   315693  39.2%      0     PASS
handoff      ``mvf_fitter.v``  133101  39.2%      0     PASS
===========  ================  ======  =========  ====  ========

LVT share by class in the databases:

=======  ===============  =====  ========  =========  ====
netlist  class            cells  area_um2  LVT share  SLVT
=======  ===============  =====  ========  =========  ====
placed   registers        14539  5290.86   99.5%      0
placed   clock tree       0      0.00      0.0%       0
placed   hold and repair  6319   533.57    0.9%       0
placed   logic            93277  10040.76  9.8%       0
clocked  registers        14539  5290.86   99.5%      0
clocked  clock tree       2575   502.43    96.8%      0
clocked  hold and repair  19375  1491.08   1.5%       0
clocked  logic            93277  10042.66  10.0%      0
routed   registers        14539  5290.86   99.5%      0
routed   clock tree       2575   502.43    96.7%      0
routed   hold and repair  21183  1634.93   4.1%       0
routed   logic            94804  10159.91  10.6%      0
final    registers        14539  5290.86   99.5%      0
final    clock tree       2575   502.43    96.7%      0
final    hold and repair  21183  1634.93   4.1%       0
final    logic            94804  10159.91  10.6%      0
=======  ===============  =====  ========  =========  ====
