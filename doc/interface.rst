..
   ==========================================================================
   interface.rst : Rimu-BPD ports, registers and transfer rules
   ==========================================================================

===================================
Rimu-BPD Interface Specification
===================================

Rimu-BPD is specified here as it is seen at its ports and through its
registers. Every rule that a testbench needs is stated once. Where two
requests can meet on one address or resource, the outcome is given.

1. Clocks and resets
====================

The block has three clocks, all asynchronous to each other. They are listed
in the following table.

=========  ===========  ==================================================
Clock      Frequency    Domain
=========  ===========  ==================================================
clk        1.1 GHz      decoding, configuration master, memory BIST
ring_clk   100 MHz      configuration ring node
tck        25 MHz       IEEE 1149.1 TAP
=========  ===========  ==================================================

In scan shift, ``clk`` and ``ring_clk`` both run at 100 MHz and ``tck`` is
held low.

Each clock has an active-low reset that is asserted asynchronously at the pin
and released synchronously inside the block. The reset rules are given in the
following table.

==========  ==========================  ==========================================
Reset       Minimum asserted length     Effect of this reset alone
==========  ==========================  ==========================================
rst_n       64 clk cycles and           All ``clk`` logic and every engine return
            4 ring_clk cycles, both     to their reset state. Configuration
            clocks running              registers, status and the configured bit
                                        are cleared; macro contents are kept but
                                        are no longer trusted. The last BIST
                                        run's results are kept behind a cleared
                                        DONE (section 7.1). ``syn_ready`` falls
                                        in the same cycle as ``rst_n`` (it is gated
                                        by the pin). A window that was being
                                        received is discarded. ``corr_valid`` is low
                                        from the first clk edge in reset. A ring
                                        request in flight is completed without being
                                        applied (``RING_LOST`` is set after reset).
ring_rst_n  4 ring_clk cycles and       The ring node drops any frame in progress
            8 clk cycles                and forwards nothing while in reset.
                                        ``ring_out_valid`` is low from the first
                                        ring_clk edge in reset. A request already
                                        handed to the core completes in the core;
                                        its response frame is lost.
trst_n      2 tck cycles                The TAP enters Test-Logic-Reset and selects
                                        IDCODE. A BIST run already started goes on
                                        in the clk domain and its result stays
                                        readable.
==========  ==========================  ==========================================

The core reset needs the ``ring_clk`` cycles so that the ring side has seen
the reset before the core leaves it (section 4.3). After ``rst_n`` rises,
``syn_ready`` stays low for the release delay of the reset synchronizer and
pipeline (``RELEASE_DELAY`` clk cycles, given in the Rimu-BPD Specification,
section 6.3); a word
offered in the first cycle in which ``syn_ready`` is high again is taken
normally. The ring and TAP resets are released through two-stage
synchronizers, so each ends on the second edge of its clock after the pin
rises. A ring frame that starts in the first ring_clk cycle after that edge
is decoded normally, and a TAP instruction can be loaded from the first tck
cycle after it.

``test_mode`` is static. With ``test_mode`` high the reset synchronizers are
bypassed so that resets are controlled from the pins during scan.

2. Ports
========

2.1 Top level, rimu_bpd
-----------------------

The ports of ``rimu_bpd`` are listed by interface in the following table.

================  =====  ======  =========  ======================================
Port              Dir    Width   Clock      Description
================  =====  ======  =========  ======================================
clk               in     1       --         core clock
rst_n             in     1       async      core reset, active low
syn_valid         in     1       clk        syndrome word valid
syn_ready         out    1       clk        syndrome word accepted when both high
syn_data          in     64      clk        syndrome word
syn_last          in     1       clk        last word of a window
corr_valid        out    1       clk        correction word valid
corr_data         out    32      clk        correction word
corr_last         out    1       clk        last correction word of a window
corr_ok           out    1       clk        correction is syndrome-consistent
ring_clk          in     1       --         ring clock
ring_rst_n        in     1       async      ring reset, active low
ring_in_valid     in     1       ring_clk   ring byte valid, from the previous node
ring_in_data      in     8       ring_clk   ring byte
ring_out_valid    out    1       ring_clk   ring byte valid, to the next node
ring_out_data     out    8       ring_clk   ring byte
tck               in     1       --         test clock
tms               in     1       tck        test mode select
tdi               in     1       tck        test data in
tdo               out    1       tck        test data out, changes on the falling edge
trst_n            in     1       async      TAP reset, active low
test_mode         in     1       static     scan test mode
scan_en           in     1       clk        scan shift enable
scan_in           in     24      clk        scan chain inputs
scan_out          out    24      clk        scan chain outputs
================  =====  ======  =========  ======================================

Syndromes enter on the west edge and corrections leave on the east edge.
Ring, TAP, scan, ``test_mode`` and the reset pins sit on the south edge, with
``clk`` at the centre of the south edge. ``tdo`` is driven at all times (it
is not a tri-state output).

2.2 Engine partition, rimu_engine
---------------------------------

The engine is one hardened partition placed eight times (``u_engine_0`` to
``u_engine_7``). Every input and output except ``clk``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` is registered inside the engine
at its boundary. Its ports are listed in the following table.

==============  =====  ======  ==============================================
Port            Dir    Width   Description
==============  =====  ======  ==============================================
clk             in     1       core clock
rst_n           in     1       synchronous reset, active low, from the top's
                               reset pipeline
slot_start      in     1       one-cycle pulse, slot cycle 0 of a new window
rep_valid       in     1       replayed measured block valid
rep_index       in     5       measured block number m
rep_data        in     32      measured block m (bit i is check 32m + i)
cfg_sel         in     1       this engine is addressed
cfg_we          in     1       configuration write
cfg_re          in     1       configuration read
cfg_addr        in     9       engine-local word address
cfg_wdata       in     32      write data
bist_mode       in     1       macro inputs come from the BIST bus
bist_we         in     1       BIST write at bist_waddr
bist_re         in     1       BIST read at bist_raddr, compared
bist_waddr      in     8       BIST write address
bist_raddr      in     8       BIST read address
bist_wdata      in     1       BIST write background (every bit)
bist_rexp       in     1       expected background of the BIST read
bist_clear      in     1       clear the sticky fail bits
stream_go       in     1       one-cycle pulse: stream the correction
res_valid       out    1       result valid, one cycle, slot cycle 2,192
res_ok          out    1       set syndrome satisfied and no overrun
res_weight      out    11      weight of the hard decision
res_unsat       out    11      unsatisfied checks of the set
cand_valid      out    1       stream word or read data valid
cand_last       out    1       last stream word
cand_data       out    32      stream word, or configuration read data
scan_en         in     1       scan shift enable (not registered)
test_mode       in     1       scan test mode (not registered)
scan_in         in     3       scan chain inputs (not registered)
scan_out        out    3       scan chain outputs
==============  =====  ======  ==============================================

All engine ports sit on the north edge of the engine.

The timing at the engine ports is fixed, and equal for the eight engines. In
the following rules cycle T is the cycle in which ``slot_start`` is high at
the engine's port:

- measured block m is presented with ``rep_valid`` high in cycle ``T + 4m``
  (m = 0 to 31), one cycle per block;
- ``res_valid`` is high in cycle ``T + 2192 + 2`` (slot cycle 2192 inside the
  engine, plus the input and output boundary registers);
- a ``stream_go`` pulse in cycle G gives correction word c on ``cand_*`` in
  cycle ``G + 4 + c`` (c = 0 to 31), ``cand_last`` with word 31;
- a ``cfg_re`` in cycle C gives the read data on ``cand_data`` with
  ``cand_valid`` high in cycle ``C + 6``, for a register or a schedule word;
- ``cand_*`` is zero in every other cycle, so that the top can OR the
  engines' buses;
- ``stream_go`` and ``cfg_re`` never come closer than 40 cycles to each
  other (the top's rule);
- ``cfg_re`` comes only while the engine is idle (section 2.3), and
  ``stream_go`` no later than cycle ``T + 92`` of the next slot, so that the
  stream's last word leaves before that window's first posterior read in
  slot cycle 128 (the top's rule).

2.3 Engine reset, configuration and BIST
----------------------------------------

The engine registers ``rst_n`` at its boundary like its other inputs, so it
enters and leaves reset one cycle after its port. Its behaviour around a
reset is given in the following table, in which cycle R is the first cycle
with ``rst_n`` low at the port and cycle S the first with ``rst_n`` high
again.

==========  ================================================================
Cycle       Engine
==========  ================================================================
R - 1       Last cycle whose inputs are taken. A schedule word write
            presented in it is made.
R to S      Inputs are ignored.
R + 1       The outputs may still carry a result, a stream word or read
            data.
from R + 2  Every output is zero until an input taken from cycle S + 1 on
            produces one.
S + 1       First cycle whose inputs are taken.
==========  ================================================================

After a reset the engine registers, the BIST fail bits included, read as
zero, and no decode, stream or read is in progress. The schedule words keep
the values written before cycle R.

A decode occupies cycles T to T + 2,193, and the stream of a ``stream_go``
in cycle G occupies cycles G to G + 35. The engine is idle in every cycle
that belongs to neither. The rules for configuration accesses, streams and
BIST mode are given in the following table.

=====================================  =====================================
Request                                Rule
=====================================  =====================================
Configuration write or read            Only while the engine is idle, and
                                       no later than cycle T - 2 before a
                                       ``slot_start`` in cycle T
Two configuration writes               Allowed in consecutive cycles
Read after a write                     Returns the written value, also in
                                       the cycle after the write
Write after a read                     Leaves the read's data unchanged,
                                       also in the cycle after the read
``cfg_we`` and ``cfg_re``              Never high in the same cycle
Read after a read                      Once the data of the first has been
                                       returned (from cycle C + 7 after a
                                       read in cycle C)
``stream_go`` after ``stream_go``      At least 40 cycles later
``bist_mode`` high                     Only while the engine is idle, no
                                       read is due (cycles C to C + 6 of a
                                       read in cycle C) and no schedule word
                                       is accessed
First request after ``bist_mode``      Allowed in the cycle after the last
                                       cycle with ``bist_mode`` high
=====================================  =====================================

The BIST inputs act as given in the following table, for a BIST read
presented in cycle B and a ``bist_clear`` in cycle K.

===========================  ==================================================
Input or result              Rule
===========================  ==================================================
``bist_we``, ``bist_re``,    Used only in cycles with ``bist_mode`` high.
addresses and data           ``bist_rexp`` is the expected value of the read
                             presented in the same cycle.
Write                        ``bist_wdata`` is written to every bit of the
                             word at ``bist_waddr``.
Read                         Every bit of the word at ``bist_raddr`` is
                             compared with ``bist_rexp``.
Read and write in one cycle  Both are made in a two-port macro. In the
                             schedule macro only the write is made, and the
                             read is not compared.
Fail bit of the read in      Seen by an ``ESTATUS`` read presented in cycle
cycle B                      B + 4 or later.
``bist_clear`` in cycle K    Clears every fail bit, whether ``bist_mode`` is
                             high or low. The results of reads presented up to
                             cycle K - 3 are cleared with them, and those of
                             reads from cycle K - 2 on are kept.
===========================  ==================================================

The outputs outside their valid cycles are given in the following table.

=========================================  ===================================
Output                                     Value
=========================================  ===================================
``res_ok``, ``res_weight``, ``res_unsat``  Zero in every cycle in which
                                           ``res_valid`` is low
``cand_data`` in the stream of a decode    Not defined. ``cand_valid`` and
that overran or set ``CFG_ERR``            ``cand_last`` keep their cycles.
``ITIME`` after a window that set          Not defined
``CFG_ERR``
=========================================  ===================================

3. Syndrome and correction streams
==================================

3.1 Syndrome window
-------------------

A window is ``WINDOW.LENGTH`` words of 64 bits (1 to 16). Bit ``b`` of word
``w`` is measured check ``64w + b``. Checks beyond ``64 * LENGTH`` are zero.
A word is taken at a rising edge of ``clk`` where ``syn_valid`` and
``syn_ready`` are both high. ``syn_valid`` may fall between words (gaps), and
``syn_data`` and ``syn_last`` are held while ``syn_valid`` is high and
``syn_ready`` is low.

``syn_ready`` is high only while all of the following hold:

- ``rst_n`` is high and ``RELEASE_DELAY`` has passed;
- ``CONTROL.ENABLE`` and ``CONTROL.CONFIGURED`` are set and no BIST is running;
- the window buffer is free (the replay of the previous window has ended);
- when the next word would be the last word of the window (word count equal
  to ``LENGTH - 1``), the slot timer allows the slot to start
  ``SLOT_DELAY`` cycles after this word, that is at least 2,200 cycles after
  the previous slot start.

A slot starts exactly ``SLOT_DELAY`` cycles after the cycle that takes the
window's last word. The value of ``SLOT_DELAY`` is fixed by the RTL and given
in the Rimu-BPD Specification, section 6.3.

Framing. The word with ``syn_last`` high must be word ``LENGTH - 1``. A
window whose ``syn_last`` comes early (on word ``k < LENGTH - 1``) or late
(not on word ``LENGTH - 1``) is discarded, and ``STATUS.FRAME_ERR`` is set.
After a late window, words are discarded up to and including the next word
with ``syn_last`` high. After every core reset, power-up included, words are
discarded up to and including the first word with ``syn_last`` high, and
``FRAME_ERR`` is set, so the first window sent after a reset is lost unless
a single word with ``syn_last`` high comes first. No slot starts for a
discarded window.

3.2 Correction stream
---------------------

For each decoded window the block sends 32 words on 32 consecutive cycles
with ``corr_valid`` high. Word ``c`` (``c`` = 0 to 31) holds the correction
of variables ``32c`` to ``32c + 31``, bit ``i`` for variable ``32c + i``.
Words for block columns at or beyond the winning engine's ``CODE.NCOLS`` are
zero. ``corr_last`` is high on word 31. ``corr_ok`` is constant over the 32
words and high when the chosen candidate is consistent with its set
syndrome. There is no back-pressure: the receiver samples the words on the
cycles on which ``corr_valid`` is high.

The latency from the clock edge that takes a window's last syndrome word to
the edge that raises ``corr_last`` is fixed (``DECODE_LATENCY``, at most
2,300 cycles) for every window, whatever the gaps between windows. With E
the edge that takes the last word, ``corr_last`` rises after edge
E + 2,246 and is sampled high at edge E + 2,247, and word 0 is sampled at
edge E + 2,216.

Selection. An engine's candidate is consistent when its residual set
syndrome is zero and it did not overrun. An engine whose decode overran, or
whose schedule set ``CFG_ERR``, reports the largest weight and unsatisfied
count (2,047 each), so it is chosen only when every engine failed so; its
correction words are then not defined and ``corr_ok`` is low. Among consistent candidates the one
of least weight wins, ties to the lower engine number. With none consistent,
the candidate with the fewest unsatisfied checks wins, ties to the lower
engine number, and ``corr_ok`` is low.

4. Configuration ring
=====================

4.1 Frames
----------

The ring carries frames of 8 bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. Frames are separated by at least one cycle with
``ring_in_valid`` low. A byte that arrives with ``ring_in_valid`` high leaves
on ``ring_out_data`` one ``ring_clk`` cycle later, changed only as stated
below. The byte layout is given in the following table.

======  ==============================================================
Byte    Content
======  ==============================================================
0       [7:4] command, [3:0] hop count
1       address [15:8]
2       address [7:0]
3 to 6  data [31:24], [23:16], [15:8], [7:0]
7       status, written by the addressed node
======  ==============================================================

A node whose received hop count is not zero forwards the frame with the hop
count decremented by one. A node that receives hop count zero is addressed:
it forwards byte 0 with hop count 15 (so that no later node takes the frame)
and writes the status byte. The commands are given in the following table.

=========  =====  ===========================================================
Command    Code   Action of the addressed node
=========  =====  ===========================================================
NOP        0      none; status 0x00
WRITE      1      write data to address; status TAKEN (0x01) or REFUSED (0x02)
READ       2      read address into the node's read buffer; TAKEN or REFUSED
FETCH      3      data bytes replaced by the read buffer; status DATA (0x04)
                  when the last read has completed, BUSY (0x08) before that,
                  EMPTY (0x10) when no read was taken since reset
=========  =====  ===========================================================

For other command codes the addressed node writes status 0x80 (unknown) and
changes nothing else but the hop count.

4.2 Refusal and outcome
-----------------------

A WRITE or READ frame is REFUSED, and not handed to the core, when the core
is in reset (as seen through the node's synchronizer) or the handshake to
the core is busy with an earlier request. A TAKEN request is carried out in
the clk domain. An access to any engine-local address, used or not, or a
write to a top register that is only writable in idle, made while the block
is not idle is not carried out: ``STATUS.CFG_REFUSED`` is set, and a refused
read returns 0xDEADDEAD.

The handshake of a request taken on a frame's status byte stays busy until
the core's acknowledge has risen and fallen again as seen through the node's
synchronizer (section 4.3). Each two-flop synchronizer passes a change at
the second or third edge of its clock after the change, and the constraints
bound each crossing path to 909 ps. Once its synchronizer has passed the
request, the core raises the acknowledge within 2 clk cycles for a request
that reaches no engine (a top register, a broadcast read, an unmapped
address or a refused access), within 18 for an engine access, and within 19
when one of the BIST run's own reads comes first; it drops the acknowledge
one clk cycle after it has seen the request fall. At the frequencies of
section 1 the handshake has therefore ended by the ninth ring_clk edge after
the taken frame's last byte, so a WRITE or READ frame that starts at least 8
idle ring_clk cycles after a taken frame (one frame every 16 ring_clk
cycles) is never refused for a busy handshake. A WRITE or READ frame that
starts fewer than 5 idle cycles after a taken engine access made while the
block is idle is always refused. A FETCH frame to the node sent before the
handshake has ended holds the end of the handshake for up to 5 ring_clk
cycles.

4.3 Handshake to the core
-------------------------

The node passes a request to ``clk`` by a four-phase request/acknowledge
handshake with two-flop synchronizers on both sides. After either reset the
ring side raises no request until it has seen the acknowledge low. The core
side, in the first cycle after its reset ends, marks a request that is
already high as lost: it acknowledges it without carrying it out and sets
``STATUS.RING_LOST``.

A READ whose request the core has not acknowledged when a core reset begins
is therefore answered after the reset as lost. Its read buffer then holds
0xDEADDEAD, and a FETCH returns that word with status DATA. A ring reset
empties the read buffer, and a FETCH after it returns EMPTY until the next
READ is taken.

5. Registers
============

5.1 Address map
---------------

Addresses are 16-bit word addresses with 32-bit data. The map is given in the
following table.

==================  ==================================================
Address             Target
==================  ==================================================
0x0000-0x00FF       top registers (section 5.2)
0x1000 + 0x200 x e  engine e (e = 0 to 7), engine-local address 0x000-0x1FF
0x3000-0x31FF       all engines (write only; a read returns 0xDEADDEAD
                    and sets no status bit)
==================  ==================================================

Within an engine, local addresses 0x000 to 0x0FF are the words of the
schedule macro (0 to 127 the edge schedule, 128 to 255 the syndrome
transform) and 0x100 to 0x1FF the engine registers (section 5.3). Unused
engine-local addresses read as zero and ignore writes while the block is
idle, and are refused like the others while it is not (section 4.2).

In every register, bits outside the fields are ignored on write and read as
zero, and the write-only fields (CLEAR and ECLEAR) read as zero. A schedule
word keeps all 32 bits as written, including those that section 6 gives as
zero. Unused top addresses and addresses outside the ranges of the table
read as zero, ignore writes and set no status bit. A write to ID, STATUS or
WINDOWS is ignored and sets no status bit.

5.2 Top registers
-----------------

The top registers are given in the following table.

=======  ==========  ====  =====================================================
Address  Name        Rw    Fields
=======  ==========  ====  =====================================================
0x00     ID          r     0x52494D55
0x01     CONTROL     rw    [0] ENABLE, [1] CONFIGURED, [8] CLEAR (write 1:
                           clear the sticky STATUS bits; reads 0)
0x02     WINDOW      rw    [4:0] LENGTH, 1 to 16 (reset 16); idle only
0x03     STATUS      r     [0] IDLE, [1] BIST_BUSY, [2] FRAME_ERR, [3] CFG_REFUSED,
                           [4] RING_LOST, [5] ENABLE_REFUSED, [6] BIST_REFUSED;
                           an engine's overrun is in its ESTATUS
0x04     WINDOWS     r     windows decoded since reset (32-bit, wraps)
=======  ==========  ====  =====================================================

A write with ENABLE set while CONFIGURED is clear clears ENABLE and sets
``ENABLE_REFUSED``, which stays set when the same write has CLEAR.
CONFIGURED is taken as it stood before the write, so ENABLE must be set by a
later write than the one that sets CONFIGURED. While a BIST runs, both bits
are held clear and a write to them is ignored without a flag, while CLEAR
still acts. Clearing ENABLE takes effect at the next slot boundary after the
window in flight has sent its last correction word. ENABLE reads as the
last write left it, also before its clearing has taken effect, and
``STATUS.IDLE`` shows when the clearing has taken effect. A window that is
partly received when the clearing takes effect is discarded, and once ENABLE
is set again the words that follow are discarded up to and including the
next word with ``syn_last`` high, with ``FRAME_ERR`` set, as after a late
window (section 3.1). ENABLE is therefore cleared between windows. The
block is idle when ENABLE is clear and its clearing has taken effect, no
window is in the buffer or in flight, and no BIST is running. Writing
LENGTH outside 1 to 16 leaves it unchanged and sets ``CFG_REFUSED``.

5.3 Engine registers
--------------------

The engine registers are given in the following table. All are accessible
in idle only.

=======  ==========  ====  =====================================================
Local    Name        Rw    Fields
=======  ==========  ====  =====================================================
0x100    CODE        rw    [5:0] NCOLS (1 to 32), [15:8] NENTRIES (1 to 128)
0x101    NORM        rw    [3:0] ALPHA, [7:4] BETA (alpha = ALPHA/16,
                           beta = BETA/16)
0x102    ESTATUS     r     [0] OVERRUN (sticky), [1] CFG_ERR (sticky),
                           [15:8] BIST_FAIL per macro (sticky)
0x103    ECLEAR      w     write 1 to bit 0: clear OVERRUN and CFG_ERR
0x104    ITIME       r     [7:0] longest iteration of the last window, in cycles
                           (255 when longer), [19:8] decode cycles of the last
                           window (``w_last + 1 - 128``, see Rimu-BPD
                           Decoding Arithmetic and Timing, section 3)
=======  ==========  ====  =====================================================

BIST_FAIL bit order: bits 8 to 11 the posterior macros 0 to 3, bits 12 to 14
the message macros 0 to 2, bit 15 the schedule macro. The lanes and bits that
each macro holds are given in the Rimu-BPD Specification, section 4.2.

NCOLS and NENTRIES keep every bit written to them, also a value outside
their ranges. Writes to ESTATUS and ITIME are ignored.

6. Memory word formats
======================

6.1 Edge schedule word (schedule words 0 to 127)
------------------------------------------------

Entry ``e`` of the schedule is word ``e``; entries ``0`` to ``NENTRIES - 1``
are used. Consecutive entries with the same ROW form a layer, closed by
LAYER_END. The fields are given in the following table.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
4:0      COL         block column c
9:5      SHIFT       circulant shift s
10       LAYER_END   last entry of its layer
11       FIRST       first entry of column c in an iteration
12       REPEAT      second entry of a weight-2 circulant: same column
                     as the entry before it, in the same layer
19:13    PRIOR       prior magnitude of column c (on FIRST entries)
24:20    ROW         set block row r of the layer
31:25    --          zero
=======  ==========  ==================================================

Entry (r, c, s) connects check ``32r + i`` to variable ``32c + ((i + s) mod
32)`` for ``i`` = 0 to 31. A layer holds at most DMAX = 16 entries. A
schedule that breaks a rule of the schedule rules in the Rimu-BPD
Specification, section 2.4 (a layer over DMAX, a REPEAT that does not follow
an entry of its column) sets
``ESTATUS.CFG_ERR`` at decode time, and that engine's results are reported as
not consistent.

6.2 Syndrome transform word (schedule words 128 to 255)
-------------------------------------------------------

Word ``128 + 4m + j`` (``j`` = 0 to 3) is the ``j``-th transform entry of
measured block ``m``. The fields are given in the following table.

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
4:0      ROW         set block row R
9:5      ROT         rotation q
10       VALID       entry is used
31:11    --          zero
=======  ==========  ==================================================

The set syndrome of block row R is the XOR, over valid entries (m, R, q), of
measured block m rotated by q: bit ``i`` of set row R takes measured check
``32m + ((i + q) mod 32)``.

7. Test access
==============

7.1 TAP instructions
--------------------

The instruction register has 4 bits and captures 0b0101. The instructions
are given in the following table.

===========  ======  =======  =================================================
Name         Code    DR bits  Data register
===========  ======  =======  =================================================
IDCODE       0x1     32       0x1B0D5A3F (captured); selected after reset
MBIST_CTRL   0x2     4        [0] START, [1] USE_PROGRAM; update with START
                              set starts a run; captures [0] BUSY, [1] DONE,
                              [2] FAIL (any macro), [3] REFUSED
MBIST_PROG   0x3     97       March program (section 7.2); captures the
                              program register
STATUS       0x4     96       [63:0] fail bit of engine e, macro k at bit
                              8e + k (macro order as BIST_FAIL), [64] DONE,
                              [65] BUSY, [66] REFUSED, [79:67] zero,
                              [95:80] clk cycles of the last run from START to
                              DONE; capture only
SCAN_SETUP   0x5     1        [0] SERIAL: chain k > 0 is fed from chain k - 1's
                              output instead of scan_in[k], so that the 24
                              chains form one chain from scan_in[0] to
                              scan_out[23]; captures SERIAL. ``trst_n``
                              clears SERIAL; Test-Logic-Reset entered by
                              TMS keeps it.
BYPASS       0xF     1        bypass; every other code also selects BYPASS
===========  ======  =======  =================================================

Data registers shift least significant bit first. A START is refused
(REFUSED set, no run) when the block is not idle. A new instruction loaded
while a BIST run is going on does not stop the run.

A START reaches the clk domain through a four-phase handshake, and the clk
domain answers it by starting a run or by refusing it. A START whose
request is still high when a core reset ends is acknowledged without a run
and answered as refused, as a ring request in the same case is marked lost
(section 4.3). The values that
MBIST_CTRL and STATUS capture are given in the following table by the state
of the last START.

=====================  =========  =========  =========  =======
Last START             BUSY       DONE       FAIL       REFUSED
=====================  =========  =========  =========  =======
not answered yet       1          0          0          0
taken, run going on    1          0          0          0
taken, run ended       0          1          result     0
refused                as before  as before  as before  1
=====================  =========  =========  =========  =======

The fail bits and the cycle count of STATUS read as zero whenever DONE reads
as zero. REFUSED stays set until a START is taken or ``rst_n`` is asserted.
After a core reset DONE, BUSY and REFUSED read 0 and the results read as
zero until the next START is answered, but a capture within two tck edges
of the reset can still show DONE, and then with the last run's own FAIL,
fail bits and cycle count.
A refused START is answered a few clk cycles after its request has passed
the synchronizer, and the TAP sees the answer two tck edges later. At the
clock frequencies of section 1 the capture of the next DR scan after the
update therefore shows REFUSED. An update with START set is ignored while
the previous START is unanswered or its handshake has not ended. It then
neither starts a run nor sets REFUSED. At the same frequencies the handshake
has ended by the update of the DR scan whose capture showed the answer.

7.2 March programs
------------------

A program is up to 8 elements of 12 bits, element 0 in bits 11:0, followed
by a 1-bit VALID flag (bit 96) that must be set for the program to be used.
With VALID clear, a START with USE_PROGRAM runs March C-. An element is
``[0]`` used, ``[1]`` descending, ``[3:2]`` number of operations minus one,
and operations 0 to 3 in bits ``[5:4]``, ``[7:6]``, ``[9:8]``, ``[11:10]``,
each ``[0]`` write (1) or read (0) and ``[1]`` the data value. An element
with ``[0]`` clear is skipped, and a valid program with no element used ends
with DONE and no fail. Element addresses run over 0 to 255; a collar ignores
addresses beyond its own depth. The default program is March C-: up(w0);
up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).

During every March write, the two-port collars also read the address that
was completed just before in the same element and compare it with that
address's final value in the element, so that both ports of every two-port
macro are in use in the same cycle.

A run clears every fail bit, tests every macro of every engine at once, and
ends with DONE set and the per-macro fail bits in STATUS. A run clears
``CONTROL.CONFIGURED`` and ``CONTROL.ENABLE``, because it overwrites the
memories, and holds ``syn_ready`` and ``corr_valid`` low while it runs.
