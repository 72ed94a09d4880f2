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
marked as not built yet, and a check that has not run on the current layout
as not judged yet. Runs of the Rimu-BPD Top-Level Testbench (top bench) and
of the Rimu-BPD Engine Partition Testbench (engine bench) are named by their
``+test`` name, and decoder cases by their folder in ``tests/cases``. A
layout or sign-off result is named by its run and the title of the run's
record.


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
     - Top bench run ``workload`` on ``surface`` windows 1 and 2, and
       ``framing`` on ``probe``, whose set has REPEAT pairs in every engine,
       with corrections and ``ITIME`` compared with the model. Engine bench
       run ``codes`` on ``surface`` engine 4, words compared bit-exact with
       the model's decode of that engine. Pass.
   * - 2
     - Damping needs the old message in phase B, but phase A keeps the
       message macros' only read port busy in every cycle, and the FIFO held
       only the variable-to-check message. The damped message cannot be
       formed.
     - high
     - Each FIFO entry holds both messages, 8 + 6 bits a lane.
     - Top bench runs ``workload`` on ``surface`` (BETA 4) and ``framing``
       on ``probe`` (BETA 8). Engine bench runs ``codes`` on ``surface``
       (NORM 0x4C and 0x97), ``cols13`` (0x4C, 0x6D and 0x29),
       ``engine/dmax16`` (BETA 5) and ``stall`` (BETA 4), and ``hazards`` on
       ``engine/chain`` (BETA 12). All compared with the model. Pass.
   * - 3
     - With damping an engine has about 8,570 flops. Three chains and their
       top segments then reach 3,045 flops, and 8 x 8,570 + 4,500 = 73,060
       flops exceed 26 chains of 2,800.
     - high
     - Flop ceilings of 7,500 an engine and 4,000 at the top, giving 24
       chains of at most 2,667 flops.
     - Flop count at synthesis, 6,919 in engine run r2 (Run r2: Synthesis
       Effort and the Engine's Slack, section 2) and 7,144 in engine run r7
       (Run r7: Placement of the Rebalanced Engine RTL). Chain lengths after
       stitching, three engine chains of 2,306 to 2,307 flops in engine run
       r6 (Run r6: Scan Chains Stitched by Placement) and 24 top chains of
       2,521 to 2,523 flops in top run r1 (Run r1: First Placements of the
       Top Level, section 4), and the floorplan and scan check of CI.
       Pass.
   * - 4
     - A top segment's last flop sits beside an engine pin, and the engine's
       clock arrives about 85 ps later. In shift at FF, hold into the
       engine's first scan flop fails by about 70 ps.
     - medium
     - A lockup latch at the entry of each engine chain.
     - Sign-off ``slack`` check in shift mode at FF, +12.0 ps in every mode
       of engine run r12 (Run r12: Engine Power Grid and Whole Sign-off,
       section 3) and +11.2 ps as the worst of func and shift in top run
       r3d (Run r3: Top Power Grid, Drop Estimate and Second Route, section
       7), the same in top run r5 (Runs r4 and r5: Top Whole Sign-off, section 3). Pass. The lockup latch
       at each engine chain's entry was placed in engine run r6 (Run r6:
       Scan Chains Stitched by Placement). The scan shift simulation through
       every chain passed on the final netlists of r12 and r5 (Runs r4 and r5: Top Whole Sign-off, section
       3). After the engine's chains were stitched again on its legal
       placement, hold at FF read +11.5 ps in engine run r14 and +10.9 ps
       in top run r6, and the scan shift simulation passed on their final
       netlists (Run r6: Both Levels Rebuilt by make signoff, section 3).
   * - 5
     - Corrections were timed from the next slot. When the aggregator pauses
       for 500 cycles after window n, its last correction word leaves about
       2,758 cycles after its last syndrome word, and the last window before
       a stop never comes out.
     - high
     - Selection and streaming run on the window's own timeline, from slot
       cycle 2,192.
     - Top bench run ``framing`` on ``probe``, with gaps between words and a
       final window after a pause longer than a slot, and the
       ``decode_latency_cycles`` figure of every top bench run that decodes
       (2,246, the same for every window). Pass.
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
     - Engine bench runs ``workload`` on ``hgp`` engine 1 (128 entries) and
       ``codes`` on ``stall`` engine 3, each with an iteration of 160 cycles
       and ``ITIME`` compared with the model, and ``overrun`` on ``stall``
       engine 4. Top bench run ``workload`` on ``hgp``, on ``hgp_overrun``
       (engines 4, 6 and 7 overrun) and with every engine overrunning.
       Pass.
   * - 7
     - A code of 13 block columns reads correction words 13 to 31 from
       posterior rows that were never written, random after power-up and
       unknown in simulation.
     - medium
     - The block-column count is configured (``CODE.NCOLS``), and the
       correction bits of unused columns are zero.
     - Engine bench run ``codes`` on ``cols13`` engine 2 at three NORM
       values, words 13 to 31 zero. The top bench compares every word at or
       beyond NCOLS with zero (``surface`` and ``probe`` have 23 columns).
       Pass. The engine's sign-off ``gatesim`` check passed from three
       random starts and from all ones in engine run r12 (Run r12: Engine
       Power Grid and Whole Sign-off, section 3), and the top's in top run
       r5 (Runs r4 and r5: Top Whole Sign-off, section 3).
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
     - Top bench run ``framing`` on ``probe`` (engine and broadcast writes,
       an engine read, a ``WINDOW`` write and a BIST start during decode,
       each refused, flagged and shown to change nothing) and ``mbist``
       (ENABLE refused after BIST until CONFIGURED is set). Pass.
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
     - Top bench run ``framing`` on ``probe`` (early and late ``syn_last``,
       a late window running into a whole window, and ``rst_n`` with one
       window in flight and the next half received, after which the word
       held on the port is taken in the first cycle in which ``syn_ready``
       is high again), and ``reset_all +seed=1`` (the first access on each
       interface after all three resets). Pass.
   * - 10
     - With ``rst_n`` low for 64 cycles while a write frame passes, the write
       is neither applied nor refused. A ring reset alone leaves a toggle or
       four-phase handshake in a state that invents or loses a write.
     - medium
     - Frames are refused while the core is in reset or the handshake is
       busy, the handshake restarts on a low acknowledge, and every reset has
       a stated minimum length.
     - Top bench runs ``framing`` (each reset alone while windows decode,
       ``ring_rst_n`` cutting a frame and after a taken write),
       ``reset_all +seed=1`` (all three resets at their minimum lengths from
       random traffic), ``reset_sweep`` (a WRITE with ``rst_n``,
       ``ring_rst_n`` or both starting in each clk cycle of the frame and its
       handshake) and ``test_mode``. Pass.
   * - 11
     - Eight parallel result and candidate buses with configuration, BIST
       and scan need about 570 east-west wires, against about 437 tracks in a
       12 um spine, and M7 over the engines is vertical.
     - high
     - A registered compare-select chain and one ORed candidate bus, about
       250 wires in all.
     - Global route with no overflow and detailed route with no router
       violation, top run r3d (Run r3: Top Power Grid, Drop Estimate and
       Second Route, section 7). Passes. The top's ``drc`` check passed in
       top run r5 on the 512 windows that it ran (Runs r4 and r5: Top Whole Sign-off, section 3).
   * - 12
     - A checkerboard of bumps at 50 um gives each rail one bump every 5,000
       um2. At about 1.7 W/mm2 over the engines the top's drop was estimated
       at 2.3 to 2.8%, against a share of 1.8%.
     - medium
     - The split is 0.4% in the engine and 2.0% at the top. Bumps are
       modelled as sources on the straps under their pads, and the mesh is
       sized from an early run of the grid alone.
     - The engine's own sign-off ``ir`` check, 0.341% against 0.4% in
       engine run r12 (Run r12: Engine Power Grid and Whole Sign-off,
       section 3). The top's ``ir`` check with the bump sources and each
       engine at its own 77.5 mW, 1.62% against 2.0% in top run r3d (Run
       r3: Top Power Grid, Drop Estimate and Second Route, section 7), the
       same in the whole top run r5 (Runs r4 and r5: Top Whole Sign-off, section 3), and 0.341% and
       1.63% in engine run r14 and top run r6 (Run r6: Both Levels Rebuilt
       by make signoff, section 2). Pass.
   * - 13
     - With 16 lanes an entry takes two cycles, so an iteration takes 256 to
       320 cycles and twelve take 3,072 to 3,840, against 1,920. Every window
       overruns and the slot grows to about 4,120 cycles.
     - medium
     - LANES is fixed at 32 by the slot and latency targets. No further fix
       is needed because 16 lanes are only an allowance of the requirements.
     - Cell count of the trial synthesis at 32 lanes, 55,928 cells against
       26,000 estimated in engine run r2 (Run r2: Synthesis Effort and the
       Engine's Slack, section 2). No 16-lane synthesis was made, because
       the memory word layouts fix 32 lanes.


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
     - Engine bench run ``codes`` on ``rowsum`` engine 1 with its 14-entry
       layer (windows 0 and 2) and on ``engine/dmax16`` engine 3, whose
       16-entry layers fill the FIFO, each compared bit-exact with the
       model's decode of that engine. Top bench run ``framing`` on
       ``probe``, with a 16-entry layer in every engine and each engine
       decoding alone. Pass.
   * - 15
     - With ``scan_en`` registered at the engine boundary, the engines see
       it one cycle late. Both pulses of an at-speed launch and capture then
       see scan enable high, so no engine captures at speed.
     - high
     - ``scan_en``, ``test_mode`` and the scan data are exempt from the rule
       that registers every engine port at the boundary.
     - Capture check in the scan simulation (``make checks``): after
       shifting, two pulses with ``scan_en`` low capture in the engines.
       Passes. The result is held in no run record.
   * - 16
     - Memory BIST ran one operation a cycle, so no two-port macro had both
       ports working in the same cycle, and a fault that shows only then was
       never exercised.
     - medium
     - During every March write the two-port collars also read the address
       completed just before in the same element and compare it.
     - Top bench runs ``mbist`` (March C- on every macro, a failing program
       and a passing program of eight elements loaded through the TAP),
       ``mbist +fault_engine=u_engine_5 +fault_macro=u_msg_1`` (a stuck bit
       reported against its engine and macro) and ``mbist
       +fault_engine=u_engine_2 +fault_macro=u_post_3
       +fault_kind=write_disturb`` (a read inverted while the write port
       writes, reported through the read made during each write). Engine
       bench runs ``mbist`` with the stuck bit in ``u_msg_1``, the
       write-disturb fault in ``u_post_2``, and both kinds in every macro at
       once (``+fault_macro=u_macro``). Pass. A BIST without the read during
       each write missed the write-disturb fault (seen on a copy of the
       RTL). On the routed netlists of engine run r11 and top run r2c,
       March C- passed and the stuck bit was reported alone (Memory BIST on
       the Routed Netlists), and again on the final netlists of engine run
       r12 and top run r4 (same record, section 4) and of engine run r14 and
       top run r6 (same record, section 5).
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
     - The occupancy assertion in every bench run, and engine bench run
       ``codes`` on ``engine/dmax16``, which fills the FIFO. Pass. The
       engine's sign-off ``gatesim`` check passed in engine run r12 (Run
       r12: Engine Power Grid and Whole Sign-off, section 3), and the top's
       in top run r5 (Runs r4 and r5: Top Whole Sign-off, section 3).
