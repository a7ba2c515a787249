Detailed routing
================

SRAM pins between M4 tracks
---------------------------

Detailed routing of ``route-k9-r4`` stopped in its first iteration on seven nets at the east pin edge of the westmost weight macro (``clock_tree.rst`` has the log lines).
The same error came back in two minutes on a cut-down copy of that database, which kept only the 3,017 instances inside x < 45 um and y < 60 um and routed them again::

  #macroGenAp            = 288
  #macroValidPlanarAp    = 0
  #macroValidViaAp       = 96
  Failed to find a path between pin u_weight_store.g_buffer\[0\].g_bank\[0\].u_sram.u_macro/rd_out[5] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net u_weight_store.g_buffer\[0\].g_bank\[0\].u_sram.macro_out\[5\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

The fakeram pins are 24 nm squares on M4 at the macro edge, with centres 12 nm above a multiple of 48 nm from the macro origin.
The M4 tracks lie at 12 nm plus multiples of 48 nm from the die origin, so a macro whose origin is not a multiple of 48 nm has every pin centre between two tracks.
The weight macros stood at y = 1.080 um (22.5 pitches) and the track macros at 92.340 and 134.460 um, and the router warned about all of them (DRT-0418 and DRT-0419).
With no planar access the router reached each pin only by a via from M5, and at the westmost macro it found no path from those vias. Why it failed there and not at the other macros was not traced further.

Moving the three macros of the cut-down copy up by 24 nm put the pins on the tracks, and the same routing then ended clean::

  #macroGenAp            = 96
  #macroValidPlanarAp    = 96
  #macroValidViaAp       = 0
  [INFO DRT-0199]   Number of violations = 447.
  [INFO DRT-0199]   Number of violations = 44.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 0.

A shift of 24 nm in x as well gave the same result, so only the y position matters.

Fix
---

``flow/floorplan.py`` now steps each macro up by whole rows until every pin centre lies on an M4 track.
Rows (270 nm) and M4 tracks (48 nm) meet every 2.16 um, so the weight store now starts at y = 2.160 um, four rows above the core edge, and the track macros at 95.040 (R0) and 137.160 um (MX).
``scripts/check_floorplan.py`` fails a macro with any signal pin off the M4 tracks.
On the placed database of ``ci-b7eada4`` it reported all eight macros (75 or 79 pins each), which is the failure it should give there.
