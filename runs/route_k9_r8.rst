Shared delay line: first run on the smaller outline
===================================================

Run ``route-k9-r8`` is the first build of the RTL with one delay line for the track's attributes (commit b052ec5, flow inputs of commit 54af697), on the outline that its synthesized area gives, 305.80 x 203.85 um.
It was built with ``make grt`` and continued from its global route outside make, because the RTL changed again (commit 0dba91f) while it ran.

Synthesis and floorplan
-----------------------

=============================  ======================  ======================
figure                         release 1.1 (r7)        route-k9-r8
=============================  ======================  ======================
cells after synthesis          121,978                 113,060
flip-flops after synthesis     19,038                  14,430
synthesized area, Liberty      18,934 um2              17,390 um2
synthesized area, LEF          16,140 um2              14,595 um2
fixed standard-cell area       20,336 um2              18,390 um2
box                            319.14 x 212.76 um      305.80 x 203.85 um
die area                       67,900 um2              62,338 um2
=============================  ======================  ======================

Cell counts and areas leave out the eight SRAM macros.
The synthesized netlist by unit is in the area breakdown record.

Placement and clock tree
------------------------

The legal placement before repair had -105 ps of setup at SS in func with the placement estimate and ideal clocks (618 endpoints), against -62 ps on the release 1.1 RTL (record ``place_repair``).
The placement repair took 23 min and left -19.5 ps on five endpoints, all in the lanes' pT sums.

After the tree and its repair, setup was -21.6 ps and the worst endpoints were again the pT sums.
A timing run of our own on the clocked database (placement estimate, propagated clocks, endpoints within 30 ps) sorted them by register::

  class lane.sum_p                         10 endpoints, worst -32.6 ps
  class lane.u_divider.remainder           15 endpoints, worst -14.7 ps
  class lane.dz_abs                        12 endpoints, worst -8.2 ps
  class lane.sum_z                          6 endpoints, worst -6.7 ps

The worst path, ``g_lane[4].u_lane.sum_p[2]`` to ``sum_p[33]``, ran through 28 cells, most of them MAJx2 in a chain, in 1,078 ps of the 1,176 ps period.
The sums' gates are balanced 35 ps late, but a path from a sum back into the same sum gains nothing from that.

Global routing
--------------

==============================  ==================  ==================
figure                          route-k9-r7         route-k9-r8
==============================  ==================  ==================
setup after the tree's repair   -2.4 ps             -21.6 ps
setup WNS at global routing     -19.3 ps            -49.4 ps
endpoints under 0 at GRT        20                  32
after the two-mode pass         -20.5 ps            -50.5 ps
hold after the two-mode pass    +5.2 ps             +5.2 ps
scan hops buffered              2,202               2,220
overflow                        0                   0
==============================  ==================  ==================

The global-route stage took 49 min 24 s (3.9 GB), the tree 21 min 30 s (2.8 GB) and the placement repair 25 min 47 s (1.7 GB).

The register-to-register hops that the shared line adds, and those into and out of the normalizer, timed on the globally routed database with the clock tree in and the placement estimate of the wires (worst setup at SS):

==================================================  ==========
hop                                                 setup
==================================================  ==========
track bus to the lanes' ``in_z0``                   +0.767 ns
line to ``product_z0``                              +0.580 ns
line to ``product_pt``                              +0.582 ns
line to ``argument_shift``                          +0.704 ns
line to ``combine_first``, ``combine_last``         +0.758 ns
lanes' g to the normalizer                          +0.952 ns
normalizer's y to the lanes                         +0.525 ns
==================================================  ==========

Why the accumulations are slow
------------------------------

Synthesis maps the whole netlist with one ABC run, which meets the delay of its slowest path and then recovers area on every other path up to that delay.
Timed with the SS Liberty and no wires, the synthesized netlist has its 40 worst paths between 1,069 and 1,100 ps, in every kind of stage (the exponential, the divider, the weight products, the reciprocal), so every arithmetic stage leaves the placement with little margin.
Synthesis with ABC's delay target at 1,000 and at 1,400 ps gave the same netlist as at 1,176 ps, cell for cell and with the same area, so the target does not set this delay.

The 36-bit pT sum is read only by the primary selection and the record, at least 18 cycles after the last product, so it no longer needs its carry in the same cycle.
Commit 0dba91f keeps it as three 12-bit blocks whose carries enter the next block one cycle later and settle in two idle cycles (the specification, section Pipeline), which cuts the chain to 12 bits.
The 40-bit position sum is read by the divider one cycle after its last term and keeps its full adder.

Detailed router memory
----------------------

The global route of this run was routed again three times, each in a folder of its own, to find where the router's memory goes.

- With two malloc arenas for all threads (``MALLOC_ARENA_MAX=2``, 7 threads) pin access had reached 70,000 of 81,403 groups after 42 minutes, against 5 minutes for all of them in the global-route stage. The process had 8,315 s of user and 3,926 s of system time and 78 million voluntary context switches, so its threads were waiting on the allocator's locks. It was stopped there.
- With the installed glibc allocator (4 threads) and with jemalloc loaded in its place (4 threads), side by side.

Resident memory from the start of the first pass, sampled from ``/proc`` every 20 s:

=============  ==============  ==============
time in pass   glibc           jemalloc
=============  ==============  ==============
0 s            4.3 GB          3.7 GB
60 s           7.8 GB          7.7 GB
120 s          11.4 GB         11.3 GB
180 s          15.0 GB         15.3 GB
221 s          17.5 GB (10%)   stopped
=============  ==============  ==============

At 10% of the pass on glibc, ``malloc_info`` called into the router from gdb gave 19.48 GB taken from the system and 12.8 MB in free chunks::

  <heap nr="0"> ... <system type="current" size="6481485824"/>
  <heap nr="1"> ... <total type="rest" count="685" size="7890524"/> <system type="current" size="4369375232"/>
  <heap nr="2"> ... <system type="current" size="4332576768"/>
  <heap nr="3"> ... <system type="current" size="4294451200"/>
  <total type="mmap" count="32" size="908857344"/>

The memory is live data of the router, growing with the workers of the first pass, and the allocator holds almost nothing free.
A second call into the process was given a null file and stopped it, so the resident size after ``malloc_trim`` was not read.
No allocator setting was kept: the stage runs with the installed allocator on 7 threads, and nothing else runs beside it.
