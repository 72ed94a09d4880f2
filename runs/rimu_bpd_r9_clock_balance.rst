..
   ==========================================================================
   rimu_bpd_r9_clock_balance.rst : port-register skew across the engines
   ==========================================================================

===========================================================
Run r9: Port-Register Skew across the Engine Boundary
===========================================================

1. Run
======

Run r9 is the top of r8 from the clock tree on, with a buffer at each
engine's ``clk`` pin, against the views of engine run r16. Placement and
floorplan are those of r8 (their keys did not change), so the die outline
is that of r8. The flow ran on four threads (``make gds-top
TOP_THREADS=4``), and its tree came out the same as in r8 before the new
buffers (CTS-0901 ``Latency 261.2 - 487.1 ps, skew 225.9 ps`` in both logs).
The project's own flat timing check then ran on the routed top in every
mode, with the new skew measure of section 2.

2. Measure
==========

Up to r8 the own check took the skew of each boundary path as the capture
register's early clock arrival less the launch register's late one, with no
credit for the clock path that both registers share. It therefore held both
5% derates over the whole of both clock paths (about 43 ps at SS on its
own), which no timer charges a path. The check now takes the skew that the
timer charges, the late launch arrival less the early capture arrival less
the clock reconvergence pessimism line of the path report, for every
register path through an engine's functional ports, at SS and FF and in
each direction. The check stops if no path got a common-path credit. It
also prints the mean arrival of the port registers of each level, midway
between early and late. On the r8 layout the new measure read::

    arrival func_slow    top port registers   435.6 ps (252), engine port registers   422.4 ps (1001), difference  13.2 ps
    skew    func_slow    top_to_engine  worst   68.0 ps over  856 paths, from u_selector.west_valid[0]$_SDFF_PP0_ to u_engine_4/stream_go_q$_DFF_P_
    skew    func_slow    engine_to_top  worst   32.4 ps over  197 paths, from u_engine_5/cand_data[10]$_DFF_P_ to u_selector.bus[44]$_DFF_P_
    arrival func_fast    top port registers   286.2 ps (244), engine port registers   283.4 ps (1000), difference   2.7 ps

The new fault case ``tests/cases/port_skew_fault`` puts 100 fF more on the
``clk`` pin of ``u_engine_4`` in the top's parasitics, and the check must
then fail ``checks.port_skew`` on a path of that engine. Its first form
scaled the capacitance of the net into that pin thirty times, and the check
passed with the figures of the unchanged layout, because behind the new
buffer (section 3) that net is a few um long and carried 0.18 fF. On the
r9 layout the case now reads::

    caught: FAIL  checks.port_skew  worst 136.2 ps (func_slow, engine_to_top, u_engine_4/res_valid$_DFF_P_ to u_selector.first_valid$_SDFF_PP0_), at most 65; func_slow top_to_engine 56.4, func_slow engine_to_top 136.2, func_fast top_to_engine -27.0, func_fast engine_to_top 83.3

3. Cause and fix
================

The mean insertion of 455.0 ps (top) against 403 ps (engines) that r8
reported came mostly from the old measure. The top's registers launch most
of the boundary paths and took the late derate, and the engines' registers
capture most of them and took the early one. Midway between early and
late, the port registers of the top were 13.2 ps later than those of the
engines at SS, and 2.7 ps at FF.

Those 13.2 ps come from the tree builder. It hangs each engine's ``clk``
pin on the tree early by the model's largest insertion delay, 222 ps at SS,
which the FIFO latches behind the slot clock gates set. The engine's port
registers sit about 200 ps into its tree (about 22 ps before its latest
registers), so they are clocked early against the top's port registers,
which the builder lines up with the latest. The clock tree script now puts
a BUFx6f (SLVT) between the tree and each engine's ``clk`` pin and keeps it
from repair. After the tree they delay the engines' pins by about 14 ps at
SS (late arrival 274 to 277 ps in r8, 288 to 291 ps in r9) and by about
8 ps at FF.

Equal mean arrivals do not bring the skew within 30 ps. The worst path
(``u_selector.west_valid[0]`` to ``u_engine_4/stream_go_q``) shares the
tree only up to ``clkbuf_2_0_0_clk``, 110.5 ps late at SS, where the
builder splits the engines' branch from the registers' branch. Below it
lie about 330 ps of clock path to each register, the engine's own tree of
about 200 ps included, and the two derates charge about 6% of these
660 ps, or about 41 ps. The credit covers only the shared 110.5 ps
(14.7 ps). The port registers spread over 15.1 ps at the top and 12.5 ps
in the engines at SS. Derates and spread together give
about 56 ps at SS whatever the balance, so the engine's port budgets were
derived again from this run (Rimu-BPD Specification, section 9.3): a skew
allowance of 65 ps, with input and output delays of 395 ps in place of
360 ps, and a check limit of 65 ps.

4. Results
==========

The figures of r8 and r9 are given in the following table. Skews are the
own check's on the routed layouts, and both columns are measured the new
way.

======================================  ====================  ====================
Figure                                  r8                    r9
======================================  ====================  ====================
Mean arrival of port registers, SS      top 435.6,            top 435.2,
                                        engines 422.4 ps      engines 434.2 ps
Mean arrival of port registers, FF      top 286.2,            top 286.0,
                                        engines 283.4 ps      engines 290.8 ps
Skew, SS, top to engine                 68.0 ps               56.4 ps
Skew, SS, engine to top                 32.4 ps               44.9 ps
Skew, FF, top to engine                 32.7 ps               25.5 ps
Skew, FF, engine to top                 28.0 ps               36.0 ps
Skew, old measure                       -82.7 ps              not run
Flow's final setup, hold at FF          +56.0 ps, +12.6 ps    +33.8 ps, +12.8 ps
Sign-off setup, hold at FF              +60.6 ps, +12.3 ps    +39.8 ps, +12.4 ps
Sign-off port skew of the top           8.7 ps                7.9 ps
Flat setup, hold at FF (func)           +28.3 ps, +11.2 ps    +28.3 ps, +12.0 ps
Cells, cell area                        14,100, 2,157.7 um2   14,176, 2,148.8 um2
SLVT share                              5.25%                 4.48%
======================================  ====================  ====================

The flat check gave::

    PASS  checks.flat_timing.func  setup 28.3 ps (func_slow), hold 12.0 ps (func_fast)
    PASS  checks.port_skew  worst 56.4 ps (func_slow, top_to_engine, u_selector.west_valid[0]$_SDFF_PP0_ to u_engine_4/stream_go_q$_DFF_P_), at most 65; func_slow top_to_engine 56.4, func_slow engine_to_top 44.9, func_fast top_to_engine 25.5, func_fast engine_to_top 36.0
    PASS  checks.flat_timing.shift  setup 191.7 ps (shift_slow), hold 12.0 ps (shift_fast)
    PASS  checks.flat_timing.capture  setup 28.3 ps (capture_slow), hold 12.0 ps (capture_fast)
    PASS  checks.flat_timing.mbist  setup 28.3 ps (mbist_slow), hold 12.0 ps (mbist_fast)

Both fault cases of the check (``check-flat-timing-fault`` and
``check-port-skew-fault``) failed as expected.

The sign-off command's timing and electrical checks ran on the r9 layout
(``signoff run signoff/rimu_bpd.toml --only slack,electrical --out
build/so_r9 -j 4``, 685 s) and passed::

    PASS  electrical   25 of 25 items passed, 685 s
    PASS  slack        90 of 90 items passed, 685 s
    figures: period_ns=0.909 setup_slack_ns=0.039789 hold_slack_ns=0.012443

Its clocks check passed as well (``--only clocks --out build/so_r9_clocks``,
999 s)::

    PASS  clocks       44 of 44 items passed, 999 s

with the top's own port skew at 7.9 ps (8.7 ps in r8), clock skew 18.0 ps
and a largest clock slew of 30.5 ps.

Setup lost about 21 ps against r8 in both the flow and sign-off, on no
boundary path. The worst setup path is now the ring-to-core crossing into
``u_config_master.addr[13]`` (``set_max_delay`` 909 ps, clock latency
ignored), which carries about 20 hold buffers for shift, where ``clk`` and
``ring_clk`` are one domain. In the flow's report its neighbour
``wdata[11]`` holds one BUFx2 more than in r8 (855.9 ps of path against
834.8 ps). The capture registers hang on the registers' branch of the tree,
which the new buffers do not touch, so the extra buffer comes from the
hold repair taking another course rather than from the engines' clock.

The engine still meets the new budgets. On the routed engine of r16 with
its slow parasitics, the 395 ps budgets leave +102.6 ps of setup from its
inputs (``cfg_sel`` to ``cfg_addr_q[2]``) and +243.4 ps to its outputs,
against +137.6 ps and +278.4 ps with 360 ps. That was a timing session on the r16
database, not a run of the engine's flow.

5. Not run or open
==================

Only the flat timing check, its two fault cases and the sign-off command's
slack, electrical and clocks checks ran on the r9 layout. The other own
checks (scan shift, chains, scan wire, targets, BIST at gate level) and the
rest of sign-off (drc, lvs, ir, routing, equivalence among them) did not.
The mean arrivals were balanced as intended, but the worst skew would be
lower with the two directions at SS balanced instead. By the figures of
section 4 that needs about 6 ps more at the engines' pins and gives about
51 ps at SS. This was worked out and not run.

The engine's flow and its sign-off have not run against the new 395 ps
budgets, so the engine must be closed again with them. The engine's
sign-off configuration still holds its ports to at least 0.36 ns, which the
new constraints meet. The common path of the boundary paths could grow
only if the engines' pins hung on the registers' branch of the tree below
``clkbuf_2_0_0_clk``. That was not tried. At the best it would save 10%
of the added common path, about 10 ps at SS with the engines' pins at
about 210 ps on the registers' branch.
