..
   ==========================================================================
   rimu_engine_r10_routed.rst : first routed engine and its sign-off
   ==========================================================================

=============================================
Run r10: First Routed Engine and its Sign-off
=============================================

1. Run
======

Engine RTL 1bfd9d1 went through the whole flow from synthesis, from an
export of that commit, with the clock tree of run r9: ``make gds-engine
views-engine``, then ``make signoff-engine``. Every layout stage from the
tree on timed func and shift at SS and FF in one session.

2. Layout
=========

The figures of each stage are given in the following table. Setup is the
worst slack at a flop, macro pin or output at SS (the FIFO latches borrow
and read zero), hold the worst slack at FF. Placement and the tree time
estimated wires, the global route its routes, and the ECO and final stages
extracted wires.

==================  =======  ======  ======  ========  ========  ========  =====
Stage               Cells    SLVT    Util    Setup ps  Hold ps   Overflow  DRC
==================  =======  ======  ======  ========  ========  ========  =====
Placement           53,828   5.1%    47.0%   +35.6     --        --        --
Clock tree          56,788   6.5%    48.5%   +25.2     +10.0     --        --
Global route        57,013   6.5%    48.4%   +34.6     +10.0     0         --
Detailed route      57,013   6.5%    48.4%   +45.6     +9.7      --        0
ECO, final          57,417   6.5%    48.5%   +45.6     +12.9     --        0
==================  =======  ======  ======  ========  ========  ========  =====

The tree took 975 buffers, with 225 to 239 ps of latency and 13.3 ps of
skew at the builder's estimate, and each FIFO clock gate drives one buffer
that roots its own tree. Hold repair added 1,974 buffers after the tree,
225 at the global route and 404 in the ECO stage. The tightest place of the
global route was at 93% of what the router can fill, and the detailed route
ended with no violation.

3. Sign-off
===========

The whole run (``signoff run signoff/rimu_engine.toml``) was killed by the
kernel after 29 minutes, when the machine ran out of memory with other work
beside it; its own process held 7.4 GB. It left no verdict. The checks that
had ended are given in the following table.

==========  ======  ==========================================================
Check       Result  Lines of the report
==========  ======  ==========================================================
structure   FAIL    1 unread inputs not listed under [[allow]] what =
                    "unread_input": test_mode
bench       FAIL    nothing fails under the pending row rimu_engine:bench:dut:
                    remove the row
electrical  FAIL    89 ports meet logic with no buffer or pad between:
                    bist_mode, bist_raddr[0], ... and 84 more
slack       PASS    72 of 72 items passed
equiv       PASS    6 of 6 items passed (scan_en = 0, scan outputs not
                    compared)
lvs         PASS    7 of 7 items passed
crossings   PASS    8 of 8 items passed
others      PASS    size, design, coverage, placement, grid, parasitics,
                    corners
==========  ======  ==========================================================

4. Fixes
========

- The engine has no reset synchronizer, so no cell reads ``test_mode``. The
  sign-off configuration now allows it as an unread input, with that reason.
- The 88 inputs that fail reach their boundary registers' enable muxes
  directly; only the ports that hold repair had buffered were clean. The
  clock tree stage now starts with ``buffer_ports -inputs``.
- The bench row had been taken out of the open rows meanwhile.
- The sign-off target now runs with four jobs (``SIGNOFF_JOBS``).

Run r11 repeats the layout with these fixes.

5. Not checked
==============

Drop, power, routing, DRC, gate simulation and mutants had not ended when
the run was killed.
