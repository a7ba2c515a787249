Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below came with a failing case, was checked against the plan and the kit's files, and led to the change shown.
A second reading of the plan gave the cases S1 to S5, which were settled in the specification before the RTL was written. S6 came up while the testbench was written from the specification. S7 was found after release 2.1 by sending configuration packets at the stated event rate.
The last column names the testbench run or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With N = 192 and the output busy, fit s+1 starts while event s is still being sent, and event s's trailer and vertex records take fit s+1's counters and seeds.
     - high
     - Each fit writes an event record into rows 192 to 255 of its own weight buffer. The output reads only that record and those weights and frees them together.
     - bench run ``test=stalls``
   * - R2
     - After a FIFO overflow the first word written next is appended to an older open event, which is then fitted as good.
     - high
     - FIFO entries carry a lost-before flag and a count of lost headers. The ingest drops the open event and discards words up to the next header.
     - bench run ``test=overflow``
   * - R3
     - Six lanes, six weight macros and the output unit in the 126 x 70 um arm leave the lanes at 85% density while the southwest quadrant stays near 25%.
     - high
     - The weight store moves to the southwest quadrant along the south edge, the track store to the west edge above it, and the lanes take both arms at full depth.
     - CI global placement density map, floorplan check
   * - R4
     - The 34-bit track word has no spare bit for the cut result, so a track one LSB below the pT cut is fitted like a good one.
     - medium
     - The cuts are evaluated on the read side, against the settings of the event being fitted.
     - bench run ``test=config``
   * - R5
     - At K = 12 a track has 96 bits of weights, more than one 64-bit word.
     - medium
     - ceil(K/6) association words per track, each with the track index and six weights. The output keeps up at the stated event rate as the interface document, section Order of output words, states.
     - bench run ``test=workload``
   * - R6
     - exp(0) = 1.0 and a full weight do not fit an unsigned 16-bit fraction, so the nearest vertex would get g = 0.
     - medium
     - g and w use the unsigned 1.16 format and dz has 17 bits. The stored weight is min(round(256 w), 255).
     - bench run ``test=formats``, model tests
   * - R7
     - A core reset shorter than the rx side's handshake leaves a stale write pointer that the core samples.
     - medium
     - Each side of the FIFO is held in reset while either reset is low, and the read side until the write side's release has come back through a synchronizer. Each reset is at least 12 ns long.
     - bench runs ``test=resets_core``, ``test=resets_rx`` and ``test=resets_both``
   * - R8
     - The FIFO storage paths into ``clk_core`` are timed as synchronous, and edges 8 ps apart make setup and hold impossible together.
     - medium
     - The storage and pointer paths get set_max_delay of one ``clk_core`` period with -ignore_clock_latency and set_false_path -hold, because a word is written at least two ``clk_core`` cycles before its pointer is seen.
     - CI early sign-off, no unconstrained endpoint
   * - R9
     - The first outline was sized from too small a cell area and would have been 60% full before the clock tree.
     - medium
     - The outline is derived from the synthesized area and set again at RTL freeze.
     - floorplan generator, CI utilization check
   * - R10
     - The sign-off command's utilization divides by the bounding box, so the L would fill to 71% if sized to that figure.
     - medium
     - Utilization is defined over the L and measured by the project's own script, with the command's figure reported beside it.
     - floorplan check
   * - S1
     - The track buffer is released after the sixth pass's last read, so a waiting header can overwrite its settings and track count while the fit still uses them.
     - high
     - The sequencer copies the settings and N into its own registers at fit start and holds them until the event record is written.
     - bench run ``test=stalls``
   * - S2
     - Recovery from an overflow discards whole configuration packets, so later events keep old seeds and no echo is sent.
     - medium
     - A configuration packet is one word. While the ingest discards, it still decodes and echoes packets.
     - bench run ``test=overflow``
   * - S3
     - Packets sent before any event fill the status queue, and with the echo tied to an event that never arrives the input hangs or an echo is lost.
     - medium
     - Status words leave alone when no accepted event is in the block. The ingest holds a packet while the queue is full, and the queue drains once the events ahead have left.
     - bench run ``test=config``
   * - S4
     - A dropped event's status words stay counted against it, so every later echo is one packet late.
     - medium
     - When an open event is dropped its status words return to the queue and belong to the next event.
     - bench run ``test=overflow``
   * - S5
     - Whole events lost at the FIFO input are missing from the dropped-event count, because a one-bit flag cannot carry their number.
     - medium
     - The FIFO's write side counts lost headers and passes the count with the marked word.
     - bench run ``test=overflow``
   * - S6
     - With an event open, a seventeenth packet finds the status queue full. The ingest holds it, the event's end word waits behind it, and the queue can never drain.
     - medium
     - A packet that finds 16 words waiting for the open event's end word drops that event, and its status words return to the queue.
     - bench run ``test=config``
   * - S7
     - At one event every 1,530 cycles the words of the event being fitted wait in the queue beside those of the next event, since an event's words leave just ahead of its header. Seventeen packets in one gap, or nine before every event, fill 16 entries. The ingest holds the packet for hundreds of cycles, the FIFO overflows and events are lost.
     - high
     - The queue holds 32 words. A packet drops the open event only when 16 or more words wait for that event's end word, and a packet that finds the queue full otherwise waits for the words of earlier events to leave.
     - bench runs ``test=config_burst`` and ``test=config_steady``

Area and power recovery
-----------------------

The change to one shared delay line for the track's attributes was reviewed in the same way, by a reader who had the requirements, the plan as built, the lane, sequencer, normalizer and weight store RTL, and the plan of the change.
Each finding was checked against the synthesized netlist of release 1.1 or against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The saving was counted as 760 copied flip-flops in each of nine lanes. Only lane 0 keeps its index and final flags (171), because flat synthesis removes those of the other lanes, so lanes 1 to 8 hold 589 copies each and the net saving with a landing register in every lane is about 4,400, not 6,800.
     - medium
     - The goal is at least 4,000 fewer flip-flops, from the measured per-lane counts.
     - area breakdown record, synthesis of the changed RTL
   * - A2
     - A stage added in the fit loop for the 40-bit ``sum_z`` accumulation, or any use of the eight spare turnaround cycles, gives T = 41 and 1,398 fit cycles, and every full-event run fails on the trailer.
     - high
     - T = 40 and C = 45 are frozen, and the accumulation is closed by the structure of its adder.
     - every bench run with a full event
   * - A3
     - Delivering every field at the weight stage brings ``first`` while the sums' clock gate is shut, so pass p+1 adds onto pass p. With one or two tracks no division runs, and in the sixth pass the weights land one row up, so track 191 writes row 192, the first record row.
     - high
     - Each field reaches the stage that reads it in release 1.1, and the pipeline table of the plan gives the stage of each field.
     - bench runs ``test=overflow``, ``test=formats`` and ``test=workload``
   * - A4
     - One copy of z0 and pT for each arm drives the partial products of lanes 4 to 8 across about 190 um, in front of paths that closed at +9.9 ps only with a late capture clock.
     - high
     - Every lane lands each field in a register of its own, kept through synthesis and fed from the shared line one stage earlier, so the broadcast is a register-to-register hop.
     - timing after global routing, worst path through the hop
   * - A5
     - The new line's flags draw new mutants, and with the testbench locked a survivor could not get a better test, while the lane proof assumes the line's alignment.
     - medium
     - The testbench reads its cases by name, so a new test is a new case file and a new run. The lane proofs include the shared line.
     - mutant check on the changed RTL, ``make formal``

Scan capture timing
-------------------

The ``capture`` mode of release 2.1 was reviewed by a reader who had the requirements, the plan with the new mode, the change as drafted, the func and shift SDCs, the sign-off configuration, the scan and flow scripts, and the timing excerpt of release 2.0.
Each finding was checked against those files before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The draft gave every path between the clocks in ``capture`` the one-period bound and no hold check. ``scan_en``, ``scan_in[10]`` and both resets are budgeted on ``clk_core`` and reach the 637 ``clk_rx`` flip-flops and 8 ``clk_rx`` clock gates, so with a 1.176 ns bound the 4.0 ns input delay alone fails them by about 3 ns, and without a hold check the ``scan_en`` hold at those SE pins is gone.
     - high
     - ``capture`` keeps exactly the pin-targeted FIFO exceptions of ``shift`` and adds no exception between the clocks. Every port keeps its budget and its hold check into both clocks.
     - the ``capture`` rows of the release run's sign-off report, ``scan_en`` to ``clk_rx`` SE pins for setup and hold
   * - B2
     - The capture simulation expected every flip-flop to take its D input. Registers behind a shut clock gate keep their loaded bits, so a good netlist fails, and expecting D wherever the clock pin rose hides a clock gate whose SE is stuck at 1. The SRAM models drive X after the first load cycles, so about 260 SRAM wrapper registers capture X.
     - high
     - A gated register is expected to take D only when its gate's enable was 1 before the capture edge and to keep its loaded bit otherwise. The SRAM wrapper registers are masked and counted. A third faulty netlist ties one clock gate's SE to 1.
     - ``scripts/scan_capture.py`` on the final netlist and on the three faulty copies
   * - B3
     - With one random pattern for each clock, a flip-flop whose SE is stuck at 1 captures the inverse of the previous cell's bit, which equals its D about half the time, so whether the fault is seen depends on the seed.
     - medium
     - At least 16 patterns for each clock, and the script lists every flip-flop whose D never differed from its SI.
     - the capture simulation's record
   * - B4
     - The Liberty views were written from the mission-mode SDC, where ``scan_en`` is held at 0, so they have no ``scan_en`` arc. The 0 ns minimum input delay counts from the mean register arrival of ``clk_core``, 0.243 ns after the pin at FF, so a chip that passes the tester's edge straight to the pin gives the SE pins about 0.24 ns less hold than sign-off assumed.
     - high
     - The hand-off adds the ``capture`` SDC and a ``capture`` Liberty view for each corner with ``scan_en`` arcs to both clock pins, and the integration notes give the ``scan_en`` lead and hold at the block's clock pins for each capture clock.
     - ``make check-views`` on the capture views, the integration notes' section Scan test
   * - B5
     - The draft named +6.4 ps as the ``func`` hold floor. That is the worst hold over both modes, the ``shift`` removal on ``rst_core_n``, and ``func`` hold is +6.9 ps.
     - low
     - Both figures are floors: ``func`` hold +6.9 ps at FF, and +6.4 ps as the worst hold and removal over all modes, beside ``func`` setup +18.5 ps at SS.
     - the release run's sign-off figures against release 2.0's, README

Status queue
------------

The status queue of release 2.2 (32 entries, an open event dropped when 16 words wait for its end word) was reviewed by a reader who had the requirements, the plan, the interface document and the change, and who ran cases of their own on the testbench.
Both findings were reproduced in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The interface first stated that 16 packets between each end word and the next header never fill the queue. A full event followed by one of 10 tracks, or a full event whose tracks come on every other edge, ends its fit after the next event has closed, so the words of three events wait together. With 16 packets in each gap the queue fills, and eight packets that arrive while the FIFO is full are lost with neither an echo nor a count.
     - high
     - The interface gives the bound for three consecutive events, at most 32 packets between a header and the third header after it, and 16 before each header only for events of 192 tracks on consecutive edges. It states that a lost packet is neither echoed nor counted.
     - bench run ``test=config_steady``, ten packets before each header with the words of three events waiting
   * - C2
     - The draft said that at most 16 words wait for an open event and that a packet finding 16 of them drops it, and two rows of the table of requests that meet gave opposite outcomes for a full queue with 16 words waiting. An event can be accepted with more than 16 words of its own, the RTL drops at 16 or more, and that check comes before the one for a full queue.
     - low
     - The section Status words and both rows now say so.
     - bench runs ``test=config`` (event 0x309) and ``test=config_burst``
