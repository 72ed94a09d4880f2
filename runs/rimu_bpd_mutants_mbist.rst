..
   ==========================================================================
   rimu_bpd_mutants_mbist.rst : sign-off mutants of the BIST controller
   ==========================================================================

====================================================
Sign-off Mutant Check with the BIST Controller
====================================================

1. Runs
=======

Up to commit b7ea048 the top's sign-off configuration held a
``[[mutants.keep]]`` entry for ``rimu_mbist``, so the sign-off mutant check
simulated the BIST controller as written and put no mutant in it. Three
runs of ``signoff run signoff/rimu_bpd.toml --only
lock,design,bench,mutants`` (version 1.6d, six jobs, five in the trial)
were made without the entry. They are given in the following table.

=========  ==========================================  =====================================
Run        Sources                                     Mutant check
=========  ==========================================  =====================================
mut22      RTL of 66941b5, entry removed (2d42dd5)     error before the first mutant
trial      RTL of b7ea048 with the fail bits written   unmutated model passed every run
           as constant slices, no entry                (stopped after bench0)
mut22b     9cfc83e (RTL of 408deed, bench with the     pass: 28 of 30, 18 of 20, three
           repair checks)                              mutants in ``rimu_mbist``, all caught
=========  ==========================================  =====================================

2. Cause
========

Run mut22 stopped on the unmutated model::

    error run: with no mutant on, run test=mbist of rimu_bpd_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL t=3937570: TAP STATUS fail bits
    00000000000000ff, expected ffffffffffffffff

and the two planted-fault mbist runs of the same model read no fail bit
where engine 2 or engine 5 should have shown one. The check's model wrote
the indexed fail-bit write ``fail[8*read_engine +: 8] <= read_status`` as
a select of the 8-bit status at the offset ``-8*read_engine``::

    assign _016_ = _357_[$signed(_015_) +: 64];

and the simulator took that select from offset 0, so every engine's byte
landed in bits 7:0 and the last one read (engine 7) stayed there. The RTL
itself passes the same runs in the bench.

3. Fix
======

Commit 408deed writes the fail bits as one constant slice per engine, which
is the same logic. In the trial the unmutated model then passed all nine
bench runs twice (19 ``BENCH PASS`` in ``bench0``). Run mut22b drew three
mutants inside the controller and the bench caught each::

    16,all,caught,...,"rtl/top/rimu_mbist.sv:108: the value after 'end else if (!start_seen) begin' stuck at 0 ..."
    96,control,caught,...,"rtl/top/rimu_mbist.sv:175: u_mbist.run_cycles[9] stuck at 1 ..."
    103,control,caught,...,"rtl/top/rimu_mbist.sv:276: 'read_done && read_engine == 3'(engine)' stuck at 0 ..."
    PASS  mutants      2 of 2 items passed, 1272 s

The four survivors of mut22b lie outside the controller: 2 and 102 (an
engine macro's zero-read flag not gated by ``bist_mode``), 90 (the engine's
write-back ``finish_shift``) and 17 (the ring node's hop-count branch,
proved equal by ``make equiv-mutants``, case ``ring_node_byte0``). The
mutant check of the whole sign-off run of the repaired layout is recorded
in the run table.
