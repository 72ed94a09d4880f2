..
   ==========================================================================
   decoding.rst : decoding arithmetic and sequencer timing
   ==========================================================================

========================================
Rimu-BPD Decoding Arithmetic and Timing
========================================

Each engine decodes one window by layered normalized min-sum with damping on
its own generator set. The arithmetic below is bit-exact: the reference model
and the RTL give the same posteriors, messages and results for every window.
The timing rule fixes the sequencer's issue cycle of every schedule entry.

1. Numeric formats
==================

The formats are given in the following table.

===========  ======================  =========================================
Quantity     Format                  Range
===========  ======================  =========================================
Posterior    8-bit two's complement  -127 to 127 (saturating, symmetric)
Message      6-bit sign-magnitude    -31 to 31, [5] sign, [4:0] magnitude;
                                     zero is stored with sign 0
Prior        7-bit unsigned          0 to 127
Magnitude    7-bit unsigned          0 to 127
ALPHA, BETA  4-bit unsigned          alpha = ALPHA/16, beta = BETA/16
===========  ======================  =========================================

``clamp(x)`` limits ``x`` to -127 to 127. ``floor`` rounds toward minus
infinity.

2. One window
=============

2.1 Set syndrome
----------------

``S[r]`` (32 bits) is the XOR, over valid transform entries (m, r, q), of
measured block m rotated by q: ``S[r][i] ^= M[32m + ((i + q) mod 32)]``.

2.2 Iterations
--------------

Twelve iterations run, each over all ``NENTRIES`` schedule entries in order.
A layer is a run of entries of one ROW ending in LAYER_END. For entry k of a
layer (row r, column c, shift s) and lane i (i = 0 to 31), with variable
``v = (i + s) mod 32``:

Phase A::

    P_in  = PRIOR                   if iteration 0 and the entry is FIRST,
                                    or is the REPEAT partner of a FIRST entry
          = P[c][v]                 otherwise
    R_old = 0                       in iteration 0
          = R[e][i]                 otherwise (e = the entry's schedule index)
    Q[k]  = clamp(P_in - R_old)
    mag[k] = |Q[k]|,  sgn[k] = (Q[k] < 0)

Check node, per lane, over the d entries of the layer::

    min1 = the least mag[k];  idx = the lowest k with mag[k] = min1
    min2 = the least mag[k] over k != idx  (127 when d = 1)
    sprod = S[r][i] xor (xor of sgn[k] over all k)

Phase B, per entry k::

    m      = min2 if k = idx else min1
    mag_n  = min(floor(m * ALPHA / 16), 31)
    R_n    = -mag_n if (sprod xor sgn[k]) else mag_n
    R_d    = R_n + floor((R_old[k] - R_n) * BETA / 16)
    R[e][i] = R_d
    P_n[k] = clamp(Q[k] + R_d)

Posterior write. An entry not followed by its REPEAT partner writes
``P[c][v] = P_n[k]`` at lane i. A REPEAT pair (k, k + 1), both of column c
with shifts s1 and s2, writes the column once::

    P[c][v] = clamp(P_n[k] at the lane i1 with (i1 + s1) mod 32 = v
                  + (R_d - R_old)[k + 1] at the lane i2 with (i2 + s2) mod 32 = v)

Both entries of a pair compute Q from the same posterior read.

2.3 Hard decision and result
----------------------------

After twelve iterations, ``x[c][v] = 1`` when ``P[c][v] < 0``. The residual
of layer row r is ``S[r]`` XOR, over the layer's entries (r, c, s), of
``x[c][(i + s) mod 32]`` at lane i. The result is:

- ``unsat``: the number of one bits in the residuals of all layers;
- ``weight``: the number of one bits of ``x[c]`` over the columns
  ``c < NCOLS`` (counted on FIRST entries);
- ``ok``: ``unsat`` is 0, and neither OVERRUN nor CFG_ERR arose in this window.

Correction word c is ``x[c]`` for ``c < NCOLS`` and zero otherwise.

3. Sequencer timing
===================

Times are slot cycles, counted from the cycle of ``slot_start`` inside the
engine (cycle 0). An entry *issues* in the cycle in which its posterior read
address is presented to the posterior macros. Entries issue in order, at
most one a cycle, through the twelve iterations back to back. The first
entry of iteration 0 issues at cycle 132, because the syndrome transform
holds the schedule macro's only port up to cycle 128.

Two depths of the pipeline fix the timing:

- Phase B of layer L starts at ``B[L] = max(t_last[L] + 6, B[L-1] + d[L-1])``,
  where ``t_last[L]`` is the issue cycle of its last entry and ``d`` the number
  of entries of a layer (layers counted across iterations).
- Entry k of layer L is handled by phase B in cycle ``B[L] + k``, and its
  column is written in cycle ``w = B[L] + k + 6``. A REPEAT pair writes once,
  in the partner's cycle ``B[L] + (k + 1) + 6``. A read issued in cycle ``w + 1``
  or later returns the written value.

An entry issues in the first cycle t that meets all of:

1. ``t >= t_prev + 1`` (the previous entry's issue cycle);
2. unless the entry is FIRST in iteration 0 or is a REPEAT partner,
   ``t >= w_c + 1`` for the latest write cycle ``w_c`` already scheduled for
   its column;
3. for the first entry of a layer, ``t >= B[L-1] - 5``.

The decode ends with the last posterior write of iteration 11, in cycle
``w_last``. It has overrun when ``w_last > 2047``: the sequencer then stops
issuing at cycle 2048, the result has ``ok`` low, ``ESTATUS.OVERRUN`` is
set, and ``ITIME`` reads 0xFFFFF for that window. Writes already scheduled
still land while the hard-decision pass reads, so the overrunning engine's
posteriors are not defined; its weight and unsatisfied count are reported as
2,047 (interface specification, section 3.2). Iteration i lasts ``t_first[i+1] - t_first[i]`` cycles (i < 11), and
iteration 11 lasts ``w_last + 1 - t_first[11]``. A schedule meets the budget
when every iteration lasts at most 160 cycles and ``w_last + 1 - 128`` is at
most 1,920.

The hard-decision pass reads the schedule from cycle 2048 and the result
leaves the engine (``res_valid``) in cycle 2192, whatever NENTRIES is.
