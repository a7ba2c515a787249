Scan capture simulation
=======================

The block's 14,442 scan flip-flops are stitched into 12 chains of 1,203 or 1,204 cells, and 90 clock gates take ``scan_en`` as their test enable.
``scripts/scan_capture.py`` checks the capture cycle of a gate netlist in Icarus, next to the shift check of ``scripts/scan_shift.py``, whose netlist reader and model set-up it reuses.
The testbench is ``tests/scan_capture/scan_capture_tb.sv``, and the script writes the pin references that it samples into an include file for each netlist.

Method
------

The script first reads the chains and clocks from the netlist:

- Each chain is traced from ``scan_out`` back through the ``test_mode`` gate, QN pins, hop buffers and the lockup latch to its ``scan_in``, and the chains must hold every scan flip-flop once.
- Each CLK pin is traced through buffers and inverters to a clock port, passing any clock gate on the way, and an inverted clock stops the check.
- A flip-flop whose D is driven by an SRAM macro output, through buffers only, is masked. These are the data registers of the eight SRAM wrappers.

Each pattern then follows the capture protocol of the specification:

- ``test_mode`` is 1, both resets are high, ``rx_valid`` is 0, and ``rx_data`` and ``out_ready`` take random values for each pattern.
- Random bits are shifted into every chain for 1,204 cycles with both clocks pulsing together at 100 MHz and ``scan_en`` at 1.
- ``scan_en`` falls, D, SI and QN of every scan flip-flop and ENA of every clock gate are sampled 1 ns before the capture edge, and the capture clock alone pulses once.
- ``scan_en`` rises, and the next load shifts the captured bits out. A last load of 1,204 cycles unloads the final pattern.

The expected value of a flip-flop of the pulsed clock is the inverse at QN of its sampled D, unless the ENA of a clock gate in front of it was 0, in which case it keeps its loaded bit.
A flip-flop of the other clock keeps its loaded bit. The expectation never reads an SE pin, of a flip-flop or of a clock gate.
The loaded bits, and every ``scan_out`` bit, follow from the traced chains and the ``scan_in`` bits of the trace.
The check fails on any ``scan_out`` mismatch, on an unknown expected value or an X outside the masked positions, on a sampled QN that differs from the traced chains, and on any tool, time-out or trace error.
The patterns are split over parallel runs of one compiled image, clk_core patterns first, and the unload of each pattern is the load of the next.

The netlist has no delays, so the script keeps the clock-to-output delay of 0.05 ns that ``scan_shift.py`` gives every sequential model.
To cut the run time, the simulation uses copies of the kit's combinational models in which every cell output is one table primitive, computed from the kit's own gate network in three-valued logic, and a copy of the sequential models without the gates that feed only the timing checks.
With one pattern for each clock and two parallel runs, the kit's models unchanged (``--kit-models``) took 697 s and 770 MB for each vvp run, and the copies 361 s and 470 MB, and the two checks wrote the same traces bit for bit.

Final netlist
-------------

The netlist is the final netlist of run ``route-k9-r9``, which is the same file as that of release run ``release-d739149``.
We ran the default 16 patterns for each clock with four parallel runs::

  $PYTHON_EXE scripts/scan_capture.py <flow>/results/asap7/mvf_fitter/base/6_final.v <output> --jobs 4

  scan_capture: chain 10, 1203 flops (566 clk_core, 637 clk_rx), latch scan_lockup_10 before cell 637
  scan_capture: clk_core clocks 13805 scan flops, 4512 of them behind 82 clock gates
  scan_capture: clk_rx clocks 637 scan flops, 552 of them behind 8 clock gates
  scan_capture: 260 flops masked, which load an SRAM macro output
  SCAN_CAPTURE PASS: 16 patterns per clock, 14442 scan flops, 260 masked after clk_core captures, 457984 unloaded bits compared, 0 mismatches, 2004 s

No hop or scan output inverts, so the chains invert at every cell only.
The 260 masked flip-flops are the ``rdata`` registers of the two track buffer wrappers (34 bits each) and of the six weight bank wrappers (32 bits each), and they are masked after clk_core captures only.

============================  ===============================================
item                          figure
============================  ===============================================
patterns                      16 on clk_core, 16 on clk_rx, 8 in each run
shift cycles in each run      9 loads of 1,204, 10,836 in all
compile                       16 s, 1.28 GB (iverilog, alone)
simulation                    1,987 s, 470 MB for each of the four vvp runs
whole check                   2,004 s (33 min 24 s)
============================  ===============================================

Each run simulated about 5.5 shift cycles a second.
With ``--jobs 8``, as ``make`` calls the check, each run holds 4 patterns and 5 loads. On the same netlist that took 1,086 s (18 min 6 s), beside a global routing run of the flow on 8 threads, and gave the same pass line.

The own check of ``make signoff`` ran the same command with ``--jobs 8`` on the final netlist of release run ``release-5835244``, whose ``scan_en`` tree and hold buffers differ from those above, and passed::

  SCAN_CAPTURE PASS: 16 patterns per clock, 14442 scan flops, 260 masked after clk_core captures, 457984 unloaded bits compared, 0 mismatches, 1335 s

It found the same chains, clocks, gates and masked registers, and 1,575 gated flip-flops whose D differed from SI only while their gate was shut, with the same 16 clock gates that would hide a stuck SE.

Stuck scan enables that the patterns miss
-----------------------------------------

A flip-flop whose SE is stuck at 1 captures SI instead of D, so it shows only in a pattern of its clock where D differs from SI and its clock gates are open.
The script lists every scan flip-flop and clock gate for which no pattern shows a stuck SE in ``se_unobserved.txt`` of its output folder.

======================================================  ======
scan flip-flops                                         count
======================================================  ======
D never different from SI in a pattern of its clock     0
clock gate shut in every pattern of its clock           848
D different from SI only while its clock gate was shut  616
masked                                                  260
======================================================  ======

Every unmasked flip-flop had D different from SI in at least one pattern, but 1,464 gated flip-flops never captured such a difference.
Most of them are entries of the configuration queue (697), the FIFO (302) and the output buffer (271), whose gates open one entry at a time, so random patterns seldom open a given entry.
A stuck SE at one of these flip-flops, or at a masked one, passes this check.
Of the 90 clock gates, 16 would hide a stuck SE.
The pT sum gates of lanes 0, 1, 4 and 8 and the output port gate had ENA at 1 in every pattern.
The divider gates of all nine lanes and the pT sum gates of lanes 5 and 6 were shut only where no flip-flop behind them would have changed.
More patterns (``--patterns``) shorten both lists.

Seen to fail
------------

We made three copies of the netlist, each with one SE pin tied to 1, with a short Python command that edits only the named instance::

  TIE='import re,sys; name, path = sys.argv[1:]; text = open(path).read(); head = text.index(" %s " % name); tail = text.index(");", head); sys.stdout.write(text[:head] + re.sub(r"\.SE\([^)]*\)", ".SE(1\x27b1)", text[head:tail], count=1) + text[tail:])'
  python3 -c "$TIE" '\g_lane[0].u_lane.argument[6]$_SDFF_PP1_' 6_final.v > core_flop_se.v
  python3 -c "$TIE" '\u_fifo.write_bin[1]$_SDFFE_PN0P_' 6_final.v > rx_flop_se.v
  python3 -c "$TIE" '\u_track_store.g_buffer[0].u_open_gate.u_icg' 6_final.v > gate_se.v

``diff`` against the final netlist shows one changed line in each copy.
The cells were chosen from the first patterns of the good run, where the first flip-flop had D different from SI in both of the first clk_core patterns, the second in the first clk_rx pattern, and the gate was shut in both first clk_core patterns in front of 87 and 88 flip-flops whose D differed from their loaded bits.
Each copy ran with two patterns for each clock, which are the first patterns of the good run's four runs, and each failed with status 1::

  $PYTHON_EXE scripts/scan_capture.py core_flop_se.v <output> --jobs 4 --patterns 2

====================================================  ==========  ======================================================
SE tied to 1 on                                       clock       result
====================================================  ==========  ======================================================
``\g_lane[0].u_lane.argument[6]$_SDFF_PP1_``          clk_core    ``SCAN_CAPTURE FAIL: 2 scan_out mismatches, 372 s``
``\u_fifo.write_bin[1]$_SDFFE_PN0P_``                 clk_rx      ``SCAN_CAPTURE FAIL: 1 scan_out mismatches, 387 s``
``\u_track_store.g_buffer[0].u_open_gate.u_icg``      clk_core    ``SCAN_CAPTURE FAIL: 175 scan_out mismatches, 382 s``
====================================================  ==========  ======================================================

The lines before each verdict name the failing cells, for example::

  scan_capture: job 0 pattern 0 chain 11 unload cycle 6, \g_lane[0].u_lane.argument[6]$_SDFF_PP1_: 1, expected 0
  scan_capture: job 2 pattern 0 chain 10 unload cycle 1112, \u_fifo.write_bin[1]$_SDFFE_PN0P_: 0, expected 1
  scan_capture: job 0 pattern 0 chain 6 unload cycle 133, \u_track_store.g_buffer[0].open_value[33]$_DFF_P_: 1, expected 0

The gate's 175 mismatches are all ``open_value`` registers of track buffer 0, which took D although their gate was shut.

The same three edits were made again on the final netlist of release run ``release-51fc69d``, where they also changed one line each, and each copy ran with the default 16 patterns for each clock and four parallel runs, three copies at once beside the views and the run with the release bars::

  $PYTHON_EXE scripts/scan_capture.py core_flop_se.v <output> --jobs 4

====================================================  ==========  =======================================================
SE tied to 1 on                                       clock       result
====================================================  ==========  =======================================================
``\g_lane[0].u_lane.argument[6]$_SDFF_PP1_``          clk_core    ``SCAN_CAPTURE FAIL: 8 scan_out mismatches, 2440 s``
``\u_fifo.write_bin[1]$_SDFFE_PN0P_``                 clk_rx      ``SCAN_CAPTURE FAIL: 7 scan_out mismatches, 2362 s``
``\u_track_store.g_buffer[0].u_open_gate.u_icg``      clk_core    ``SCAN_CAPTURE FAIL: 1072 scan_out mismatches, 2277 s``
====================================================  ==========  =======================================================

Every mismatch of the two flip-flop copies is at the tied cell itself, and the 20 mismatches that the gate's run prints are all ``open_value`` registers of track buffer 0, as before.

Not checked
-----------

- The simulation has no delays, so the timing of ``scan_en`` into SE pins and clock gates in the capture cycle is left to the ``capture`` mode of static timing.
- The flip-flops and gates listed above, the masked SRAM data registers among them, can hide a stuck SE from this check.
- The SRAM macros and the reset synchronizer flip-flops are not in any chain, and their capture is not checked.
- The three faulty copies of ``release-51fc69d``'s netlist are the same three cells as those of ``route-k9-r9``. Other cells, and a stuck SE at 0, were not tried.
