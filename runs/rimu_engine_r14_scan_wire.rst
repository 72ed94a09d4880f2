..
   ==========================================================================
   rimu_engine_r14_scan_wire.rst : engine chains and scan_en tree rebuilt
   ==========================================================================

=================================================
Run r14: Engine Scan Chains and Scan Enable Tree
=================================================

1. Cause
========

The engine of r12 passed its whole sign-off run but missed the
specification's scan wire target: 5.55% of its routed signal wire against
under 4% (10.10 mm of scan-only nets and 10.76 mm of SI branches, of
375.9 mm). A trace of the routed r12 layout gave two causes.

- The chains are stitched on the first global placement, and the timed
  placement after it moves the flops. On r12 the distance from each flop's
  QN pin to the SI pin of the next flop in its chain averaged 3.5 um
  (22.6 mm over the 6,422 flop-to-flop links without a buffer), while an
  ordering of the same SI pins by nearest neighbour and 2-opt gives about
  1.4 um a link.
- Repair builds the ``scan_en`` tree as a high-fanout net: 439 buffers and
  inverters, with 8.8 mm in its leaf nets alone, where a minimum spanning
  tree through the 7,240 SE pins is 7.4 mm.

2. Change
=========

After detailed placement each of the three chains is stitched again on the
legal placement (``flow::reorder_chains``). The flops are shared out in
three strips from the west, as at the first stitch, and each chain runs
from its lockup latch to its ``scan_out`` buffer: nearest neighbour first,
then 2-opt over each flop's twelve nearest neighbours, then single-flop
moves that shorten the distance from each QN net's nearest pin to the next
SI pin. The ``scan_en`` tree is then rebuilt (``flow::build_enable_tree``):
the loads are halved across their wider side down to groups of at most 64,
each group gets a BUFx4 at its centre, the buffers are grouped sixteen at a
time up to one buffer at the port, and the tree's nets are kept from later
repair. ``scan_en`` is timed in shift alone, at 100 MHz, so the tree is
held to slew and load only. The RTL, the first stitch and every other
stage are unchanged.

3. Trials
=========

The steps were judged one at a time on trial layouts, each routed through
the whole engine flow on four threads (about four minutes), with the
project's scan wire check on the routed DEF. The results are given in the
following table. Setup is the worst flop slack at SS and hold the worst at
FF, both from the flow's extracted timing.

======  ===============================================  ========  ========  ========  ======  ========  ======
Trial   Chains and scan_en tree                          Scan      SI        Signal    Share   Setup ps  Hold ps
                                                         nets mm   branches  wire mm
======  ===============================================  ========  ========  ========  ======  ========  ======
r12     first stitch only; repair's tree (439 cells)     10.10     10.76     375.9     5.55%   +44.8     +12.1
r14a    stitched again: nearest neighbour, 2-opt         10.53     6.70      370.9     4.64%   +28.7     +11.9
r14b    and a rebuilt tree of 256 groups (273 cells)     9.34      6.62      368.0     4.34%   +39.0     +10.2
r14c    and single-flop moves; 128 groups (137 cells)    9.32      5.65      369.0     4.05%   +38.4     +12.3
r14d    tree kept from repair; 256 groups                9.12      5.38      365.5     3.97%   +40.4     +12.1
r14e    as r14d, twelve neighbours in place of eight     9.15      5.43      368.2     3.96%   +38.4     +12.2
r14     as r14e, 128 groups                              8.76      5.35      368.0     3.83%   +41.3     +12.0
======  ===============================================  ========  ========  ========  ======  ========  ======

In r14c the later repair rebuilt the tree of 137 buffers into 387 cells
as a timed net, which took back what the larger groups had saved, so from
r14d on the tree's nets are kept from repair. The layout of r14 showed no
slew or load violation, no router violation and no antenna violation. The
scan shift and capture check (``make check-scan-engine``) passed on it:

    PASS  checks.scan_shift.rimu_engine  3 chains of 2413 to 2414 flops, 3 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_engine  14480 of 14480 engine flop captures with scan_en low (2 at-speed pulses), 0 top captures, 0 faults

The same rebuilt tree was tried at the top on a trial layout, after its
detailed placement. It read 7.72% against r3d's 7.60% (10.67 mm of
scan-only nets, 2.54 mm of SI branches, of 171.1 mm), since the top's
3,064 loads are spread over the spine and repair's tree of 141 cells was
already shorter there. The top's flow was left as it was.

4. Sign-off
===========

The whole run was made by ``make signoff`` in a fresh clone of commit
9c81880 with ``SIGNOFF_JOBS=8``. Synthesis, the engine flow to GDS and its
views took 4 min 4 s, and the whole engine run 19 min 36 s. An earlier clone
of 310719e failed eight checks (``gatesim``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``power``, ``ir``, ``parasitics``) on one
fault: the tree's buffers carried their nets' names, and the sign-off
command's netlist reader stopped at the first such cell::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The buffers are now named apart from their nets (``scan_en_buffer_*``), and
the layout is otherwise that of trial r14, with the same metrics. The
verdict was ``SIGNOFF PASS rimu_engine: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``. The main figures of the
report are given in the following table, beside those of r12.

=============================  ====================  ====================
Figure                         r12                   r14
=============================  ====================  ====================
Setup slack, every mode        0 ns (latches)        0 ns (latches)
Hold slack at FF               +12.0 ps              +11.5 ps
Clock latency, skew at SS      207.96 ps, 13.2 ps    208.3 ps, 18.0 ps
Port-register skew at SS       4.0 ps                8.1 ps (at most 45.5)
Power at TT, workload          77.48 mW              77.99 mW
Static drop                    2.38 mV (0.341%)      2.38 mV (0.341%)
Cells, utilization             56,738, 48.3%         56,930, 48.5%
Wire, vias                     375,373 um, 564,991   367,413 um, 561,577
Router and DRC violations      0 and 0               0 and 0
Gate simulation                18 of 18              22 of 22
Mutants, control               26/30, 18/20          28/30, 19/20
Coverage, lines and branches   100%, 100%            100%, 100%
Scan wire (own check)          5.55%                 3.83%
=============================  ====================  ====================

The run wrote its figures to ``runs/signoff.csv``.

5. Open
=======

The scan wire of r14 is under 4% by 0.17 points of routed signal wire, so a
later change to the engine's placement can take it over again. The top's
scan wire stays over 4% for the reason given in section 3 and in the
specification's section on scan.
