..
   ==========================================================================
   rimu_bpd_r2_route.rst : first routed top level
   ==========================================================================

======================================
Run r2: First Routed Top Level
======================================

1. Runs
=======

The top was taken from synthesis to GDS with ``make gds-top`` against the
routed engine's views (abstract, and timing models of the slow, typical and
fast corners with the clock pin's insertion delay), and judged with ``make
signoff-layout-top``. The top RTL is that of 0040016. Three runs decided
what follows, and a fourth estimated the static drop.

======  ==========================================  ==================================
Run     Engine views                                Result
======  ==========================================  ==================================
r2a     routed engine, first hand-off               routed clean, all eight layout
                                                    checks but ir pass
r2b     placed engine, by the make default          stopped before detailed route,
                                                    setup -1,350.4 ps at global route
r2c     routed engine, second hand-off              routed clean, all eight layout
                                                    checks pass
r2d     r2c, each engine at 42.9 mW                 static drop 3.99% on VDD, over
                                                    the top's 2.0% share
======  ==========================================  ==================================

The figures below are those of r2c.

2. Clock tree
=============

Each engine's clock pin carries its model's insertion delay (about 222 ps
late at SS), and the tree builder balances it against the top's registers,
so the engines' pins are clocked earlier than the top's own flops by about
that much. The slow scene of the final database gives these arrivals at
the engines' boundary registers, counted through the insertion delay::

      0.0     0.0 source latency
    403.8         network latency u_engine_1/clk
            478.8 network latency u_engine_3/clk
    403.8   478.8 latency
             75.0 skew

The top's own registers lie between those two (early and late derates
included), and sign-off's clocks check gives 7.4 ps of skew and 3.4 ps of
port-register skew at the top's own registers.

3. Engine views by default
==========================

In r2b a stage was asked for by its file name (``build/rimu_bpd/6_final.gds``),
which the goal-based default of ``TOP_ENGINE_VIEWS`` did not match. The run
went back to the placed engine's views, rebuilt the engine through placement
for them, and placed a tree against a model without insertion delay. The
global route gate refused the result::

    Error: route.tcl, 81 route: setup -1350.40 ps at global route, below -20 ps

The routed engine's views are now taken whenever they exist, and for every
goal beyond placement.

4. Static drop
==============

In r2a the ir check could not run: the workload ran ``ring_clk`` at 1 ns,
faster than the 10 ns that the modes sign off. The sign-off configuration now
runs the workload at the nominal ring and TAP clocks, with a watchdog long
enough for the slower configuration, over the bench's window of sustained
decoding.

The check then passed at 2.37 mV (0.34%), but with the eight engines at
0 mW: the engine's own whole run has no power yet (its workload simulation
timed out), and the top takes the engines' power from that run alone. The
figure covers the top's own cells only.

Run r2d repeated the check on the r2c layout from a copy of the
configuration that sets each engine to 42.9 mW, its placed estimate of
engine run r4 (349 mW in all). It failed on both rails::

    fail drop/VDD: 3.9911 % (at most 2), 27.9 mV at u_engine_7 (607.176, 267.213)
    fail drop/VSS: 3.0549 % (at most 2), 21.4 mV at u_engine_6 (442.152, 267.597)

The top's own cells see up to 21 mV (3.0%) on VDD, so most of the drop lies
in the mesh between the bumps and the engines' M6 straps, not inside the
engines. The grid's derivation counts only the spreading in M8 and M9 under
each bump (about 6 mV at the 10 mA a bump that 349 mW draws), and leaves out
M7 and the via stacks. The placement's own estimate gave 0.74% for the same
power with the flow's M8 and M9 resistances, so that estimate understates
the drop about fourfold. The engine's power is itself an estimate, and the
sign-off figure needs the engine's own power from a whole run.

5. Result
=========

The figures of r2c are given in the following table, next to the placement
that it started from (r2c's own, ideal clocks, SS). Sign-off figures come
from ``make signoff-layout-top`` on the final DEF and GDS, with parasitics
extracted by the sign-off command and the engines timed by their views.

====================================  =================  ====================
Figure                                Placed             Routed (sign-off)
====================================  =================  ====================
Setup WNS func SS / TT / FF           +52.8 ps           +66.4 / +183.8 / +234.1 ps
Setup WNS shift SS / TT / FF          --                 +201.2 / +269.6 / +307.4 ps
Setup WNS capture SS / TT / FF        --                 +66.4 / +183.8 / +234.1 ps
Hold WNS func SS / TT / FF            +16.7 ps           +33.6 / +22.5 / +12.3 ps
Hold WNS shift SS / TT / FF           --                 +33.6 / +22.5 / +12.3 ps
TNS setup, hold                       0, 0               0, 0
Global route overflow                 --                 0
Router violations, antennas           --                 0, 0
Clock latency (SS), skew              --                 442.5 ps, 7.4 ps
Clock slew at registers (TT)          --                 27.0 ps
Static drop, engines at 0 mW          --                 0.34% (2.37 mV)
Static drop, engines at 42.9 mW       0.74% (r1, flow)   3.99% VDD, 3.05% VSS
Cells, taps apart                     11,460             14,043
Utilization (cells, taps, macros)     79.4%              79.5%
Signal wire, vias                     --                 168,706 um, 139,411
====================================  =================  ====================

The mbist mode times as func. Every check of ``--only slack, electrical,
clocks, placement, routing, grid, ir, macros`` passed. The worst setup path
at SS in the flow's own report is the ring request held into the core
(``u_ring_node.req_wdata[2]`` to ``u_config_master.wdata[2]``, +59.5 ps
against its 909 ps bound), and the worst hold path at FF is
``syn_data[6]`` into ``u_fanout.write_data[6]`` (+11.2 ps).

The global route's tightest place is in the spine at x = 493 um (98% of
what detailed routing can fill before repair, 104% after, with no overflow
on any edge). The repair at global route added 1,024 buffers on nets that
cross the engines and 361 hold buffers. Detailed routing took 17 s.

6. Open
=======

- The static drop misses the top's 2.0% share by about a factor of two
  with the engines at their placed estimate (section 4). The power grid
  needs more metal between the bumps and the engines, and the flow's own
  estimate needs the sign-off resistances of M7 to M9.
- drc, lvs and the whole sign-off run were not run on the top; they need the
  engine's own whole run to pass first, which it has not (gatesim, power and
  ir timed out).
- Timing is by the engine's views as given, not flat.
- The placement stage runs its repairs without the barred cell list, so the
  placed top holds about 2,000 small xp inverters and 330 xp hold buffers
  that synthesis keeps out. The stages from the clock tree on bar them.
