Area of the release 1.1 netlist by unit and register
====================================================

We broke the cell area of the synthesized netlist of release 1.1 (commit 008505a) down by unit, and the flip-flops of one lane and of the configuration and output units by register, to see what can be recovered without changing function or cycles.
The netlist is the flat Yosys output of the flow's synthesis stage with ASAP7 RVT and LVT cells, and the areas are those of the SS Liberty files that the flow reads.
The tables below are the output of ``scripts/area_breakdown.py``, unedited, from this command::

  python3 scripts/area_breakdown.py \
    --netlist build/flow/results/asap7/mvf_fitter/base/1_2_yosys.v \
    --stat build/flow/reports/asap7/mvf_fitter/base/synth_stat.txt \
    --liberty $SLOW_LIB_FILES --group u_config --group u_output

``SLOW_LIB_FILES`` is the list of that name in ``build/flow/platform.mk`` (the AO, INVBUF, OA, SEQ and SIMPLE libraries of both VTs at SS, and the two SRAM models).
The run read copies of the netlist and the statistics file taken when the synthesis ended, so its first line names them without a folder.
It took 13 s and 0.33 GB on one thread.

By unit
-------

The script's own lines on the totals and on how it gave out the unnamed cells::

  Netlist 1_2_yosys.v: 121,986 cells and 18,934.442 um2, the same as in synth_stat.txt.
  Named cells belong to the unit of their name. The 102,859 combinational cells without a hierarchical name belong to the unit that holds the most flip-flops, clock gates and macros in their fan-out cone, ties going to the first unit by name. 958 of them reach more than one unit. A cell whose cone holds only output ports is counted under ports.

==============  =======  ==========  ===========  ======  ==========  ======
unit            cells    flip-flops  clock gates  macros  area (um2)  share
==============  =======  ==========  ===========  ======  ==========  ======
u_fifo            2,110         733            9       0       327.1    1.7%
u_ingest            339          99            0       0        49.6    0.3%
u_config          3,308       1,148           24       0       534.6    2.8%
u_track_store       759         478            4       2       888.8    4.7%
u_sequencer       3,491         569            3       0       435.5    2.3%
g_lane[0]        11,776       1,770            3       0     1,541.8    8.1%
g_lane[1]        11,154       1,571            3       0     1,454.9    7.7%
g_lane[2]        11,173       1,557            3       0     1,459.3    7.7%
g_lane[3]        11,339       1,571            3       0     1,473.6    7.8%
g_lane[4]        11,151       1,557            3       0     1,455.1    7.7%
g_lane[5]        11,201       1,573            3       0     1,464.7    7.7%
g_lane[6]        11,071       1,557            3       0     1,443.7    7.6%
g_lane[7]        11,462       1,589            3       0     1,493.8    7.9%
g_lane[8]        11,228       1,557            3       0     1,458.5    7.7%
all lanes       101,555      14,302           27       0    13,245.4   70.0%
u_normalizer      6,170         485            0       0       764.7    4.0%
u_weight_store      654         281            1       6     2,177.2   11.5%
u_output          3,521         941           13       0       507.0    2.7%
u_core_reset          3           2            0       0         0.8    0.0%
top                   0           0            0       0         0.0    0.0%
ports                76           0            0       0         3.7    0.0%
total           121,986      19,038           81       8    18,934.4  100.0%
==============  =======  ==========  ===========  ======  ==========  ======

The totals include the eight SRAM macros (2,794.9 um2 in ``synth_stat.txt``), so the standard cells come to 121,978 cells and 16,139.6 um2, the synthesis figures of run ``route-k9-r7``.
The nine lanes hold 70.0% of the area and 14,302 of the 19,038 flip-flops.
Lane 0 is the largest because it alone keeps the track index, the final flag and the valid line, since the top level reads the weight stream and g_valid from lane 0 only.
The weight store is 11.5% of the area, and nearly all of it is its six macros.

The fan-out rule gives a gate to the unit that captures its result, so the logic between a register of one unit and a register of the next counts under the receiving unit.
The 958 gates that reach more than one unit are 0.9% of the unnamed cells, so the rule moves little area either way.

Lane 4 by register group
------------------------

===================  ==========  ==========
register             flip-flops  area (um2)
===================  ==========  ==========
z0_pipe                     304       88.65
pt_pipe                     228       66.48
g_pipe                      153       44.61
sum_z                        40       11.66
sum_p                        36       10.50
weight_product               34        9.91
z_product                    34        9.91
square                       31        9.04
pt_product                   29        8.46
u_divider.remainder          25        7.29
sum_w                        24        7.00
u_divider.divisor            24        7.00
z_part_3                     22        6.42
first_pipe                   21        6.12
last_pipe                    21        6.12
weight_part_0                21        6.12
weight_part_1                21        6.12
weight_part_2                21        6.12
weight_part_3                21        6.12
z_part_0                     21        6.12
z_part_1                     21        6.12
z_part_2                     21        6.12
pt_part_3                    17        4.96
u_exp.base_q                 17        4.96
u_exp.g                      17        4.96
weight                       17        4.96
weight_combined              17        4.96
weight_q                     17        4.96
dz_abs                       16        4.67
in_z0                        16        4.67
pt_part_0                    16        4.67
pt_part_1                    16        4.67
pt_part_2                    16        4.67
recip_y_q                    16        4.67
square_cross                 16        4.67
u_divider.quotient           16        4.67
z_pos                        16        4.67
shift_pipe                   15        4.37
square_high                  15        4.37
square_low                   15        4.37
u_exp.slope_q                14        4.08
argument                     12        3.50
in_pt                        12        3.50
wt_byte                       8        2.33
u_exp.fraction_q              6        1.75
in_shift                      5        1.46
recip_h_q                     5        1.46
u_divider.step                5        1.46
weight_shift_1                5        1.46
weight_shift_2                5        1.46
accept_pipe                   3        0.87
weight_valid_pipe             3        0.87
combine_valid                 1        0.29
divide_start                  1        0.29
in_accept                     1        0.29
in_first                      1        0.29
in_last                       1        0.29
product_valid                 1        0.29
recip_valid_q                 1        0.29
u_divider.busy                1        0.29
u_divider.hold                1        0.29
u_divider.negative            1        0.29
total                     1,557      454.02
===================  ==========  ==========

z0_pipe and pt_pipe carry the track's z0 and pT through the 19 stages to the weight stage, first_pipe and last_pipe go on for 21 stages to the combine stage, and shift_pipe and accept_pipe end at stage 4.
Runs with ``--lane 0`` to ``--lane 8`` give the same counts for these six lines and for the five input registers in_pt, in_shift, in_accept, in_first and in_last in every lane: 592 and 20 flip-flops.
Lane 0 has in addition index_pipe (152), final_pipe (19), valid_pipe (6), in_index (8), in_final (1) and in_valid (1), and 170 flip-flops in g_pipe against 153 in the other lanes, which we did not trace.

Configuration and output units
------------------------------

=====================  ==========  ==========
register               flip-flops  area (um2)
=====================  ==========  ==========
g_queue.entry_value           912      265.94
g_shadow.shadow_value          88       25.66
status_head                    57       16.62
class_shift                    32        9.33
z_window                       32        9.33
assigned                        5        1.46
count                           5        1.46
open_count                      5        1.46
events                          4        1.17
head                            4        1.17
tail                            4        1.17
total                       1,148      334.76
=====================  ==========  ==========

===================  ==========  ==========
register             flip-flops  area (um2)
===================  ==========  ==========
g_entry.entry_value         512      149.30
capture_data                 96       27.99
out_data                     64       18.66
skid_data                    64       18.66
vertex_high                  32        9.33
tag_item                     22        6.42
event_number                 16        4.67
dropped_tracks               12        3.50
fit_cycles                   12        3.50
capture_item                  8        2.33
dropped_events                8        2.33
longest_gap                   8        2.33
read_row                      8        2.33
state                         8        2.33
track                         8        2.33
track_count                   8        2.33
tag_kind                      6        1.75
status_count                  5        1.46
status_left                   5        1.46
credit_used                   4        1.17
primary                       4        1.17
read_pointer                  4        1.17
vertex                        4        1.17
write_pointer                 4        1.17
tag_valid                     3        0.87
assoc_wait                    2        0.58
assoc_word                    2        0.58
capture_kind                  2        0.58
event_step                    2        0.58
assoc_busy                    1        0.29
capture_valid                 1        0.29
port_valid                    1        0.29
read_release                  1        0.29
rst                           1        0.29
skid_valid                    1        0.29
trailer_left                  1        0.29
vertex_low                    1        0.29
total                       941      274.40
===================  ==========  ==========

In the configuration unit, g_queue.entry_value is the status word queue (16 entries of 57 bits), and g_shadow.shadow_value, class_shift and z_window together are the eight shadow registers, 152 bits once the masked bits are left out.
In the output unit, g_entry.entry_value is the word FIFO (8 entries of 64 bits), capture_data holds the weight SRAM read, and out_data and skid_data are the port register and its skid buffer.

What can be recovered
---------------------

Ranked by the area recovered, without changing function or cycles:

1. One track delay line for all lanes. The six lines and the five input registers that feed only them hold 612 flip-flops and 178.4 um2 in every lane, and they hold the same values in all nine lanes, because every lane takes the track bus in the same cycle. A single line beside the lane array, with a receive register in each lane at the stage where the lane reads the value (36 bits: z0 and pT at the weight stage, first and last at the combine stage, shift and accept at stage 4), keeps every cycle and leaves 576 + 9 x 36 = 900 flip-flops in place of 5,508. That saves about 4,600 flip-flops and 1,340 um2 at 0.2916 um2 per DFFHQNx1, 7.1% of the cell area. In this netlist every one of these flip-flops also has a gate on its input (an INVx1, or a NOR2x1 with the reset for first and last), because the ASAP7 flip-flop has only QN, and those gates would go with it. in_z0 stays in every lane because the distance stage reads it, and lane 0's index and final lines move into the shared line unchanged. The cost is three more broadcasts of the bus kind over the lane array, which the notch stretches. Commit b052ec5 makes this change, and the section below gives its synthesized netlist by unit.
2. Latches for the two queues. g_queue.entry_value and g_entry.entry_value (1,424 bits, 415.2 um2) are written through one clock gate per entry already, which is the usual form of a latch array, and ASAP7's DHLx1 is 0.2187 um2 against 0.2916 um2. That saves about 104 um2 (0.5%), but latches fall outside the specification's scan replacement and need latch timing at sign-off, so the test plan would change.
3. The error bit of each status queue entry. It follows from the stored address (an address above 7), so the head register can form it, which saves 16 flip-flops (4.7 um2).

The rest is not recoverable under these terms.
g_pipe holds each lane's own g until 1/Z returns, and its length is the normalizer's latency.
The depth of the status queue (16) sets when the ingest is held, and that of the word FIFO (8) is counted against the rows in flight, so both change cycles.
The port register, the skid buffer and the read capture of the output unit are what its port budgets and the SRAM read need.

After the change
----------------

The same script on the synthesized netlist of commit b052ec5, with the shared delay line ``u_track_delay``::

  Netlist 1_2_yosys.v: 113,068 cells and 17,389.502 um2, the same as in synth_stat.txt.

==============  =======  ==========  ===========  ======  ==========  ======
unit            cells    flip-flops  clock gates  macros  area (um2)  share
==============  =======  ==========  ===========  ======  ==========  ======
u_fifo            2,119         733            9       0       327.7    1.9%
u_ingest            348          99            0       0        49.8    0.3%
u_config          3,306       1,148           24       0       534.6    3.1%
u_track_store       757         478            4       2       888.7    5.1%
u_sequencer       3,471         569            3       0       434.0    2.5%
g_lane[0]        10,139       1,005            3       0     1,268.7    7.3%
g_lane[1]        10,160         995            3       0     1,275.6    7.3%
g_lane[2]        10,113         981            3       0     1,268.4    7.3%
g_lane[3]        10,330         995            3       0     1,291.8    7.4%
g_lane[4]        10,098         981            3       0     1,269.3    7.3%
g_lane[5]        10,029         996            3       0     1,264.8    7.3%
g_lane[6]        10,061         999            3       0     1,262.8    7.3%
g_lane[7]        10,332       1,030            3       0     1,300.4    7.5%
g_lane[8]         9,919         964            3       0     1,250.5    7.2%
all lanes        91,181       8,946           27       0    11,452.3   65.9%
u_normalizer      6,106         468            0       0       754.6    4.3%
u_weight_store      661         282            1       6     2,177.7   12.5%
u_output          3,517         940           13       0       506.3    2.9%
u_core_reset          3           2            0       0         0.8    0.0%
u_track_delay     1,523         765            0       0       259.2    1.5%
top                   0           0            0       0         0.0    0.0%
ports                76           0            0       0         3.7    0.0%
total           113,068      14,430           81       8    17,389.5  100.0%
==============  =======  ==========  ===========  ======  ==========  ======

The flip-flops fall from 19,038 to 14,430 (4,608 fewer) and the area from 18,934.4 to 17,389.5 um2 (1,544.9 um2, 8.2%), more than the flip-flops alone, because the gates in front of the removed flip-flops went too.
A lane now holds 964 to 1,030 flip-flops against 1,557 to 1,770, and the shared line holds 765, close to the 781 that the stage table gives, since synthesis removes the constant top bit of the shift.
Lane 0 is no longer the largest, because the index and final flag now come from the line.

We take the shared line alone.
The error bit of the status queue (16 flip-flops) is left, since it would move a comparison onto the head register's path for 4.7 um2, and latches for the queues are outside the specification's scan plan.

Checks
------

The script's totals equal those of ``synth_stat.txt`` on both netlists (121,986 cells and 18,934.442280 um2, 113,068 cells and 17,389.501740 um2).
It was seen to fail on two bad inputs, each with exit status 1.
A copy of the netlist without one cell (``NAND2x1_ASAP7_75t_R _112963_``), against the original statistics file::

  area_breakdown: FAIL: one_cell_removed.v has 121985 cells and 18934.354800 um2, synth_stat.txt has 121986 cells and 18934.442280 um2

The netlist with the LVT sequential library left out of the Liberty list::

  area_breakdown: FAIL: no Liberty area for 2 cell types: DFFASRHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L

Not checked: the savings above are estimates from flip-flop area and were not synthesized, and the attribution of unnamed gates is the rule stated above, not a measurement.
