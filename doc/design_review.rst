..
   ==========================================================================
   design_review.rst : faults found in the plan and their fixes
   ==========================================================================

========================
Rimu-BPD Design Review
========================

The plan of Rimu-BPD was reviewed against the requirements before design
work. Each fault was shown by a concrete case worked through the plan, and
the plan was then fixed. The Rimu-BPD Specification is the fixed plan. A
second reading of the plan added four cases, one of which reviews the change
of the message FIFO to a latch array.

Severity is high when the fault gives wrong corrections, a lost window or a
missed target in ordinary use, and medium when it needs an error, a reset, a
corner or an unusual code to show. A test or run that does not exist yet is
marked as not built yet. Bench runs are named by their ``+test`` name, and
decoder cases by their folder in ``tests/cases``.


1. Review of the plan
=====================

The faults of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A surface-code window lifted with a 1 + x circulant puts one block
       column twice in a layer of six entries, at shifts 0 and 1. The second
       read waits for a write that needs its own layer to finish, so the
       sequencer deadlocks. Without the wait both writes land and the second
       loses the first update (-4 expected, +3 stored).
     - high
     - The compiler places the two entries next to each other and marks the
       second as REPEAT. Both read the same posterior, and phase B adds the
       second entry's message change to the first entry's new posterior and
       writes the column once. Both read the prior in iteration 0.
     - Bench run ``workload`` on the ``surface`` case, corrections and
       ``ITIME`` compared with the model. Passes.
   * - 2
     - Damping needs the old message in phase B, but phase A keeps the
       message macros' only read port busy in every cycle, and the FIFO held
       only the variable-to-check message. The damped message cannot be
       formed.
     - high
     - Each FIFO entry holds both messages, 8 + 6 bits a lane.
     - Bench runs ``workload``, ``framing`` and ``overrun`` on the cases
       with BETA other than zero (``surface``, ``cols13``, ``stall``),
       compared with the model. Pass.
   * - 3
     - With damping an engine has about 8,570 flops. Three chains and their
       top segments then reach 3,045 flops, and 8 x 8,570 + 4,500 = 73,060
       flops exceed 26 chains of 2,800.
     - high
     - Flop ceilings of 7,500 an engine and 4,000 at the top, giving 24
       chains of at most 2,667 flops.
     - Flop count of the first synthesis (engine run r1: 6,919 flops) in
       the run records, and chain lengths after stitching in the floorplan
       and scan check of CI (24 chains of about 2,520 flops). Pass.
   * - 4
     - A top segment's last flop sits beside an engine pin, and the engine's
       clock arrives about 85 ps later. In shift at FF, hold into the
       engine's first scan flop fails by about 70 ps.
     - medium
     - A lockup latch at the entry of each engine chain.
     - Scan shift simulation through every chain of the routed netlists
       (``make checks``), and the sign-off ``slack`` check in shift mode at
       FF (top run r2: hold +12.1 ps). Pass.
   * - 5
     - Corrections were timed from the next slot. When the aggregator pauses
       for 500 cycles after window n, its last correction word leaves about
       2,758 cycles after its last syndrome word, and the last window before
       a stop never comes out.
     - high
     - Selection and streaming run on the window's own timeline, from slot
       cycle 2,192.
     - Bench run ``framing`` with input gaps and a final window, and the
       ``decode_latency_cycles`` figure (2,246 in every run). Pass.
   * - 6
     - Twelve iterations of 160 cycles left the final write-back and layer
       bubbles out. The last layer is written in cycles 2,056 to 2,063 while
       the hard-decision pass reads from 2,048, so ``corr_ok`` can be high
       for a correction that fails the syndrome, or the pass runs into the
       next transform.
     - high
     - The 1,920-cycle bound includes stalls, bubbles and the final
       write-back. A decode whose last write lands after cycle 2,047 is an
       overrun and is reported as not consistent.
     - Bench run ``workload`` on the ``hgp`` case with ``ITIME`` compared
       with the model, and the ``overrun`` run on the ``stall`` case. Pass.
   * - 7
     - A code of 13 block columns reads correction words 13 to 31 from
       posterior rows that were never written, random after power-up and
       unknown in simulation.
     - medium
     - The block-column count is configured (``CODE.NCOLS``), and the
       correction bits of unused columns are zero.
     - Bench run ``framing`` on the ``cols13`` case. Passes. The sign-off
       ``gatesim`` check from random starts and from all ones has not run to
       its end yet.
   * - 8
     - Enable cleared at cycle 1,000 and schedule word 40 written at 1,010
       change the matrix between iterations 6 and 7, and the correction
       still goes out. BIST started in mid-decode streams a window decoded
       from BIST data and leaves every memory at zero, after which every
       window reads as consistent with weight 0.
     - high
     - An idle state at a slot boundary after the last correction word.
       Configuration writes and BIST start are taken only in idle, and are
       otherwise refused and flagged. BIST holds ``syn_ready`` and
       ``corr_valid`` low and clears ``CONFIGURED``.
     - Bench runs ``registers`` (a configuration write and a BIST start
       during decode refused) and ``mbist`` (ENABLE refused after BIST until
       reconfigured). Pass.
   * - 9
     - The window had no framing and the syndrome port stayed open in reset.
       With ``rst_n`` low for 20 cycles after word 6, words 7 to 15 join the
       next window, and every later window is out of step with ``corr_ok``
       high. The registered ``syn_ready`` is still high at the first edge of
       reset.
     - high
     - A configured window length and a checked ``syn_last``. A short, long
       or cut window is discarded through the next ``syn_last`` with a sticky
       ``FRAME_ERR`` and no slot. ``syn_ready`` is gated by the reset pin.
     - Bench runs ``framing`` (early and late ``syn_last``) and ``resets``
       (a reset in mid-window and a word in the first cycle after it).
       Pass.
   * - 10
     - With ``rst_n`` low for 64 cycles while a write frame passes, the write
       is neither applied nor refused. A ring reset alone leaves a toggle or
       four-phase handshake in a state that invents or loses a write.
     - medium
     - Frames are refused while the core is in reset or the handshake is
       busy, the handshake restarts on a low acknowledge, and every reset has
       a stated minimum length.
     - Bench runs ``resets``, ``reset_all`` and ``reset_sweep``. Pass.
   * - 11
     - Eight parallel result and candidate buses with configuration, BIST
       and scan need about 570 east-west wires, against about 437 tracks in a
       12 um spine, and M7 over the engines is vertical.
     - high
     - A registered compare-select chain and one ORed candidate bus, about
       250 wires in all.
     - Global and detailed route of the top with no overflow and no DRC
       marker (top run r2). Passes.
   * - 12
     - A checkerboard of bumps at 50 um gives each rail one bump every 5,000
       um2. At about 1.7 W/mm2 over the engines the top's drop was estimated
       at 2.3 to 2.8%, against a share of 1.8%.
     - medium
     - The split is 0.4% in the engine and 2.0% at the top. Bumps are
       modelled as sources on the straps under their pads, and the mesh is
       sized from an early run of the grid alone.
     - Sign-off ``ir`` check at the top with the bump sources, which passed
       on the routed top. The engine's own ``ir`` check has not run to its end
       yet.
   * - 13
     - With 16 lanes an entry takes two cycles, so an iteration takes 256 to
       320 cycles and twelve take 3,072 to 3,840, against 1,920. Every window
       overruns and the slot grows to about 4,120 cycles.
     - medium
     - LANES is fixed at 32 by the slot and latency targets. No further fix
       is needed because 16 lanes are only an allowance of the requirements.
     - Cell count of the trial synthesis at 32 lanes (engine run r2: 55,928
       cells against 26,000 estimated), in the run records. No 16-lane
       synthesis was made, because the memory word layouts fix 32 lanes.


2. Second reading
=================

The cases of a second reading of the plan, including the review of the FIFO
change, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - The layer limit of 8 entries rejects generator sets that the
       requirements allow. In a hypergraph-product code of 25 block columns
       and 12 block rows of weight 7, a set row that is the sum of two rows
       with no common column has 14 entries, and the set has 91 circulants.
     - high
     - DMAX is 16, and the message FIFO has 20 entries held in a latch
       array.
     - Bench run ``codes`` on the ``rowsum`` case with its 14-entry layer,
       on windows that the 14-entry engine wins, compared with the model.
       Passes.
   * - 15
     - With ``scan_en`` registered at the engine boundary, the engines see
       it one cycle late. Both pulses of an at-speed launch and capture then
       see scan enable high, so no engine captures at speed.
     - high
     - ``scan_en``, ``test_mode`` and the scan data are exempt from the rule
       that registers every engine port at the boundary.
     - Capture check in the scan simulation (``make checks``): after
       shifting, two pulses with ``scan_en`` low capture in the engines.
       Passes.
   * - 16
     - Memory BIST ran one operation a cycle, so no two-port macro had both
       ports working in the same cycle, and a fault that shows only then was
       never exercised.
     - medium
     - During every March write the two-port collars also read the address
       completed just before in the same element and compare it.
     - Bench BIST runs: March C- on every macro, a program loaded through
       the TAP, and a stuck bit planted in one macro and reported against its
       engine and macro. The macro models also take a write-disturb fault
       (``+fault_kind=write_disturb``) that inverts a read made while the
       write port writes. March C- reports it against its engine and macro,
       and a BIST without the read during each write missed it (seen on a
       copy of the RTL). That run is not yet in the bench's list.
   * - 17
     - The FIFO became a latch array, which is itself an architecture
       change. Its latches are transparent in scan shift, where every entry
       follows the write register, and in capture they are written by the
       launch pulse. A cycle-based and an event-driven simulator disagree on
       an entry read in the cycle in which its latches open.
     - medium
     - An entry is never read in the cycle in which it is written, and the
       RTL asserts that the FIFO occupancy stays within its 20 entries. The
       latches are not on the scan chains and are not tested by BIST, so
       their faults are seen only through the write register and the read
       mux in capture.
     - The occupancy assertion in every bench run (passes). The sign-off
       ``gatesim`` check of the netlists has not run to its end yet.
