..
   ==========================================================================
   rimu_engine_r15_scan_measure.rst : scan wire measure and tree trials
   ==========================================================================

================================================
Run r15: Scan Wire Measure and Scan Enable Trials
================================================

1. Cause
========

The project's scan wire check counted a net as scan wire only when every
load was an SI or SE pin of a scan flop, a lockup latch, a scan port or an
engine's scan pin, directly or through buffers. A trace of the routed
layouts of run r14 (engine) and run r6 (top) showed two kinds of scan wire
that it left out.

- In the engine, 20 clock gates take their test enable from ``scan_en``.
  Three leaf nets of the ``scan_en`` tree feed them beside scan flops, so
  they were not scan wire, and neither were the level-1 net and the
  level-2 net above them nor the port net, whose loads are buffers of
  those nets. Six nets with 930 um of wire were left out.
- At the top, each engine's ``scan_out`` pin feeds its port and the mux
  that joins it to the next chain in serial mode, and that mux's output
  feeds the next chain's first flop. The runs back from the engines and
  the muxes' outputs were left out.

2. Change
=========

The check (``scripts/check_targets.tcl``) now counts a clock gate's test
enable as a scan pin and follows a net through any gate whose every output
is scan wire. Flops and partitions end the search. The planted faults of
``tests/cases/targets_fault`` fail as before.

The figures of the same layouts before and after are given in the
following table.

==================  ==============================  ==============================
Layout              Earlier check                   Check of 9579eb4
==================  ==============================  ==============================
Engine r14          3.83% (8.76 mm scan nets,       4.07% (9.69 mm, 5.30 mm, of
                    5.35 mm SI branches, of         368.0 mm)
                    368.0 mm)
Top r6              7.39% (10.05 mm, 2.57 mm, of    12.25% (18.34 mm, 2.57 mm, of
                    170.8 mm)                       170.8 mm)
==================  ==============================  ==============================

The engine's scan wire is therefore open again.

3. Trials
=========

Six trial layouts were routed through the whole engine flow on four
threads, each changing the ``scan_en`` tree or the chain order of r14, and
judged with the corrected check on the routed layout. Every trial routed
with no overflow and no router violation. Their results are given in the
following table. Setup is the worst flop slack at SS and hold the worst at
FF, from the flow's extracted timing. Slew counts the pins over the
320 ps limit in the flow's final electrical report.

======  ==============================================  ========  ========  ========  ======  =====================  ========  ======
Trial   Change from r14                                 Scan      SI        Signal    Share   Slew                   Setup ps  Hold ps
                                                        nets mm   branches  wire mm
======  ==============================================  ========  ========  ========  ======  =====================  ========  ======
r14     leaves of 64 loads, 16 buffers a group          9.69      5.30      368.0     4.07%   none                   +41.3     +12.0
r15a    leaves of 128 loads                             9.43      5.25      364.8     4.02%   7,324 SE pins, 615 ps  +21.4     +12.0
r15b    leaves of 256 loads on BUFx8                    9.13      5.32      362.9     3.98%   SE pins, 837 ps        +29.9     +12.6
r15c    32 buffers a group                              9.54      5.49      368.4     4.08%   none                   +31.1     +10.1
r15d    128 buffers a group (one trunk net)             9.34      5.34      367.2     4.00%   200 pins, 1,666 ps     +27.7     +12.0
r15e    SI taken from a functional net only within      9.66      5.18      365.3     4.06%   none                   +42.2     +12.1
        15 um of its driver
r15f    r15d on BUFx16f above the leaves, and r15e      9.55      5.41      365.9     4.09%   89 pins, 1,150 ps      +47.1     +12.0
======  ==============================================  ========  ========  ========  ======  =====================  ========  ======

Larger leaves and a single trunk save up to 0.6 mm of ``scan_en`` wire, but
a BUFx4 or BUFx8 leaf with 128 or 256 loads, and a trunk net through 128
leaf buffers, put the far SE pins or leaf inputs far over the slew limit.
A BUFx16f above the leaves (r15f) brought the trunk's worst slew from
1,666 to 1,150 ps, still far over. With the r14 leaves the
share stays between 4.06% and 4.08%, which is within the spread that the
placement's changes give from trial to trial. r15e removed neither of the
two long SI links of r14 (0.19 mm together), which repair splits off long
functional nets after the chains are stitched. None of the trials was
taken. The engine flow is unchanged, and its scan wire stays open at
4.07% (r14 layout) in ``signoff/pending``.

4. Not checked
==============

The trials were not taken to the sign-off command, and their slew figures
come from the flow's own report. The top was not rebuilt against any of
them. The trial layouts were not kept and no picture of them was taken.
The engine's layout stays that of r14 (``rimu_engine_r14_route.png``).
