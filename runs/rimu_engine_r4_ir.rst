..
   ==========================================================================
   rimu_engine_r4_ir.rst : static IR drop estimate of the placed engine
   ==========================================================================

===========================================
Run r4: Static IR Drop of the Placed Engine
===========================================

1. Run
======

The power grid was analysed on run r2's placement at the typical corner
(0.70 V) by ``make ir-engine``, with the supply fed through the engine's M6
straps. The workload's activity does not exist before the routed engine runs
the testbench, so every net toggles 0.2 times a cycle and each macro takes
the specification's estimate (1.0, 1.4 and 0.6 mW). All figures here are
estimates for that reason.

2. Result
=========

The cells draw 34.1 mW and the macros 8.8 mW, 42.9 mW in all. The drop over
the cells' supply pins is given in the following table, against the engine's
share of 0.4% (2.8 mV at 0.70 V).

=====  =========  =========  ==========  =========
Net    Median     99%        99.9%       Worst
=====  =========  =========  ==========  =========
VDD    0.50 mV    1.39 mV    9.53 mV     31.46 mV
VSS    0.50 mV    1.38 mV    10.69 mV    30.63 mV
=====  =========  =========  ==========  =========

The grid holds 99% of the pins within half the budget. The 188 VDD pins
beyond it all lie in one patch of 14 x 5 um north of the core's centre,
where placement has packed the FIFO's 20 clock gates against the sequencer.
Each gate drives 460 latch enables unbuffered, and the estimate counts every
clock edge at every gate, although a FIFO slot is written once in 20 cycles.

3. Decision
===========

The derivation in the power-grid script gives 0.67 mV at the mean current
density for straps every 5.4 um on M5 and M6, and about 1.4 mV for 10.8 um.
Since placed cells reach about three times the mean density, the pitch stays
at 5.4 um.

4. Open
=======

The hot spot is open. It is to be judged again once the clock tree buffers
the gated clocks and spreads their load; if it stays, the clock gates get
placement padding or a denser strap pitch over the FIFO. The drop at the
workload's own power is sign-off's figure on the routed engine and is not
yet measured.
