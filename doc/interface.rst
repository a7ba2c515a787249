Interface of mvf_fitter
=======================

The fitter takes a stream of 64-bit words on ``clk_rx`` and returns a stream of 64-bit words on ``clk_core``.
Events of up to 192 tracks come in as a header word, track words and an end word.
For each event the block sends its status words, a header, K vertex records, the association words of every track, and a trailer.
K is the parameter ``NUM_VERTICES``, which is 9 in this design.
Everything that verification needs about the ports, the word formats and the ordering is stated here once.

Ports
-----

==================  ===  ============  ================================================================
port                dir  clock         use
==================  ===  ============  ================================================================
``clk_core``        in   ---           core clock, 850 MHz (period 1.176 ns)
``rst_core_n``      in   async         core reset, active low
``clk_rx``          in   ---           link clock, 250 MHz, asynchronous to ``clk_core``
``rst_rx_n``        in   async         link reset, active low
``rx_valid``        in   ``clk_rx``    ``rx_data`` holds a word at this rising edge
``rx_data[63:0]``   in   ``clk_rx``    input word
``out_valid``       out  ``clk_core``  ``out_data`` holds a word
``out_data[63:0]``  out  ``clk_core``  output word
``out_ready``       in   ``clk_core``  the receiver takes the word
``test_mode``       in   static        1 in scan test, 0 in mission mode
``scan_en``         in   static        1 while scan chains shift
``scan_in[11:0]``   in   both          scan chain inputs
``scan_out[11:0]``  out  both          scan chain outputs (0 in mission mode)
==================  ===  ============  ================================================================

The input has no flow control. A word is taken at every rising edge of ``clk_rx`` at which ``rx_valid`` is 1.
It enters the FIFO at the next rising edge, so ``clk_rx`` must run continuously.
The output follows the usual valid/ready rule. A word moves at every rising edge of ``clk_core`` at which ``out_valid`` and ``out_ready`` are both 1.
Once ``out_valid`` is 1 it stays 1, with ``out_data`` unchanged, until the word has moved, except that a core reset removes the word.

Input words
-----------

Bits 63:60 give the word type.
Bits that a format does not use must be 0 and are ignored.

====  ==============  ==================================================================================
type  word            fields
====  ==============  ==================================================================================
0x1   header          [15:0] event number
0x2   track           [15:0] z0 (two's complement), [27:16] pT, [30:28] resolution class, [33:31] quality
0x3   end             none
0x4   configuration   [55:48] register address, [47:32] tag, [31:0] data
====  ==============  ==================================================================================

The units are 1/128 mm for z0 (a range of +-256 mm) and 1/32 GeV for pT.
A word of any other type is discarded.
A configuration packet is one word, so it arrives whole or not at all.

Configuration registers
-----------------------

A configuration packet writes the shadow register that it addresses.
The shadow registers are copied into an event's settings when that event's header is accepted, so a packet takes effect with the next header after it.
Registers are in the core domain and are cleared to the reset values by a core reset only.

=======  ===========  ======  =============================================  ===============================
address  name         bits    contents                                       reset value
=======  ===========  ======  =============================================  ===============================
0x00     ``ZFIRST``   15:0    position of vertex 0 at the start, signed      -19200 (-150 mm)
0x01     ``ZSTEP``    15:0    spacing of the start positions, signed         4800 (37.5 mm)
0x02     ``TEMP``     23:0    temperature shift of iteration i in [4i+3:4i]  0x012345 (5, 4, 3, 2, 1, 0)
0x03     ``CLASS``    31:0    shift of resolution class c in [4c+3:4c]       0xEDCBA987 (7 to 14)
0x04     ``RHO``      16:0    outlier term, unsigned 1.16                    722 (0.011)
0x05     ``PTMIN``    11:0    smallest pT that passes the cuts               0
0x06     ``QMIN``     2:0     smallest quality that passes the cuts          0
0x07     ``ZWIN``     31:0    [15:0] z_min, [31:16] z_max, signed            z_min -32768, z_max 32767
=======  ===========  ======  =============================================  ===============================

Start position k is ``ZFIRST + k * ZSTEP``, kept to 16 bits (modulo 2^16).
The ``TEMP`` reset value gives iteration 0 the shift 5 and iteration 5 the shift 0.
A track passes the cuts when pT >= ``PTMIN``, quality >= ``QMIN`` and z_min <= z0 <= z_max.
A packet with any other address changes nothing and is echoed with its error bit set.

Output words
------------

=====  ================  =========================================================================================
type   word              fields
=====  ================  =========================================================================================
0x8    status            [59] error (unknown address), [55:48] address, [47:32] tag, [31:0] register value after the write (0 on error)
0x9    header            [59:56] primary vertex, [55:48] N, [47:40] K, [39:32] status words sent ahead of it, [15:0] event number
0xA    vertex record     [59:56] k, [55:40] z_k (signed), [39:24] sum(w) bits 23:8, [23:0] sum(w*pT) bits 35:12
0xB    association       [59:56] word index j, [55:48] track index, [47:0] six weights, vertex 6j+i in [8i+7:8i]
0xC    trailer           [55:44] fit cycles, [43:36] longest turnaround, [35:28] dropped events, [27:16] dropped tracks, [15:0] event number
=====  ================  =========================================================================================

Bits that a format does not use are 0.
The register value in a status word is the register as stored, with unused bits 0.
The sums in a vertex record are those of iteration 5.
A weight in an association word is ``min(round(256 w), 255)`` of the last iteration, as defined in the plan, and 0 for a vertex index of K or more.
Each track's ceil(K/6) association words (two at K = 9) are sent together, j = 0 first, and tracks in the order in which they arrived, track index 0 first.
The counts in the trailer saturate at their field's largest value.

Order of output words
---------------------

Events leave in the order in which their headers were accepted.
Each event leaves as one unbroken block:

#. the status words that belong to it (the count in its header),
#. its header,
#. its K vertex records, k = 0 first,
#. N times ceil(K/6) association words,
#. its trailer.

At K = 9 and N = 192 the block is 395 words plus its status words.
At one event every 1,530 cycles, with up to eight status words an event, the output keeps up when ``out_ready`` is 1 in at least 27 of every 100 cycles.

Status words
------------

Each configuration packet that the ingest accepts puts one status word into a queue of 32 entries, in arrival order.
The words in the queue that belong to no earlier event when a header is accepted belong to that event, and leave ahead of its header.
When no accepted event is in the block, from its header until its trailer has left, the output sends the words in the queue at once, alone.
A word leaves when the output unit takes it from the queue, and up to ten words can wait there while ``out_ready`` is 0.
A lone word is on the port within one ``clk_rx`` period and nine ``clk_core`` cycles of its packet's ``clk_rx`` edge when the output is idle and ``out_ready`` is 1.
A word that leaves alone in the same cycle as a header is accepted does not belong to that event.
When an event is dropped before its end word, its status words return to the queue, ahead of any later ones, and belong to the next event or leave alone.

The words of an event stay in the queue until its fit has ended and the output reaches its header.
At one header every 1,530 cycles with ``out_ready`` at 1, that happens before the header after next is accepted, so the words of at most three consecutive events wait together.
The queue never fills while the packets between any header and the third header after it number at most 32, for example ten before each header.
With events of 192 tracks on consecutive edges, an event's header leaves before the next end word, so the queue also takes 16 packets before each header.

While an event is open, its own words and every word that arrives after its header wait for its end word.
A packet that finds 16 or more such words drops the open event, which counts as a dropped event, and the words then belong to the next event or leave alone.
An event can be accepted with more than 16 words of its own, and the first packet inside it then drops it.
This check comes before the one for a full queue.
A packet that finds the queue full waits in the FIFO, and the ingest takes no later word until the queue has room.
An open event with fewer than 16 words waiting is kept, since at least 17 of the 32 words then belong to earlier events, which leave without it.
The FIFO holds eight words, the waiting packet among them, and later words of the link are lost as described under FIFO overflow.
The echo of a packet that the ingest has taken is never lost.

Events and tracks
-----------------

An event opens with an accepted header and closes with its end word.
Its tracks are stored in arrival order, up to 192. Track words past 192 are discarded and counted as dropped tracks.
A track word or end word outside an open event is discarded and not counted.
A header inside an open event drops the open event, which is counted as a dropped event, and opens a new one in the same track buffer, without waiting for the other.
An event of zero tracks is accepted. It is not fitted: its vertices keep their start positions, the sums are 0, the primary vertex is 0, and its trailer reports 0 fit cycles and 0 turnaround.

The ingest holds a header while both track buffers are full, and takes no later word until a buffer is free.
The held header and the link's words behind it wait in the FIFO, which holds eight words, the held header among them.

The trailer of an event reports the losses counted since the previous accepted event closed, up to the close of this one.
The counts are cleared by a core reset.

FIFO overflow
-------------

A word that arrives while the FIFO is full is lost.
The FIFO counts the headers among lost words, and marks the next word that it stores with a lost-before flag and that count (saturating at 255).
A lost configuration packet is neither echoed nor counted.
When the ingest reads a marked word it drops the open event if there is one, and adds one for it plus the count of lost headers to the dropped events.
It then discards track and end words up to the next header.
A configuration packet that arrives while the ingest discards is still decoded and echoed, since it arrived whole.
A marked word is handled as its type says, after the drop. A marked header opens a new event.

Resets
------

Both resets are asserted asynchronously and released in step with their own clock.
``test_mode`` = 1 bypasses the reset synchronizers, so the reset ports act directly.
Otherwise, with ``scan_en`` at 0, the block fits and sends events as in mission mode.

========================  ====================================================================================================
reset                     outcome
========================  ====================================================================================================
``rst_core_n`` low        Every core register with a reset returns to its reset value. The configuration returns to its reset values, every stored, fitted or partly sent event is lost, the status queue is emptied and the loss counts are cleared. ``out_valid`` goes low as the reset is asserted, without waiting for a clock edge. The FIFO is emptied on both sides.
``rst_rx_n`` low          The FIFO is emptied on both sides and words on ``rx_data`` are ignored. The core drops an event that is open in the ingest, which counts as one dropped event. Complete events in the track store are fitted and sent as usual, and the configuration is kept. A count of lost headers that the FIFO holds for its next word is cleared, and those headers are not counted.
both low                  As for ``rst_core_n``.
========================  ====================================================================================================

No port takes a transfer while the logic behind it is in reset.
The FIFO's write side ignores ``rx_valid`` from the assertion of either reset until the write side's own release.
``out_valid`` is 0 from the assertion of ``rst_core_n`` until the release of the core.

Each side of the FIFO is held in reset while either reset is asserted, and the read side is held until the write side's release has come back through a synchronizer into ``clk_core``.
So no stale pointer is sampled, however short the reset.
Each reset must be held low for at least 12 ns and at least three ``clk_rx`` periods and ten ``clk_core`` periods, with both clocks running.
A word on ``rx_data`` at the first two rising edges of ``clk_rx`` after the later reset rises is ignored, and a word from the fourth edge on is taken.
A word at the third edge may be taken or ignored, since the release passes a synchronizer.
``out_valid`` stays 0 for at least two rising edges of ``clk_core`` after ``rst_core_n`` rises.

Requests that meet
------------------

======================================================  ==================================================================================================
case                                                    outcome
======================================================  ==================================================================================================
word arrives with the FIFO full                         lost, marked as above
header with both track buffers full                     waits in the FIFO; the ingest stalls
configuration packet against an event boundary          applies to the next header accepted after the packet
packet while the ingest discards after overflow         decoded and echoed
packet with the status queue full                       waits in the FIFO until the queue has room; an open event with fewer than 16 words waiting is kept
output stalls against a finishing fit                   the fit finishes into its own weight buffer and waits; a third fit waits for a free weight buffer
track beyond 192 in one event                           discarded and counted as a dropped track
reset against a transfer                                see Resets; a word in flight in the FIFO is lost
status word alone against a header                      the word leaves alone and is not in the header's count
packet with 16 or more words waiting for an open event  drops the open event first, then is handled as any other packet
======================================================  ==================================================================================================
