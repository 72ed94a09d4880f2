..
   ==========================================================================
   rimu_engine_r5_early.rst : early sign-off of the placed engine
   ==========================================================================

===========================================
Run r5: Early Sign-off of the Placed Engine
===========================================

1. Run
======

The placed DEF of run r2 (``build/rimu_engine/3_place.def``, written by
``make place-engine``) was given to the sign-off command in its early form::

    signoff run signoff/rimu_engine.toml --early build/rimu_engine/3_place.def \
        --out build/rimu_engine/signoff_early

It read the engine SDC in the four modes at three corners, with ideal clocks
and no parasitics, and took five minutes.

2. Result
=========

The verdict was SIGNOFF FAIL, on the check ``sdc`` alone. The checks are
given in the following table.

=============  ======  =====================================================
Check          Result  Lines of the report
=============  ======  =====================================================
lock           PASS    2 of 2 items passed
placement      PASS    0 cells lie over 30 um from a tap
exceptions     PASS    0 of 2 exceptions have no reason; 0 match no path
constrained    PASS    0 endpoints are unconstrained, in every mode
sdc            FAIL    no [[timing.port]] gives input_ns (the SDC has
                       [0, 0.36] ns as written at SS), and likewise for
                       output_ns, the driver and load_ff, in every mode
=============  ======  =====================================================

The SDC's port budgets, driver and load stand as derived, but the engine's
sign-off configuration has no ``[[timing.port]]`` table to hold them to, so
every port fails as unlisted. The budgets to enter are given in the
following table; the scan budgets are shares of the period in every mode.
Every input is driven by BUFx4_ASAP7_75t_R and every output carries 10 fF.

==========================  ==============  ==============  ================
Ports                       Input ns        Output ns       Mode
==========================  ==============  ==============  ================
functional inputs           [0, 0.36]       --              all
``res_*``, ``cand_*``       --              [0, 0.36]       all
``scan_en``                 [0, 6.0]        --              shift
``scan_in``                 [0, 5.0]        --              shift
``scan_out``                --              [0, 5.5]        shift
==========================  ==============  ==============  ================

3. Open
=======

The configuration's port table is for the sign-off setup to add. Until the
chains are stitched, the early run does not judge the scan ports' delays or
whether the exceptions match scan paths.
