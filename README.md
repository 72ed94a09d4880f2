# Rimu-BPD

Rimu-BPD is the multiple-basis belief-propagation decoder of a qubit
controller. Eight identical engines each decode one generator set of the same
quasi-cyclic CSS code (up to 1,024 variables, 1,024 checks and 128 circulants
of size 32) by layered normalized min-sum with damping, all on the same
syndrome window. The top fans each 64-bit syndrome window out to the engines,
picks the syndrome-consistent candidate of least weight and streams it east as
32-bit correction words on a fixed cycle. The block is built in ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C) as one engine partition placed eight times plus
top logic, with 64 SRAM macros, a configuration ring, an IEEE 1149.1 TAP,
March memory BIST and full scan.

![Routed top level](runs/rimu_bpd_r16_route.png)

The routed top level (run r16): eight engine partitions in two rows facing
the central spine, syndromes entering on the west edge, corrections leaving
on the east edge, and ring, TAP and scan pins on the south edge.

## Status

This is release 1.0 of Rimu-BPD with the repairs of its BIST start and
result handshake across a core reset, of `ENABLE_REFUSED` during a BIST
run, of `ITIME` after an overrun, and of the serial-scan chain joins, laid
out again as top run r16 and engine run r22. The repairs were first laid
out as top run r15 by one `make signoff` in a fresh clone of commit 96de72e
(`runs/rimu_bpd_r15_signoff.rst`): both levels gave SIGNOFF PASS
(`rimu_engine: 28 passed`, `rimu_bpd: 29 passed`), and the own checks gave
49 passed and 1 failed, the port-register skew across the engine boundary
reading 93.4 ps against its allowance of 85 ps. Commit dbbcb45 took the
delay buffer off each engine's `clk` pin, and top run r16
(`runs/rimu_bpd_r16_port_skew.rst`) is r15 from the clock tree on. In a
fresh clone of dbbcb45, against engine r22 and its run, the top's whole
sign-off run gave SIGNOFF PASS (`rimu_bpd: 29 passed`), and every own check that reads the top's
layout passed, the port-register skew at 83.0 ps. The engine's run and the
engine-only and RTL checks are those of r15, whose inputs did not change.
Every target of the specification is met on these runs. `make signoff` of
dbbcb45 was not run as one target, and the listed mutant misses and the
items of the open list below stand. The sign-off mutant check judges the BIST controller
`rimu_mbist` as every other module (`runs/rimu_bpd_mutants_mbist.rst`),
and no tool row stands in `signoff/pending`. The commits after dbbcb45
change no input of the layouts. Commit c8eb90b adds a check to each
testbench: a core reset that cuts a BIST read must leave every fail bit at
zero (`tb/README.rst`, section 4.2, and `tb/engine/README.rst`, section
4.3). The sign-off runs of r15, r16 and r22 ran the benches before it. CI
on commit c8eb90b ran the current benches with the sign-off command's
bench, mutant and coverage checks, and gave the mutant and coverage figures
of those runs, with the same survivors. The other commits hold the run
records and the documents. Every figure below comes from those runs.

The release runs of release 1.0 (`signoff run --release` of both levels,
`runs/rimu_bpd_release_1_0.rst`) were made on its own layout, top run r14
and engine run r21, and were not repeated on this one. Figures that rest on
the fake SRAM models (every path through a macro, and the macros' power)
are estimates.

The RTL was frozen at commit 5cba30f. Failing tests have since changed it,
each named in its commit: the configuration master no longer answers a
READ cut by a core reset with 0xDEADDEAD as data (commit 3b0690c, run
`read_cut`), an engine's stream word 0 is kept in a register of its own
(commit 817fef9, run `streams`), the BIST controller refuses a start
request left high through a core reset and keeps the last result behind
its cleared DONE (commit 25f1eb5, runs `framing`, `reset_all` and
`mbist`), the top registers set no `ENABLE_REFUSED` during a BIST run
(commit 9e6c6e5, the `mbist` runs), and `ITIME` reads 0xFFFFF after every
overrun (commit 66941b5, engine run `overrun`). Commit 408deed writes the
controller's fail bits as constant slices, the same logic, so that the
sign-off mutant check can simulate it. Runs r15, r16 and r22 were built from
that RTL.

The targets of the specification are given against the measured figures in
the following table. "Own check" names a check of `make checks` in the
clone of run r16, or of run r15 for the engine and the RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | engine: sign-off slack 0 ps (the FIFO latches borrow), +19.9 ps at the flops in the hand-off report; top +26.1 ps (sign-off) | engine r22, top r16 |
| Hold, with 8 ps uncertainty, also at FF | met | engine +7.5 ps, top +12.0 ps (sign-off) | engine r22, top r16 |
| Flat timing across the hierarchy | met | every mode; func setup +19.2 ps, hold +10.0 ps | own check flat_timing, r22 and r16 |
| Port-register skew across the engine boundary | within the allowance of the engine's port budgets, 85 ps (specification 9.3) | 83.0 ps at SS (engine to top) and 53.3 ps at FF, with the common-path credit, worst of both directions | own check port_skew, r22 and r16 |
| Port budgets: syndrome in 410 ps, corrections out 365 ps, engine ports 415 ps, ring and scan 4.5 ns, TAP 18 ns | met | in the SDC of both levels; met in the slack of both levels | engine r22, top r16 |
| SLVT share | at most 32% | engine 6.5%, top 9.7% | own check slvt, r22 and r16 |
| Outline | engine at most 24,000 um2, top at most 247,500 um2 | engine 23,975.5 um2 (frozen since r16), top 247,160.7 um2 | goals of both sign-off runs, r22 and r16 |
| Engine utilization, aspect | 46%, at most 1.5 | 48.31% (46% at floorplan, grown by repair), 156.06 x 153.63 um die | engine r22, own check utilization |
| Top channels | at most 12 um | widest 11.988 um (spine) | own check channels, r16 |
| Layers | engine M1-M6, top to M7, M8-M9 power | as specified; 0 overflow and 0 router markers; drc and lvs pass at both levels | engine r22, top r16 |
| Static IR drop | 3% at 1.25x workload power, shared 0.4% engine and 2.0% top | engine 0.34% (2.39 mV); top 1.62% (11.3 mV) | engine r22, top r16 |
| Power at TT on the workload | no figure specified | engine 77.35 mW; top 625.1 mW | engine r22, top r16 |
| Window interval | one window every 2,200 cycles | 2,200 | bench, workload (top r16 run) |
| Decode latency | at most 2,300 cycles | 2,246, the same for every window | bench (top r16 run) |
| Iteration time | at most 160 cycles, 12 iterations | 160 at most | bench (top r16 run) |
| March C- | within 6,000 core cycles | 2,727 at RTL and on the final netlists, all 64 macros passing; the planted fault reported at `u_engine_5 u_msg_1` alone | bench mbist, own check mbist_gates, r22 and r16 |
| Scan chains | at most 26, none over 2,800, within 10% | 24 chains of 2,551 to 2,552 flops; shift and capture pass through all 24 at gate level, and the serial chain of 61,235 flops through its 23 joins | own checks chains, scan and scan_serial, r16 |
| Lockup latches | wherever a chain crosses a clock domain or a partition | at each engine chain's entry, between the clocks of a top segment, and at each of the 23 serial-mode joins | floorplan check serial_joins, r15 (same placement in r16) |
| Scan wire | under 4% of routed signal wire | whole block 3.929% (the top's own wire 10.81%, floor about 5%, specification 10.2); engine 3.53% | own check scan_wire, r22 and r16 |
| Size | about 26,000 cells an engine, 14,000 top | engine 56,161 placed cells and top 13,948 by the flow's count; 360 and 357 spare cells (specification 1.1 and 8.4) | engine r22, top r16 |
| Mutants (85% of 30, 70% of 20 control) | met | engine 28 of 30, 19 of 20; top 28 of 30, 18 of 20, the BIST controller included; the controller's own 30 listed mutants 28 caught (own check) | engine r22, top r16 runs, own check mbist_mutants; the same in CI on c8eb90b |
| Coverage | 90% of lines and branches | engine 100% and 100%; top 99.5% and 99.4% | engine r22, top r16 runs; the same in CI on c8eb90b |

## Closed and open

Closed:

- Specification, interface, decoding arithmetic and review table in `doc/`.
- Reference model, schedule compiler and generated cases; the RTL matches
  the model bit for bit on every case.
- Full RTL of both levels at full size (32 lanes, 64 macros). LANES stays
  at 32, since 16 lanes would take 320 cycles an iteration and twelve
  iterations would overrun the 2,300-cycle latency; the corrected planned
  sizes stand in section 1.1 of the specification. No 16-lane synthesis
  was made, for that reason.
- Two testbenches (`tb/engine`, `tb/`), written from the specifications,
  both passing the sign-off command's bench, coverage and mutant bars on
  the current RTL. Every interface rule that their notes listed as read
  from the RTL now has a directed run; two of them found the RTL faults
  fixed above. Each repair of release 1.0 has a directed check that fails
  on the RTL before it (the testbench notes, sections 4.3 to 4.5 of the
  engine's).
- Runs r15 and r16 (engine r22): both levels SIGNOFF PASS, r15 in `make
  signoff` of 96de72e and r16's top in its whole run on dbbcb45, with
  figures recorded in `runs/signoff.csv`; every own check passes on r16.
- Release 1.0: hand-off views of both levels with their manifest, reports
  of every mode, test summaries, drop maps of each rail at each level, and
  `signoff run --release` of both levels passing on its layout, r14 and r21
  (`runs/rimu_bpd_release_1_0.rst`).
- The BIST controller in the sign-off mutant check: its three mutants of
  the r15 and r16 draw (the same) were caught (`runs/rimu_bpd_mutants_mbist.rst`).
- Serial scan: a lockup latch at each of the 23 joins, which the
  floorplan check requires (`floorplan.rimu_bpd.serial_joins`), and a
  serial shift simulation with `ring_clk` behind `clk`
  (`make check-scan-serial`); both fail on release 1.0's layout and on
  their planted faults.
- Scan wire: the whole block reads 3.929% in run r16. Each top
  chain starts at the return of the chain before, with its serial-mode mux
  there and both ports straight below it, and chain paths drop every long
  edge (`runs/rimu_bpd_r10_scan_layout.rst`). The check judges the whole
  block, as section 10.2 states, with the top's own share beside it.
- Port-register skew measure: static timing's skew, with the common-path
  credit, per corner and per direction (`runs/rimu_bpd_r9_clock_balance.rst`);
  the allowance and the engine's port budgets are derived in specification
  9.3 (85 ps and 415 ps), and the check fails on a planted skew.
- Outline goals of the locked limits, with the engine's outline frozen at
  that of r16.
- Spare cells at both levels (specification 8.4, `runs/rimu_engine_r17_spares.rst`).
- The FIFO latch array's production test through scan capture: a stuck
  latch bit is seen at a scan output in a gate-level capture simulation
  (specification 10.3, `runs/rimu_engine_fifo_capture.rst`).
- `make handoff`: views, reports of every mode at SS and FF, manifest and
  view checks; integration notes with the generated pin table
  (`doc/integration.rst`); drop maps of each rail at each level
  (`make ir-map-engine`, `make ir-map-top`).
- Every layout, view and picture stage is keyed on the content of its
  inputs.
- The project's own checks, each seen to fail on its planted bad input.
- CI: `.ci/run` passed 18 of 18 steps on commit c8eb90b in a fresh clone
  with an empty home folder and no other environment than `PATH`, on 15
  otherwise idle cores, in 857 s (862 s with the package step), within the
  20-minute aim.

Open (each miss, and the serial simulation's length and the r16 sign-off
steps below, also stands in `signoff/pending` with its figure and reason,
as a project `miss.*` row, which the sign-off command does not read):

- Surviving mutants without a catching test: engine 4 and 96 (equivalence
  undecided), engine 9 (not equivalent inside the engine, not shown at
  the ports) in run r22; top 2, 90 and 102 (not proved) in runs r15 and
  r16; the BIST controller's own listed mutants 16 and 29. Top mutant 17 is proved
  equal to the RTL (`make equiv-mutants`). Mutant 29 of run r14's draw
  (engine 5's hazard record of column 18) is not in the new draw and has
  no directed case. Each stands as a listed miss in its testbench notes.
- The engine's spare cells take 0.41% of its logic area, not a few per
  cent, because the utilization target (46% with 3 points for repair)
  leaves no more room in the frozen outline; the top's take 1.86%.
- The drc check runs the deck on a sample of windows, as the command's
  note gives: 512 of the top's 2,556 and 52 of the engine's 256 in runs
  r16 and r22. The other windows were not checked.
- The serial scan simulation has no delays and shifts 2,809 cycles after
  SERIAL is set, not the whole serial length; the joins within `clk` are
  judged by static timing in shift alone.
- `signoff run --release` was not repeated on the layout of r16 and r22,
  and the top of r16 was judged by its whole sign-off run and the own
  checks that read it, not by one `make signoff`. The sign-off command's
  gate-level runs of the benches' checks of commit c8eb90b were not made.
- No production pattern set has been generated for the FIFO array; its
  reach is given from the netlist structure.

## Use

### Continuous integration

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the sources of both levels (lock, design
description, testbench, mutants), the sign-off coverage check of each level,
the engine flow through global placement, the equivalence checks of the
placed engine and the synthesized top against the RTL, early sign-off of
both levels, the floorplan and scan check with its planted faults, and the
reset check and the BIST controller's mutant check of the own checks, each
with its planted fault. `scripts/ci.sh` runs the steps in three lanes side
by side: the top's source sign-off with its mutants alone in the first, on
`CI_TOP_JOBS` cores (the machine's cores less five, at least four); the
engine's source sign-off, both coverage steps and the own RTL checks in the
second, on `CI_JOBS` cores (3); and the placement of both levels with their
equivalence, early sign-off and floorplan steps in the third, at the flows'
own thread counts. It prints each step's log once all lanes
have ended, and a summary line for each step. A step that fails is open,
not failed, only while `signoff/pending` lists it as `ci.STEP` with its
reason. The other sign-off steps are judged by the command's exit code,
which is 0 for an open verdict, so a check that fails on a row of
`signoff/pending` passes there.

The coverage steps (`make coverage-engine`, `make coverage-top`) take each
level's testbench from its design description in `designs/`, so a new bench
needs no change here. The command sets the bar (90% of the RTL's lines and
of its branches). A step fails unless the report gives the coverage check
as passed, also when a row of `signoff/pending` leaves the command's own
verdict open with exit 0. In a scratch clone whose engine bench was cut to
one run and whose pending list held the coverage check, the command read
64.6% of lines with an open verdict, and the step failed. On commit 9d2c00a,
in a fresh clone with an empty home folder and two jobs (`CI_JOBS=2`), the
engine's step passed in 167 s (100% of lines and of branches) and the top's
in 161 s (99.5% of lines, 99.4% of branches).

### Full sign-off

The whole design is rebuilt and judged by:

    make signoff

It builds the engine to GDS and writes its views, builds the top to GDS
against those views, and runs one whole sign-off run of each level with
`--record` (the engine first, because the top's levels check reads the
engine's run). The own checks (`make checks`) read only the final layouts
and views, so they run on both levels beside the top's run. A failed build stops the target. A sign-off run or check that
fails lets the rest go on, and the target fails at its end unless both
levels give SIGNOFF PASS and every own check passes. A check that stands
open in `signoff/pending` is a miss as well. The recorded figures are
written to `runs/signoff.csv`, which is committed after the run.

Run it in a fresh clone for a sign-off of record. In a working tree the
content keys rebuild only the stages whose inputs changed. `SIGNOFF_JOBS`
(4 by default) sets the cores of each sign-off run, and the stages keep the
thread counts of their flow files. `make -n signoff` lists the commands
that would run; it also writes the content keys. Run r15, from a fresh
clone of 96de72e with `SIGNOFF_JOBS=8` on 15 cores and `build/` linked to
a cache that already held both levels built from the same inputs (13 min
for the engine and 8 min for the top when they were built), took 2 min
for the hand-off views and reports, 22 min for the engine's run, 57 min
for the top's, and 81 min for the own checks beside it.

### Other targets

The other targets are listed in the following table.

| Target | Result |
|---|---|
| `make place-engine`, `make place-top` | placed databases under `build/` |
| `make gds-engine`, `make views-engine`, `make gds-top` | each level to GDS, and the engine's views |
| `make signoff-engine` | the engine to GDS, then its whole sign-off run, not recorded |
| `make coverage-engine`, `make coverage-top` | the coverage step of CI for one level, in `build/ci/` |
| `make handoff` | both levels to GDS, then under `build/handoff/` the hand-off views of both levels, timing reports of every mode at SS and FF and a manifest of checksums, and the checks of the views |
| `make pin-table` | the pin table of the Rimu-BPD Integration Notes (section 2), written from the top's hand-off abstract |
| `make checks` | the project's own checks on each level's latest layout, and the checks of the hand-off views |
| `python3 model/make_cases.py` | the decoder test cases in `tests/cases/` |
| `python3 model/selftest.py` | the reference model's own checks |

`build/` holds every result and is never committed. Point it at a cache
folder of your own with a symbolic link if you like.

## Tools

The installed `signoff` command is the project's sign-off and is required.
The synthesis, layout, simulation and equivalence tools that the flow uses,
their versions and the step each one runs are listed in `tools/README.rst`;
everything that names them stands in `tools/`. The open tools that the flow
calls besides them are OpenROAD (layout pictures), KLayout (GDS merge),
Verilator, Yosys and Python 3 with NumPy (reference model).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, decoding arithmetic and timing, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `engine/`, `top/`, `common/` wrappers |
| `macros/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model, schedule compiler, case generator |
| `tb/` | top-level testbench |
| `tests/cases/` | generated decoder cases and planted faults for the project's checks |
| `constraints/` | SDC of both levels, all four modes |
| `flow/` | Tcl flow library and the scripts of each level, driven by make |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records, with layout pictures |
| `tools/` | the tool layer |
