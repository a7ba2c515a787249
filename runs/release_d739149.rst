Release run from a clean checkout of d739149
============================================

Run ``release-d739149`` is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d739149 with an empty ``build/``, on the build machine, at the pinned thread counts.
The clone lay beside the folder that holds the locked copies, so the lock check compared them in this run.
Commit d739149 holds the RTL of run ``route-k9-r9`` (commit 0dba91f) and its flow inputs (commit 98a3660), with the time lines for the two-mode pass and the ECO added.
The run went through in one ``make`` session, with nothing else beside its detailed routing, and ended with status 0 after 3 h 2 min 56 s.

Stage times, from ``make stage-times`` (peak resident memory of each step in GiB)::

  =======================  ========  ==========
  step                     time      peak (GiB)
  =======================  ========  ==========
  1_2_yosys                0:03:58         0.6
  2_1_floorplan            0:01:46         1.1
  3_3_place_gp             0:07:53         2.1
  3_4_place_resized        0:03:03         1.3
  3_5_place_dp             0:03:05         1.5
  3_6_place_repair_timing  0:04:08         1.5
  4_1_cts                  0:14:51         2.5
  5_1_grt                  0:28:49         3.7
  5_1_grt_modes            0:05:37         3.7
  5_2_route                1:17:28        41.6
  5_4_eco                  0:06:29         5.5
  6_report                 0:06:47         4.5
  =======================  ========  ==========
  all steps                2:45:33        41.6
  =======================  ========  ==========

Steps of under 20 s are left out of the excerpt and counted in the sum. The whole sign-off command's last check ended 862 s after its start, and the own checks took about 3 min more.
Detailed routing peaked at 43,619,636 KB (43.6 GB, 41.6 GiB of the machine's 47 GiB), against 42.7 GB on ``route-k9-r9`` with the same violations at every iteration (29,074, 3,085, 1,462, 11 and 0), and the release run of 1.1 peaked at 46.5 GB in 1 h 39 min.

Same result as route-k9-r9
--------------------------

- The synthesized netlist equals that of ``route-k9-r9`` once the checkout's path in the source attributes is left out.
- The metrics of global placement, the clock tree and global routing are equal, and the logs of every step from global placement to the ECO match line for line once times, memory figures and paths are left out.
- The ECO found and mended the same four slew misses in three windows (35.6 s at most) and ended at +18.5 ps of setup and +4.6 ps of hold, as before.
- The final netlist is the same byte for byte, the SPEF differs only in its date line, and the GDS gives the same digest once its 180 date stamps are left out (``scripts/gds_digest.py``)::

    c75f74579e38b82cf88293e3f44c842c58cdfaac978c6d7bcbc85545a8da3498  180 date stamps left out  route-k9-r9 6_final.gds
    c75f74579e38b82cf88293e3f44c842c58cdfaac978c6d7bcbc85545a8da3498  180 date stamps left out  release-d739149 6_final.gds

The layout picture of ``route-k9-r9`` is therefore that of this run.

Sign-off
--------

The whole sign-off command ran in the same ``make`` session with ``--record``, and every own check after it::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mvf_fitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check_vt: PASS, no SLVT instance
  check_floorplan: PASS
  SCAN_SHIFT PASS: 12 chains of 1203 to 1204 flops, 14442 scan flops, 28 s
  RESET_XSIM PASS

Its figures equal those of ``route-k9-r9`` (setup +18.5 ps at SS, hold +6.4 ps at FF, power 70.4 mW, IR drop 2.37% and 2.63%), so ``runs/signoff.csv`` did not change.
The clock report gives 0.433 ns of mean late arrival over 13,817 ``clk_core`` register clock pins and 0.172 ns over 640 of ``clk_rx``, with the port registers within 15.7 ps (``rx_*``), 11.4 ps (``out_ready``) and 10.7 ps (``out_*``).

The run with the release bars followed on the same database, beside ``make views``, and took 13 min 33 s with 15.0 GB in the command::

  signoff run signoff/mvf_fitter.toml --release --out build/signoff/release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mvf_fitter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run on the database of ``route-k9-r9`` had passed 29 checks in 16 min 25 s, with 14.1 GB in the command.

Views and reports
-----------------

``make views`` wrote the hand-off views from the final database in 3 min, one Liberty view in a session of each corner, and ``make check-views`` passed (the integration notes, section Hand-off views).
The Liberty views and the LEF are the same byte for byte as those written from the final database of ``route-k9-r9`` before the run.
``make reports RUN=release-d739149`` wrote ``release_d739149_reports.rst``, with the timing, IR-drop and Vt-mix excerpts that the integration notes quote.

Not run
-------

The resident memory of detailed routing was not sampled during the run, so only its peak is known.
CI was not run on d739149 in this session. It passed on that commit when it landed.
