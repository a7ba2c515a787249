Placed timing: synthesis target and placement repair
====================================================

Runs ``synth-k9-abc`` and ``place-k9-repair``, both on the RTL of 82a5e96, which is that of ``place-k9-split``.
Timing comes from ``make place-timing`` (SS, committed func SDC, ideal clocks, placement parasitics).

Synthesis delay target
----------------------

The worst paths of ``place-k9-copies`` were 36-bit adders mapped as chains of 20 or more MAJ cells.
Yosys hands ABC a prefix adder (``lcu_kogge_stone.v``, 14 levels for a 36-bit accumulator), and ABC's mapper, which maps each path for the best delay of the whole netlist and then recovers area on every shorter path, turns it into a carry chain.
``synth-k9-abc`` gave each mapping round of the platform's ABC script a delay target of 850 ps through a copy of the script.
The netlist came out identical, 120,987 cells and 18,843.3756 um2, because the target lies above the best delay of the whole netlist, which ABC then keeps.
A 36-bit accumulator synthesized alone still mapped to 40 MAJ cells at 473 ps in ABC's own model, whichever target was given.
The copy of the script was dropped.

Placement repair
----------------

The flow's placement ends with repair_design only, and ORFS carries a timing repair after detailed placement as an optional step (``3_6_place_repair_timing``).
``place-k9-repair`` runs it on the detailed placement of commit 68bc1ce (``make place``).
Before repair the placed WNS was -0.062 ns, 3 ps beyond the bound, and the repair took 877 s on 4 threads::

  final |  12 |  439 |  10 |  0 |  17 |  +0.0% |  0.029 |  -7200.0 |  0.0 |  0 | u_normalizer.partition_q\[18\]$_DFF_P_/D
  [INFO RSZ-0040] Inserted 10 buffers.
  [INFO RSZ-0051] Resized 439 instances: 122 up, 0 up match, 0 down, 317 VT

=================================  ===================  ===================
figure                             before repair        after repair
=================================  ===================  ===================
func setup WNS at SS               -0.062 ns            -0.003 ns
func setup TNS at SS               -2.82 ns             -0.014 ns
func hold WNS at SS, ideal clocks  0.018 ns             0.018 ns
=================================  ===================  ===================

The step is now part of ``make place``, and its database is the stage's result.
It reads the committed SDC again first (``flow/pre_place_repair.tcl``), as the run above did: the SDC that synthesis wrote has no exceptions for the lockup latches, which stitching adds later, and with it the step began at -0.204 ns on a lockup latch's path into clk_core.
The repair's own figure (+0.029 ns) differs from ours because ORFS times both corners with its written copy of the SDC.
It adds about 15 minutes to CI.
A clean clone of b7eada4 under ``make ci`` (run ``ci-b7eada4``), with the SDC read again by the hook, placed at -0.007 ns and -0.115 ns, the floorplan check passed, and ``signoff run --early`` gave SIGNOFF PARTIAL with sdc, constrained, exceptions and placement passed; the whole CI run took 70 minutes.
