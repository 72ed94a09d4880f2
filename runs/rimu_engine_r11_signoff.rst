..
   ==========================================================================
   rimu_engine_r11_signoff.rst : sign-off of the routed engine
   ==========================================================================

======================================
Run r11: Sign-off of the Routed Engine
======================================

1. Run
======

Run r10's fixes went in (input buffers ahead of the clock tree, ``test_mode``
allowed as an unread input, four sign-off jobs), and engine RTL 1bfd9d1 went
through the flow again from the clock tree: ``make gds-engine
views-engine``, then ``make signoff-engine``. The whole sign-off run took
about two hours. The picture is ``rimu_engine_r11_route.png``, drawn by
``flow/lib/picture.tcl`` from the final DEF.

2. Layout
=========

The figures of each stage are given in the following table, measured as in
run r10.

==================  =======  ======  ======  ========  ========  ========  =====
Stage               Cells    SLVT    Util    Setup ps  Hold ps   Overflow  DRC
==================  =======  ======  ======  ========  ========  ========  =====
Clock tree          56,472   6.0%    48.4%   +24.4     +10.0     --        --
Global route        56,757   5.8%    48.6%   +37.8     +10.2     0         --
ECO, final          57,124   5.8%    48.7%   +47.6     +12.3     --        0
==================  =======  ======  ======  ========  ========  ========  =====

The port buffers took 110 cells (BUFx3). The tree took 693 buffers, with
226 to 244 ps of latency and 18.0 ps of skew at the builder's estimate.
Hold repair added 2,481 buffers in all: 1,830 after the tree, 284 at the
global route and 367 in the ECO stage. The shift mode's hold at FF equals
func's (+12.3 ps), so the lockup latches and chains need no more than the
functional paths.

3. Sign-off
===========

The verdict was ``SIGNOFF FAIL rimu_engine (not signed off): 24 passed;
failed: gatesim, power, ir, record``. The checks that failed are given in the
following table.

=========  ======  ==========================================================
Check      Result  Lines of the report
=========  ======  ==========================================================
gatesim    ERROR   synth/build and final/build: verilator had not finished
                   after 60 minutes
power      ERROR   verilator had not finished after 60 minutes
ir         ERROR   verilator had not finished after 60 minutes
record     ERROR   runs/signoff.csv has no row for rimu_engine
=========  ======  ==========================================================

The three build failures are one cause. Gate simulation and the workload's
activity run the top's testbench with all eight engines as the synthesized
or final netlist (about 57,000 cells each), and Verilator was still
translating that design when its hour ran out, with four jobs on a machine
shared with other work. No power and hence no drop was computed.

Every other check passed, among them slack (72 of 72 items, all four modes
at SS, TT and FF), clocks, electrical, sdc, constrained, exceptions, equiv,
rtl, crossings, structure, routing, lvs and drc. The main figures are given
in the following table.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup slack, every mode        0 ps (FIFO latches borrow; flops +47.6 ps
                               in the flow's extracted timing at SS)
Hold slack, every mode, FF     +12.2 ps (+16.9 at TT, +24.2 at SS)
Clock latency (SS)             210.7 ps (160.9 at TT, 134.7 at FF)
Clock skew                     20.4 ps
Port skew                      7.9 ps
Clock slew                     30.7 ps
Core, utilization              151.20 x 154.17 um, 48.7%
Wire, vias                     375,772 um (M2 to M6), 565,123
Router and DRC violations      0 and 0 (22,419 markers in stock rules)
Mutants caught                 86.7% of all, 85.0% of control
=============================  ==========================================

4. Open
=======

The gate simulation, power and drop checks are open rows of the sign-off
list. Their next try is the same run with the time-outs raised
(``patience``), on a machine without other heavy work. The drop is the
larger risk: the placement estimates of runs r4 to r8 put the worst cell
17.8 to 48.5 mV down at the FIFO's clock gates, against the engine's share
of 2.8 mV, and the routed layout has not been judged. A slack and
electrical run with ``--record`` (19 minutes, the same 72 slack items
passed) then wrote the engine's period and slack figures to
``runs/signoff.csv``. The other main figures are written by the next whole
run with ``--record``.

5. Not checked
==============

The scan wire's share of the routed signal wire is the project's own check
(5.89% of this layout against the specification's 4%, an open row) and was
not taken up here. The chains were not simulated here, and
capture and memory-test modes were timed by sign-off alone, not by the
flow.
