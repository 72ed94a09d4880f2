..
   ==========================================================================
   specification.rst : Rimu-BPD design, floorplan, clocking and test
   ==========================================================================

========================
Rimu-BPD Specification
========================

Rimu-BPD is the syndrome decoder of the qubit controller. It decodes one error
type of a quasi-cyclic CSS code by multiple-basis belief propagation, and the
chip carries two copies, one for X errors and one for Z errors. Syndrome
windows arrive from the syndrome aggregator, and the chosen correction leaves
toward the Pauli-frame logic, which samples it on a fixed cycle.

The block contains eight identical decoding engines and the top logic that
feeds and collects them. Each engine runs layered normalized min-sum with
damping on a generator set of the code, on the same window and in
lockstep. The top picks the syndrome-consistent candidate of least weight.
The block is built in ASAP7 as one engine partition placed eight times plus
the top, with 64 SRAM macros.

What is seen at the ports and through the registers is specified in the
Rimu-BPD Interface Specification. The bit-exact arithmetic and the sequencer
timing rule are specified in Rimu-BPD Decoding Arithmetic and Timing. This
document gives the design behind them, its floorplan and clocking, its test,
and the derivation of its sizes and margins. Figures marked as estimates are
replaced by the run records of the flow as they become available.


1. Overview
===========

1.1 Main figures
----------------

The main figures of the design are given in the following table.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Core clock                     1.1 GHz at SS, 0.63 V, 100 C (909 ps)
Window slot                    2,200 cycles, one window accepted a slot
Decode latency                 fixed, at most 2,300 cycles
Iterations                     12 a window, at most 160 cycles each
Engines                        8, one generator set each
Lanes an engine (LANES)        32
Layer limit (DMAX)             16 schedule entries
Macros an engine               4 posterior, 3 message, 1 schedule
Cells                          about 35,400 an engine without taps, and
                               14,000 at the top (estimates, section 8.1)
Flop ceilings                  7,500 an engine, 4,000 at the top
=============================  ===============================================

LANES stays at 32. Iteration time scales as 32 over LANES, so 16 lanes would
need up to 320 cycles an iteration. Twelve iterations would then take 3,840
cycles, over both the 2,200-cycle slot and the 2,300-cycle latency, so no
16-lane engine was synthesized. A gap in size after trial synthesis is
answered by correcting the size estimate, not by fewer lanes.

The corrected sizes are given against the first estimates in the following
table. They come from the engine of run r16 and the top of run r8, both
built in the clone of commit a586f6d. Placed cells are logic cells after
repair, without taps, fill and spare cells. The engine's registers include
its 9,180 FIFO latches.

==========================  ==========  ===========  ===========
Level                       First       Synthesized  Placed
                            estimate    cells        cells
==========================  ==========  ===========  ===========
Engine                      26,000      50,828       56,950
Top, without engines        14,000      9,807        14,100
Block, eight engines        222,000     416,431      469,700
==========================  ==========  ===========  ===========

The engine is about twice its first estimate. It holds 9,180 FIFO latches
where the first estimate counted the 3,584 flops of an 8-entry FIFO, and
about 35,000 logic cells against the 22,434 estimated (section 8.1).

1.2 Targets
-----------

The targets that each level must meet at sign-off, in all modes, are given
in the following table.

=================================  ===========================================
Target                             Limit
=================================  ===========================================
Setup and hold uncertainty         27 ps and 8 ps, hold also met at FF
Port budgets                       section 9.3
SLVT cells                         at most 32% of cells at each level
Engine utilization                 46%
Channels at the top                at most 12 um wide
Routing layers                     engine M1 to M6, top up to M7, M8 and M9
                                   for power
Static IR drop                     at most 3% a rail at 1.25 times the power
                                   of the sustained all-engine workload, from
                                   bumps at 50 um pitch
Scan chains                        at most 26 at the top boundary, none over
                                   2,800 flops, lengths within 10% of each
                                   other, scan wire under 4% of routed signal
                                   wire
Memory BIST                        March C- finished within 6,000 core cycles
=================================  ===========================================

The SRAM power used for IR analysis is an estimate of 1.4 mW for each 128x64
macro, 1.0 mW for each 64x64 macro and 0.6 mW for each 256x32 macro.


2. Codes
========

2.1 Code family and limits
--------------------------

The codes are surface-code windows and hypergraph-product codes, both
quasi-cyclic with circulants of size Z = 32. Their limits are given in the
following table.

=================================  ===========================================
Limit                              Value
=================================  ===========================================
Variables                          up to 1,024 (32 block columns)
Checks                             up to 1,024 (32 block rows)
Schedule entries a generator set   up to 128 (a weight-2 circulant takes two)
Entries in one layer               up to DMAX = 16
Transform entries a measured       up to 4
block
Syndrome window                    1 to 16 words of 64 bits
=================================  ===========================================

2.2 Generator sets
------------------

Each engine decodes with one generator set of the code. One set is the
measured one. The others are made of block-row combinations of the measured
rows, where a set row is the sum of measured rows each multiplied by a power
of x. The syndrome of such a row is the matching XOR of rotated measured
blocks, which the engine forms from its syndrome transform words. The
combinations are chosen by the schedule compiler of the reference model.

2.3 Layer limit
---------------

A layer holds the entries of one set block row. A measured row of a
hypergraph-product code has weight 7 or 8, and a set row that is the sum of
two measured rows with no common column has up to 16 circulants. Where the
two rows share a column with different shifts, the sum holds a weight-2
circulant of two entries, and equal shifts cancel, so a sum never has more
entries than its two rows together. DMAX is therefore 16. A code of 25 block
columns and 12 block rows of weight 7 (800 variables, 384 checks, 84
circulants) shows the need. One of its generator sets replaces a row by its
sum with a row that shares no column, which gives a 14-entry layer and 91
circulants, and a limit of 8 entries would reject it.

2.4 Schedule rules
------------------

The schedule compiler writes the edge schedule and the syndrome transform in
the word formats of the Rimu-BPD Interface Specification, section 6. A
schedule keeps the following rules:

1. A layer is a run of consecutive entries of one ROW, its last entry has
   LAYER_END set, the last used entry ends a layer, and each set block row
   forms one layer.
2. A layer holds at most DMAX entries.
3. A column appears at most once in a layer, or twice as a weight-2
   circulant, in which case the two entries are adjacent and the second has
   REPEAT set.
4. The entry with FIRST set is the first entry of its column in the
   iteration, and carries the column's PRIOR.
5. The twelve iterations meet the cycle budget of section 6.2 under the
   timing rule of Rimu-BPD Decoding Arithmetic and Timing, section 3.
6. A measured block has at most 4 valid transform entries.
7. Each block column below NCOLS appears in the schedule, so that all
   correction words below NCOLS come from written posteriors.

The engine checks two of these rules at decode time, a layer of more than
DMAX entries and a REPEAT entry that does not follow an entry of its column,
and sets ``ESTATUS.CFG_ERR`` when either is broken. A decode whose last write
comes after cycle 2,047 overruns, with the outcome that Rimu-BPD Decoding
Arithmetic and Timing, section 3, gives, and an iteration over 160 cycles
within that bound only shows in ``ITIME``. The compiler keeps the other rules
and rejects a code that cannot meet them. The results of a schedule that
breaks one of them are not specified.


3. Top level
============

The top fans each syndrome window out to the engines, selects the result and
carries configuration and test access. Its units are given in the following
table.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Syndrome fan-out       Holds one window (1,024 flops) at the west end, checks
                       its framing and replays it to all engines as 32
                       blocks of 32 bits, one block every 4 cycles, over an
                       equal-depth pipeline.
Selector               A compare-select chain along the spine with one
                       registered stage for each engine column, west to east,
                       by the rules of the Rimu-BPD Interface Specification,
                       section 3.2. The start command reaches each column
                       early by that column's number of stages, so the words
                       leave on the same cycle whichever engine won. They are
                       collected on one 34-bit bus that each stage ORs and
                       registers.
Ring node              One register stage of the configuration ring on
                       ``ring_clk``, with a four-phase handshake into ``clk``.
Configuration master   Carries out ring requests on the top registers and
                       drives a pipelined configuration bus to the engines,
                       so that each engine has one clock only.
Control and status     Enable, the idle state at a slot boundary, and the
                       sticky status bits.
TAP                    IEEE 1149.1 TAP on ``tck`` with memory BIST control,
                       program, status and scan setup.
BIST controller        March C- or a loaded program, broadcast to the
                       collars of all engines at core speed.
Reset synchronizers    One for each clock domain, and an equal-depth pipeline
                       that gives the engines a synchronous core reset, so
                       that all engines leave reset on the same cycle.
=====================  ======================================================


4. Engine
=========

4.1 Units
---------

An engine contains the five decoding units, the message FIFO, the SRAM
wrappers with their BIST collars, and the configuration registers. The units
are given in the following table.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Syndrome loader        Forms the set syndrome (1,024 flops) from the replayed
                       blocks. Each transform entry XORs a rotated measured
                       block into one set block row.
Check-node lanes       32 lanes. Each keeps min1, min2, the index of min1 and
                       the sign product of the layer being read, and a second
                       register set for the layer being written back.
                       Normalization and damping come from ``NORM``.
Cyclic shifters        Two of 256 bits (32 elements of 8 bits), forward on
                       the posterior read path and reverse on the write-back
                       path, both pipelined.
Iteration sequencer    Walks the edge schedule, issues one entry a cycle at
                       most, stalls on the hazards of section 5, counts the
                       12 iterations and owns the slot timeline.
Hard-decision unit     Reads the final posteriors, forms the residual
                       syndrome, the unsatisfied-check count and the weight,
                       and streams the correction words when chosen.
Message FIFO           Holds the variable-to-check message and the old
                       message of each entry between phase A and phase B
                       (section 5.3).
SRAM wrappers          One for each macro, with a BIST mux on every input and
                       a collar that compares reads and keeps a sticky fail
                       bit.
=====================  ======================================================

4.2 Memories
------------

Each engine has eight macros, each behind a wrapper. Their use is given in the
following table.

======================  =====  ================================================
Macro                   Count  Use
======================  =====  ================================================
fakeregfile_64x64       4      Posteriors, 32 lanes of 8 bits across the four.
(two-port)                     Words 0 to 31 and 32 to 63 are two banks of 32
                               block columns, chosen by window parity. Lane i
                               of word c is variable 32c + i. Macro k
                               (``u_post_k``) holds lanes 8k to 8k + 7, lane
                               8k + j in bits 8j to 8j + 7.
fakeregfile_128x64      3      Check-to-variable messages, one word for each
(two-port)                     schedule entry, 32 lanes of 6 bits across the
                               three. Lane i (check 32r + i of the entry's
                               row r) is bits 6i to 6i + 5 of a 192-bit word
                               whose bits 64k to 64k + 63 macro k
                               (``u_msg_k``) holds: macro 0 lanes 0 to 9 and
                               bits 0 to 3 of lane 10, macro 1 bits 4 and 5
                               of lane 10, lanes 11 to 20 and bits 0 and 1 of
                               lane 21, macro 2 bits 2 to 5 of lane 21 and
                               lanes 22 to 31.
fakeram7_256x32         1      Words 0 to 127 the edge schedule, words 128 to
(single-port)                  255 the syndrome transform.
======================  =====  ================================================

The use of each macro port over the slot is given in the following table.

=====================  ==============================  =========================
Port                   Read                            Write
=====================  ==============================  =========================
Posterior              phase A from the first issue,   phase B write-back, BIST
                       hard-decision pass, correction
                       stream, BIST
Message                phase A old message from        phase B new message,
                       iteration 1 on, BIST            BIST
Schedule (one port)    transform in cycles 0 to 127,   configuration in idle,
                       sequencer from cycle 128,       BIST
                       hard-decision pass from cycle
                       2,048, configuration in idle,
                       BIST
=====================  ==============================  =========================

In iteration 0 a column's first visit takes its prior from the schedule word
and all old messages count as zero, so no clearing pass is needed before a
window. Within the latency budget of section 6.2 the stream of window n ends
before window n + 1 first reads a posterior, and window n + 1 uses the other
bank, so the stream and the next decode do not meet on a port or a word.

The kit's models of the two-port macros do not have the ports of their LEF
views, so the project writes behavioural models of all three macros. A
two-port model reads before it writes, so a read of the address written in
the same cycle returns the old word. The timing rule keeps posterior reads
clear of such a cycle.

4.3 Message FIFO
----------------

Phase B needs each entry's variable-to-check message Q and its old message
R_old for damping, while phase A keeps the message macros' read port busy.
Each FIFO entry therefore holds 8 + 6 bits in each of 32 lanes. The FIFO has
20 entries (section 5.3) and is a latch array of 20 x 32 x 14 = 8,960 latch
bits. A single write-data register of 448 flops feeds all entries, and the
latches of each entry are opened by a clock gate of their own. As flops, the array alone
would exceed the engine's ceiling of 7,500 flops.

An entry is not read in the cycle in which it is written. Cycle-based and
event-driven simulators differ on a latch that opens at the reading edge, and
the rule keeps their results equal. The RTL asserts that the FIFO does not
overflow.


5. Pipeline and hazards
=======================

5.1 Phases
----------

One schedule entry enters the pipeline a cycle at most. Phase A reads the
posterior and message words, shifts the posteriors forward, subtracts the old
message and updates the lanes. Phase B of the previous layer runs at the same
time. It forms the new messages with normalization and damping, the new
posteriors, shifts them back and writes them. The arithmetic is given in
Rimu-BPD Decoding Arithmetic and Timing, section 2, and the issue cycle of
each entry by the timing rule of its section 3. The RTL follows that rule
cycle for cycle, and the testbench compares the engines' ``ITIME`` registers
with the reference model.

5.2 Hazard rules
----------------

The hazards of the pipeline and how they are avoided are given in the
following table.

==============================  ===============================================
Hazard                          Rule
==============================  ===============================================
Posterior read after write      An entry issues no earlier than the cycle
                                after the last write scheduled for its column
                                (timing rule 2), and a read in that cycle
                                returns the written word.
Lane register hand-over         The first entry of a layer issues no earlier
                                than 5 cycles before the previous layer's
                                phase B starts (timing rule 3), and phase B of
                                a layer waits until the previous one has
                                finished.
Column twice in a layer         Only as a REPEAT pair. Both entries read the
                                same posterior, and phase B adds the second
                                entry's message change to the first entry's
                                new posterior and writes the column once.
Message read after write        Each entry has its own message word, written
                                in phase B of one iteration and read in phase
                                A of the next, after its column's write.
FIFO overflow                   Bounded by section 5.3 and asserted in the RTL.
Last write against the          The decode must end by cycle 2,047. A later
hard-decision pass              last write is an overrun, and the result is
                                reported as not consistent.
==============================  ===============================================

The schedule compiler orders layers and entries to keep stalls low, putting
REPEAT partners together and reading late the columns that the previous
layers write late.

5.3 FIFO depth
--------------

An entry is pushed into the FIFO p cycles after it issues and popped in the
cycle in which phase B handles it, one entry a cycle from ``B[L]``. Its slot
can be written again from the next cycle. Let L be the oldest layer with an
entry in the FIFO in cycle x. From ``B[L]`` on, layer L holds
``d[L] - (x - B[L])`` slots, counting the entry being popped. Every later
entry, of layer L + 1 and possibly L + 2, issues one a cycle from
``B[L] - 5`` at the earliest (timing rule 3) and is in the FIFO only once it
has been pushed, so the later entries hold at most ``x - p - B[L] + 6``
slots, counting the entry being pushed. The sum is::

    d[L] + 6 - p

for any x from ``B[L]`` on, and less before it. The posterior read is
registered after the macro and the forward shifter follows, so p is at least
2 and the FIFO needs at most DMAX + 4 = 20 entries, whatever the further
depth of phase A.


6. Timeline of one window
=========================

6.1 Slot
--------

All engines follow the same fixed timeline from the start of the slot. Its
phases are given in the following table.

=================  ============================================================
Slot cycles        Work
=================  ============================================================
0 to 131           Syndrome transform. Measured block m arrives in cycle 4m,
                   and its up to 4 transform words are read in the 4 cycles
                   after it. The first schedule word is read once the
                   transform has released the schedule port at cycle 128.
132 to 2,047       Twelve iterations, the last posterior write at the latest
                   in cycle 2,047.
2,048 to 2,191     Hard-decision pass over up to 128 entries plus the
                   pipeline.
2,192              Result leaves the engine.
from 2,192         Selection along the spine, then the chosen engine's 32
                   correction words.
2,200              Earliest start of the next slot.
=================  ============================================================

The next slot starts while the current window is selected and streamed. Its
transform uses only the schedule macro, which the hard-decision pass has left
at cycle 2,191.

6.2 Cycle budget
----------------

The slot of 2,200 cycles carries 128 cycles of transform, 1,920 cycles of
decoding and 144 cycles of hard decision, which leaves 8 cycles. Twelve
iterations of 160 cycles are 1,920 cycles, counted from cycle 128 to the last
posterior write, which lands at cycle 2,047 at the latest. The first entry
issues at cycle 132, four cycles into that count, so the twelve iterations
together may take at most 1,916 cycles and at least one of them must end
below 160. An iteration of NENTRIES entries takes
at least NENTRIES cycles, which leaves 32 cycles of stalls and bubbles an
iteration for a set of 128 entries.

The decode latency adds the top's pipelines to the engine's fixed part. The
result is at the engine's port 2,194 cycles after ``slot_start`` reaches it,
and the last word of the stream 35 cycles after ``stream_go``. Of the 2,300
cycles allowed, 71 therefore remain for ``SLOT_DELAY``, the fan-out pipeline,
the selector chain and the output pipeline together.

6.3 Figures fixed by the RTL
----------------------------

Three figures are fixed by the RTL. They are given in the following table.

================  =======  ======================================================
Name              Cycles   Meaning
================  =======  ======================================================
SLOT_DELAY        5        From the edge that takes a window's last word to the
                           edge at which ``slot_start`` is high at the engine
                           ports (one input register and four spine stages).
DECODE_LATENCY    2,246    From the edge that takes a window's last word to the
                           edge that raises ``corr_last``: 1 input, 4 spine,
                           2,194 engine, 4 selector, 3 start, 4 engine stream,
                           4 candidate bus and 1 output register stages, and
                           31 further words. With E the edge that takes the
                           last word, ``corr_last`` is sampled high at edge
                           E + 2,247 and word 0 at edge E + 2,216.
RELEASE_DELAY     7        From the first clk edge with ``rst_n`` high to the
                           first edge at which ``syn_ready`` can be high (two
                           synchronizer and four spine stages, and the ready
                           register). The engines leave reset on the same edge.
================  =======  ======================================================

The testbench measures DECODE_LATENCY on every window and checks that it is
the same for all of them.


7. Formats
==========

The numeric formats of posteriors, messages, priors and the normalization and
damping factors are given in Rimu-BPD Decoding Arithmetic and Timing,
section 1. The edge schedule word and the syndrome transform word are given in
the Rimu-BPD Interface Specification, section 6, and the register map in its
section 5.


8. Floorplan
============

8.1 Engine
----------

The engine is a square of about 133 um (estimate) at 46% utilization, with
macros, cells and taps counted over the core. The four posterior macros form a
column on the west edge with their pins facing east, and the lanes run as bit
slices north to south beside them, so that the shifters' cross-lane wires are
vertical. The three message macros form a column on the east edge facing
west. The schedule macro stands near the sequencer with its pins toward it.
All engine ports are on the north edge. Signals and power use M1 to M6.

The side follows from the area estimate in the following table. The logic
cell area is the average implied by the first size estimate, an engine of
122 um with 26,000 cells and 7,150 flops (0.112 um2 a logic cell). The read
mux of the 20-entry FIFO adds about 8 cells a bit over that of an 8-entry
FIFO. Taps and end cells at the kit's tap distance of 25 um come to about 8
a row over 494 rows.

=====================================  =========  ==============  ============
Item                                   Count      Unit area um2   Area um2
=====================================  =========  ==============  ============
fakeregfile_64x64 (8.36 x 28 um)       4          234.1           936.3
fakeregfile_128x64 (8.36 x 33.6 um)    3          280.9           842.7
fakeram7_256x32 (8.36 x 42 um)         1          351.1           351.1
Scan flops (SDFHx1)                    4,014      0.3645          1,463.1
FIFO latches (DHLx1)                   8,960      0.2187          1,959.6
FIFO clock gates (ICGx1)               20         0.262           5.2
Logic cells                            22,434     0.112           2,511.6
Tap and end cells (TAPCELL)            3,900      0.0292          113.9
Total                                  39,328                     8,183.5
=====================================  =========  ==============  ============

At 46% the core is 8,183.5 / 0.46 = 17,790 um2, a square of 133.4 um. The
flop count is the earlier 7,150 less the 3,584 flops of an 8-entry FIFO plus
the 448-flop write register. The posterior column is 112 um high, so a square
leaves room for its halos, and the aspect ratio stays within 1.5.

Trial synthesis replaced these counts. The engine came out at about 52,000
cells, 7,204 flops and 9,180 latches, on a core of 156.6 x 150.1 um at 46.9%
(run r8 of the run records). The logic cells are about 35,000, so the
estimate of 22,434 was low by half, and the engine is about 157 um wide.

8.2 Top
-------

The top is a 2:1 rectangle. The engines stand in two rows of four, engine e in
column e mod 4 from the west and row e div 4 from the south. The north row is
mirrored about the x axis, so that both rows face a central east-west spine
with their port edges. The syndrome fan-out sits at the west end, the last
selector stage and the output registers at the east end, and the ring node,
TAP, BIST controller and scan ports along the south edge.

With an engine side a, channels c of at most 12 um between engine columns and
a spine s of at most 12 um, the die is::

    W = w_west + 4a + 3c + w_east,  H = h_south + 2a + s + h_north,  W = 2H.

The following table gives the die for a = 133 um (estimate). The top
floorplan takes the engine's size from its LEF view, so the die follows trial
synthesis: with the engine of run r8 it is 700.92 x 350.46 um (top run r1).

===================================  ===========
Item                                 um
===================================  ===========
Engine side a                        133
Channels c and spine s               12
South band h_south                   20
North margin h_north                 6
Die height H                         304
West band w_west                     24
East band w_east                     16
Die width W                          608
===================================  ===========

M7 is vertical in this kit and M8 and M9 carry power only, so every east-west
top signal runs in the spine on M4 and M6. A 12 um spine gives 250 tracks on
M4 (48 nm pitch) and 187 on M6 (64 nm pitch), 437 in all. The east-west wires
that cross the spine's busiest point are estimated in the following table.

=================================  =========
Bus                                Wires
=================================  =========
Syndrome replay                    38
Slot start and reset               2
Configuration bus                  51
BIST bus                           22
Selector chain                     27
Candidate bus                      34
Stream start, one an engine        8
Scan chains and test signals       50
Total                              232
=================================  =========

The spine is about 53% full, which leaves room for the router's detours. The
selector chain and the single ORed candidate bus keep it there, where eight
parallel result and candidate buses would need about 570 wires.

8.3 Partition boundary
----------------------

Every engine input and output except ``clk``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` is registered inside the engine at its boundary.
Every top route longer than one engine pitch gets a pipeline register, with
equal depth to all engines. The scan and test signals are exempt because a
register on ``scan_en`` at the boundary would delay it by one cycle at the
engines, so that both at-speed pulses of a capture would still see scan
enable high and nothing would be captured.

8.4 Spare cells
---------------

Both levels carry spare cells for metal-only changes. They are placed in
islands beside the logic that they would serve, with every input tied to a
tie cell of the island and every output open. Each island holds one kit,
whose cells are given in the following table with the ASAP7 areas (RVT,
row height 0.27 um). AO22x1 serves as the 2:1 mux, with one INVx2 of the
kit on its select, since the kit has no mux cell.

===========  ==========  ==========  ==============  ============  ============
Cell         Engine kit  Top kit     Unit area um2   Engine um2    Top um2
===========  ==========  ==========  ==============  ============  ============
INVx2        2           4           0.0583          0.1166        0.2333
NAND2x1      1           2           0.0875          0.0875        0.1750
NOR2x1       1           2           0.0875          0.0875        0.1750
AO22x1       1           2           0.1312          0.1312        0.2624
SDFHx1       1           2           0.3645          0.3645        0.7290
BUFx2        1           2           0.0729          0.0729        0.1458
BUFx4        1           1           0.1021          0.1021        0.1021
TIELOx1      1           1           0.0437          0.0437        0.0437
TIEHIx1      1           1           0.0437          0.0437        0.0437
Kit          10          17          --              1.0498        1.9100
===========  ==========  ==========  ==============  ============  ============

NAND2x1 inputs are tied high and all other inputs low. The scan flop's D,
SI and SE are tied low, so it is in no scan chain and has no timed data
path, but its clock pin is on the clock net of most of the island's flops.
A flop with a tied clock pin is an unclocked register, which the timer's
setup check reports and which no level may have. Every spare cell is
placed before the last detailed placement, then fixed, and kept from
repair. The flops are kept from repair only once the clock tree has put
their clock pins on its leaves. Instance names begin with ``spare_``
(``spare_lane_7_5``), so that cell counts can give them apart.

An island is placed at the centre of the placed cells whose names it
lists. An island of several parts splits those cells west to east into
parts of equal count and takes one kit in each. The islands of both
levels are given in the following table.

========  ============================================  ========  ======
Level     Island (cells served)                         Parts     Kits
========  ============================================  ========  ======
Engine    One at each lane (``g_lane[k]``)              1 each    32
Engine    Sequencer (``u_sequencer``)                   2         2
Engine    Syndrome loader (``u_loader``)                1         1
Engine    Shifters (``u_forward``, ``u_reverse``)       1         1
Top       Selector chain (``u_selector``)               8         8
Top       BIST controller (``u_mbist``)                 2         2
Top       TAP (``u_tap``)                               1         1
Top       Ring node, configuration master               2         2
Top       Syndrome fan-out (``u_fanout``)               4         4
Top       Replay spine (``u_replay_spine``)             4         4
========  ============================================  ========  ======

The engine's 36 kits take 37.8 um2, 0.41% of its standard-cell area
(9,143.0 um2 in engine run r16) and 0.16 points of utilization. The share
is kept this small by the utilization limit. The engine is floorplanned at
46%, repair may add up to 3 points, and run r16 stood at 48.71%, which
leaves 67 um2 below 49%. The kits take about half of that and leave the
rest to repair (48.38% in engine run r17). The top's 21 kits take
40.1 um2, 1.86% of its standard-cell area (2,157.7 um2 in top run r8), in
the spine's rows.


9. Clocking and modes
=====================

9.1 Clocks
----------

The block has three clocks, ``clk`` at 1.1 GHz, ``ring_clk`` at 100 MHz and
``tck`` at 25 MHz, all asynchronous to each other. The engines have ``clk``
only. Crossings between the clocks use the four-phase handshake of the ring,
the handshake of the BIST start and status, and the reset synchronizers, and
each path between clocks is bounded to one ``clk`` period. ``clk`` enters at
the centre of the south edge, and its tree at the top balances the engine
pins against the insertion delay inside each engine. The tree builder takes
the largest insertion delay of the engine's model (231 ps for a rising clock
at SS in engine run r22), which the FIFO latches behind the slot clock gates
set, whereas the engine's port registers sit about 212 ps into its tree.
The engine pins take the tree's clock with no delay buffer, and the skew
left between the port registers of the two levels stays within the
allowance of section 9.3: in top run r16 the engines' port registers are
clocked 26.1 ps after the top's on average at SS, and the worst boundary
path has 83.0 ps of skew.

9.2 Modes
---------

The four modes are given in the following table.

=========  =========  ==========  =========  =========  ==============================
Mode       clk        ring_clk    scan_en    test_mode  Timed paths
=========  =========  ==========  =========  =========  ==============================
func       909 ps     10 ns       0          0          decoding, ring, TAP
shift      10 ns      10 ns       1          1          scan chains at 100 MHz,
                                                        lockup latches, scan ports
capture    909 ps     10 ns       0          1          at-speed launch and capture
mbist      909 ps     10 ns       0          0          BIST muxes and collars at
                                                        core speed
=========  =========  ==========  =========  =========  ==============================

``tck`` is timed at 40 ns in all modes and held low in shift. With
``test_mode`` high the reset synchronizers are bypassed.

9.3 Timing budgets
------------------

A stage at ``clk`` has 909 ps less 27 ps of setup uncertainty, or 882 ps. Hold
is checked with 8 ps of uncertainty at SS and at FF. The port budgets are the
external share of a period. They are given in the following table with the
time left inside the block after the uncertainty.

============================  =====  ========  ==========  ===================
Port                          Dir    Budget    Period      Left inside
============================  =====  ========  ==========  ===================
``syn_*``                     in     410 ps    909 ps      472 ps
``syn_ready``                 out    410 ps    909 ps      472 ps
``corr_*``                    out    365 ps    909 ps      517 ps
``ring_*``                    both   4.5 ns    10 ns       5,473 ps
``scan_*`` (shift)            both   4.5 ns    10 ns       5,473 ps
``tms``, ``tdi``              in     18 ns     40 ns       21,973 ps
``tdo``                       out    18 ns     40 ns       1,973 ps, launched
                                                           on the falling edge
============================  =====  ========  ==========  ===================

Every functional engine port is registered at the engine boundary, and the
top puts a pipeline register at most one engine pitch from each engine pin
(section 8.3). The engine's input and output delays are the top's share of
such a path, derived at SS in the following table.

==========================================  ========
Share of a boundary path                    Delay
==========================================  ========
Top register, clock to output               90 ps
170 um of M4 and M5 in four segments        200 ps
5% late derate on the above                 15 ps
Skew, top against engine port registers     85 ps
Margin for detours round a macro            25 ps
Input and output delay of the engine        415 ps
==========================================  ========

The engine keeps 909 - 27 - 415 = 467 ps for its side of either path, of
which its boundary register uses about 100 ps. The minimum delays are 0, so
that hold at the engine's port registers holds for a top register clocked
up to the whole skew allowance late.

The skew of a boundary path is taken as static timing charges it: the late
clock arrival at the launching register less the early clock arrival at the
capturing register, less the credit for the common part of the two clock
paths (clock reconvergence pessimism removal). The project's own flat
timing check takes it on the routed layouts of both levels with extracted
parasitics, in the functional mode, at SS and at FF, and in each direction
(top to engine and engine to top), and the worst path must stay within
the allowance of the table.

The allowance is derived from the layout. Only the top's tree up to its
branch to the engines is common to both registers of a boundary path, about
105 ps at SS. Below that branch about 330 ps of clock path lead to each of
the two registers, the engine's own tree of about 200 ps included, and the
two derates charge about 6% of these 660 ps. The port registers of each
level also spread over about 15 ps, and the worst path of a direction pairs
a late register of one level with an early one of the other. Top run r9
(engine r16) and the integration trial r11 (engine r19, top at six threads)
measured the skews in the following table. In r11 the engines' port
registers were clocked 8.2 ps after the top's at SS and 17.0 ps after at FF.
The allowance of 85 ps is the worst of them with about 15% margin.

=============  ===========  ===============  ===============
Corner         Run          Top to engine    Engine to top
=============  ===========  ===============  ===============
SS             r9           56.4 ps          44.9 ps
SS             r11          44.9 ps          73.9 ps
FF             r9           25.5 ps          36.0 ps
FF             r11          17.6 ps          59.3 ps
=============  ===========  ===============  ===============

A register stands right before and right after every macro. A macro read
takes 218 ps, or 240 ps with the 10% derate that a typical-only macro model
gets. The stage into the macro holds only the BIST mux and a short wire, and
the stage out of it only the read and a short wire, both far inside 882 ps.
Without these registers the read would share a stage with the sequencer's
address logic or the shifter, across an engine whose paths are set by wire.


10. Test
========

10.1 Memory BIST
----------------

The BIST controller drives address, operation and background to the collars
of all engines at once, one operation a cycle at core speed. A collar
ignores addresses beyond its macro's depth. During every March write the
two-port collars also read the address completed just before and compare it,
so both ports of each two-port macro work in the same cycle. Each collar
keeps a sticky fail bit, and the 64 fail bits report pass or fail for each
engine and macro. The scheme is the serially loaded March controller and the
parallel test of identical blocks with per-block diagnosis used in built-in
test of replicated switch fabrics.

March C- takes 10 operations an address over 256 addresses, or 2,560 cycles.
The broadcast pipeline and the collection of the fail bits over the
configuration bus add a few tens of cycles, so a run takes about 2,600 cycles
(estimate) against the limit of 6,000. A loaded program of up to 8 elements
of 4 operations can take up to 8,192 cycles, and the limit applies to March
C- only. The FIFO latch array is not a macro and is not tested by BIST. It is
tested through scan capture (section 10.3).

10.2 Scan
---------

Every flop except those of the TAP and of the reset synchronizers is a scan
flop. Core resets are synchronous because the kit's scan flops have no
asynchronous reset. Clock gates take their test enable from ``scan_en``, so
the FIFO latches are transparent in shift and are written as in function in
capture. The latches are not on the chains, and section 10.3 gives their
test. Neither are the spare flops of section 8.4, whose scan inputs are tied
low.

The chains are derived from the flop ceilings. An engine of at most 7,500
flops has 3 chains of at most 2,500 flops, ordered by placement. The top's
4,000 flops are split into 24 segments of at most 167 flops, each stitched
ahead of one engine chain. That gives 24 chains at the boundary, under the
limit of 26, each of at most 2,500 + 167 = 2,667 flops, under the limit of
2,800. The eight engines are identical and the segments differ by one flop at
most, so the chains differ by a few flops, well within 10%. At the engine
estimate of section 8.1 a chain holds about 1,340 engine flops plus its top
segment.

A lockup latch stands at the entry of each engine chain, inside the engine,
because the engine's clock arrives later than the top's and hold would fail at
FF in shift. Another stands wherever a top segment changes clock domain. In
serial mode each chain after the first is fed from the previous engine's
chain, so a third kind stands at each of the 23 joins, on the serial input of
the chain's serial-mode mux. It takes the ``clk`` of the engine that drives
the join and is open while that clock is low, so the join holds in shift
while the clock of the segment's first flop (``clk`` or ``ring_clk``) lags
that engine's clock by less than about half the shift period.
``scan_en``, ``test_mode`` and the scan data are not registered at the
partition boundary (section 8.3), and ``scan_en`` is distributed by a buffer
tree.

Scan wire is held under 4% of the routed signal wire. It is the wire of
every net that feeds only scan pins (SI, SE, a clock gate's test enable, a
lockup latch, a scan port or a partition's scan pin), directly or through
gates that feed only such nets, and the branch to each SI pin of a
functional net. Each of an engine's
7,240 scan flops needs an SE and an SI connection, and the shortest tree
through the engine's SE pins alone is about 7.4 mm, or 2% of its 370 mm of
signal wire, so both the SI wires and the ``scan_en`` tree must come close to
the shortest that the placement allows. The engine's chains are therefore
stitched twice. The first stitch, on the first global placement, lets the
scan pins follow the chain ends. The timed placement then moves the flops,
and each chain is stitched again on the legal placement: the flops are shared
out in three strips from the west, and each chain runs from its lockup latch
to its ``scan_out`` buffer. The order is the shortest path between those two
ends (nearest neighbour, then 2-opt, in which every edge over 10 um is also
tried against every other edge, since nearest neighbour leaves a long run
back to the fixed end). Each flop then takes the place in the chain where
the distance from the previous flop's QN net to its SI pin is least. The
``scan_en`` tree is then built again along the shortest spanning tree of its
loads, cut into nets of at most 40 loads and 45 um of tree edges, each
driven by a buffer on the load where it is cut, and is kept from later
repair. ``scan_en`` is timed in shift alone, at 100 MHz, so the depth of
such a tree costs no timing at the core clock, and repair otherwise
rebuilds it as a timed net with more wire. The top's ``scan_en`` is built
the same way.

The top's layout and GDS hold the eight engines, so the top's routed signal
wire and scan wire are those of the whole block, the engines' included. The
4% target is therefore judged on the whole block, each engine counted with
the wire of its own layout, and the top's own share is reported beside it.

The top's own share has a floor above 4%. Every top flop stands on the
spine, and each of the 24 chains enters and leaves at a south-edge scan
port, so each chain crosses the south engine row twice: up from its
``scan_in`` port to its top segment, and down from its engine's ``scan_out``
pin to its ``scan_out`` port. The engine pins stand 179.8 um above the south
edge, so the 48 runs take at least 8.63 mm, about 5% of the top's own routed
signal wire, before ``scan_en`` or any segment is counted.

The top's chains are laid out so that no other scan wire runs far. Chain N
starts where chain N - 1 returns, at that engine's ``scan_out`` pin. The
serial-mode mux of chain N stands there on the spine, and the ``scan_in``
port of chain N and the ``scan_out`` port of chain N - 1 stand straight
below it on the south edge, so that each crossing is straight and no join
runs along the spine. Each top segment is the shortest path of its flops
from that point to its engine's ``scan_in`` pin, found as for the engine.
The bands beside the engine rows hold no rows, so that repair buffers the
crossings at their ends and not in the west band, 60 um off their way.


10.3 FIFO latch array
---------------------

The 9,180 latches of each engine's message FIFO (section 4.3) are tested by
the scan patterns, as state between the write-data register and the lane
registers. Scan loads the flops that feed the array and unloads the flops
that read it, and the latches are written and read in capture as in
function. The flops around the array in the final netlist of engine run r16
are given in the following table.

======================  ================================================  =====
Role                    Registers                                         Flops
======================  ================================================  =====
Write data              ``check_value`` and ``check_message`` of the 32   459
                        lanes, ``node_column``, ``node_shift`` and
                        ``node_partner`` of the sequencer
Slot enable             valid and decision bits of the sequencer's        7
                        ``stage_check``, ``fifo_slot``
Read select             ``read_select`` and ``active`` of the write-back  21
                        unit
Observers               ``stored_value_q``, ``old_value_q`` and           491
                        ``negative_q`` of the lanes, ``damp_column``,
                        ``damp_shift`` and ``damp_pair`` of the
                        write-back unit
======================  ================================================  =====

Each latch's D pin is driven from one write-data flop through buffers and
inverters alone, its clock pin from one of the 20 clock gates through the
clock tree, and its Q pin reaches only D pins of observing flops, through
the one-hot read mux. Besides the latches, the observers' D cones hold only
the read select flops and the lanes' ``norm_sign`` flops, which enter
``negative_q``. Every clock gate takes its enable from scan flops alone, its
test enable from ``scan_en`` and its clock from ``clk``.

In shift the clock gates are open, so every latch follows its write-data flop
and the whole array holds the loaded write-data word when the load ends. In
capture a slot opens in the high phase after a capture edge at which the
check stage holds a valid entry that is not a decision and ``fifo_slot``
names the slot, and takes the write-data word of that edge. A slot is read
combinationally into the observers at every capture edge at which
``read_select`` names it and ``active`` is set. A bit written in shift
therefore reaches a chain flop at the first capture edge, and a bit written
in capture reaches one at the second, so both fit in the two at-speed pulses
of a capture.

The project's FIFO capture check shows this on the final netlist of engine
run r16 with the kit's cell models. One latch bit is stuck in a copy of the
netlist, and the same pattern is simulated on both netlists. The steps of
the pattern are given in the following table, for slot 13, FIFO bit 304
(bit 4 of lane 21's check value) stuck at 1.

===========  ===================================================================
Step         Action
===========  ===================================================================
Load         The lane's write-data word, and with it every slot, holds 1 at the
             bit. The check stage holds a valid entry for slot 13, and a layer
             waits in the write-back unit with ``read_select`` on slot 13 and
             ``active`` low.
Edge 1       The lane writes a check value of 42 (posterior 63 less an old
             message of 21), whose bit 4 is 0. Slot 13 opens and takes it.
             ``active`` rises, and nothing is read.
Edge 2       Slot 13 is read into the lane's observers and the write-back
             unit's control flops.
Unload       The three chains are shifted out.
===========  ===================================================================

Every bit of the written lane word and control word is the complement of
the loaded one, so the fault-free unload shows that the capture wrote all
25 bits and read them back. The results on the run r16 netlist are given in
the following table.

======================  ==================================================
Run                     Result
======================  ==================================================
Fault-free              26 of 26 observers hold the word written in
                        capture, no unknown bit in the unload
Bit stuck at 1          one unload bit differs, at ``scan_out[1]`` after
                        2,172 unload shifts (``stored_value_q[4]`` of lane
                        21 holds 1 against 0)
Bit stuck at 0          no unload bit differs, because 0 is the value that
                        this pattern writes (the check's planted fault)
======================  ==================================================

The stuck-at faults at the pins of the array's latches and clock gates, and
the two-pulse patterns that reach them, are given in the following table.

============================  ======  ==========================================
Fault                         Count   Pattern
============================  ======  ==========================================
Latch D or Q stuck at v       36,720  Write the complement of v in shift or
                                      capture and read the slot.
Latch clock stuck at 1        9,180   Load the slot, change the write-data bit
                                      at edge 1 with the slot closed, and read
                                      the slot at edge 2.
Latch clock stuck at 0        9,180   Write 0 and 1 in two patterns and read
                                      the slot in each.
Gate enable stuck at 0        20      Write the slot in capture with a word
                                      that differs from the loaded one.
Gate enable, test enable or   60      As a latch clock stuck at 1, for the
output stuck at 1                     whole slot.
Gate output or test enable    80      As a latch clock stuck at 0, for the
stuck at 0, gate clock stuck          whole slot.
at 0 or 1
============================  ======  ==========================================

All 55,240 pin faults can thus be reached by patterns of this kind. Of
these, 45,980 (83.2%) are found by a single pattern. The other 9,260 leave
a latch holding its power-up value or the previous pattern's word, which a
pattern generator counts as unknown, so each needs two patterns with
opposite data. These figures rest on the netlist structure and on the one
simulated fault. No production pattern set has been generated for the
array, so its coverage by such a set is not measured. Transition faults of
the write and read paths, and bridges between neighbouring latches of the
kind that March tests find in the macros, are not counted.


11. Power and IR
================

11.1 Power
----------

The workload's power is measured on the routed design with the activity of
the testbench's sustained workload, and is left to the run records. The SRAM
estimates give 8.8 mW an engine, 70.4 mW for the eight engines.

11.2 Grid
---------

A mesh on M8 and M9 is fed from bumps on a 50 um grid, with VDD and VSS
alternating in a checkerboard, so that each rail has one bump every 5,000
um2. On a die of 608 x 304 um that is a grid of 12 x 6 bumps, 36 for each rail
(estimate). Each bump is modelled as source points on the straps under its
pad. The mesh connects down through M7 to the M6 straps of each engine,
whose grid runs on M1 to M6.

11.3 IR split
-------------

The static drop scales with current, so 3% at 1.25 times the workload's
power is 2.4% at the workload's own power. The drops of the two levels add,
and the share of each is given in the following table at 0.63 V.

===========================  =========  ========
Level                        Share      Drop
===========================  =========  ========
Engine, inside               0.4%       2.5 mV
Top, bumps to engine pins    2.0%       12.6 mV
Total                        2.4%       15.1 mV
===========================  =========  ========

The top takes the larger share because the current of all engines crosses
the top's mesh from bumps that the checkerboard spaces 100 um apart on each
rail along a row, while the grid of an engine spans only its 133 um.
