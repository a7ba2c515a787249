Release run from a clean checkout of 008505a
============================================

Run ``release-008505a`` is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 008505a with an empty ``build/``, on the build machine, at the pinned thread counts.
Commit 008505a holds the flow of run ``route-k9-r7`` with the ECO window fix and the outline held by a fixed cell area of 20,336 um2, which gives the same box as before.
The run was stopped twice, in the placement and in the clock tree stage, while the ECO window fix and the ``SIGNOFF_FLAGS`` setting were added, and resumed from the last stage whose inputs were unchanged; the clock tree stage and every stage after it ran once, in one ``make`` session.
Its detailed routing was held for 20 minutes while a whole sign-off run of ``route-k9-r7`` went on, since the two do not fit in memory together, so its elapsed time includes that hold.

Stage times (the flow's own count):

=============================  ===========================  ========
stage                          elapsed                      peak
=============================  ===========================  ========
synthesis                      4 min 17 s                   0.7 GB
floorplan                      2 min 2 s                    1.2 GB
global placement and scan      7 min 57 s                   2.3 GB
placement repair               5 min 53 s                   1.8 GB
clock tree                     18 min 37 s                  not read
global routing                 55 min 49 s                  not read
detailed routing               1 h 39 min without the hold  46.5 GB
final report                   8 min 39 s                   not read
=============================  ===========================  ========

Same result as route-k9-r7
--------------------------

Every stage log from placement to detailed routing, the ECO's lines and its four extra nets, matches the log of ``route-k9-r7`` line for line once times, memory figures and paths are left out. The router's peak memory was 45.4 GB, against 44.7 GB on ``route-k9-r7``, with the same violations at every iteration.
The final netlist is the same byte for byte, the SPEF differs only in its date line, and the GDS gives the same digest as that of ``route-k9-r7`` once the date stamps of its 183 records are left out (``scripts/gds_digest.py``; the GDS of ``route-k9-r6-skew`` gives another digest).
The views, reports and layout picture of ``route-k9-r7`` are therefore those of this run.

Sign-off
--------

The whole sign-off command ran in the same ``make`` session with ``--record``, and every own check after it::

  SIGNOFF PASS mvf_fitter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  check_vt: PASS, no SLVT instance
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1586 to 1586 flops, 19032 scan flops, 56 s
  RESET_XSIM PASS

Its figures equal those of ``route-k9-r7`` (setup +9.9 ps at SS, hold +2.5 ps at FF), so ``runs/signoff.csv`` did not change.
The lock check had nothing to compare in this run, because the checkout lay outside the folder that holds the locked copies; it passed in the runs of ``route-k9-r7``, whose checkout holds the same files.
The record check is not applicable in a run that writes the record.
``make signoff`` ended with status 0, 5 h 3 min after the first start, including the two stops and the hold.
