..
   ==========================================================================
   README.rst : table of implementation runs
   ==========================================================================

==================
Rimu-BPD Run Table
==================

Every run of the implementation flow that decided something is listed here,
with its record beside this file. Figures are at SS (0.63 V, 100 C) with
5% OCV, 27 ps of setup and 8 ps of hold uncertainty, and ideal clocks before
the clock tree. From the clock tree on, hold is the worst of func and shift
at FF, and routed figures rest on extracted wires. WNS is the worst slack at
a flop, a macro pin or an output; the FIFO latches borrow and are reported
apart. Paths through the macros rest on typical-only models derated by 10%,
so they are estimates.

1. Runs
=======

The runs are given in the following table. Area is the standard-cell area
(LEF outlines, without taps and macros) over the core area. Overflow comes
from the global route and the DRC count from the detailed router.

=======  =========  ================================  ===========  =======  ========  ======  ========  =====  ==================
Run      RTL        Settings                          Stage        WNS ps   TNS ps    Hold    Overflow  DRC    Area um2
=======  =========  ================================  ===========  =======  ========  ======  ========  =====  ==================
r1       0a5d42e    synthesis medium, repairs free    placement    -76.9    -1,617.3  +4.9    --        --     9,129.9 / 24,439.0
r1b      0a5d42e    synthesis medium, cells as synth  placement    -90.3    -4,442.0  -1.9    --        --     9,269.3 / 24,439.0
r2a      0a5d42e    synthesis medium, leakage 0.01    placement    -62.9    -1,240.3  -4.2    --        --     9,204.1 / 24,269.9
r2b      0a5d42e    synthesis high, leakage 0.01      placement    -81.4    -2,802.4  +14.6   --        --     9,120.5 / 24,143.0
r2       0a5d42e    synthesis high                    placement    -17.1    -209.1    +9.2    --        --     9,174.0 / 24,185.3
r3       0a5d42e    planted faults, r2 databases      global pl.   --       --        --      --        --     --
r4       0a5d42e    r2 placement, typical corner      IR estimate  --       --        --      --        --     --
r5       0a5d42e    r2 placement DEF                  early s/o    --       --        --      --        --     --
r6       0a5d42e    r2 with chains stitched           placement    -11.3    -124.4    -3.0    --        --     9,178.6 / 24,185.3
r7       df1ab7b    as r6                             placement    -13.1    -27.2     -3.0    --        --     8,730.3 / 23,351.3
r8       85c2dc6    as r6                             placement    +7.8     0.0       -3.0    --        --     8,801.7 / 23,508.8
r9       f27accf    macros as tree sinks              routed       +40.2    0.0       +11.9   0         0      9,133.0 / 23,269.7
r10      1bfd9d1    as r9                             sign-off     +45.6    0.0       +12.9   0         0      9,088.4 / 23,269.7
r11      1bfd9d1    r10 with input buffers            sign-off     +47.6    0.0       +12.3   0         0      9,130.5 / 23,269.7
r12      1bfd9d1    grid: M5, M6 at 2.7 um, macro M5  sign-off     +44.8    0.0       +12.1   0         0      9,046.2 / 23,311.2
r13      1bfd9d1    r12, eleven-run bench             sign-off     +44.8    0.0       +12.1   0         0      9,046.2 / 23,311.2
r14      1bfd9d1    chains, scan_en tree rebuilt      sign-off     +41.3    0.0       +11.5   0         0      9,089.6 / 23,311.2
r15a     1bfd9d1    r14, leaves of 128 loads          routed       +21.4    0.0       +12.0   0         0      --
r15b     1bfd9d1    r14, leaves of 256 on BUFx8       routed       +29.9    0.0       +12.6   0         0      --
r15c     1bfd9d1    r14, 32 buffers a group           routed       +31.1    0.0       +10.1   0         0      --
r15d     1bfd9d1    r14, one trunk net                routed       +27.7    0.0       +12.0   0         0      --
r15e     1bfd9d1    r14, SI reach 15 um               routed       +42.2    0.0       +12.1   0         0      9,108.5 / 23,311.2
r15f     1bfd9d1    r15d, BUFx16f trunk, r15e         routed       +47.1    0.0       +12.0   0         0      9,119.1 / 23,311.2
r16      1bfd9d1    scan_en along the spanning tree   sign-off     +28.3    0.0       +11.9   0         0      9,143.0 / 23,311.2
r16b     1bfd9d1    r16, 64 loads and 70 um a net     routed       +33.2    0.0       +12.0   0         0      --
r17      1bfd9d1    spare cells, 36 islands           routed       +46.4    0.0       +10.1   0         0      9,065.6 / 23,311.2
r18      1bfd9d1    r16, long edges in chain 2-opt    routed       +27.8    0.0       +12.8   0         0      9,033.1 / 23,311.2
r19      1bfd9d1    all closure changes, budgets 395  routed       +34.7    0.0       +12.3   0         0      9,151.8 / 23,394.3
r20      1bfd9d1    r19, frozen outline, 415, spares  sign-off     +37.8    0.0       +12.5   0         0      9,108.6 / 23,311.2
r21      817fef9    make signoff of e2ded4e,          sign-off     +31.1    0.0       +11.9   0         0      9,120.1 / 23,311.2
                    closure
r22      408deed    make signoff of 96de72e, repairs  sign-off     +19.9    0.0       +7.5    0         0      9,048.6 / 23,311.2
                    of release 1.0
top r1c  f27accf    rst_n beside clk                  placement    +36.7    0.0       +0.2    --        --     --
top r2a  0040016    routed engine, first views        sign-off     +67.2    0.0       +12.1   0         0      2,154.4 / 244,132.2
top r2b  0040016    placed engine views by default    global rt.   -1350.4  --        --      --        --     --
top r2c  0040016    routed engine, second views       sign-off     +66.4    0.0       +12.3   0         0      2,146.6 / 244,132.2
top r2d  0040016    r2c, engines at 42.9 mW           IR estimate  --       --        --      --        --     --
top r3b  0040016    new mesh, engines at 42.9 mW      grid         --       --        --      --        --     --
top r3c  0040016    r3b, engine clk pins delayed      sign-off     +65.6    0.0       +10.8   0         0      2,166.3 / 244,887.4
top r3d  0040016    r3b, no clk delay                 sign-off     +57.0    0.0       +11.2   0         0      2,170.4 / 244,887.4
top r4   0040016    r3d with the final engine GDS     sign-off     +57.0    0.0       +11.2   0         0      2,170.4 / 244,887.4
top r5   0040016    r4, engine scan_in held, bench    sign-off     +57.0    0.0       +11.2   0         0      2,170.4 / 244,887.4
top r6   0040016    make signoff, engine r14 views    sign-off     +68.2    0.0       +10.9   0         0      2,167.0 / 244,887.4
top r7   0040016    r6 rebuilt, bench with BIST       sign-off     +68.2    0.0       +10.9   0         0      2,167.0 / 244,887.4
                    checks
top r8   0040016    engine r16, top scan_en along     sign-off     +60.6    0.0       +12.3   0         0      2,157.7 / 244,887.4
                    the spanning tree
top r9   0040016    r8, buffer at each engine clk     routed       +33.8    0.0       +12.8   0         0      2,148.8 / 244,887.4
                    pin, engine r16
top r10  0040016    engine r18, chains from the       routed       +71.2    0.0       +10.6   0         0      2,180.7 / 244,887.4
                    returns, no band rows
top r12  0040016    engine r17, spare cells, 21       routed       +30.3    0.0       +10.7   0         0      2,218.8 / 244,887.4
                    islands
top r11  3b0690c    engine r19, all closure changes   routed       +39.8    0.0       +10.4   0         0      2,202.1 / 244,887.4
top r13  3b0690c    engine r20, spares, RTL fix       routed       +102.5   0.0       +12.2   0         0      --
top r14  817fef9    make signoff of e2ded4e, engine   sign-off     +50.9    0.0       +10.9   0         0      2,193.6 / 244,887.4
                    r21 (closure)
top r15  408deed    make signoff of 96de72e, engine   sign-off     +26.5    0.0       +11.8   0         0      2,197.0 / 244,887.4
                    r22, serial-join latches
top r16  408deed    r15 from the tree, no engine clk  sign-off     +26.1    0.0       +12.0   0         0      2,202.5 / 244,887.4
                    pin buffers (dbbcb45)
=======  =========  ================================  ===========  =======  ========  ======  ========  =====  ==================

2. Records
==========

The record of each run is listed in the following table.

=======  ================================  ==============================================
Run      Record                            Decided
=======  ================================  ==============================================
r1       ``rimu_engine_r1_first_place``    layout repairs keep to synthesis's cells
r2       ``rimu_engine_r2_synth_effort``   synthesis at high effort, leakage price as is
r3       ``rimu_engine_r3_checks``         the placement checks fail on planted faults
r4       ``rimu_engine_r4_ir``             strap pitch kept at 5.4 um
r5       ``rimu_engine_r5_early``          port table missing from the sign-off setup
r6       ``rimu_engine_r6_chains``         three chains by placement, each behind a latch
r7       ``rimu_engine_r7_rebalanced``     lane paths cut; message read to lane is next
r8       ``rimu_engine_r8_pipelined``      the placed engine meets 909 ps at an ideal clock
r9       ``rimu_engine_r9_macro_clocks``   macro clock pins stay sinks of the tree
r10      ``rimu_engine_r10_routed``        input buffers, test_mode allowed, four jobs
r11      ``rimu_engine_r11_signoff``       the routed engine's sign-off verdict
r12      ``rimu_engine_r12_signoff``       denser grid for the drop share; whole
                                           run SIGNOFF PASS at 68aab87
r13      ``rimu_engine_r13_signoff``       r12's layout SIGNOFF PASS on the eleven-run
                                           bench at c29ca9e
r14      ``rimu_engine_r14_scan_wire``     chains stitched again on the legal placement
                                           and scan_en tree from compact groups: scan
                                           wire 3.83%; SIGNOFF PASS at 9c81880
r15      ``rimu_engine_r15_scan_measure``  the scan wire check counts clock gates' test
                                           enables and serial-mode muxes: engine 4.07%,
                                           top 12.25%; six tree and order trials not
                                           taken
r16      ``rimu_engine_r16_scan_tree``     scan_en built along its loads' spanning tree:
                                           engine scan wire 3.53%
r17      ``rimu_engine_r17_spares``        spare cells in 36 islands, the flops on the
                                           clock net of their island
top r1   ``rimu_bpd_r1_place``             rst_n beside clk, engine columns on one pitch
top r2   ``rimu_bpd_r2_route``             routed engine views whenever they exist; drop
                                           estimate over the top's share
top r3   ``rimu_bpd_r3_grid``              mesh above M6 rebuilt, pads fed along their
                                           straps, estimate in the open tool; engine
                                           clk delay tried and taken out
top r5   ``rimu_bpd_r5_signoff``           whole runs: r4 failed gatesim, equiv and rtl
                                           on the bench and the engines' scan_in; r5
                                           SIGNOFF PASS at 5e448be
top r6   ``rimu_bpd_r6_signoff``           make signoff in a fresh clone of 9c81880:
                                           both levels SIGNOFF PASS, own checks 26
                                           passed and 2 open
top r7   ``rimu_bpd_r7_signoff``           make signoff in a fresh clone of 1badb42:
                                           both levels rebuilt unchanged and SIGNOFF
                                           PASS on the bench with the BIST checks
top r8   ``rimu_bpd_r8_signoff``           make signoff in a fresh clone of a586f6d:
                                           engine r16 and the top's spanning-tree
                                           scan_en, both levels SIGNOFF PASS
top r9   ``rimu_bpd_r9_clock_balance``     port skew taken with the common-path
                                           credit (68.0 ps on r8), engines' clk pins
                                           delayed to equal mean arrival: 56.4 ps,
                                           engine port budgets 395 ps
top r10  ``rimu_bpd_r10_scan_layout``      top chains laid out from the engine
                                           returns, engine r18 chain order: whole
                                           block scan wire 3.864%
top r12  ``rimu_bpd_r12_spares``           spare cells in 21 islands along the spine
top r13  ``rimu_bpd_r13_integration``      both levels with every closure change:
                                           outline frozen, skew allowance 85 ps,
                                           engine r20 SIGNOFF PASS
top r14  ``rimu_bpd_r14_signoff``          closure run: make signoff in a fresh
                                           clone of e2ded4e, engine r21 and top
                                           r14 SIGNOFF PASS; drop maps of both
                                           levels
1.0      ``rimu_bpd_release_1_0``          release 1.0: hand-off views and manifest
                                           of r14, release runs of both levels
                                           SIGNOFF PASS, test summaries
top r15  ``rimu_bpd_r15_signoff``          repairs of release 1.0: make signoff in
                                           a fresh clone of 96de72e, engine r22 and
                                           top r15 SIGNOFF PASS; serial-join
                                           latches and their checks; drop maps
top r16  ``rimu_bpd_r16_port_skew``         engine clk pins without delay buffers:
                                           port skew 83.0 ps; top SIGNOFF PASS and
                                           every top own check passed
--       ``rimu_bpd_mutants_mbist``        the BIST controller in the sign-off
                                           mutant check: fail bits written as
                                           constant slices, its mutants caught
--       ``gate_mbist``                    March C- at gate level on the final
                                           netlists (engine r12, top r4; engine
                                           r14, top r6)
=======  ================================  ==============================================
