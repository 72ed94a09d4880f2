..
   ==========================================================================
   rimu_engine_r13_signoff.rst : engine whole sign-off on its full bench
   ==========================================================================

==========================================
Run r13: Engine Whole Sign-off, Full Bench
==========================================

1. Run
======

Run r12 signed off the engine with its bench at nine runs. The bench has
since gained the hazards run and the two all-macro BIST runs (eleven runs,
as ``designs/rimu_engine.json`` lists them). Run r13 judged the same layout
again with that bench, by ``signoff run signoff/rimu_engine.toml -j 8
--record`` in a clean checkout of commit c29ca9e, after the top's run r5.
The GDS is that of r12 (SHA-256 ``f3c38e73...``), and no flow stage ran
again. The run took 33 min. The picture is that of r12
(``rimu_engine_r12_route.png``).

2. Results
==========

The run ended in ``SIGNOFF PASS rimu_engine: 27 passed``, with frozen,
antenna, rebuilt, levels, goals, faults and record not applicable. The
figures that differ from r12 are given in the following table. Every other
figure, and every row that it wrote to ``runs/signoff.csv``, equals that of
r12.

=========================  ==========  ==========
Figure                     r12         r13
=========================  ==========  ==========
Mutants caught             26 of 30    28 of 30
Control mutants caught     18 of 20    19 of 20
RTL simulation of bench    1.35 s      1.46 s
=========================  ==========  ==========

The gatesim check passed 22 of 22 items, the eleven runs on the synthesized
and final netlists from three random starts and from all ones. The
surviving mutants were::

    survivor 4 (all): rtl/engine/rimu_mem_2p.sv:158: u_post_2.read_data[6] stuck at 1
    survivor 9 (all): rtl/engine/rimu_engine_writeback.sv:130: bit 0 of a constant inverted in 'if (restart) begin'
    survivor 96 (control): rtl/engine/rimu_engine_sequencer.sv:316: the value after 'if (restart) begin' stuck at 1

They are the three listed in the Rimu-BPD Engine Partition Testbench,
section 4.2, with the reason that no run shows them (reasoned there, not
proved). No test for them was added in this run, so they stay listed
misses.

3. Not checked
==============

- The drc check ran the deck on 52 of the die's 256 windows, as its note
  gives.
- Setup, hold, power and drop are those of r12, since the layout is the
  same.
