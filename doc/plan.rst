mvf_fitter specification
========================

The block is the multi-vertex fitter of one Level-1 track trigger processor.
It takes an event of up to 192 tracks from the link, runs six iterations of deterministic annealing in z over K vertices, and sends vertex records and per-track association words downstream.
It is one flat block on ASAP7 with the SLVT cells removed, clocked at 850 MHz, with about 50,000 standard cells and eight SRAM macros.
Ports, word formats, the configuration registers and the rules for requests that meet are in the interface document (doc/interface.rst).

Targets
-------

===============================  ==============================================================
item                             target
===============================  ==============================================================
``clk_core``                     850 MHz, setup uncertainty 35 ps, hold 8 ps
``clk_rx``                       250 MHz, asynchronous, setup uncertainty 120 ps, hold 8 ps
corners                          SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV
input ``rx_*``                   1.8 ns input delay on ``clk_rx``
output stream                    0.50 ns output delay, ``out_ready`` 0.55 ns input delay
scan shift                       100 MHz in both domains, 12 balanced chains
event rate                       one event of 192 tracks every 1,530 cycles
iteration turnaround             at most 48 cycles
outline                          L-shaped, bounding box 1.5:1, northeast 30% notched out
utilization                      50% over the L
IR drop                          3% of each rail at SS, with 3 mW for each SRAM
threshold voltages               RVT and LVT only, no SLVT instance
===============================  ==============================================================

Algorithm
---------

Each event is fitted by deterministic annealing in z.
K vertices start evenly spaced.
In each of six iterations every track gets a weight to every vertex, which is its Gaussian term at the iteration's temperature divided by the sum of all K terms and an outlier term.
Each vertex then moves to the weighted mean of the track positions.
After the sixth iteration the primary vertex is the one with the largest weighted pT sum.

Arithmetic
----------

All arithmetic is on integers and is defined here to the bit, so that the reference model and the RTL agree exactly.
A value in the unsigned format 1.16 is an integer x that stands for x / 65536.
Shifts of unsigned values are logical and truncate.

Start positions
  z_k = (``ZFIRST`` + k * ``ZSTEP``) mod 2^16, read as a signed 16-bit value.

Cuts
  A track passes when pT >= ``PTMIN``, quality >= ``QMIN`` and z_min <= z0 <= z_max, using the settings of the event being fitted.
  A track that fails keeps its place in the event and gets g_k = 0 for every vertex.

Distance and argument, for iteration i (0 to 5)
  dz = z0 - z_k, a signed 17-bit value.
  s = ``CLASS``\ [class] + ``TEMP``\ [i], from 0 to 30.
  a = min(dz^2 >> s, 4095). a is unsigned with 8 fractional bits, so it stands for a / 256 and covers 0 to 16 in steps of 1/256.
  At s = 7 a track 1 mm (128 units) from the vertex gets a = 128, that is a Gaussian of 1 mm width.

Exponential
  The table E has 65 entries, E[j] = round(65536 * exp(-j / 4)) for j = 0 to 63, and E[64] = 0.
  With the segment j = a[11:6] and the fraction f = a[5:0],
  g = E[j] - (((E[j] - E[j+1]) * f + 32) >> 6).
  g is in 1.16, and g = 65536 exactly when a = 0.
  The segments are 1/4 wide, which holds the interpolation error under 0.8% of g for a below 2.9.
  E is 0 from j = 48 on, since exp(-12) * 65536 < 0.5.

Partition sum
  Z = g_0 + ... + g_(K-1) + ``RHO``, a 21-bit unsigned value in 5.16.

Reciprocal
  For Z = 0 the reciprocal is y = 0 and the shift is h = 0.
  Otherwise, with lz the number of leading zeros of Z in 21 bits (0 to 20):

  - m = Z << lz, 21 bits with bit 20 set,
  - y0 = SEED[m[19:13]], where SEED[n] = round(2^23 / (128 + n + 0.5)) for n = 0 to 127,
  - t = (m * y0) >> 20,
  - y = (y0 * (131072 - t)) >> 16,
  - h = 20 - lz.

  y is below 65536, and y * 2^-h is 1/Z with Z read as 5.16, so the weight below is g/Z in 1.16.

Weight
  w_k = min(65536, (g_k * y + r) >> h), with r = 2^(h-1) for h >= 1 and r = 0 for h = 0.

Sums, for each vertex over all N tracks of the event
  S_w = sum of w (24 bits, unsigned), S_z = sum of w * z0 (40 bits, signed), S_p = sum of w * pT (36 bits, unsigned).
  The sums start from 0 in every iteration.

New position
  If S_w = 0 the vertex keeps its position.
  Otherwise q = floor((2 \|S_z\| + S_w) / (2 S_w)), which rounds half away from zero, z_k = -q if S_z < 0 and q otherwise, held to -32768 to 32767.
  Iteration i + 1 uses the positions that iteration i gives.

Stored weight
  After iteration 5, b_k = min((w_k + 128) >> 8, 255) for each track and vertex.

Primary vertex
  The vertex with the largest S_p after iteration 5, the lowest index on a tie.

An event of N = 0 is not fitted: every z_k keeps its start value, every sum is 0 and the primary vertex is 0.

Resolution
----------

The model's own tests compare the fixed-point fit with a floating-point deterministic annealing on the same generated events.
The figures that they reach are stated in the model section below.

Cycle budget
------------

Each iteration is one pass over the event's tracks, one track per cycle, and every lane sees every track in the same cycle.
Let t_first(p) and t_last(p) be the cycles in which the first and last tracks of pass p are read from the track store.
The turnaround of a pass boundary is t_first(p+1) - t_last(p), and the longest turnaround of an event is the largest of its five.
The fit cycles of an event are the cycles from t_first(0) up to and including the cycle in which the sixth iteration's last position is written.
With the constants T (turnaround) and C (tail) of the pipeline,

  t_first(p+1) = t_last(p) + T, and fit cycles = 6N + 5T - 5 + C.

========================  ========  ======================================================
constant                  value     meaning
========================  ========  ======================================================
T                         40        turnaround, at most 48
C                         45        last read of the sixth pass to the last new position
========================  ========  ======================================================

The pipeline section below gives how they arise.

An event of N = 0 reports 0 fit cycles and 0 turnaround.

Pipeline
--------

Cycle n below is the register stage that holds a track n cycles after it was on the track bus, the broadcast register that the sequencer drives to every lane.
The sequencer needs four cycles from the read of the track store to the track bus: the address at the macro, the wrapper register, the track register, and the bus register, where the cuts and the shift s are applied.

=========  ===================================================================
cycle      stage
=========  ===================================================================
1          lane input register
2          \|dz\|, from both differences
3          square, three 8 x 8 partial products
4          square, 32 bits
5          argument a, shift and limit (a cut track takes 4095, where E is 0)
6          exponential, segment lookup
7          interpolation, lane output register (g)
8          normalizer input register
9, 10      adder tree with ``RHO``
11         leading zeros, m and h
12         seed lookup
13, 14     m * y0, then t
15, 16     y0 * t, then y, broadcast register
17         lane reciprocal input register
18         g * y, four partial products
19         g * y + r
20         w, shifted and limited
21         stored weight; w * z0 and w * pT, four partial products each
22         products combined
23         sums updated, division starts
24 to 39   16 restoring division steps
40         sign and limit, new position written
41         new position seen by the distance stage
=========  ===================================================================

The track's attributes other than z0 at the distance stage are carried once, by a delay line shared by all lanes (``mvf_track_delay``), and not in every lane.
Each field leaves the line one cycle before the lane stage that reads it and lands in a register of its own in every lane, kept through synthesis, so that the hop across the L ends in a register and never in a multiplier or an adder.
The weight store takes the index and the final flag from the line itself, beside the stored weights of lane 0's cycle.

===========================  ===========  ==================  ===================================
field                        read in      line output stage   lane register
===========================  ===========  ==================  ===================================
z0, for dz                   cycle 1      (track bus)         ``in_z0``, as before
shift s and cut result       cycle 4      3                   ``argument_shift``, ``argument_accept``
z0 and pT, for the products  cycle 20     19                  ``product_z0``, ``product_pt``
first and last of a pass     cycle 22     21                  ``combine_first``, ``combine_last``
index and final flag         cycle 21     21                  none, read by the weight store
===========================  ===========  ==================  ===================================

S_p is kept as three 12-bit blocks, and the carry out of a block enters the next block one cycle later, so that no carry crosses all 36 bits in one cycle.
The carries settle in the two cycles after the last product, while the pT sum's own clock gate stays open, and only the primary selection and the record read S_p, at least 18 cycles after the last product.
S_w and S_z keep full adders, because the divider reads them in cycle 23.

The next pass's first track may be on the bus 40 cycles after the last track of the pass before it, so T = 40 from read to read.
The tail is C = 4 + 41 = 45.
Each product that fills a stage is formed from four-bit slices of one operand, so that every partial product fits one cycle at SS without a stage of its own (the record of run ``place-k9-split`` gives the figures).
The eight cycles between T and the bound of 48 are left for stages that timing closure may still add.

At N = 192 an event takes 1,392 fit cycles, 13 cycles of primary selection and 11 record writes.
The testbench measures 1,441 cycles from an event's end word at the input to its header at the output, against the 1,530 cycles between events.

Units
-----

=====================  ==========================================================================================
unit                   contents
=====================  ==========================================================================================
``mvf_async_fifo``     eight entries of 73 bits (word, lost-before flag, lost-header count), Gray pointers, reset handshake
``mvf_ingest``         word decoder, track writer, 192-track cap, event drops and loss counts
``mvf_config``         shadow registers, the 32-entry status queue and its ownership counts
``mvf_track_store``    buffers T0 and T1 (``fakeram7_256x34``), each with its settings snapshot and N
``mvf_sequencer``      fit start, copy of the settings and N, six passes, cuts and shift, counters, primary selection, event record
``mvf_track_delay``    the track's shift, cut result, z0, pT, pass flags and index on their way to the lanes and the weight store
``mvf_lane``           distance, square, argument, ``mvf_exp``, weight, products, sums, ``mvf_divider``, position (K copies)
``mvf_normalizer``     gather of the K terms, adder tree with ``RHO``, ``mvf_reciprocal``, broadcast of y and h
``mvf_weight_store``   buffers A and B, each ceil(K/4) banks of ``fakeram7_256x32``, written by lanes 4b to 4b+3
``mvf_output``         status words, header, vertex records, association words, trailer, skid buffer on the port
wrappers               ``mvf_sync``, ``mvf_reset_sync``, ``mvf_clock_gate`` (ICGx1), ``mvf_sram_track``, ``mvf_sram_weight``
=====================  ==========================================================================================

A fit starts when the next track buffer in order is complete, the next weight buffer in order is free, and the previous fit's record is written.
The sequencer copies the buffer's settings and N at fit start, so the track buffer can be released after the sixth pass's last read while the fit still runs.

Event record
------------

Each fit writes its record into rows 192 to 202 of its own weight banks, and the output unit reads only that record and those weights.

=======================  ====================================================================
bank and row             contents
=======================  ====================================================================
bank b, row 192 + 2m     vertex 4b+m: z in [31:16], S_w[23:8] in [15:0]
bank b, row 193 + 2m     vertex 4b+m: S_p[35:12] in [23:0]
bank 0, row 200          event number [31:16], N [15:8], status-word count [5:0]
bank 0, row 201          primary [31:28], fit cycles [27:16], longest turnaround [15:8], dropped events [7:0]
bank 0, row 202          dropped tracks [11:0]
=======================  ====================================================================

Size
----

The first synthesis at K = 12 gave 156,546 cells and 22,668 flip-flops, three times the planned 50,000 cells.
Each lane carries about 1,700 flip-flops, mostly the track's z0, pT and index on their way to the weight stage and g waiting for 1/Z, and its five multipliers and three accumulators.
The specification allows K from 9 to 12 with eight macros, and we take K = 9, the value nearest the plan.
The planned size is therefore about 123,000 cells after synthesis (run ``place-k9-split``), within the ceiling of 100,000 cells times 1.5 that synthesis may reach.
With the delay line that all lanes share (``mvf_track_delay``) and the pT sum in blocks, synthesis gives 114,167 standard cells and 14,448 flip-flops, against 121,978 and 19,038 before (the area breakdown record gives both by unit for the shared line alone). The status queue of 32 entries brings them to 117,460 and 15,370.
Each lane now holds about 990 flip-flops, of which g waiting for 1/Z is the largest group (153), and its multipliers and accumulators are most of its logic.

Clocks and resets
-----------------

``clk_core`` clocks everything but the FIFO's write side and storage, which ``clk_rx`` clocks.
The FIFO pointers cross in Gray code through two-flop ``mvf_sync`` chains.
The pointer paths and the storage paths into the read side are bounded by one ``clk_core`` period with ``set_max_delay -ignore_clock_latency`` and have no hold check, because a word is written at least two ``clk_core`` cycles before its pointer leaves the synchronizer.
The ``shift`` and ``capture`` constraints keep the same exceptions on the same D pins. While ``scan_en`` is 1 every flop loads its scan input, so these D pins capture nothing during a shift, and with both clocks in phase the timer would otherwise hold-check the asynchronous paths as synchronous ones.
In a capture cycle only one clock pulses, so a path between the clocks is launched at the last shift edge and captured one tester period later, and nothing that the other clock launches reaches these pins at the capture edge.
No other path between the clocks has an exception in either test mode.

Each reset is asserted asynchronously and released through ``mvf_reset_sync`` in its own clock, and each unit registers the synchronized reset again.
Both sides of the FIFO are reset from the AND of the two reset ports, and the read side waits until the write side's release has come back through a synchronizer.
The behaviour of each reset and its minimum length of 12 ns are given in the interface document.

Clock tree
----------

Both trees are built by the flow's tree builder from LVT buffers (BUFx12, BUFx8, BUFx4), with the clock wires estimated on M5.
``clk_core`` enters at the north edge next to the notch and ``clk_rx`` at the west edge.
The eight SRAM clock pins are taken off before the tree is built and joined afterwards to the leaf net of the nearest ungated register, so that the macros are clocked with the registers that read them.

A BUFx16f sits at the ``clk_core`` port. The tree builder puts its root buffers at the middle of the tree, and without it the port drove 34 fF of wire to them, with 149 ps of delay and 327 ps of slew at SS against the library's 320 ps. That delay lies on no pin of the tree, so the common-path credit could not take back its 5% derates. The buffer took the mean register arrival at SS from 568 to 489 ps at the placement estimate (run ``route-k9-r6-skew``).

``clk_core`` has 98 clock gates, one for each of the 32 status queue entries (82 with 16 entries, and 73 in release 1.1 before each lane's pT sum blocks got one), and the tree builder balances the gated subtrees against the register tree only coarsely, 115 to 130 ps apart.
``flow/clock_balance.tcl`` therefore moves each gate after the tree is built. A gate whose registers are late on average takes its clock from an earlier net of the register tree within 80 um, and an early gate gets buffers in front of it, until the mean arrival at its registers is within 8 ps of the ungated registers' mean.
Sign-off holds every clock pin to 60 ps of slew at TT, a corner that the flow does not time. Run ``route-k9-r5`` had 69.6 ps on 4 pins of one lane 0 leaf.
The tree builder's own clustering (10 sinks within 50 um) left leaves up to 45 um long, whose slew is mostly wire, so that the TT figure is about 0.93 of the SS one (run ``route-k9-r6``, placement estimate). Leaves are therefore kept within 30 um (``CTS_CLUSTER_DIAMETER``).
After the gates are balanced, every net whose worst register or macro clock pin sees more than 50 ps at SS gets the next larger buffer (up to BUFx16f) or clock gate (up to ICGx3), until none is over. This includes nets of the tree that the builder or the gate balancing gave registers as well as buffers, such as one ``settings_clk`` net with 88 ps at SS.
The limit comes from the routed database of run ``route-k9-r6-skew``, whose leaves read between 0.66 and 1.11 times at TT, extracted, what the hook had estimated at SS, 0.81 in the median. At 55 ps two gated leaves already at BUFx16f reached 66.0 and 64.5 ps at TT there. At 50 ps the worst ratio gives 55.5 ps.
A net whose driver is already the largest is split in two. A copy of the driver on the same inputs takes the clock pins that lie beyond the median along the longer side of the net, since the slew of these leaves is mostly wire.
Nets that drive only other tree cells are left alone, because a larger driver loads the net above it. Sizing every net of the tree took two of them to 96 and 132 ps at SS in a first attempt on run ``route-k9-r6``.
The SRAM clock pins are heavy loads, and the two track SRAMs on one leaf gave it 78 ps at SS, so each leaf takes one SRAM at most.
The lanes' sum registers are the exception. They end the longest paths of the block, the 36-bit accumulations of a registered product, and start only short paths into the divider. Balanced like the others they held 40 of the 50 worst setup endpoints at global routing (-54 ps on run ``route-k9-r6``), so their gates are balanced 35 ps late. The hold repair of the paths into them pays for it.
The top partial products of the lanes' z multiplication (``z_part_3``, the position times the five-bit top slice of the weight) are clocked late in the same way. They held the worst endpoints at global routing (-34 ps) and the one setup miss at sign-off (-9.6 ps) on run ``route-k9-r6-skew``, while the paths out of them into ``z_product`` had 34 ps to spare. Their clock pins on each leaf get a BUFx4 of their own (about 28 ps) where that raises the worse of the two setup slacks and the group has less than 60 ps of setup into it. On run ``route-k9-r7`` that took 64 of the 198 registers.
Port budgets count from the mean arrival at the registers, so the SDC is read again after the tree, and setup and hold are repaired against it.

Routing and closure
-------------------

Global routing repairs setup and hold under the mission constraints with a 5 ps hold margin, as the flow's stage does.
A second pass (``flow/post_grt.tcl``) then loads the stage's database again with the three modes at both corners, six scenes in one session, because the stage's own session can neither clear its constraints nor take a second mode.
Every repair in that pass is timed in all six scenes, so no buffer is accepted that costs setup in any mode.

- Scan hops. A hop is the short wire from one flop's QN to the next flop's SI, and the global-route estimate gives it more delay than extraction. In run ``route-k9-r5`` these hops held at least +5 ps at global routing and missed by up to 6.7 ps at FF after extraction, so the estimate was at least 11.7 ps optimistic on them. Every SI pin under 15 ps of hold slack gets a BUFx2 in front of it. The margin is kept to the hops because a 20 ps margin on every endpoint made 4,194 endpoints for the stage's repair at about 30 a minute (run ``route-k9-r4``).
- Hold and removal in every mode. In ``capture`` the paths from ``scan_en`` to the SE pins are hold endpoints as well. The flow's stage repairs hold under the mission constraints only, where ``scan_in`` has no hold check and the reset synchronizers are not bypassed. In run ``route-k9-r5`` sign-off found -57 ps in the shift mode (``scan_in`` into SI pins, ``rx_data`` at FF) and -10 ps of removal on ``rst_core_n``. Removal counts as a hold endpoint for the repair.
- Slew behind the hold buffers. The stage repairs slew before its hold buffers, and a hold buffer can then drive the old load wire alone. Slew and capacitance are repaired again with 10% in hand, and hold once more behind that.

The kit's fast SIMPLE RVT Liberty file holds a newer characterization (library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) than the slow and typical files and every LVT file.
It adds an unconditional non-unate arc from each input of XOR2, XNOR2 and HAxp5 beside the conditional arcs that all files share, 14 arcs in all.
In a session with both corners the slow cells are linked, so the timing graph holds only their arcs, and OpenROAD reports the added arcs with STA-1111 (84 lines in the two-mode pass, 28 for each fast scene and 28 at link).
We checked on a small netlist of these cells that the fast scene then times the shared arcs from the FF tables (every delay lookup matched the FF file, none the SS file) and does not time the added arcs at all.
Hold repair at FF through these cells therefore works from the FF tables, but without the added arcs.
Each added arc copies the tables of one conditional arc and applies them to both output edges, so in a session of the FF corner alone a rising-to-rising or falling-to-falling transition through XOR2x1, XNOR2x1 or the xp5 sizes comes out up to 13.6 ps faster (4.8 ps for XNOR2x2, none for XOR2x2 and HAxp5).
Sign-off times each corner alone, so its FF hold through these cells can be lower than the flow's, and its figure is the one that counts. The slow libraries are read first in every session with both corners, because with the fast ones first the slow scenes take the added arcs from the FF tables.

Detailed routing follows with the flow's antenna repair and filler, and the stage keeps its database as ``5_route_drt.odb``.
The detailed router's memory grows with the routed design through its first pass, not with its thread count. It peaked at 46.0 GB on 8 threads (run ``route-k9-r5``) and at 46.1 GB on 7 (run ``route-k9-r6-skew``, 1 h 39 min), of the machine's 47 GB, so nothing else runs beside the stage. It stays on 7 threads, a count that repeats exactly.
With the shared delay line (run ``route-k9-r9``) it took 1 h 20 min and peaked at 42.7 GB.

We checked whether that memory is the router's own data or memory that the allocator keeps, on the global route of run ``route-k9-r8``, whose record gives the samples.
With glibc's allocator as installed and 4 threads, the router held 4.3 GB at the start of its first pass, gained about 1.25 GB every 20 seconds, and held 19.9 GB when 10% of the pass was done, as release 1.1 did on 7 threads (19.7 GB).
At that point glibc's own statistics (``malloc_info``) gave 19.48 GB taken from the system, of which only 12.8 MB lay in free chunks: 6.5 GB in the main arena, 4.3 GB in each of the three worker threads' arenas and 0.9 GB in large mapped blocks.
The memory is therefore live data of the router, which the allocator cannot return, and no allocator setting on this machine lowers it:

- Two arenas for all threads (``MALLOC_ARENA_MAX=2``) serialized the workers on the allocator's locks. Pin access took over 42 minutes on 7 threads, against 5 minutes in the global-route stage, with a third of the CPU time in the kernel and 78 million context switches, and the run was stopped before routing.
- jemalloc in place of glibc's allocator grew at the same rate, to 15.3 GB three minutes into the first pass against 15.0 GB.

The stage keeps the installed allocator, and nothing else runs beside it.

The timing ECO (``flow/eco.tcl``) is a stage of the build. It reads ``5_route_drt.odb`` and writes ``5_route.odb``, so that it can run again.
It extracts the routed wires with the kit's rules, as sign-off does, and times the three modes at both corners.
The stage holds the margins of the previous release as a floor. It aims at +24 ps of ``func`` setup, which is the floor of +18.5 ps with 5.5 ps for the edits that follow, and at +8 ps of hold and removal in every mode.
It meets these targets first by threshold moves, which need no routing. In the kit the LVT and RVT versions of a cell have the same pins and obstructions and differ only in their implant layers, so a swap keeps every wire and is timed exactly on the extracted parasitics.
Working from the worst endpoint, a setup move swaps a data cell of the path to LVT or the clock buffer of the capturing register to RVT. A hold move swaps a data cell to RVT or the clock buffer of the launching register to RVT.
A move is kept only if it raises its endpoint, leaves the worst slack of its own check no lower, and keeps that of the other check at its value or its target. An endpoint that no move raises is left as it is.
When nothing misses after the moves, the stage writes the database and says so in ``eco.rpt``.
Otherwise it repairs hold with a 3 ps margin, and slew and capacitance where they miss, places only the new and resized cells, and routes only the nets that the edits touched (``flow/eco_route.tcl``).
The resizer times an edited net without any wire, so a second pass extracts the routed result and mends what the new wires took back, and a pass that changes nothing ends the stage.
Setup is left to the threshold moves. On a copy of run ``release-5835244``'s routed database the resizer's own estimate was +21.2 ps of ``func`` setup where extraction gave +11.1 ps, and the threshold moves reached +24.1 ps on the same database. On run ``release-f23c99a`` its sizing and input swaps estimated +16.8 ps where the moves had left +4.0 ps, and gave -0.5 ps once routed.
A third pass on run ``route-k9-r6-skew``, and the second pass of run ``release-f23c99a``, stopped in the slew repair with RSZ-0074 on a net whose global route reached only some of its pins after the window routing. The second of these had no slew or capacitance miss to mend, so the repair now runs only on a miss, and the stage stops after two passes.
The stage reads the removal of the reset ports lower than sign-off does, because their input delays count from a mean clock arrival that it takes again with six scenes loaded. On the first pass's result of run ``release-f23c99a`` it read the ``capture`` removal of the core reset synchronizer at -8.7 ps, and sign-off read +4.8 ps. Its hold target is therefore not a sign-off figure. The hold repair still buffers the reset path for that reading, which costs nothing that sign-off checks, since recovery on that path keeps more than 0.8 ns, and the stage then ends on its pass count.
Every net of a new, moved or resized cell is routed again, and so is a net that changed pins on a cell that stayed, since an input swap keeps the cell where it is but exchanges its nets.
A detailed route of the loaded database passes over the whole die again, and on run ``route-k9-r5`` it ran out of memory a fifth of the way through. The changed nets are therefore routed in a second process from DEF, with every other routed net held as special wiring of exactly its shapes, and their wires are copied back.
The nets are routed by windows, each the box of its nets' guides and two gcells more on each side, with the cells within 1 um of it kept as obstacles.
The session's die grows from the window by whole gcells until it holds every kept cell: on run ``route-k9-r7`` a window whose die was the window itself, with 52 kept cells and taps outside it, made the router corrupt its heap on one thread and on four, and the same window routed clean with the grown die.
A session that fails, or runs past 10 minutes since a crashed router can hang, fails the stage.
The limit comes from the measured sessions. The longest took 33.6 s on run ``route-k9-r9`` (three windows of 33.6, 10.8 and 23.0 s) and 25 s on run ``route-k9-r7``, so 10 minutes is 18 times the longest, and still 9 times on a machine at half the speed.

Test
----

Every flip-flop except the reset synchronizers' is replaced by a scan flip-flop after the floorplan, and the flip-flops are stitched by location into 12 chains after global placement.
ASAP7's scan flip-flop has only QN, so the chains invert from cell to cell.
The 637 ``clk_rx`` flip-flops sit at the head of one chain, which enters ``clk_core`` once through a lockup latch.
In the ``shift`` mode both clocks run at 100 MHz in phase, ``scan_en`` and ``test_mode`` are 1, ``test_mode`` bypasses the reset synchronizers, and every clock gate takes ``scan_en`` as its test enable.
``scan_out`` is ANDed with ``test_mode``, so it is 0 in mission mode.

A pattern is loaded, captured and unloaded at the tester's 100 MHz, with ``test_mode`` at 1 and both resets high throughout:

1. ``scan_en`` is 1, and both clocks pulse together for 1,281 shift cycles, which fill the longest chain.
2. ``scan_en`` falls after the last shift edge.
3. One clock, ``clk_core`` or ``clk_rx``, pulses once. Every flip-flop of that clock takes its D input, except behind a clock gate whose enable is 0, and the other clock's flip-flops keep their bits.
4. ``scan_en`` rises after the capture edge, and the next load shifts the captured bits out.

Capture runs at the tester's clock, not at speed, because at-speed capture needs an on-chip clock controller that the chip does not give this block.
The ``capture`` mode times this cycle. Both clocks run at 10 ns in phase, ``test_mode`` is held at 1 because the chip sets it before a test and holds it, and ``scan_en`` is free, so its fall before the capture edge and its rise after it are timed from the port to every scan flip-flop's SE pin and every clock gate's SE pin, and so are the functional D paths with the reset synchronizers bypassed.
Every port has 4.0 ns of the 10 ns period as its budget, as in ``shift``, and keeps its setup and hold check into both clocks, because the tester changes ``scan_en`` after the capture edge of either clock. ``scan_en``, ``scan_in[10]`` and both resets are budgeted on ``clk_core`` and also reach the 637 ``clk_rx`` flip-flops and the eight ``clk_rx`` clock gates, which are timed as ``clk_core`` to ``clk_rx`` paths.

Port budgets count from the mean register arrival of ``clk_core``, which lies t\ :sub:`core` after the edge at the ``clk_core`` pin, and both clocks reach the block's pins in phase. For either capture clock, sign-off therefore covers a ``scan_en`` that

- settles at most 4.0 ns + t\ :sub:`core` after the last shift edge at the clock pins, so it leads the capture edge there by at least 10 − 4.0 − t\ :sub:`core` ns, and
- changes no earlier than t\ :sub:`core` after the capture edge at the clock pins.

A chip that passes the tester's edges straight to the pins must keep ``scan_en`` within that window. With release 2.0's tree, t\ :sub:`core` is 0.405, 0.302 and 0.243 ns at SS, TT and FF, which gives a lead of 5.595 ns and a hold of 0.405 ns at SS, and 0.243 ns at FF. The integration notes give the figures of the released layout and the block's own need from the ``capture`` Liberty views.

``scan_en`` reaches every scan flip-flop and clock gate, 15,364 and 106 in release 2.2. On run ``route-k9-r9`` the general repair strung that net into one chain of up to 67 buffers, 3.5 ns long at SS, whose first seven SE pins hung on the port and missed hold by up to 32 ps in ``capture``.
The flow therefore plans the tree before the placement's repair (``flow/scan_enable_tree.tcl``). It finds the SE pins on the port's net by query, splits them by location into groups of at most 32 within 60 um, each with a BUFx6f at its centre, groups those buffers 8 at a time within twice the span of the level below with BUFx12f, and ends in one root buffer at the port, so that the port drives a single input. The repair that follows adds repeaters on the longest branch wires and holds Liberty's slew limit.
The flow buffers its ports before global placement, ahead of the stitching, so the stitching puts a BUFx2 at each ``scan_in`` and ``scan_out`` port itself. Run ``route-k9-r5`` had none, and sign-off found 19 scan ports that met a flop or gate directly.

CI builds the block through the legal placement, one step past global placement, and runs the floorplan check there.
The global placer spreads cells by density and does not keep them out of the notch, which has no rows. On run ``route-k9-r6`` 157 cells still lay over the notch after global placement, and only the legalizer moves them onto rows, so the check's keep-out rule can be judged no earlier.

Floorplan
---------

The outline is an L. Its bounding box is W by H with W = 1.5 H, and the northeast 0.6 W by 0.5 H (30% of the box) is cut out for the chip's timing receiver.
The die is the box, and the notch has no rows, a hard placement blockage and routing obstructions on M1 to M9.
``flow/floorplan.py`` derives the outline from a standard-cell area, set from the synthesized cell area with 26% growth for scan, taps, the tree and repair, at 50% utilization over the L.
The growth is the one measured from synthesis to routing, 20,428 um2 of standard cells with taps for 16,231 um2 synthesized in run ``route-k9-r4m`` and 20,376 um2 for 16,140 um2 in run ``route-k9-r7`` (both 1.26).
Cell areas here are the LEF footprints that the placer uses, which are about 0.85 of the Liberty areas that synthesis reports.
With the shared delay line the synthesized netlist holds 14,595 um2 of standard cells (113,060 cells and 8 macros):

- cells 14,595 um2 x 1.26 = 18,390 um2, macros 2,857 um2,
- L core (18,390 + 2,857) / 0.50 = 42,494 um2, which on the grids gives 42,564 um2 (49.9%),
- box 305.802 x 203.850 um (62,338 um2), core 303.642 x 201.690 um in 747 rows, notch from (122.310, 102.060) to the box's northeast corner, 183.5 x 101.8 um (30.0% of the box).

The pT sum in blocks (see the pipeline section) came later and adds 94 um2 (14,689 um2 synthesized), 0.5% of the setting, so the setting stays.

The macros fit the smaller box without any change of their arrangement. The three weight pairs take x 1.08 to 102.82 um and y 2.16 to 44.16 um along the south edge, and the track store's pair stands at x 18.25 um from y 88.56 to 172.68 um, below the box's top edge at 203.85 um, in the west column, which is 122.3 um wide.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 3a525c3, its last change. The freeze was declared once run ``route-k9-r4m`` had been routed and signed off in full, in the commit that adds this section.
The outline above was frozen with the RTL. Any later RTL change needs a reason from a report, a review or a failing test, and it moves the outline only if the measured routed area leaves 50% over the L by more than one point.

Until run ``route-k9-r7`` the script derived the outline from each synthesis, so the one RTL change since the freeze (below) moved it without a decision: the synthesized area fell from 16,231 to 16,140 um2 (0.6%), and from run ``route-k9-r6`` on the box is 319.14 x 212.76 um (67,900 um2), with the notch from (127.656, 106.38) to the box's northeast corner.
That box is the outline of releases 1.0 and 1.1, within the die-area limit of 68,250 um2 at 50.0% over the L.
``flow/floorplan.mk`` then held it with a fixed standard-cell area of 20,336 um2 (16,140 um2 x 1.26), and the script no longer reads the synthesized area. An RTL change moves the outline only by changing that setting, as the area recovery below does once.

One change has been made since the freeze, for the sign-off command's register comparison on run ``route-k9-r5``, which matched 19,633 of 19,636 registers:

- The sequencer's read tags ``tag_first`` and ``tag_last`` were one-bit unpacked arrays, whose elements the synthesis front end names in reverse order, so that the netlist's ``tag_first[0]`` took its D input from the RTL's ``tag_first[1]``. They are now packed two-bit vectors.
- The record row was an eight-bit register loaded with 192 plus the record step. Synthesis removed its upper bits, which are constant after one cycle, so the weight macros' address bits 7:6 had no register behind them. Only the four-bit step is now registered, and the row is formed from it and the constant upper bits.

Neither change alters any port or cycle. The testbench, coverage and mutant runs pass on the changed RTL with the same figures (1,441 event cycles, turnaround 40, 99.8% of lines and 98.2% of branches, 28 of 30 and 18 of 20 mutants killed).

Area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 carried the track's z0, pT, pass flags, shift and cut result down every lane, the same values in all nine, which made about 4,700 of its 19,038 flip-flops copies (the area breakdown record gives the counts).
The RTL now carries them once, in ``mvf_track_delay``, with a landing register in every lane (see the pipeline section), and the design review's findings A1 to A5 cover the change.
No port or cycle changes, T and C stay at 40 and 45, and the locked testbench passes all its runs unchanged.
Synthesis gives 14,430 flip-flops against 19,038 and 113,068 cells against 121,986 (both with the eight macros), so the fixed standard-cell area moves once, from 20,336 to 18,390 um2, and the box from 319.14 x 212.76 um to 305.80 x 203.85 um.
The pT sum in three blocks (the pipeline section) was added after the first run on this outline, whose worst paths it ended, and brings the flip-flops to 14,448.

Utilization is measured over the L by ``scripts/check_floorplan.py``. The sign-off command divides by the box, which gives about 0.7 of our figure, and both are reported.

- The weight store sits in the southwest along the south edge, as three mirrored pairs whose pin edges face 17.2 um channels (15 um of rows after the halos). Each macro stands where its pin centres lie on M4 tracks, so the weight store starts four rows above the core edge. Bank b of buffer A pairs with bank b of buffer B, since the same four lanes write both.
- The track store is a stacked pair on the west edge above the weight store, with the FIFO and ingest between it and the west pins.
- The lanes fill both arms. Lanes 0 to 3 land in the north column and 4 to 8 in the east arm, from the placer alone.
- The normalizer is left where the placer puts it, in the north column, and not fenced at the inner corner. On run ``route-k9-r8`` its registers centre at (89.9, 172.1), about 75 um from the corner at (122.3, 102.1). The gather into it and the broadcast out of it are register-to-register hops, and with the clock tree in they hold +0.95 ns and +0.53 ns of setup at SS (placement estimate of the wires), more than any lane path, so a shorter span gains nothing. A fence would also have to hold every one of its 5,600 gates, which the flat netlist does not name.
- The output unit sits at the south edge by its pins.
- No bin of 10.8 um is denser than 60% after global placement.

=================================================================  =====================================
pins                                                               edge
=================================================================  =====================================
``clk_rx``, ``rst_rx_n``, ``rx_valid``, ``rx_data``                west
``out_valid``, ``out_data``, ``out_ready``                         south, east half
``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, scan     north, ``clk_core`` at the east end
none                                                               notch edges, east edge above the notch
=================================================================  =====================================

Power grid
----------

================  ===========  ===========  ===========
layer             direction    width um     pitch um
================  ===========  ===========  ===========
M1, M2            rails        0.018        0.54
M5                vertical     0.12         5.4
M6                horizontal   0.288        5.4
M7                vertical     0.544        21.6
M8                horizontal   1.6          5.4
M9                vertical     1.6          5.4
================  ===========  ===========  ===========

M8 and M9 are the block's supply pins. M6 and M8 both run horizontally, so sparse M7 straps join them and take about 5% of M7's tracks.
A macro grid joins the SRAMs' M4 supply bars to M5. Signals use M2 to M7, and no supply shape lies in the notch.
The static drop target is 3% of each rail at SS with 3 mW for each SRAM.
With one VDD and one VSS strap of 1.6 um in every 10.8 um on M8 and M9, the westmost weight macros saw 3.17% (VDD) and 4.24% (VSS) in run ``route-k9-r4m``, most of it on the way from the bumps, whose nearest VSS feed lies 45 um east of the worst macro.
Twice the metal on M8 and M9 brought a copy of that database to 2.47% and 2.91%.
Run ``route-k9-r5`` got it by widening the straps to 3.2 um on the routed database, which breaks the technology's 2.0 um maximum width and its 1.0 um spacing beside wide metal on those layers, although the DRC deck does not flag either.
The grid script now draws a pair of 1.6 um straps every 5.4 um instead, with 1.1 um between them, which gives the same metal within the technology's rules.
The IR check feeds each rail at the straps under the bumps (``signoff/power_sources.toml``, written by ``make power-sources`` from the floorplan database), so the denser straps also give more feed points under each bump.

Reference model
---------------

The Python model in ``model/`` follows the arithmetic above to the bit and turns an input word sequence into the output word sequence.
Its stream part has no timing, so it treats every accepted event as still in the block until the input pauses long enough for the block to empty.
The case generator keeps each testbench run inside that assumption. It refuses a case in which a status word could leave alone or with an event depending on latency, and one in which the status queue could fill while words that the model takes to have left still wait for their event's header.
The trailer's timing fields come from T and C of the cycle budget, which are kept as two constants in ``model/mvf_model.py``.

We compare the fixed-point fit with a floating-point annealing on the same events.
The floating-point fit uses the same start positions, schedule and cuts, the Gaussian exp(-dz^2 / 2^(s+8)) and exact division.
A vertex keeps its position there when its sum(w) is below half an LSB of the fixed-point sum, which is the floating-point form of the rule for S_w = 0.
Each generated event has a hard-scatter vertex with 15 to 34 tracks, 4 to 10 pile-up vertices with 4 to 17 softer tracks each and up to 7 fake tracks.
Vertex positions are spread with a width of 50 mm and held within +-15 cm.
A track's resolution class follows its pT, and its z0 is smeared by the class width of the reset ``CLASS`` setting (1 mm times 2^(c/2)).
Positions are compared for vertices that hold at least one track's weight in both fits.

The figures below come from ``python3 model/events.py --events 500 --seed 1`` with the reset settings at K = 9.

==========================================  ===========
figure                                      value
==========================================  ===========
vertices compared                           3,863
vertices held by one fit only               9
median position difference                  3.1 um
95th percentile                             105 um
RMS of the differences below 1 mm           82 um
vertices 1 mm or more apart                 44 (1.1%)
largest difference                          19.0 mm
primary vertex agreement                    97.4%
==========================================  ===========

Most vertices agree to a few microns, well below the z0 unit of 7.8 um.
The tail comes from vertices that share tracks with a neighbour, where a small difference in an early, hot iteration sends the vertex to the other cluster.
The floating-point fit also keeps weights on tails that the table sets to 0 beyond a = 12, which moves some edge vertices that the fixed-point fit leaves at their start.

The interpolated exponential stays within 0.8% of exp(-a) for g of 3,700 and more (a below 2.9).
Below that, the rounding of the table entries adds up to one LSB, which reaches 1.6% of g near g = 100.
The model's tests (``python3 -m pytest model``) check the formats at their limits, the reciprocal across the range of Z, the rounding of the stored weight and the division, the status word rules, and the generated testbench cases against the model.
