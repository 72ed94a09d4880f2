..
   ==========================================================================
   rimu_engine_r16_scan_tree.rst : scan_en along the loads' spanning tree
   ==========================================================================

==============================================
Run r16: Scan Enable Along the Spanning Tree
==============================================

1. Cause
========

The engine of r14 missed the scan wire target on the corrected measure of
run r15: 4.07% of its routed signal wire (9.69 mm of scan-only nets and
5.30 mm of SI branches, of 368.0 mm). The ``scan_en`` tree took 9.16 mm
of the scan-only wire. A trace of the routed r14 layout split it by level.

=========================  ======  ======  ==========
Nets of the r14 tree       Nets    Loads   Wire um
=========================  ======  ======  ==========
Leaves (BUFx4 at centres)  128     7,260   7,529.9
Level 1                    8       128     1,260.6
Level 2                    1       8       299.2
Port net                   1       1       71.5
=========================  ======  ======  ==========

The leaf nets alone come close to the 7.4 mm of a minimum spanning tree
through the SE pins, so the 1.63 mm of the nets that join the group
buffers is the excess. Their worst slew at SS was 311.7 ps at a leaf
(``u_fifo.g_slot[7].u_gate.u_icg/SE``) against the 320 ps limit, so
larger groups were not open to the tree (run r15: 615 ps with 128 loads).

2. Change
=========

``flow::build_enable_tree`` now builds the tree along the loads' own
shortest rectilinear spanning tree (Kruskal's method on each load's ten
nearest neighbours, any parts left joined by their nearest pair), rooted
at the load nearest the ``scan_en`` port. The tree is cut from the leaves
up into nets of at most 40 loads and 45 um of tree edges, each driven by a
BUFx4 placed on the load where it is cut, so that every net runs along
edges between near loads and no net joins distant group centres. The nets
are kept from later repair as before. ``scan_en`` is timed in shift alone
(10 ns), where the deeper tree leaves ample slack. The engine's settings
are ``enable_net_loads`` and ``enable_net_wire`` in its layout settings.
The RTL, the chains and every other stage are unchanged.

3. Trials
=========

Two trial layouts were routed through the whole engine flow on four
threads from the r14 inputs, and judged with the project's scan wire check
on the routed layout. Setup is the worst flop slack at SS and hold the
worst at FF, from the flow's extracted timing; shift is the worst slack
in shift at SS, which the ``scan_en`` paths set. The slew figure is the
worst at any load of the ``scan_en`` tree at SS with the extracted
parasitics, read in a scratch timing session that is not committed.

======  ==================================  ========  ========  ========  ======  =========  ========  ========  ==========
Trial   scan_en tree                        Scan      SI        Signal    Share   Worst      Setup ps  Hold ps   Shift ps
                                            nets mm   branches  wire mm           slew ps
======  ==================================  ========  ========  ========  ======  =========  ========  ========  ==========
r14     128 groups of 64 at most, 137       9.69      5.30      368.0     4.07%   311.7      +41.3     +12.0     +3,296.3
        buffers
r16     spanning tree, 40 loads and 45 um   7.62      5.13      360.6     3.53%   187.4      +28.3     +12.0     +1,207.7
        a net, 215 buffers
r16b    spanning tree, 64 loads and 70 um   7.63      5.18      363.0     3.53%   --         +33.2     +12.0     +1,165.5
        a net, 130 buffers
======  ==================================  ========  ========  ========  ======  =========  ========  ========  ==========

The r16 tree's 216 nets take 7.03 mm of routed wire in place of 9.16 mm.
Both trials route with no overflow, no router violation and an empty
electrical report (no slew, load or fanout violation). Larger nets (r16b)
gave no less wire, so the tree of r16 is taken: it keeps the larger slew
margin. The deeper tree brings ``scan_en`` to the SE pins about 2.9 ns
after the port at SS, in place of about 0.8 ns, which leaves 1.2 ns of
the engine's shift budget. Setup at the core clock reads 13 ps less than
r14; ``scan_en`` is not timed at the core clock, and the change comes from
the placement and repair that follow the tree.

The trial layout of r16 and the engine that ``make signoff`` built from a
fresh clone of 7e2dcad are the same (identical final DEF and metrics).

4. Sign-off
===========

The engine of r16 is the engine of the top's run r8, whose record
(``rimu_bpd_r8_signoff.rst``) gives the sign-off run and the own checks on
it.

.. figure:: rimu_engine_r16_route.png

   Routed engine of run r16.

5. Not checked
==============

The slew of r16b was not read, and its layout was not kept. The slew
figures come from a scratch timing session on the routed engine with its
extracted parasitics; the flow's own electrical report found no violation
in either trial.
