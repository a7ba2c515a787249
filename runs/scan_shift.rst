Scan shift simulation
=====================

``scripts/scan_shift.py`` shifts a pseudo-random sequence of its own into each of the 12 chains of a gate netlist in Icarus, at the ``shift`` settings (both clocks at 100 MHz in phase, ``scan_en`` and ``test_mode`` at 1, resets released).
It finds each chain's length from the delay at which the chain's own sequence appears at its ``scan_out``, and it fails on any X or Z after the fill, a stuck output, a length that is not found or is found twice, a chain that carries another chain's input, lengths more than one flop apart, a sum of lengths other than the netlist's scan flops, and any missing file or tool error.
Only the logic that feeds ``scan_out`` is simulated, with the D and ENA pins that ``scan_en`` masks driven with X; a whole-netlist run gave the same trace bit for bit.

Runs
----

=========================================================  ==========================  =====================  ======
netlist                                                    chains                      result                 time
=========================================================  ==========================  =====================  ======
placed netlist of ``place-k9-booth`` (19,061 scan flops)   12 of 1,588 to 1,589 flops  SCAN_SHIFT PASS        81 s
the same, every cell simulated (``--full``)                12 of 1,588 to 1,589 flops  same trace             793 s
netlist after the tree of ``route-k9-r4`` (19,032 flops)   12 of 1,586 flops           SCAN_SHIFT PASS        130 s
final netlist of ``release-d739149`` (14,442 flops)        12 of 1,203 to 1,204 flops  SCAN_SHIFT PASS        28 s
=========================================================  ==========================  =====================  ======

Seen to fail
------------

Copies of the placed netlist with one fault each, all of which exit with status 1::

  scan_in[3] and scan_in[7] swapped
    3  -  -  FAIL own input not found at any delay from 0 to 1653; carries the input of chain 7 at delay 1588
  SI of flop 800 of chain 5 tied to 1'b0
    5  -  -  FAIL scan_out stuck at 0 over the window; own input not found at any delay from 0 to 1653
  flop 800 of chain 8 skipped
    SCAN_SHIFT FAIL: chains from 1587 to 1589 flops; chains hold 19060 flops, the netlist 19061 scan flops
  SE of one flop of chain 1 tied to 1'b0
    1  -  -  FAIL scan_out is x in cycle 1653 of the window

Stitching input checks
----------------------

The stitching stops when the cells cannot form the chains that it is asked for.
To see two of its checks fire, ``flow/scan_stitch.tcl`` was run on the placed database of ``route-k9-r6`` before global placement (``3_2_place_iop.odb``) with the chain count of its first line changed in a scratch copy:

==============  ==========================================================================
chains asked    result
==============  ==========================================================================
3               passes, 19,032 scan cells in 3 chains of 6,344, 637 clk_rx cells in chain 0
5,000           stops: ``637 clk_rx cells do not fit one chain of 3``
30,000          stops: ``only 19032 scan cells``
==============  ==========================================================================

The check that the finished chains differ by at most one cell guards only against a fault in the stitching itself, because the chain lengths are computed evenly before the cells are assigned and no database can reach it.
It was seen to fire on a faulty copy of the script instead, with two lines added after the length computation that move two cells from chain 2 to chain 1.
Both copies were run on the database of run ``route-k9-r9`` before global placement (``3_2_place_iop.odb``, 14,442 scan cells)::

  flow/scan_stitch.tcl        scan_stitch: 14442 scan cells in 12 chains of 1203 to 1204, 637 clk_rx cells in chain 0 behind one lockup latch
  faulty copy                 Error: run.tcl, 2 scan_stitch: chains from 1201 to 1206 cells

The faulty copy stopped the session with status 1.

Not checked
-----------

The simulation has no delays, so it checks connection, order, polarity and the enables, not shift timing; the lockup latch is checked for its function only.
