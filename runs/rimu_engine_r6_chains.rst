..
   ==========================================================================
   rimu_engine_r6_chains.rst : scan chains stitched by placement
   ==========================================================================

=========================================
Run r6: Scan Chains Stitched by Placement
=========================================

1. Run
======

Run r2 left every scan flop with its scan input on its own output, so the
engine had no chains and the floorplan check of the chains could not pass.
The global placement step now stitches the chains after its first pass,
before the pins are placed: three chains of equal length, each over one
third of the core from the west, running south through the west half of its
strip and back north through the east half, so that both ends lie near the
north edge. Each chain enters through a low-transparent lockup latch
(``scan_lockup_0`` to ``scan_lockup_2``, DLLx1), and the buffer that drove
``scan_out`` from a tie cell now takes the chain's last flop. Everything
else is as in r2, on RTL 0a5d42e.

2. Result
=========

The chains hold 2,306, 2,306 and 2,307 flops. The floorplan and scan check
of the project passed all 14 items, among them::

    PASS  floorplan.rimu_engine.chains          3 chains, each from scan_in to scan_out through one lockup latch
    PASS  floorplan.rimu_engine.chains/longest  longest 2307 flops, at most 2800
    PASS  floorplan.rimu_engine.chains/balance  shortest 2306 against longest 2307, within 10%

The placed figures before and after the chains are given in the following
table. The chains' wires changed the placement, and the worst slack moved
by less than the spread of the settings in run r2.

=====  =======  ========  ========  ========  ========  ===========
Run    Cells    SLVT      Util      WNS ps    TNS ps    Hold ps
=====  =======  ========  ========  ========  ========  ===========
r2     60,105   6.4%      47.1%     -17.1     -209.1    +9.2
r6     60,333   5.8%      47.1%     -11.3     -124.4    -3.0
=====  =======  ========  ========  ========  ========  ===========

The worst hold end is the lockup latch of chain 1, which ``scan_in[1]``
reaches with no delay at an ideal clock (-3.0 ps). Hold is repaired with the
clock tree. The picture is ``rimu_engine_r6_place.png``, drawn by
``flow/lib/picture.tcl``.

The IR estimate of run r4, repeated on this placement, gives the same 99%
figure (1.33 mV on VDD), but a worst drop of 48.5 mV, since placement packed
the FIFO's clock gates tighter still. That hot spot stays open, as in r4.

3. Not checked
==============

Shift and capture timing of the chains are not yet timed in the flow, which
times func alone until the clock tree. The chains are not simulated here.
