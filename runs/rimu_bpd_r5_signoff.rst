..
   ==========================================================================
   rimu_bpd_r5_signoff.rst : the top's whole sign-off runs
   ==========================================================================

=========================================
Runs r4 and r5: Top Whole Sign-off
=========================================

1. Runs
=======

The top of run r3d had passed the eight layout checks, but it had been
merged with a copy of the engine's GDS that the engine's whole run had not
judged. It was built again with ``make gds-top`` (six pinned threads, 4 min
28 s) against the engine's final views in ``build/rimu_engine/views`` and
its final GDS (SHA-256 ``f3c38e73...``, that of engine run r12). The views
equal those r3d used, so the stages from the clock tree on ran again from
the same inputs and gave the same layout: the picture is byte for byte that
of r3d (``rimu_bpd_r3_route.png``), with setup +57.0 ps at SS and hold
+11.2 ps at FF. Only the GDS changed.

Two whole runs were then made, one at a time, each with ``signoff run
signoff/rimu_bpd.toml -j 8 --record`` in a clean checkout of its commit.
They are given in the following table.

======  =========  =========================================  ==========  =======
Run     Commit     Verdict                                    Checks      Time
======  =========  =========================================  ==========  =======
r4      76910c1    SIGNOFF FAIL (gatesim, equiv, rtl)         26 passed   93 min
r5      5e448be    SIGNOFF PASS                               29 passed   100 min
======  =========  =========================================  ==========  =======

2. Causes and fixes
===================

The three checks that r4 failed had two causes. Neither was in the layout.

The equiv and rtl checks compare the inputs of each engine. Each engine's
``scan_in`` pins differed from the RTL and the synthesized netlist, 24 of
904 macro inputs. In the layout the top's scan segments are stitched by
placement and end in a lockup latch at each engine's ``scan_in``, where the
RTL connects the ``scan_in`` port or the chain before. With ``scan_en`` held
low the pin carries a functional value of the segment's last flop. The pin
reaches only the scan inputs of the engine's own flops, which ``scan_en``
low deselects, and the engine's own comparison holds ``scan_en`` low too.
The top's ``[[inserted]]`` entry now holds ``u_engine_*/scan_in`` at 0 beside
``scan_en`` (commit 8fc4845). With that entry, rtl and equiv passed on the
r4 layout (``--only``, 6 of 6 items each), as follows::

    PASS  rtl          6 of 6 items passed, 88 s
            note: compared only with scan_en = 0, u_engine_*/scan_in = 0
    PASS  equiv        6 of 6 items passed, 82 s

The gatesim check failed ``reset_sweep`` on both netlists from every start
(three random, all ones), with the word read back holding its power-up
value::

    fail final/test=reset_sweep: fails from seed1, seed2, seed3, ones: BENCH FAIL
      t=228370: reset 0 at offset 0: word is e8aca969, neither 00000000 nor 00010001

The same failure showed in RTL simulation from a random start. The sweep
wrote the word and at once started its first frame with a core reset at
offset 0. That reset cut the handshake of the first WRITE, which the
interface allows (``RING_LOST`` was set), so the word kept its power-up
value. A start from zeros hides this, which is why the bench check passed.
The bench now reads the word back before the sweep, and its correction
monitor starts at the first clk edge in reset, since an all-ones start had
failed it before any reset (commit 170aad9). The design was not changed.

3. Results of r5
================

Run r5 ended in ``SIGNOFF PASS rimu_bpd: 29 passed``, with frozen,
antenna, rebuilt, faults and record not applicable (no frozen start, no
antenna rules in the kit, no rebuilt view, no listed fault, and figures
written to ``runs/signoff.csv`` with nothing to compare). The levels check
read the engine's run r12 as passed on the same GDS. The figures of the run
are given in the following table.

===============================  ==========================================
Figure                           r5
===============================  ==========================================
Setup slack, SS                  +57.0 ps (func, capture and mbist)
Hold slack, FF                   +11.2 ps (every mode)
Clock skew, top registers        15.2 ps, insertion 459.8 ps
Port skew (sign-off's measure)   6.6 ps
Power, TT, workload              626.1 mW, of which 619.8 mW in the eight
                                 engines at their own 77.48 mW
Static drop                      1.62% (11.36 mV) with the bumps as sources
DRC, LVS                         0 violations, 7 of 7 items
Router violations, overflow      0, 0
Gate simulation                  18 of 18 items (nine runs on the
                                 synthesized and final netlists)
Mutants                          28 of 30, 18 of 20 control
Coverage                         99.5% of lines, 99.4% of branches
Placed cells, utilization        14,351, 79.3% with the engines
===============================  ==========================================

The drc check ran the deck on 512 of the die's 2,556 windows, which its
note gives, and ``--seed`` draws others. Its 0 is for those windows. Every
figure of r4 equals that of r5 but the RTL simulation time of the bench
(30.8 s in r4, 37.7 s in r5).

The project's own checks ran on the same final layouts (``make`` of each
check target through ``scripts/run_checks.sh``, at commit 5e448be beside
the run, and the target check's fault case again at 5bd548d). Their lines are::

    PASS  checks.reset_x  no unknown on 6 control outputs over 6190 clk cycles after the resets
    PASS  checks.slvt.rimu_bpd             7.4% SLVT (1063 of 14351 cells), at most 32%
    PASS  checks.channels.rimu_bpd         widest of 10 channels 11.988 um, at most 12
    PASS  checks.chain_count.rimu_bpd      24 chains at the boundary, at most 26
    PASS  checks.chain_balance.rimu_bpd    shortest 2540 against longest 2542 flops (0.1%), within 10%
    FAIL  checks.scan_wire.rimu_bpd        7.60% of routed signal wire (10451 um scan nets and 2569 um of SI branches, of 171247 um), under 4%
    PASS  checks.scan_shift.rimu_bpd  24 chains of 2540 to 2542 flops, 24 out after exactly their length, pattern 256 bits, seed 1
    PASS  checks.scan_capture.rimu_bpd  115840 of 115840 engine flop captures with scan_en low (2 at-speed pulses), 5896 top captures, 0 faults
    PASS  checks.flat_timing.func  setup 44.8 ps (func_slow), hold 11.3 ps (func_fast)
    PASS  checks.flat_timing.shift  setup 201.1 ps (shift_slow), hold 11.3 ps (shift_fast)
    FAIL  checks.port_skew  worst -84.6 ps from u_config_spine.g_balance[0].delay[135]$_DFF_P_ to u_engine_7/cfg_wdata_q[9]$_DFFE_PP_ (func_slow), at most 30

Every planted-fault case failed as expected. The top's case of the target
check first stopped on the routed layout (an SI pin left off its wire by the
moved engine) and passed once the damage also unrouted the moved engine's
nets (commit 5bd548d). The scan shift and capture check of the top took
46 min. The two misses stand in ``signoff/pending``.

4. Not checked
==============

- The top's levels check takes the engine from its own whole run, r12,
  whose bench then had nine runs. The engine's bench has eleven runs now,
  and they passed the gatesim check on the engine's netlists with
  ``--only``, but not in a whole run of the engine.
- Flat timing across the hierarchy is not part of the sign-off command's
  run at the top, and comes from the project's own check.
- The scan wire share (7.60%) and the port-register skew (-84.6 ps) of the
  project's own checks stay open in ``signoff/pending``.
