Hand-off views with the capture mode
====================================

Release 2.1 adds three views for the chip's test: the scan chain description ``mvf_fitter_scan_chains.txt``, the capture SDC ``mvf_fitter_capture.sdc``, and a capture Liberty view for each corner (``mvf_fitter_capture_ss.lib``, ``_tt`` and ``_ff``).
``flow/scan_chains.py`` writes the chain description from ``6_final.odb``. It traces each chain back from ``scan_out`` through the AND with ``test_mode``, the buffers, the hop buffers and the lockup latch to ``scan_in``, and each cell's clock back through the tree and the clock gates to its port.
The capture views are written like the func views, one openroad session per corner, from the capture SDC without its ``set_driving_cell`` (``model_capture.sdc``).
``scripts/check_views.py`` traces every chain again in the hand-off netlist ``mvf_fitter.v``, forward from ``scan_in``, and compares it line by line with the description.

We ran the commands of the ``views`` recipe by hand on the database of run ``route-k9-r9``, with ``VIEWS`` set to a scratch folder, because the flow's stamps of that run no longer match the checkout and ``make views`` would rebuild the layout.
``make check-views`` runs ``$PYTHON_EXE scripts/check_views.py --views $(VIEWS)``, which we ran on that folder.

Results
-------

The recipe took 4 min 54 s, of which the six Liberty sessions took 46 to 55 s each with at most 2.15 GB, and the chain description 3 s.
The func Liberty views, the LEF, the netlist, the SPEF, the GDS and both older SDCs are byte for byte those of release 2.0.
The check took 4.5 s and passed::

  ok    sdc capture: mvf_fitter_capture.sdc equal to constraints/mvf_fitter_capture.sdc
  ok    liberty capture ss: scan_en has setup_rising clk_core, hold_rising clk_core, setup_rising clk_rx, hold_rising clk_rx
  ok    liberty capture ff: scan_en has setup_rising clk_core, hold_rising clk_core, setup_rising clk_rx, hold_rising clk_rx
  ok    chain 10: scan_in[10] to scan_out[10], 1203 cells (clk_core 566, clk_rx 637), latch scan_lockup_10, scan_out inverted, equal to the netlist
  ok    chains: the netlist's 14442 scan flops each once in 12 chains of 1203 to 1204 cells
  ok    chains: 1 clock crossings, chain 10 from clk_rx to clk_core through scan_lockup_10 (DLLx1_ASAP7_75t_L, open while clk_rx is low); 0 inverters between cells and ports
  check_views: PASS

The same lines show every other chain equal to the netlist, all six Liberty views with the LEF's 163 pins, and the func and shift SDCs equal to the committed ones.

Seen to fail
------------

In a copy of the views, the chain description was replaced by one in which cells 100 and 101 of chain 4 trade instance names, with their positions, clocks, inversions and polarities kept.
The check exits with status 1::

  FAIL  chain 4: at cell 100 the description has cell u_config.g_queue[8].entry_value[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L, clk_core rise, 0 inversions, inverted), the netlist cell g_lane[4].u_lane.sum_p[34]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L, clk_core rise, 0 inversions, inverted)
  FAIL  chain 4: at cell 101 the description has cell g_lane[4].u_lane.sum_p[34]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L, clk_core rise, 0 inversions, true), the netlist cell u_config.g_queue[8].entry_value[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L, clk_core rise, 0 inversions, true)
  check_views: FAIL, 2 problems

The good views pass again afterwards, as shown above. Other faulty copies, each with one file changed, fail as follows:

=======================================================  ==================================================================
faulty copy                                              result (status 1 in every case)
=======================================================  ==================================================================
last field of one cell line removed                      ``line 5000 does not parse``, the cell count of chain 4 and the
                                                         missing cell 167
latch line says ``high`` instead of ``low``              ``chain 10: after cell 637 the description has latch ... high``
scan_en hold arc to clk_rx removed from the FF view      ``liberty capture ff: no hold arc from scan_en to clk_rx``
capture SDC with ``scan_en`` held at 0                   ``sdc capture: mvf_fitter_capture.sdc differs``
no chain description                                     ``check_views: FAIL: missing .../mvf_fitter_scan_chains.txt``
=======================================================  ==================================================================

The final netlist has no inverter on any chain, so the inversion count was tried on a copy of the database in which one hop buffer on chain 1 (``scan_hop_037508``) was made an ``INVx1``, with its netlist written again.
Both scripts then agree that chain 1 has one inversion and ``scan_out[1]`` is inverted (check PASS), and the description of the good database fails against that netlist at the chain line and at cells 1156 to 1204 of chain 1.

Scan enable at the clock pins
-----------------------------

The capture views give these ``scan_en`` constraints (ns, worse of rise and fall, at the block's clock pins):

=====  ============  ============  ============  ============
view   clk_core      clk_core      clk_rx        clk_rx
       setup         hold          setup         hold
=====  ============  ============  ============  ============
SS     3.008         0.396         2.066         -0.940
TT     2.056         0.297         1.433         -0.673
FF     1.545         0.237         1.090         -0.523
=====  ============  ============  ============  ============

``write_timing_model`` leaves the SDC's timing derates and clock uncertainty out of these values.
An OpenSTA session on the same database with the capture clocks, derates and uncertainty and ``scan_en`` at 0 ns from the ``clk_core`` pin gave 3.229 and 0.423 ns to ``clk_core`` and 2.298 and -0.870 ns to ``clk_rx`` at SS, and 1.679 and 0.257 ns and 1.269 and -0.481 ns at FF.
The setup figures are large because ``scan_en`` reaches the SE pins through a serial chain of up to 67 buffers (3.51 ns at SS to ``g_lane[8].u_lane.z_part_2[18]``), which neither func nor shift times, since both hold ``scan_en`` constant.

Not checked
-----------

``make views`` and ``make check-views`` themselves were not run. The recipe's commands were run in the same order with the same settings.
The description lists no buffers, so the check compares the inversions on each path but not which buffers sit on it.
The capture SDC is compared with the file in the checkout, so the check cannot tell whether that file is committed.
