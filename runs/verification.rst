Testbench, coverage and mutants
===============================

The figures are from the function part of a local CI run on a clean clone of commit f23c99a (``signoff run signoff/mvf_fitter.toml --only lock,design,bench,coverage,mutants``), with the RTL of the status queue of 32 entries and the bench runs ``config_burst`` and ``config_steady``.
Lock was compared in the working checkout, where it passed on the same files.
The whole sign-off run of the release, ``release-7ee1bbb``, gave the same figures, and its bench on the synthesized and the final netlist passed all 11 runs from three random starts and from all ones.

==========================  ==========================================
figure                      value
==========================  ==========================================
bench runs                  11 of 11 pass, 2.8 s of simulation in all
bench_event_cycles          1,441 (limit 1,530)
bench_turnaround_cycles     40 (limit 48)
line coverage               99.8% (1,066 of 1,068)
branch coverage             99.2% (516 of 520)
mutants over all modules    27 of 30 caught (bar 26)
mutants in control logic    18 of 20 caught (bar 14)
==========================  ==========================================

The queue's first draw, on commit 000a133, left survivor 90 beside the five below: bit 5 of the output unit's count of status words still to send, stuck at 0 while the count waits for room in the output's word buffer.
Only an event that owns all 32 words sets that bit, and only a stall when its words are due shows the fault.
``config_burst`` now sends such an event with ``out_ready`` high in one cycle of 20, and a copy of the RTL with the fault fails it (the header of event 0x809 comes ahead of its 32 words).

The first draw, on commit 03aeecc, left seven survivors.
Three were answered with new cases and are now caught:

- the leading-zero count of the reciprocal (a ``formats`` event with ``RHO`` = 0 whose partition sum passes through every power-of-two range),
- the count of status words that an open event owns (a ``config`` case where the dropped event owns two),
- the read pointer that the FIFO's write side sees (a ``stalls`` case that fills the FIFO to exactly eight words with the ingest held, so that a ninth word is lost).

The next draw, run ``function`` on commit 0575dc8 before the shared delay line, gave 28 of 30 and 18 of 20 with survivors 12, 20, 98 and 108.
The reset mutant of ``product_valid`` that was 20 there became 21 in run ``function_v2`` on commit b052ec5, which also added survivor 22 on the lane's new landing register for the last flag.
Run ``function_pt`` on commit 0dba91f left the same five survivors, with 21 and 22 four lines further down ``mvf_lane.sv`` than in ``function_v2``, and so does this run.

Not run here: simulation of the netlists (gatesim), which needs the final netlist.

Survivors
---------

Five mutants survive this draw.
No input that the interface allows makes any of them visible at the ports, so none can be answered with a test.
We showed each one equivalent with a miter of the design against its mutant in SymbiYosys.
The mutant is made by Yosys's ``mutate`` on the same cell and pin that the draw names.
The sign-off command's own proof of equivalence runs out of time on all five.

============  =============================  ============================================  ============================================
survivor      place                          change                                        result
============  =============================  ============================================  ============================================
12, all       ``mvf_exp.sv:138``, lane 4     bit 2 of ``slope_q * fraction_q`` stuck at 0  equivalent in any context (``exp_product``)
21, all       ``mvf_lane.sv:300``, lane 3    ``product_valid`` reset to 1                  equivalent in the fitter (``lane``)
22, all       ``mvf_lane.sv:155``, lane 4    ``combine_last`` stuck at 1                   equivalent in the fitter (``lane``)
98, control   ``mvf_divider.sv:47``, lane 2  ``done`` without ``step == 16``, so ``busy``  equivalent in the fitter (``lane``)
108, control  ``mvf_divider.sv:38``, lane 4  bit 4 of ``step`` stuck at 1 outside a start  equivalent in any context (``divider_step``)
============  =============================  ============================================  ============================================

Interpolation product (12)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The step is bits 19 to 6 of ``product + 32``.
Adding 32 sets bit 5 and cannot carry out of bits 4 to 0, so bits 4 to 0 of the product never reach the step.
The miter of ``mvf_exp`` passes by induction at depth 3.
With bit 5 stuck at 0 instead, the same miter fails, as it must.

Step count (108)
~~~~~~~~~~~~~~~~

Outside a start the mutant forces bit 4 of the count to 1.
From a start the count runs 0, 17, 18 to 31, then 16, which is again 16 restoring steps, and ``done`` rises at 16 in the same cycle as in the design.
While idle the mutant's count rests at 16 or above, and nothing reads it without ``busy``.
The miter of ``mvf_divider`` passes by PDR under any inputs and resets, from a start of zeros.
Bit 3 stuck at 1 fails.

Division done (98)
~~~~~~~~~~~~~~~~~~

The mutant's ``done`` follows ``busy``, so the lane writes each partial quotient into ``z_pos`` during the 17 cycles of a division.
The last of these writes is the design's own, at step 16.
In the plan's pipeline table these writes fall in cycles 24 to 40 after the last track of a pass, and the next pass's first track reads ``z_pos`` in cycle 41, since T = 40.
The sequencer reads positions only in its select and record states, at least 41 cycles after the last track of the sixth pass.

The distance stage also reads ``z_pos`` in idle cycles, so during the division the mutant lane sends a different ``g`` in idle slots.
The normalizer and ``mvf_reciprocal`` are a nine-stage pipeline in which every register takes only the stage before, so 1/Z changes only in idle slots as well.
Every lane and the weight store use 1/Z and the stored bytes only with their valid flags.

Product valid at reset (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds ``product_valid`` at 1 through a core reset, so in the first cycle after it the sums take one extra term from the product registers.
The reset has cleared every last flag, on the shared delay line and in the lane, so no division starts from these sums.
The sequencer starts every fit with a seed load, whose ``seed_apply`` clears the sums, and it reads them only later, in its select and record states.

Last flag stuck at 1 (22)
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds lane 4's ``combine_last`` at 1, so the lane starts a division (``divide_start``) after every track of a pass instead of after the last one only.
``mvf_divider`` restarts on every start, and during a pass the next track restarts it one cycle later, so it stays at step 0 and never reaches ``done``.
The last track of the pass starts it from the final sums in the same cycle as in the design, and from then on the two dividers agree.
Nothing else reads ``combine_last``.

This rests on the sequencer reading every pass without a gap.
In its READ state it issues one read per cycle, from address 0 up to N - 1, and it leaves the state only after the read of the last address.
No read of a pass is lost, because the ingest writes only into a free track buffer, and the buffer being fitted is released only after the last read of the sixth pass.
Every read reaches the track bus 4 cycles after its address.
So ``trk_valid`` stays 1 from the first track of a pass to its last, a valid track outside a pass is always a first one, and the next pass starts 40 cycles after the last track of the one before.
A core reset clears the sequencer, the delay line and every lane in the same cycle.
If two tracks of one pass came 17 or more cycles apart, the mutant would finish a division from partial sums and write it into ``z_pos``, and a track of the same pass after that write would read the wrong position.

Lane miter
~~~~~~~~~~

``tests/formal/lane.sby`` checks the three lane cases.
The miter contains one shared delay line (``mvf_track_delay``) fed from the track bus, and a design lane and a mutant lane fed from the line and the bus, wired as in ``mvf_fitter``.
The line and both lanes share one reset, and both lanes take the same seed inputs.
In the fitter the line and each lane have a reset register of their own on the core reset, and all of them leave reset in the same cycle.
Because the line is part of the miter, the proof includes the stage at which each field reaches the lane, and does not assume it.
The harness stands in for the sequencer and the normalizer with these assumptions:

- ``trk_first``, ``trk_last`` and ``trk_final`` come only with ``trk_valid``,
- a track comes only after a seed load since the last reset, and at least 40 cycles after the previous ``trk_last``,
- ``recip_valid`` follows ``g_valid`` by 9 cycles, and 1/Z is the same for both lanes in valid slots and free in idle ones,
- in the ``combine_last`` task only, the tracks of a pass are contiguous: ``trk_valid`` stays 1 from a first flag to the next last flag, a valid track outside a pass carries a first flag, and no first flag comes inside a pass.

It asserts what the fitter reads from the lanes and the line:

- ``g_valid`` and the weight store's write enable (``wt_valid`` and the line's final flag) in every cycle,
- ``g`` with ``g_valid``, and the byte with that write enable (the stored index comes from the line, so it is common to both lanes),
- the sums once a seed has been applied,
- ``z_pos`` once a seed has been applied and from 41 cycles after ``trk_last``.

Lemmas on the pass timing and on the data of valid slots, written with hierarchical names into the line and both lanes, make the property inductive at depth 3.
The timing lemmas follow the last flag through the line's ``last_pipe`` in stages 1 to 21 and the lane's ``combine_last`` in stage 22, and tie the division that it starts to the cycles since ``trk_last``.
The ``combine_last`` task adds a lemma for every stage from 1 to 23 that a track other than the last of its pass has the next track one stage behind it, and ties each stage to the cycles since ``trk_last``.
Its divider lemmas let the two dividers differ only while the mutant's is being restarted at step 0 with the design's idle, or in their data registers alone while both are idle after a reset.
The ``idle_recip`` task runs the design lane against itself with the same free 1/Z in idle slots, which covers the other eight lanes under mutant 98.
The cover tasks reach a division in which the two positions differ, a next pass at exactly 40 cycles, differing sums after a reset, a restart of the mutant's divider by a track that is not the last, and the division that follows such restarts, so the assumptions do not hide the mutants.

The pT sum's clock gate also stays open while a carry is pending (``pt_carry``), and in such a cycle a first flag loads ``pt_product`` as it stands.
With the lemmas of run ``function_v2``, all four prove tasks on commit 0dba91f ended UNKNOWN within 20 s, each with its induction step failing on the sums:

.. code-block:: text

   engine_0.induction: ##   0:00:06  Temporal induction failed!
   engine_0.induction: ##   0:00:06  Assert failed in lane_miter: lane_miter.sv:145.22-145.92 (_witness_.check_1007)
   summary: engine_0 (smtbmc yices) returned FAIL for induction

In every counterexample ``combine_first`` is set without ``combine_valid`` while a carry is pending, so each lane loads its own idle ``pt_product``.
This state cannot be reached from reset, because a first flag comes only with a track.
We added a lemma for every stage from 1 to 22 that a first flag comes with a valid track, and the sums lemma now includes both lanes' ``pt_carry``.
The miter compares S_p in every cycle after a seed and so needs no lemma that the carries have settled.
That they settle before the sequencer reads S_p is left to the testbench.

To see the miter fail, we ran it once on a copy in which the mutant lane takes ``line_z0`` one register late.
The ``idle_recip`` task then ends UNKNOWN, with its induction step failing on the lemma for the position and pT products.
BMC of the same copy from the start state fails that lemma at step 23.

We also ran ``combine_last`` once on a copy without the assumption of contiguous passes.
It ends UNKNOWN, with its induction step failing on the stage lemmas, and BMC of that copy fails the contiguity lemma at step 3.
On a further copy with the lemmas switched off and the data inputs held constant, BMC fails the assertion on ``z_pos`` at step 43.
In that trace a track without a first or last flag comes at step 2 and no last flag follows, so the mutant lane's division runs to the end and its ``z_pos`` holds the quotient from step 43, while the design lane keeps its start position.

With the first-flag lemmas in place, we ran ``divider_done`` once on a copy whose mutant lane has its carry into block 1 (bit 1 of ``pt_carry``) stuck at 0.
It ends UNKNOWN, with its induction step failing on the sums lemma, and BMC of that copy fails the same lemma at step 26, where the design lane holds a carry and the mutant lane none.

The line and both lanes start from zeros.
``formalff -declockgate`` turns the clock gates into register enables, with ``tests/formal/icg_model.v`` standing in for the kit's ICGx1, whose model Yosys cannot read.

==================================  ==========================  =====================================  ==========
task                                mutant                      result                                 time
==================================  ==========================  =====================================  ==========
exp_product survivor                bit 2 stuck at 0            pass, induction at depth 3             not rerun
exp_product neighbour               bit 5 stuck at 0            fails, as expected                     not rerun
divider_step survivor               bit 4 stuck at 1            pass, PDR                              not rerun
divider_step neighbour              bit 3 stuck at 1            fails, as expected                     not rerun
lane, four tasks, old lemmas        survivors 98, 21 and 22     UNKNOWN, induction fails on the sums   under 20 s
lane divider_done                   survivor 98                 pass, induction at depth 3             6 min 48 s
lane product_reset                  survivor 21                 pass, induction at depth 3             6 min 25 s
lane combine_last                   survivor 22                 pass, induction at depth 3             6 min 29 s
lane idle_recip                     none                        pass, induction at depth 3             4 min 30 s
lane covers                         survivors 98, 21 and 22     all five reached by BMC at depth 48    15 s
lane idle_recip, on a copy          ``line_z0`` one stage late  fails, as expected                     not rerun
lane combine_last, on a copy        22, passes not contiguous   fails, as expected                     not rerun
lane divider_done, on a copy        98, carry 1 stuck at 0      fails, as expected (BMC, step 26)      22 min
==================================  ==========================  =====================================  ==========

Every lane row but the one with the old lemmas includes the first-flag lemmas.
The times of the four prove tasks and the covers run from the engine's start to its result, in one run of the whole file on three processes that took 11 min 3 s.
The copy's BMC ran on its own.

Each file is run from the project root, for example ``sby -f -j 3 --prefix build/formal/lane tests/formal/lane.sby``.
The first two take seconds and ``lane.sby`` takes about 11 minutes on three processes.
``make formal`` runs all three, and CI does not run them.
The miter holds one lane of each kind and stands in for the sequencer and the normalizer.
The step from there to the fitter of nine lanes rests on the timing argued above and on the pipeline table of the plan, and it is not checked formally.
