..
   ==========================================================================
   rimu_bpd_r10_scan_layout.rst : top chains laid out from the returns
   ==========================================================================

==================================================
Top Run r10 and Engine Run r18: Scan Wire Layout
==================================================

1. Cause
========

The whole block read 4.001% of scan wire in run r8 (eight engines of run
r16 and the top of r8), over the 4% of the specification, and the top's own
wire 11.88%. A trace of the top's scan-only nets by kind on the r8 layout
showed where the wire went.

======================================  ======  =========
Scan-only nets of the r8 top            Nets    Wire um
======================================  ======  =========
Runs across the south engine row        39      6,172.9
South band, ports and detours           94      2,568.1
Serial-mode muxes and their selects     73      2,524.3
Segment nets on the spine               98      2,631.4
Engine scan pins                        28      794.8
``scan_en`` tree                        91      2,964.2
======================================  ======  =========

Three faults stood out. The scan ports stood where the pin placer put them,
up to 180 um east or west of their engine (``scan_out[11]`` at x = 408 um
for engine 3's pins at 588 um). The serial-mode mux of a chain stood by
its first top flop, so the run back from the chain before ran along the
spine, about 400 um for the join of chain 11 to chain 12. The crossings
of the west column went up the band west of engine 0, because repair put
their buffers in its rows, 60 um off the straight way up.

The engine's chains each held one run back to their fixed end: nearest
neighbour leaves the last flop far from the chain's ``scan_out`` buffer,
and 2-opt on near neighbours can't remove such an edge. Engine r16 had a
128 um run from the last flop of chain 2 to its buffer and an 84 um hop in
another chain.

2. Change
=========

Chain N of the top now starts where chain N - 1 returns, at that engine's
``scan_out`` pin. Its serial-mode mux, and any buffer that placement put
after it, is moved there, and the ``scan_in`` port of chain N and the
``scan_out`` port of chain N - 1 are placed straight below it on the south
edge, four M5 tracks from any other port. Each segment is the shortest path
of its flops from that point to its engine's ``scan_in`` pin. Row pieces
narrower than 26 um are no longer made, so the bands beside the engine
rows have no rows and repair buffers each crossing at its ends. The
placement stage's key now also holds the top's chain script, which it
left out before, so a change there alone did not rebuild the placement.

The shortest path of a chain, at both levels, now also tries every edge
over 10 um against every other edge in its 2-opt step.

3. Trials
=========

Both trials were routed through the whole flow on four threads in a
worktree of commit e9d544a with the changes above: the engine first (run
r18, from synthesis as in r16), then the top on the engine's new views (run
r10). Their layout figures are from the flow's extracted timing and the
project's target check on the routed layouts.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Engine scan-only chain nets            588 um        280 um
Engine ``scan_en`` tree                7,032 um      7,045 um
Engine SI branches                     5,131 um      5,263 um
Engine share                           3.53%         3.47%
Top scan-only nets                     17,655 um     15,704 um
Top SI branches                        2,630 um      2,342 um
Top own share                          11.88%        10.47%
Whole block                            4.001%        3.864%
Engine setup at flops, hold at FF      +28.3, +11.9  +27.8, +12.8
Top setup, hold at FF                  +60.6, +12.3  +71.2, +10.6
=====================================  ============  ============

The before figures are those of engine r16 and top r8 (their sign-off
timing); the after figures of timing are the flow's. Neither trial had
overflow or router violations. The top's own share stays above 4%, as
section 10.2 of the specification derives: its 48 crossings take
7.71 mm of the 15.70 mm of scan-only nets.

The project's scan checks passed on both trial layouts: shift through
every chain with each chain's output after exactly its length, and capture
with scan_en low (engine 3 chains of 2,413 to 2,414 flops; top 24 chains
of 2,540 to 2,542 flops, 115,840 engine and 5,896 top captures, 0 faults).
The target check's planted faults, with the engine's result given twice its
scan wire, failed as expected (whole block 7.260%).

4. Not checked
==============

The trials ran on four threads, and the make flow runs the top on six, so
the sign-off layout will differ in detail. No sign-off run was made on
these layouts. Equivalence is not affected, since scan order is left out
of it.
