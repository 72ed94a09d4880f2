..
   ==========================================================================
   integration.rst : placing Rimu-BPD on the chip
   ==========================================================================

===========================
Rimu-BPD Integration Notes
===========================

Rimu-BPD is delivered as one hardened block that the chip places twice, one
copy for X errors and one for Z errors. The two copies are identical, down to
the GDS, and differ only by their position on the configuration ring and the
TAP chain. Each copy takes syndrome windows from the aggregator on its west
edge and sends corrections to the Pauli-frame logic from its east edge. The
block holds eight instances of the hardened engine partition ``rimu_engine``
and the top logic. The ports, registers and transfer rules are those of the
Rimu-BPD Interface Specification. The design, floorplan and budgets are given
in the Rimu-BPD Specification.

These notes describe release 1.0 with its repairs. Its figures come from
the layouts of top run r16 and engine run r22, judged by the sign-off runs
and own checks of runs r15 and r16 (commits 96de72e and dbbcb45), unless
another run is named. What that run
left open is given in section 11.


1. Views
========

1.1 Files
---------

``make handoff`` brings both levels to GDS as the full sign-off does, writes
the views of both levels under ``build/handoff/``, writes the timing
reports of section 10 and checks the views. The views are given in the
following table, with their paths under ``build/handoff/``.

===============  ===================================  ======================================
View             rimu_bpd                             rimu_engine
===============  ===================================  ======================================
GDS              ``rimu_bpd/rimu_bpd.gds``, with the  ``rimu_engine/rimu_engine.gds``
                 eight engines merged in
LEF abstract     ``rimu_bpd/rimu_bpd.lef``            ``rimu_engine/rimu_engine.lef``
Liberty          ``rimu_bpd/rimu_bpd_CORNER.lib``     ``rimu_engine/rimu_engine_CORNER.lib``
Netlist          ``rimu_bpd/rimu_bpd.v``              ``rimu_engine/rimu_engine.v``
SPEF             ``rimu_bpd/rimu_bpd_CORNER.spef``    ``rimu_engine/rimu_engine_CORNER.spef``
SDC              ``rimu_bpd/rimu_bpd_MODE.sdc``       ``rimu_engine/rimu_engine_MODE.sdc``
===============  ===================================  ======================================

CORNER is ``slow``, ``typical`` or ``fast`` and MODE is ``func``,
``shift``, ``capture`` or ``mbist``. The netlists are the final netlists of
the layouts, with the scan chains stitched, and the top's netlist holds the
engines as instances of ``rimu_engine``. ``build/handoff/MANIFEST`` lists
every view with its size and SHA-256 checksum, the commit that built it,
whether the working tree differed from that commit, and a checksum of the
content key of each level's final layout.

1.2 Corners
-----------

The views are written one corner a session, at the corners given in the
following table. The kit has one set of extraction rules, so the three SPEF
files of a level hold the same extraction, written again in each session.

========  ========  =========  ============
Corner    Library   Voltage    Temperature
========  ========  =========  ============
slow      SS        0.63 V     100 C
typical   TT        0.70 V     25 C
fast      FF        0.77 V     0 C
========  ========  =========  ============

The SRAM macros have a typical timing model only, which is derated by 10%
at every corner. Every figure of a path through a macro is therefore an
estimate.

1.3 Timing models
-----------------

The Liberty models are written from the func constraints without their
driving cell, on the extracted layout with clocks propagated. Each model
carries the insertion delay of its clock tree on its clock pins, so the chip
balances its tree to those pins as it would to a macro's clock pin. The
models hold the func mode alone, and the test modes are timed with the
netlists, parasitics and mode SDC files.

The clock-to-output arcs of the models carry no derate, while their setup and
hold arcs already include the block's 5% derates. The chip therefore applies
the 5% cell derates of the block's SDC to the model. Timed that way, the
model of ``rimu_bpd`` agreed with flat timing of both netlists, with the
parasitics of every engine copy, at every port path within its own clock,
to 1.7 ps at SS and 1.3 ps at FF (check ``checks.handoff_model`` on the
views of run r16, section 1.5). In a trial session on the views of run r14 without the
derates, the clock-to-output arcs read about 5% short of flat timing.

The models leave out the exceptions between clocks. A path from a port into
another clock's registers, which the SDC bounds by ``set_max_delay``
without clock latency, is therefore not bounded in the model. In func mode
such paths run from ``scan_in`` into the ring node's registers. They are
timed with the netlist and the mode SDC.

1.4 Constraints
---------------

Each mode has one SDC file of each level, written out from the timer after
the block's constraints were read with the mode selected. A file needs no
variable or helper script, and holds the clocks, uncertainty, derates, case
analysis, port drive and load, the port budgets and the exceptions of its
mode. The port budgets count from the clock arrival at one register near the
mean arrival of the routed tree, which each ``set_input_delay`` and
``set_output_delay`` names by ``-reference_pin``. The files are meant for the
block's netlist and parasitics. The func and mbist files of a level are
identical, because the two modes differ only in what the design does, not
in its constraints.

1.5 Checks of the views
-----------------------

``make handoff`` runs the checks given in the following table after the
views are written, each also on a planted fault, and fails when one fails.
``make checks`` runs them too, and they fail there when the views have not
been written.

===========================  ===================================================
Check                        Test
===========================  ===================================================
``checks.handoff_pins``      Every pin of each level's LEF against the routed
                             DEF of that level, by name, direction, use, layer
                             and shape, and the abstract's size against the die.
``checks.handoff_sdc``       Each mode SDC read back against the final netlist
                             in a session without the mode variable, without a
                             warning, written again to the same commands, with
                             the mode's clk period and ``test_mode`` value.
                             As the timer writes them, its constraints must
                             equal those of the block's constraints read with
                             the mode set, reference pins aside, and every kind
                             of constraint that those run must be written.
``checks.handoff_model``     The top's model against flat timing of both
                             netlists at SS and FF, slack at every port within
                             its clock, within 10 ps.
===========================  ===================================================


2. Pins and placement
=====================

The block is a 2:1 rectangle of 703.080 x 351.540 um (top run r16). Its
signal pins are 24 nm wide and 84 nm deep, on M4 on the west and east edges
and on M5 on the south edge. No pin is on the north edge. The syndrome pins
stand on the west edge and the correction pins on the east edge, both level
with the spine between the two engine rows. ``clk`` and ``rst_n`` stand
near the centre of the south edge, and the scan, ring and TAP pins along
it.

The block routes signals on M1 to M7 and its power mesh on M8 and M9. Its
abstract blocks M1 to M9 over the whole die, so the chip routes nothing
across the block. The aggregator should sit west of the block and the
Pauli-frame logic east of it, because the syndrome and correction ports have
short budgets at 1.1 GHz.

.. include:: integration_pins.rst


3. Clocks and resets
====================

3.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other, and the chip need not align their edges.

==========  ==========  ======================================================
Clock       Frequency   Use
==========  ==========  ======================================================
clk         1.1 GHz     decoding, syndrome and correction ports, configuration
                        master, memory BIST, at-speed capture
ring_clk    100 MHz     configuration ring node
tck         25 MHz      TAP
==========  ==========  ======================================================

In scan shift ``clk`` and ``ring_clk`` both run at 100 MHz in phase and
``tck`` is held low.

3.2 Clock insertion
-------------------

The insertion delay from each clock pin to the registers of the block is
given in the following table, as the earliest and latest arrival with the
derates, in func mode. At ``clk`` the engines' registers count through
their models' clock tree delays, and the latest arrival is at an engine.
The earliest is at the lockup latches of the serial-mode joins, which take
the ``clk`` net at each engine's pin (section 8.4). The figures come from
the timing reports of section 10 on the layouts of top run r16 and engine
run r22.

==========  ===================  ===================
Clock pin   SS (ps)              FF (ps)
==========  ===================  ===================
clk         364.8 to 485.7       247.0 to 322.4
ring_clk    131.1 to 157.7       89.4 to 106.2
tck         149.8 to 178.9       100.2 to 118.0
==========  ===================  ===================

Inside an engine the tree takes 188.7 to 252.8 ps at SS and 119.3 to
160.2 ps at FF from the engine's own ``clk`` pin (run r22).

3.3 Resets
----------

Each clock has an active-low reset, asserted asynchronously at the pin and
released synchronously inside the block. The resets are given in the
following table, with the minimum asserted lengths that the Rimu-BPD
Interface Specification, section 1, fixes.

============  ====================  =============================================
Reset         Minimum length        Effect
============  ====================  =============================================
rst_n         64 clk cycles and     All ``clk`` logic and every engine return to
              4 ring_clk cycles,    their reset state. The configuration
              both clocks running   registers, the status and ``CONFIGURED`` are
                                    cleared, and a window being received is
                                    discarded. The macro contents are kept but
                                    are no longer trusted. ``syn_ready`` falls
                                    with the pin and ``corr_valid`` is low from
                                    the first clk edge in reset. A ring request
                                    in flight completes without being applied,
                                    and ``RING_LOST`` is set.
ring_rst_n    4 ring_clk cycles     The ring node drops any frame in progress,
              and 8 clk cycles      forwards nothing, and holds
                                    ``ring_out_valid`` low from the first
                                    ring_clk edge in reset. A request already
                                    handed to the core completes there, and its
                                    response frame is lost. The read buffer is
                                    emptied.
trst_n        2 tck cycles          The TAP enters Test-Logic-Reset and selects
                                    IDCODE, and ``SCAN_SETUP.SERIAL`` is
                                    cleared. A BIST run already started goes on,
                                    and its result stays readable.
============  ====================  =============================================

After ``rst_n`` rises, ``syn_ready`` stays low for ``RELEASE_DELAY`` (7 clk
cycles), and the engines leave reset on the same edge. The ring and TAP
resets end on the second edge of their clock after the pin rises. A core
reset clears the configuration, so the chip's controller must write the whole
configuration again after it (section 5.3). With ``test_mode`` high the reset
synchronizers are bypassed and the resets act directly from the pins.


4. Syndrome and correction streams
==================================

4.1 Syndromes
-------------

The aggregator sends each window as ``WINDOW.LENGTH`` words of 64 bits on a
valid/ready interface, with ``syn_last`` on the last word. It may pause
between words, and must hold the word and ``syn_last`` while ``syn_valid`` is
high and ``syn_ready`` low. ``syn_ready`` stays low until the block can start
a slot for the window, so a window sent early is held off rather than lost,
and the block takes at most one window in 2,200 cycles. A window with a
wrong length is discarded and flagged in ``STATUS.FRAME_ERR``.

4.2 Fixed-cycle sampling of corrections
---------------------------------------

Each decoded window gives 32 correction words on 32 consecutive ``clk``
cycles with ``corr_valid`` high. ``corr_last`` is high on word 31. With E
the edge that took the window's last syndrome word, ``corr_last`` rises
after edge E + 2,246 (``DECODE_LATENCY``), so the frame logic samples it
high at edge E + 2,247 and word 0 at edge E + 2,216. ``corr_ok`` is constant
over the 32 words. The latency does not depend on the data or on gaps
between windows, so the Pauli-frame logic can sample on a fixed cycle
counted from the syndrome transfer, and ``corr_valid`` marks the same
cycles. There is no back-pressure, and the frame logic must take every word
on ``clk``.

The two copies have the same ``DECODE_LATENCY``. Windows of both error types
taken on the same edge therefore give their corrections on the same cycles,
and one frame update can apply both. A window with ``corr_ok`` low carries the
candidate with the fewest unsatisfied checks, and the frame logic decides
whether to apply it.


5. Configuration ring
=====================

5.1 Addressing
--------------

The ring carries 8-byte frames on ``ring_clk`` from node to node, and each
node adds one ``ring_clk`` cycle. A frame is addressed by hop count. The
ring master sets the hop count to the number of nodes between itself and the
target, every node decrements it, and the node that receives zero takes the
frame. The two copies of Rimu-BPD therefore need no address strap and carry
the same ID, and the chip tells them apart by their position. The addressed
node forwards the frame with hop count 15, and later nodes decrement that
too. A node 16 places after the target would take the frame again, so the
ring may hold at most 16 nodes.

5.2 Outcome of a request
------------------------

The addressed node writes a status byte into the returning frame, with the
codes of the Rimu-BPD Interface Specification, section 4.1. A WRITE or READ
that finds the core in reset or the handshake to the core busy returns
REFUSED and must be sent again. A READ is answered by a later FETCH frame,
which returns DATA once the read has completed. The master checks the status
of every returned frame.

5.3 Configuration sequence
--------------------------

A configuration is written while the block is idle, in this order:

1. ``WINDOW`` with the window length.
2. For each engine, ``CODE``, ``NORM`` and the 256 words of its schedule
   macro, which also clears words left by a BIST run.
3. ``CONTROL`` with ``CONFIGURED`` set, then with ``ENABLE`` set as well.
4. The aggregator sends one word with ``syn_last`` high, which ends the
   discarding that follows every core reset, power-up included, and sets
   ``FRAME_ERR`` (Interface Specification, section 3.1). Without it the
   first window is lost. ``CONTROL`` written with ``CLEAR``, ``CONFIGURED``
   and ``ENABLE`` set then clears ``FRAME_ERR``.

That is 1 + 8 x 258 = 2,065 writes before ``CONTROL``. Sent with at least 8
idle ``ring_clk`` cycles after each frame, one every 16 cycles, no write is
refused for a busy handshake (Interface Specification, section 4.2), and the
2,065 writes take 330 us. A write that starts fewer than 5 idle cycles after
a taken engine write is always refused, so they take at least 268 us. Writes
that are equal for every engine can go once to the broadcast addresses. A
memory BIST run clears ``CONFIGURED`` and ``ENABLE``, so the whole sequence
follows every BIST run.


6. Power
========

6.1 Supply and bumps
--------------------

The block takes ``VDD`` and ``VSS`` from bumps of 16 um on a 50 um grid
over the whole die, on its M9 mesh. Bump centres stand at x = 25 + 50c and
y = 25 + 50r um from the die's lower left corner, for column c from 0 to
13 and row r from 0 to 6. A bump is ``VDD`` where c + r is even and
``VSS`` where it is odd, which gives 49 bumps of each rail. Each pad lands
on the M9 straps of its rail under it. The straps are 4 um wide, and those of
each rail stand 10 um apart, between those of the other. M8 and M9
carry power only. The supply is 0.63 V at the SS corner.

The block took 625.1 mW at TT on the sustained workload, the eight engines
77.35 mW each (top run r16, engine run r22). At 0.70 V that is 0.89 A, or
18.2 mA for each ``VDD`` bump on average. The SRAM share of the power is an
estimate.

6.2 Static drop
---------------

The specification allows 3% of static drop a rail at 1.25 times the power of
the sustained workload, which is 2.4% at the workload's own power. The limit
covers the path from the bumps to the cells, and the specification shares
all of it between the two levels of the block. No part of it is left to the
chip, which must hold every bump at the supply voltage. The shares and the
measured drops are given in the following table, at the workload's power.

===========================  ==========  ================================
Level                        Share       Measured
===========================  ==========  ================================
Engine, inside               0.4%        0.34% (2.39 mV), run r22
Top, bumps to engine pins    2.0%        1.62% (11.3 mV), run r16
Total                        2.4%        1.96%
===========================  ==========  ================================

``make ir-map-engine`` and ``make ir-map-top IR_STAGE=6_final
IR_ENGINE_MW=77.35`` draw the drop of each rail in the open tool, the top
with each engine at its sign-off power. On the layouts of runs r22 and r16
they read 0.34% inside the engine and 1.56% on ``VDD`` and 1.62% on
``VSS`` at the top; the maps stand in the run records of r22 (in that of
r15) and r16.


7. TAP
======

Each copy has an IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction
register, which captures 0b0101. Data registers shift least significant bit
first. The instructions are given in the following table, from the
Rimu-BPD Interface Specification, section 7.1.

===========  ======  =======  =================================================
Name         Code    DR bits  Data register
===========  ======  =======  =================================================
IDCODE       0x1     32       0x1B0D5A3F, selected after reset
MBIST_CTRL   0x2     4        [0] START and [1] USE_PROGRAM, captures [0] BUSY,
                              [1] DONE, [2] FAIL, [3] REFUSED
MBIST_PROG   0x3     97       March program (section 9.2)
STATUS       0x4     96       fail bits, DONE, BUSY, REFUSED and the run's
                              cycle count (section 9.3), capture only
SCAN_SETUP   0x5     1        [0] SERIAL (section 8.4)
BYPASS       0xF     1        every other code selects it too
===========  ======  =======  =================================================

The TAP has no boundary-scan register, so the chip's own boundary scan stays
outside the block. The two copies carry the same IDCODE and are told apart
by their place in the chip's TAP chain. ``tdo`` changes on the falling edge
of ``tck`` and is driven at all times, so the copies are chained ``tdo`` to
``tdi`` and cannot share a ``tdo`` line. ``trst_n`` may be shared.


8. Scan
=======

8.1 Modes
---------

The chip sets the mode with the pins given in the following table.

=========  =========  ==========  ===========================================
Mode       scan_en    test_mode   Clocks
=========  =========  ==========  ===========================================
func       0          0           all at speed
shift      1          1           ``clk`` and ``ring_clk`` at 100 MHz in
                                  phase, ``tck`` low
capture    0          1           launch and capture pulses on ``clk`` at
                                  1.1 GHz, ``ring_clk`` timed at 10 ns
mbist      0          0           all at speed, BIST started from the TAP
=========  =========  ==========  ===========================================

8.2 Procedure
-------------

``test_mode`` is static and stays high for the whole test. A pattern is
applied as follows:

1. With ``scan_en`` high, shift the chains on ``clk`` and ``ring_clk``
   together at 100 MHz. Inputs change and outputs are read while both clocks
   are low.
2. Lower ``scan_en`` and wait at least one shift period.
3. Give two ``clk`` pulses 909 ps apart, the launch and the capture, with
   ``ring_clk`` still.
4. Raise ``scan_en`` and wait at least one shift period before the next
   shift edge.

``scan_en`` and ``test_mode`` go straight to the engines without a register,
so both at-speed pulses see ``scan_en`` low. ``scan_en`` is timed in shift
with the 4.5 ns scan budget, which is why the tester leaves a shift period
around each change of it. The scan shift and capture check of the project
ran this procedure on the final netlists of run r16 in the simulator
without timing. Every chain shifted out after exactly its length, and every engine
flop captured on both pulses.

8.3 Chains
----------

Each copy has 24 chains from ``scan_in[k]`` to ``scan_out[k]``. Chain
3e + j runs through a segment of top flops and then through chain j of
engine ``u_engine_e``. The chains of run r16, as the scan check traced
them (``build/checks/rimu_bpd_chains.txt``), are given in the following
table. The shift length is the flop count, since the lockup latches add no
cycle. A chain with an odd number of inversions between its pins gives out
the complement of the bits shifted in.

=======  ======  =======  ==========  =============  ==========
Chain    Engine  Flops    Top flops   Lockup         Inverts
                                      latches
=======  ======  =======  ==========  =============  ==========
0        0       2,551    127         1              yes
1        0       2,551    127         1              yes
2        0       2,551    127         1              yes
3        1       2,551    127         1              yes
4        1       2,551    127         1              yes
5        1       2,552    128         1              no
6        2       2,551    127         1              yes
7        2       2,552    128         1              no
8        2       2,552    128         1              no
9        3       2,552    128         2              no
10       3       2,552    128         2              no
11       3       2,552    128         1              no
12       4       2,551    127         1              yes
13       4       2,551    127         1              yes
14       4       2,552    128         1              no
15       5       2,551    127         1              yes
16       5       2,551    127         1              yes
17       5       2,552    128         1              no
18       6       2,551    127         1              yes
19       6       2,551    127         1              yes
20       6       2,552    128         1              no
21       7       2,551    127         1              yes
22       7       2,552    128         2              no
23       7       2,552    128         1              no
=======  ======  =======  ==========  =============  ==========

The block has lockup latches at the entry of every engine chain, wherever
a chain changes clock domain, and at each serial-mode join (section 8.4),
but none at ``scan_in``. The chip adds one where the scan flop that drives
``scan_in`` is on another clock tree.

8.4 Serial mode
---------------

For a tester with one scan channel, ``SCAN_SETUP.SERIAL`` joins the 24
chains into one of 61,235 flops, from ``scan_in[0]`` to ``scan_out[23]``,
which gives out the complement of the bits shifted in. SERIAL is loaded
through the TAP before the test, and ``trst_n`` must then stay high and
``tck`` low while the chains shift, because ``trst_n`` clears it.
Test-Logic-Reset entered by TMS keeps it.

Each of the 23 joins passes a lockup latch on the serial input of the
chain's serial-mode mux, clocked by the ``clk`` of the engine whose chain
ends there and open while it is low, so the serial chain holds 50 lockup
latches in all. The scan check traced the serial chain of run r16 through
every engine chain in order (``build/checks/rimu_bpd_serial_chains.txt``).


9. Memory BIST
==============

9.1 Procedure
-------------

The BIST tests all 64 macros at once at core speed. It is run through the
TAP while the block is idle, as follows:

1. For a program other than March C-, load it with ``MBIST_PROG``
   (section 9.2).
2. Load ``MBIST_CTRL`` with START set, and USE_PROGRAM set for a loaded
   program. The update starts the run, or sets REFUSED when the block is
   not idle.
3. Scan ``MBIST_CTRL`` until it captures DONE.
4. Read ``STATUS`` for the fail bits and the run's length in clk cycles.
5. Write the whole configuration again (section 5.3), since the run has
   cleared ``CONFIGURED`` and ``ENABLE`` and overwritten the memories.

March C- took 2,727 clk cycles at gate level on the final netlists of run
r16, within the specification's 6,000, and passed on all 64 macros. A run
with a fault planted in ``u_msg_1`` of ``u_engine_5`` reported that macro
alone.

9.2 Program format
------------------

A program is up to 8 elements of 12 bits, element 0 in bits 11:0, and bit 96
set to make it valid. An element holds ``[0]`` used, ``[1]`` descending,
``[3:2]`` the number of operations less one, and operations 0 to 3 in
``[5:4]`` to ``[11:10]``, each ``[0]`` write (1) or read (0) and ``[1]``
the data value. An element with ``[0]`` clear is skipped. Element addresses
run over 0 to 255, and each macro ignores addresses beyond its depth. The
default program is March C-, that is
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). A loaded
program may take up to 8,192 cycles.

9.3 Fail bits
-------------

``STATUS`` holds the fail bit of engine e and macro k at bit 8e + k, DONE at
bit 64, BUSY at 65, REFUSED at 66 and the run's clk cycles in bits 95:80.
The fail bits and the count read as zero until DONE. The macros of an
engine are numbered as given in the following table, and the lanes and
bits that each holds are given in the Rimu-BPD Specification, section 4.2.
The same bits stand in bits 15:8 of each engine's ``ESTATUS``, which the
ring reads.

======  =============  ======================
k       Instance       Macro
======  =============  ======================
0 to 3  ``u_post_0``   ``fakeregfile_64x64``,
        to             posteriors
        ``u_post_3``
4 to 6  ``u_msg_0``    ``fakeregfile_128x64``,
        to             messages
        ``u_msg_2``
7       ``u_sched``    ``fakeram7_256x32``,
                       schedule
======  =============  ======================


10. Timing reports
==================

10.1 Reports
------------

``make handoff`` times each level in each mode at SS and at FF, one corner a
session, on its extracted layout. The reports stand in
``build/handoff/reports/LEVEL/`` as ``MODE_CORNER_setup.rpt`` and
``MODE_CORNER_hold.rpt`` (the worst paths), ``MODE_CORNER_ports.rpt`` (the
worst path of each port group with its budget), ``MODE_CORNER_clocks.rpt``
(insertion and skew at the registers) and ``MODE_CORNER_summary.txt``, and
``summary.txt`` joins the summaries. The worst slacks of the layouts of top
run r16 and engine run r22 are given in the following table. Setup is taken
at the flops, macros and outputs, since the engine's FIFO latches borrow.

===========  =======  ===========  ==========  ===========  ==========
Level        Mode     Setup SS     Hold SS     Setup FF     Hold FF
===========  =======  ===========  ==========  ===========  ==========
rimu_bpd     func     +19.2 ps     +29.3 ps    +205.9 ps    +12.2 ps
rimu_bpd     shift    +170.2 ps    +29.3 ps    +287.8 ps    +12.2 ps
rimu_bpd     capture  +19.2 ps     +29.3 ps    +205.9 ps    +12.2 ps
rimu_bpd     mbist    +19.2 ps     +29.3 ps    +205.9 ps    +12.2 ps
rimu_engine  func     +19.9 ps     +24.9 ps    +253.0 ps    +9.3 ps
rimu_engine  shift    +1,829.4 ps  +24.9 ps    +2,568.3 ps  +9.3 ps
rimu_engine  capture  +19.9 ps     +24.9 ps    +253.0 ps    +9.3 ps
rimu_engine  mbist    +19.9 ps     +24.9 ps    +253.0 ps    +9.3 ps
===========  =======  ===========  ==========  ===========  ==========

In the engine's port reports the ``scan_in`` group shows 0.0 ps of setup
slack: each ``scan_in`` pin ends at a lockup latch, which borrows what the
path needs, and the report gives the time left to the start point in its
borrowing section (151.6 ps at SS in shift).

These reports extract the layouts with the flow's own extraction. The
sign-off command extracts again and read +26.1 ps of setup and +12.0 ps of
hold at the top in run r16.

10.2 Port budgets
-----------------

The port groups of ``rimu_bpd`` in func mode at SS are given in the
following table, with the budget that the SDC sets outside the block and
the slack left inside it.

============  ==========  =========  ============  ============
Ports         Clock       Budget     Setup slack   Hold slack
============  ==========  =========  ============  ============
syn_* in      clk         410 ps     +102.2 ps     +69.8 ps
syn_ready     clk         410 ps     +192.2 ps     +196.7 ps
corr_*        clk         365 ps     +122.2 ps     +164.4 ps
ring_in_*     ring_clk    4.5 ns     +4,673.9 ps   +117.6 ps
ring_out_*    ring_clk    4.5 ns     +5,014.3 ps   +262.2 ps
tms, tdi      tck         18 ns      +21,539.6 ps  +133.1 ps
tdo           tck         18 ns      +1,639.1 ps   +20,251.2 ps
============  ==========  =========  ============  ============

Outside shift the scan ports keep a nominal budget of 5% of the period, and
in shift 4.5 ns. The minimum budget of every port is 0 ps.


11. Known limits
================

The known limits of the delivered block are listed below.

- Some mutants of the RTL survive the testbenches and are listed as misses
  in the testbench notes (top 2, 90 and 102 of the draw of run r16, engine
  4, 9 and 96 of run r22, and 16 and 29 of the BIST controller's own
  check).
- The SRAM macros have typical-only timing models, derated by 10%, so every
  timing figure of a path through a macro is an estimate. The macros have
  no layout in the kit and stay empty cells in the GDS. Their power for the
  drop analysis is the specification's estimate.
- The drc check runs the deck on a sample of windows: in runs r16 and r22
  512 of the top's 2,556 and 52 of the engine's 256. The other windows
  were not checked.
- The Liberty models hold func mode only, carry no derate on their
  clock-to-output arcs, and leave out the bounds between clocks
  (section 1.3).
- Serial scan mode was simulated without delays, for 2,809 shift cycles
  after SERIAL was set (each join carried at least 256 bits), not through
  the whole serial length of 61,235. The simulation shows the joins into
  ``ring_clk`` segments, and the joins within ``clk`` are judged by static
  timing in shift alone.
- The FIFO latch array of each engine (9,180 latches) is on no chain and
  under no BIST. It is tested through scan capture (specification 10.3),
  and a gate-level capture simulation shows a stuck latch bit at a scan
  output; no production pattern set for it has been generated.
- The engine's spare cells take 0.41% of its logic area (360 cells), since
  the utilization target leaves no more room in its frozen outline; the
  top holds 357 (1.86%).
