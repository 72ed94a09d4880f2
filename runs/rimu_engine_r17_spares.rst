..
   ==========================================================================
   rimu_engine_r17_spares.rst : spare cells in the engine
   ==========================================================================

==============================
Run r17: Spare Cells
==============================

1. Change
=========

The engine now carries spare cells for metal-only changes, as the
Rimu-BPD Specification describes in section 8.4. ``flow::place_spares``
puts one kit of ten cells (two INVx2, NAND2x1, NOR2x1, AO22x1, SDFHx1,
BUFx2, BUFx4, TIELOx1 and TIEHIx1, all RVT) at the centre of each lane's
placed cells, two along the sequencer, one at the loader and one between
the shifters: 36 islands, 360 cells, 37.79 um2. The kits go in after the
chains are stitched again and the ``scan_en`` tree is built, ahead of the
last detailed placement, and are then fixed. Every input is tied in its
island and every output is open. The set and the islands stand in the
engine's layout settings. The RTL, the floorplan, the chains and every
other stage are unchanged.

2. Clock pin of the spare flop
==============================

The flop was first tied at its clock pin as at D, SI and SE. In a scratch
timing session on the r16 database, the timer's setup check then reported
it::

    Warning: There is 1 unclocked register/latch pin.
      spare_test_flop/CLK

The flow's own constraint check stops a stage on that line, and sign-off's
constrained check wants check_setup clean. The same flop with its clock
pin on the clock net of its neighbours gave a clean check and no timed
path to D or SI, because both are constant. Each spare flop therefore
takes the clock net of most of its island's flops (``clk`` in every
engine island). A flop that is don't-touch cannot have its pins moved
(``ODB-0369``), which the clock tree builder must do, so the flops are set
don't-touch only after the tree is built. The other spare cells, the tie
cells and the tie nets are don't-touch from placement on.

3. Size
=======

The engine's utilization check allows 46% plus 3 points for repair, and
r16 stood at 48.71%, which left 67 um2. A kit of a few per cent of the
logic area (about 180 um2 at 2%) would not fit, so the 36 kits take
37.8 um2, 0.41% of r16's standard-cell area, and leave the rest to repair.
Repair in r17 added less than in r16, and the utilization reads 48.38%.

4. Results
==========

The trial ran through the whole engine flow and its views on four threads
from the r16 inputs. The figures of both runs are given in the following
table. Setup is the worst flop slack at SS and hold the worst at FF, from
the flow's extracted timing.

=================================  ====================  ====================
Figure                             r16                   r17
=================================  ====================  ====================
Die                                156.06 x 153.63 um    156.06 x 153.63 um
Cells without spares               56,950                56,234
Spare cells, area                  --                    360, 37.79 um2
Standard-cell area, spares aside   9,142.97 um2          9,027.83 um2
Utilization                        48.71%                48.38%
SLVT share                         6.0%                  6.4%
Setup, func at SS                  +28.3 ps              +46.4 ps
Hold, worst at FF                  +12.0 ps              +10.1 ps
Shift setup at SS                  +1,207.7 ps           +1,224.4 ps
Overflow, router markers           0, 0                  0, 0
Scan wire                          3.53%                 3.54%
Chains                             3 of 2,413 to 2,414   3 of 2,413 to 2,414
=================================  ====================  ====================

The spare count held at 360 through every stage from placement to the
final database, as the stages' metrics give::

    spares: 36 islands, 360 cells, 37.79 um2
    spares: 36 flops set don't-touch behind the clock tree
    spares             360

The lower cell count comes from repair, which took a different course on
the new placement. The hold margin of 10 ps that the flow repairs to was
kept.

5. Checks
=========

The sign-off command ran on the trial layout with a subset of its checks::

    signoff run signoff/rimu_engine.toml --only lvs,drc,slack,constrained,electrical,clocks,corners,parasitics,sdc,exceptions,equiv,rtl,structure,placement,macros,grid,routing,antenna,goals --out build/so_r17 -j 4

It gave 18 passed and antenna not applicable, in 49 min::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 475 s
    PASS  slack        72 of 72 items passed, 1670 s
    PASS  rtl          7 of 7 items passed, 1858 s
            note: not a full proof: 470 of 50395 compare points rest on 20000 random cycles (g_lane[0].u_lane.damped_q[0], g_lane[0].u_lane.damped_q[1], g_lane[0].u_lane.damped_q[2] and 467 more)
    PASS  constrained  33 of 33 items passed, 2882 s
    PASS  drc          3 of 3 items passed, 2918 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PARTIAL rimu_engine (not signed off): 18 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, frozen, power, ir, rebuilt, levels, faults, record

Its figures: die 23,975.5 um2, 56,594 placed cells (spares counted),
utilization 48.38%, hold +10.0 ps at FF, setup 0 ps at the borrowing FIFO
latches, port skew 6.8 ps and routed wire 361.2 mm.

The project's own checks on the same layout::

    PASS  checks.slvt.rimu_engine          6.4% SLVT (3607 of 56234 cells), at most 32%
    PASS  checks.utilization.rimu_engine   48.38%, 46% +- 3
    PASS  checks.chain_length.rimu_engine  longest chain 2414 flops, at most 2800
    PASS  checks.chain_balance.rimu_engine shortest 2413 against longest 2414 flops (0.0%), within 10%
    PASS  checks.scan_wire.rimu_engine     3.54% of routed signal wire (7575 um scan nets and 5222 um of SI branches, of 361787 um), under 4%
    cells: 56234 without spares, 360 spare cells of 37.79 um2
    PASS  checks.scan_shift.rimu_engine  3 chains of 2413 to 2414 flops, 3 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_engine  14480 of 14480 engine flop captures with scan_en low (2 at-speed pulses), 0 top captures, 0 faults, 36 spare flops tied

The first scan capture run failed, because the check counts every scan
flop in the netlist against the flops on the chains::

    FAIL  checks.scan_capture.rimu_engine  14552 of 14480 engine flop captures with scan_en low (2 at-speed pulses), 0 top captures, 0 faults

The 72 extra captures are the 36 spare flops at two pulses each. The check
now counts spare flops apart and holds each to D, SI and SE low at every
clock edge. Its fault case ties the first spare flop's SE to ``scan_en``,
which the check reports (``capture: 2670 spare flop faults``), beside its
two earlier faults. The placed engine is proved equal to the RTL
(``make equiv-engine``: equivalent in 35 s, and the planted fault caught at
``res_ok``). The flat timing check with the top of run r12 is given in that
run's record.

A second run took the remaining checks that need only the layout and the
bench (``--only crossings,gatesim,power,ir --out build/so_r17b -j 4``)::

    PASS  crossings    8 of 8 items passed, 318 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  power        3 of 3 items passed, 804 s
    PASS  ir           2 of 2 items passed, 1104 s

The workload's power reads 77.47 mW (r16: 78.19 mW) and the static drop
0.34% (2.38 mV), both estimates that rest on the macros' stated power.

The checks that CI makes on the placed layouts passed on both levels: the
floorplan and scan check (``check_floorplan rimu_engine: 14 passed``, no
cell inside a macro halo, and ``check_floorplan rimu_bpd: 13 passed``) and
``signoff run --early`` (5 passed at each level).

March C- on the final netlists of engine r17 and top r12 (``make
check-mbist-gates``) passed in both of its runs::

    PASS  checks.mbist_gates.march_c  64 of 64 macros pass March C- in 2727 cycles (limit 6000), bench passed
    PASS  checks.mbist_gates.diagnosis  March C- reports u_engine_5 u_msg_1 alone (STATUS bit 45), 2727 cycles (limit 6000), bench passed

6. Not checked
==============

The bench, coverage, mutants, size, frozen, rebuilt, levels, faults and
record checks of sign-off were not run on this layout, and no whole
sign-off run was made, so the engine of r17 is not signed off.

.. figure:: rimu_engine_r17_route.png

   Routed engine of run r17.
