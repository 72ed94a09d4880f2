..
   ==========================================================================
   integration.rst : placing Rimu-BPD on the chip
   ==========================================================================

===========================
Rimu-BPD Integration Notes
===========================

Rimu-BPD is delivered as one hardened block that the chip places twice, one
copy for X errors and one for Z errors. The two copies are identical, down to
the GDS, and differ only by their position on the configuration ring and the
TAP chain. Each copy takes syndrome windows from the aggregator on its west
edge and sends corrections to the Pauli-frame logic from its east edge. The
ports, registers and transfer rules are those of the Rimu-BPD Interface
Specification. The design, floorplan and budgets are given in the Rimu-BPD
Specification.


1. Views
========

The views delivered for each copy are given in the following table. The
Makefile builds them from a clean checkout, and the README gives where they
are written.

=============  ================================================================
View           Content
=============  ================================================================
GDS            ``rimu_bpd`` with the eight engine partitions merged in
LEF            Abstract with the die outline, the signal pins on their edges,
               the supply pins on M9, and obstructions on M1 to M9
Liberty        Timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C),
               one file a corner, written from the func-mode constraints
Netlist        Final Verilog netlist with the scan chains stitched, the
               engines as instances of ``rimu_engine``
SPEF           Parasitics at maximum and minimum RC, for the top and for
               ``rimu_engine``
SDC            One file for each mode, func, shift, capture and mbist
Engine views   GDS, LEF, Liberty, netlist and SPEF of ``rimu_engine``, for a
               flat timing run of the whole block
=============  ================================================================

The SRAM macros have typical-only timing models, which are derated by 10% at
every corner. Liberty figures of paths through a macro are estimates for that
reason.


2. Pins and placement
=====================

The block is a 2:1 rectangle, whose size is given in the run records. Its
pins are placed on the sides given in the following table.

=====================================================  =========================
Pins                                                   Side
=====================================================  =========================
``syn_valid``, ``syn_ready``, ``syn_data``,            west
``syn_last``
``corr_valid``, ``corr_data``, ``corr_last``,          east
``corr_ok``
``clk``                                                south, at the centre
``rst_n``, ``ring_*``, ``tck``, ``tms``, ``tdi``,      south
``tdo``, ``trst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``
``VDD``, ``VSS``                                       bumps on M9
=====================================================  =========================

No pin is on the north edge. The block routes signals on M1 to M7 and its
power mesh on M8 and M9, so the chip cannot route over it. The aggregator
should sit west of the block and the Pauli-frame logic east of it, because
the syndrome and correction ports have short budgets at 1.1 GHz.


3. Clocks and resets
====================

3.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other, and the chip need not align their edges.

==========  ==========  ======================================================
Clock       Frequency   Use
==========  ==========  ======================================================
clk         1.1 GHz     decoding, syndrome and correction ports, configuration
                        master, memory BIST, at-speed capture
ring_clk    100 MHz     configuration ring node
tck         25 MHz      TAP
==========  ==========  ======================================================

In scan shift ``clk`` and ``ring_clk`` both run at 100 MHz and ``tck`` is held
low. The Liberty model carries the insertion delay of the block's clock tree
from the ``clk`` pin, so the chip balances its tree to that pin as it would
to a macro's clock pin.

3.2 Resets
----------

Each clock has an active-low reset, asserted asynchronously at the pin and
released synchronously inside the block. The minimum asserted lengths, which
the Rimu-BPD Interface Specification, section 1, fixes, are repeated in the
following table.

============  ==========================================  ====================
Reset         Minimum asserted length                     Clocks that must run
============  ==========================================  ====================
rst_n         64 clk cycles and 4 ring_clk cycles         clk and ring_clk
ring_rst_n    4 ring_clk cycles and 8 clk cycles          clk and ring_clk
trst_n        2 tck cycles                                tck
============  ==========================================  ====================

A core reset clears the configuration registers and ``CONFIGURED``. The chip's
controller must therefore write the whole configuration again after it, as
section 5.3 describes. ``syn_ready`` stays low for ``RELEASE_DELAY`` cycles
after ``rst_n`` rises. With ``test_mode`` high the reset synchronizers are
bypassed and the resets act directly from the pins.


4. Syndrome and correction streams
==================================

4.1 Syndromes
-------------

The aggregator sends each window as ``WINDOW.LENGTH`` words of 64 bits on a
valid/ready interface, with ``syn_last`` on the last word. It may pause
between words, and must hold the word and ``syn_last`` while ``syn_valid`` is
high and ``syn_ready`` low. ``syn_ready`` stays low until the block can start
a slot for the window, so a window sent early is held off rather than lost,
and the block takes at most one window in 2,200 cycles. A window with a
wrong length is discarded and flagged in ``STATUS.FRAME_ERR``.

4.2 Fixed-cycle sampling of corrections
---------------------------------------

Each decoded window gives 32 correction words on 32 consecutive ``clk``
cycles with ``corr_valid`` high. ``corr_last`` is high on word 31,
``DECODE_LATENCY`` cycles after the edge that took the window's last syndrome
word, and ``corr_ok`` is constant over the 32 words. The latency does not depend on
the data or on gaps between windows, so the Pauli-frame logic can sample on a
fixed cycle counted from the syndrome transfer, and ``corr_valid`` marks the
same cycles. There is no back-pressure, and the frame logic must take every
word on ``clk``.

The two copies have the same ``DECODE_LATENCY``. Windows of both error types
taken on the same edge therefore give their corrections on the same cycles,
and one frame update can apply both. A window with ``corr_ok`` low carries the
candidate with the fewest unsatisfied checks, and the frame logic decides
whether to apply it.


5. Configuration ring
=====================

5.1 Addressing
--------------

The ring carries 8-byte frames on ``ring_clk`` from node to node, and each
node adds one ``ring_clk`` cycle. A frame is addressed by hop count. The
ring master sets the hop count to the number of nodes between itself and the
target, every node decrements it, and the node that receives zero takes the
frame. The two copies of Rimu-BPD therefore need no address strap and carry
the same ID, and the chip tells them apart by their position. The addressed
node forwards the frame with hop count 15, and later nodes decrement that
too. A node 16 places after the target would take the frame again, so the
ring may hold at most 16 nodes.

5.2 Outcome of a request
------------------------

The addressed node writes a status byte into the returning frame, with the
codes of the Rimu-BPD Interface Specification, section 4.1. A WRITE or READ
that finds the core in reset or the handshake to the core busy returns
REFUSED and must be sent again. A READ is answered by a later FETCH frame,
which returns DATA once the read has completed. The master checks the status
of every returned frame.

5.3 Configuration sequence
--------------------------

A configuration is written while the block is idle, in this order:

1. ``WINDOW`` with the window length.
2. For each engine, ``CODE``, ``NORM`` and the 256 words of its schedule
   macro, which also clears words left by a BIST run.
3. ``CONTROL`` with ``CONFIGURED`` set, then with ``ENABLE`` set as well.

That is 1 + 8 x 258 = 2,065 writes before ``CONTROL``. A frame takes 8
``ring_clk`` cycles and at least one idle cycle, so a configuration takes at
least 186 us, more when frames are refused. Writes that are equal for every
engine can go once to the broadcast addresses. A memory BIST run clears
``CONFIGURED`` and ``ENABLE``, so the whole sequence follows every BIST run.


6. TAP
======

Each copy has an IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction
register. Its instructions select memory BIST control, the March program,
BIST status and scan setup, as the Rimu-BPD Interface Specification,
section 7, gives. The TAP has no boundary-scan register, so the chip's own
boundary scan stays outside the block.

The two copies carry the same IDCODE, and are told apart by their place in
the chip's TAP chain. ``tdo`` changes on the falling edge of ``tck`` and is
driven at all times, so the copies are chained ``tdo`` to ``tdi`` and cannot
share a ``tdo`` line. ``trst_n`` may be shared.


7. Scan
=======

Each copy has 24 scan chains from ``scan_in`` to ``scan_out``, shifted at
100 MHz. The chip sets the mode with the pins in the following table.

=========  =========  ==========  ===========================================
Mode       scan_en    test_mode   Clocks
=========  =========  ==========  ===========================================
func       0          0           all at speed
shift      1          1           ``clk`` and ``ring_clk`` at 100 MHz,
                                  ``tck`` low
capture    0          1           launch and capture pulses on ``clk`` at
                                  1.1 GHz
mbist      0          0           all at speed, BIST started from the TAP
=========  =========  ==========  ===========================================

``scan_en`` and ``test_mode`` go straight to the engines without a register.
``scan_en`` is timed in shift with the 4.5 ns scan budget, so the tester
leaves at least one shift period between a change of ``scan_en`` and the next
clock pulse. The block has lockup latches at the entry of every engine chain
and wherever a chain changes clock domain, but none at ``scan_in``, so the
chip adds one where its driving scan flop is on another clock tree. The TAP's ``SCAN_SETUP.SERIAL`` bit joins the 24 chains into one,
from ``scan_in[0]`` to ``scan_out[23]``, for a tester with one scan channel.


8. Power
========

The block takes ``VDD`` and ``VSS`` from bumps on a 50 um grid, alternating in
a checkerboard over the whole block, on its M9 mesh. M8 and M9 carry power
only. The supply is 0.63 V at the SS corner. The static-drop limit of the
block covers the path from its bumps to its cells, so the chip must hold the
bumps at the supply voltage. The block's power on the sustained workload is
given in the run records, and the SRAM share of it is an estimate.
