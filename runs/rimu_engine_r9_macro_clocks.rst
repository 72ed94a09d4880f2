..
   ==========================================================================
   rimu_engine_r9_macro_clocks.rst : macro clock pins and the clock tree
   ==========================================================================

===========================================
Run r9: Macro Clock Pins and the Clock Tree
===========================================

1. Run
======

The first clock tree stage (``make cts-engine``) was run on the placement of
engine RTL f27accf with the tree bounded to 25 ps of skew, clock wires
estimated as M5 and SLVT clock buffers. Three ways of clocking the eight
macros were tried on the same placement, each followed by setup and hold
repair in func and shift at SS and FF:

a. the macros' clock pins taken off the clock net before the tree and then
   hung on the leaf net that clocks most of their own wrapper's registers;
b. as (a), but through a buffer of their own beside the macro, fed from the
   trunk net above that leaf;
c. the clock pins left on the clock net, so that the tree builder treats
   them as sinks of the register tree.

2. Result
=========

In (a) each macro's two clock pins (25 fF each) loaded a leaf that already
drove 24 flops. A message macro was clocked 170 ps after its own write
registers, and at FF every one of its inputs missed the macro's 50 ps hold
time::

    u_msg_0.write_data_q[62]/CLK           149.6   clock network delay
    u_msg_0.g_macro.u_macro/wclk           317.9   clock network delay
    library hold time                       50.0
    slack (VIOLATED)                      -146.8

In (c) the tree builder gave every macro clock pin a leaf buffer of its own
(BUFx8, fanout 1) on the register tree. Before repair, the message macro's
write clock arrived 29 ps ahead of its write registers at SS (256 against
285 ps). The figures after repair are given in the following
table.

=======  ===================  =============  ==============  ===========
Way      Latest macro clock   Hold buffers   Setup SS (ps)   Hold FF (ps)
=======  ===================  =============  ==============  ===========
(a)      413 ps (u_msg_0)     4,236          +24.7           +9.8
(b)      313 ps (u_msg_0)     2,099          +13.4           +10.1
(c)      256 ps (u_msg_0)     2,220          +24.3           +10.0
=======  ===================  =============  ==============  ===========

The hold buffers that remain in (c) lie mostly before the macros' inputs
(about 560 chains), whose 50 ps hold time exceeds the inverter and flop of
the write path at FF, and on the scan inputs of the chains (about 480).

3. Decision
===========

The macros stay sinks of the clock tree, as in (c). The tree stage reports
the driver of each macro clock pin, so a macro that lands on a tree of its
own would show. The same placement then went through global and detailed
routing without overflow or routing violations (setup +40.2 ps and hold
+11.9 ps on extracted wires), which opened the way to run r10.

4. Not checked
==============

Clocking the macros some 30 ps ahead of their registers would take most of
the remaining hold buffers off the write paths and was not tried. The
figures of (a) and (b) were read in scratch sessions and those databases
are not kept.
