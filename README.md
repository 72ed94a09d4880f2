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

![Routed top level](runs/rimu_bpd_r3_route.png)

The routed top level (run r3d, rebuilt unchanged as r5): eight engine
partitions in two rows facing the central spine, syndromes entering on the
west edge, corrections leaving on the east edge, and ring, TAP and scan
pins on the south edge.

## Status

The figures below name the run that gave each one: engine run r12
(`runs/rimu_engine_r12_signoff.rst`, whole sign-off run at commit 68aab87)
and its rerun r13 on the eleven-run bench
(`runs/rimu_engine_r13_signoff.rst`, commit c29ca9e, same layout and figures
but the mutants), top run r5 (`runs/rimu_bpd_r5_signoff.rst`, whole sign-off
run at commit 5e448be, on the layout of r3d in `runs/rimu_bpd_r3_grid.rst`),
the own checks on those layouts at commit 5e448be (the target check's fault
case again at 5bd548d), and the testbenches at
commit 170aad9. This README was brought up to date at the commit that adds
this sentence. Figures that rest on the fake SRAM models (every path through
a macro, and the macros' power) are estimates.

Both levels pass the sign-off command's whole run in all four modes: the
engine partition gave `SIGNOFF PASS rimu_engine: 27 passed` (runs r12 and
r13) and the top `SIGNOFF PASS rimu_bpd: 29 passed` (run r5), whose levels
check read the engine's run as passed on the same GDS. Three of the
project's own checks miss the specification's targets (scan wire at both
levels and the port-register skew across the engine boundary), so the design
is **not yet accepted** against every target. Each miss stands in
`signoff/pending` with its figure and cause, and the open items are listed
below.

The RTL is frozen. RTL freeze is declared at the commit that adds this
sentence; the RTL files are those of commit 5cba30f and have not changed
since. After the freeze, an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

The targets of the specification are given against the measured figures in
the following table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | engine +44.8 ps setup at flops (sign-off slack 0 ps, the FIFO latches borrow); top +57.0 ps (extracted, 5% OCV, 27 ps uncertainty) | engine r12, top r5 |
| Hold, with 8 ps uncertainty, also at FF | met | engine +12.0 ps at FF in every mode; top +11.2 ps at FF | engine r12, top r5 |
| Flat timing across the hierarchy | met | setup +44.8 ps, hold +11.3 ps in func, capture and mbist; shift setup +201.1 ps | top r5 layout, own check flat_timing |
| Port budgets: syndrome in 410 ps, corrections out 365 ps, ring and scan 4.5 ns, TAP 18 ns | met | in the SDC of both levels; met in the top's slack | top r5 |
| Port-register skew | within the engine's 30 ps port budget | engine's own port skew 4.0 ps and the top's 6.6 ps (sign-off); across the boundary 84.6 ps, both derates counted without the common path's credit (open) | engine r12, top r5, own check port_skew |
| SLVT share | at most 32% | engine 6.0%, top 7.4% | engine r12, top r5 layout, own check slvt |
| Engine utilization, aspect | 46%, at most 1.5 | 48.3% (46% at floorplan, grown by repair), 156.06 x 153.63 um die | engine r12 |
| Top channels | at most 12 um | widest 11.988 um (spine) | own check channels (top r5 layout) |
| Layers | engine M1-M6, top to M7, M8-M9 power | as specified; 0 overflow and 0 router markers, drc and lvs pass at both levels | engine r12, top r5 |
| Static IR drop | 3% at 1.25x workload power, shared 0.4% engine and 2.0% top | engine 0.34% (2.38 mV) at its workload's 77.5 mW; top 1.62% (11.36 mV) with each engine at 77.5 mW | engine r12, top r5 |
| Power at TT on the workload | no figure specified | engine 77.48 mW; top 626.1 mW, 619.8 mW of it in the engines | engine r12, top r5 |
| Window interval | one window every 2,200 cycles | 2,200 | bench, workload |
| Decode latency | at most 2,300 cycles | 2,246, the same for every window | bench |
| Iteration time | at most 160 cycles, 12 iterations | 160 at most (hgp case, engine 1) | bench, ITIME |
| March C- | within 6,000 core cycles | 2,727 at RTL and on the final netlists (engine r12, top r4, the layout of r5) | bench mbist, `make check-mbist-gates` (`runs/gate_mbist.rst`) |
| Scan chains | at most 26, none over 2,800, within 10% | 24 chains of 2,540 to 2,542 flops | own check chains |
| Scan wire | under 4% of routed signal wire | engine 5.55%, top 7.60% (open) | engine r12, top r5 layout |
| Size | about 26,000 cells an engine, 14,000 top | engine 56,738 placed cells (with 9,183 FIFO latches), top 14,351 | engine r12, top r5 |
| Mutants (85% of 30, 70% of 20 control) | met | engine 28 of 30, 19 of 20 control (r12 read 26 and 18 on its 9-run bench); top 28 of 30, 18 of 20 | engine r13, top r5 |
| Coverage | 90% of lines and branches | engine 100% and 100%; top 99.5% and 99.4% | engine r12, top r5, CI |

## Closed and open

Closed:

- Specification, interface, decoding arithmetic and review table in `doc/`.
- Reference model, schedule compiler and generated cases; the RTL matches
  the model bit for bit on every case.
- Full RTL of both levels at full size (32 lanes, 64 macros), frozen.
- Two testbenches: the engine's own (`tb/engine`, eleven runs, about 1 s of
  simulation) and the top's (`tb/`, nine runs, 33.7 s), both passing the
  sign-off command's bench, coverage and mutant bars.
- The engine partition: routed to GDS and signed off by a whole sign-off
  run in all four modes (run r12, and r13 with the eleven-run bench), with
  gate simulation on the synthesized and final netlists, power and static
  drop.
- The top routed to GDS against the engine's final views and GDS (run r3d,
  rebuilt unchanged as r5), with no overflow or router marker, timing met
  at SS and FF in every mode, and static drop within its share with each
  engine at its own power. Its whole sign-off run r5 passes every check in
  all four modes, gate simulation, power, drop, drc, lvs, crossings and
  levels included.
- Equivalence of the placed engine netlist and of the synthesized top netlist
  with the RTL (`make equiv-engine`, `make equiv-top`).
- The project's own checks (scan shift and capture through every chain,
  control outputs known after every reset, flat timing, SLVT, channels,
  chains, memory BIST on the final netlists), each seen to fail on its
  planted bad input, run on the final layouts of engine r12 and top r5.
- Coverage of both levels in CI.

Open:

- Scan wire is over 4% at both levels (5.55% engine, 7.60% top). At the
  engine each scan flop needs its SE and SI wire; at the top each of the 24
  chains runs from the south-edge scan ports to an engine's pins on the
  spine and back.
- The port-register skew across the engine boundary (84.6 ps) is over the
  30 ps of the engine's port budgets on the project's own measure, which
  counts both derates without the common path's credit; flat timing
  across the hierarchy is met.
- The top's drc check ran the deck on 512 of the die's 2,556 windows, as
  the command's note gives; other windows were not drawn.
- The memory BIST at gate level ran on the final netlists with the bench of
  commit 76910c1; the bench's power-on reset has since grown by one cycle,
  and the check was not repeated on it.
- The whole CI (`.ci/run`) passed on commit 9a01f8a in a fresh clone with
  an empty home folder, 15 of 15 steps in 30 min, over the 20-minute aim;
  the top's mutants take 14 min of it.
- The time of a full `make signoff` from a clean checkout has not been
  measured. Its parts took about 5 min (engine to GDS and views), 4.5 min
  (top to GDS), 60 min (engine run, r12), 101 min (top run, r5) and 60 min
  (own checks, the top's scan simulation 46 min of it).
- No 16-lane synthesis was made (the memory word layouts fix 32 lanes).
- Rules that the interface specification left open, found while writing the
  engine's own bench, are now stated in its sections 2.3, 5 and 7 as the
  RTL implements them. Some were read from the RTL and not simulated, as
  `tb/engine/README.rst` lists. A few others that the top bench takes its
  own way (FETCH after a READ cut by reset, the capture value of
  `SCAN_SETUP`) are listed in `tb/README.rst` and are not yet in the
  interface specification.
- Mutants within the bars still survive: three at the engine (run r13) and
  four at the top (run r5), each listed with its reason in the notes of its
  testbench. No better test was written for them, so they stand as listed
  misses.

## Use

### Continuous integration

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the sources of both levels (lock, design
description, testbench, mutants), the sign-off coverage check of each level,
the engine flow through global placement, the equivalence checks of the
placed engine and the synthesized top against the RTL, early sign-off of
both levels, the floorplan and scan check with its planted faults, and the
reset check of the own checks with its planted fault. `scripts/ci.sh` runs
the steps one after the other and prints a summary line for each. A step
that fails is open, not failed, only while `signoff/pending` lists it as
`ci.STEP` with its reason. The other sign-off steps are judged by the
command's exit code, which is 0 for an open verdict, so a check that fails
on a row of `signoff/pending` passes there (the top's mutants do now).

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
against those views, runs one whole sign-off run of each level with
`--record` (the engine first, because the top's levels check reads the
engine's run), and then runs the own checks (`make checks`) on both final
layouts. A failed build stops the target. A sign-off run or check that
fails lets the rest go on, and the target fails at its end unless both
levels give SIGNOFF PASS and every own check passes. The recorded figures
are written to `runs/signoff.csv`, which is committed after the run.

Run it in a fresh clone for a sign-off of record. In a working tree the
content keys rebuild only the stages whose inputs changed. `SIGNOFF_JOBS`
(4 by default) sets the cores of each sign-off run, and the stages keep the
thread counts of their flow files. `make -n signoff` lists every command
without running one. Its time from a clean checkout is not yet measured.

### Other targets

The other targets are listed in the following table.

| Target | Result |
|---|---|
| `make place-engine`, `make place-top` | placed databases under `build/` |
| `make gds-engine`, `make views-engine`, `make gds-top` | each level to GDS, and the engine's views |
| `make signoff-engine` | the engine to GDS, then its whole sign-off run, not recorded |
| `make coverage-engine`, `make coverage-top` | the coverage step of CI for one level, in `build/ci/` |
| `make checks` | the project's own checks on each level's latest layout |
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
