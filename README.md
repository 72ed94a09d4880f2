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

![Routed top level](runs/rimu_bpd_r8_route.png)

The routed top level (run r8): eight engine partitions in two rows facing
the central spine, syndromes entering on the west edge, corrections leaving
on the east edge, and ring, TAP and scan pins on the south edge.

## Status

The figures below come from one `make signoff` in a fresh clone of commit
a586f6d (top run r8, `runs/rimu_bpd_r8_signoff.rst`, with engine run r16,
`runs/rimu_engine_r16_scan_tree.rst`), which rebuilt both levels from the
RTL, and from the project's own checks that it ran on them. The testbenches are those of that commit. This README was
brought up to date at the commit that adds this sentence. Figures that rest
on the fake SRAM models (every path through a macro, and the macros' power)
are estimates.

Both levels pass the sign-off command's whole run in all four modes: the
engine gave `SIGNOFF PASS rimu_engine: 27 passed` and the top `SIGNOFF PASS
rimu_bpd: 29 passed`, whose levels check read the engine's run of the same
clone as passed. Two of the project's own checks miss the
specification's targets (the top's scan wire and the port-register skew
across the engine boundary), and the sign-off mutant
check cannot judge the BIST controller, so the design is **not signed off**
and not yet accepted against every target. Each miss stands in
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
| Core clock at SS, 0.63 V, 100 C | 1.1 GHz (909 ps) | engine +28.3 ps setup at flops (sign-off slack 0 ps, the FIFO latches borrow); top +60.6 ps (extracted, 5% OCV, 27 ps uncertainty) | engine r16, top r8 |
| Hold, with 8 ps uncertainty, also at FF | met | engine +11.9 ps at FF in every mode; top +12.3 ps at FF | engine r16, top r8 |
| Flat timing across the hierarchy | met | setup +28.3 ps, hold +11.2 ps in func, capture and mbist; shift setup +187.2 ps | r16 and r8 layouts, own check flat_timing |
| Port budgets: syndrome in 410 ps, corrections out 365 ps, ring and scan 4.5 ns, TAP 18 ns | met | in the SDC of both levels; met in the top's slack | top r8 |
| Port-register skew | within the engine's 30 ps port budget | engine's own port skew 8.5 ps and the top's 8.7 ps (sign-off); across the boundary 82.7 ps, both derates counted without the common path's credit, which puts the floor at about 43 ps (open) | engine r16, top r8, own check port_skew |
| SLVT share | at most 32% | engine 6.0%, top 5.2% | r16 and r8 layouts, own check slvt |
| Engine utilization, aspect | 46%, at most 1.5 | 48.7% (46% at floorplan, grown by repair), 156.06 x 153.63 um die | engine r16 |
| Top channels | at most 12 um | widest 11.988 um (spine) | own check channels (r8 layout) |
| Layers | engine M1-M6, top to M7, M8-M9 power | as specified; 0 overflow and 0 router markers, drc and lvs pass at both levels | engine r16, top r8 |
| Static IR drop | 3% at 1.25x workload power, shared 0.4% engine and 2.0% top | engine 0.34% (2.38 mV) at its workload's 78.2 mW; top 1.64% (11.46 mV) with each engine at its own power | engine r16, top r8 |
| Power at TT on the workload | no figure specified | engine 78.19 mW; top 631.6 mW | engine r16, top r8 |
| Window interval | one window every 2,200 cycles | 2,200 | bench, workload |
| Decode latency | at most 2,300 cycles | 2,246, the same for every window | bench |
| Iteration time | at most 160 cycles, 12 iterations | 160 at most (hgp case, engine 1) | bench, ITIME |
| March C- | within 6,000 core cycles | 2,727 at RTL and on the final netlists (engine r16, top r8) | bench mbist, own check mbist_gates |
| Scan chains | at most 26, none over 2,800, within 10% | 24 chains of 2,540 to 2,542 flops | own check chains (r8 layout) |
| Scan wire | under 4% of routed signal wire | engine 3.53% (met); top 11.88% (open); whole block 4.001% (open) | r16 and r8 layouts, own check scan_wire |
| Size | about 26,000 cells an engine, 14,000 top | engine 56,950 placed cells (with 9,183 FIFO latches), top 14,100 | engine r16, top r8 |
| Mutants (85% of 30, 70% of 20 control) | met, BIST controller open | engine 28 of 30, 19 of 20 control; top 28 of 30, 18 of 20, none in the BIST controller; its 30 listed mutants 27 caught (own check) | engine r16, top r8, own check mbist_mutants |
| Coverage | 90% of lines and branches | engine 100% and 100%; top 99.5% and 99.4% | engine r16, top r8, CI |

## Closed and open

Closed:

- Specification, interface, decoding arithmetic and review table in `doc/`.
- Reference model, schedule compiler and generated cases; the RTL matches
  the model bit for bit on every case.
- Full RTL of both levels at full size (32 lanes, 64 macros), frozen.
- Two testbenches: the engine's own (`tb/engine`, eleven runs) and the
  top's (`tb/`, nine runs), both passing the sign-off command's bench,
  coverage and mutant bars.
- `make signoff` rebuilds both levels from a fresh clone to GDS with their
  hand-off views, makes one whole sign-off run of each and runs the own
  checks. In a fresh clone of a586f6d it took 228 min beside a second drc
  draw, and both levels gave SIGNOFF PASS (run r8's record); it then
  failed, as it must, on the two own checks that stand open and the tool
  row.
- The engine partition: routed to GDS and signed off in all four modes,
  with gate simulation on the synthesized and final netlists, power and
  static drop. Its chains are stitched again on the legal
  placement and its `scan_en` is built along the spanning tree of its
  loads, which took its scan wire from 5.70% to 3.53% (runs r14 and r16),
  under 4%.
- The top: routed to GDS against the engine's final views and GDS, with no
  overflow or router marker, timing met at SS and FF in every mode, and
  static drop within its share with each engine at its own power; signed
  off in all four modes, gate simulation, power, drop, drc, lvs, crossings
  and levels included.
- Equivalence of the placed engine netlist and of the synthesized top netlist
  with the RTL (`make equiv-engine`, `make equiv-top`).
- The project's own checks (scan shift and capture through every chain,
  control outputs known after every reset, flat timing, SLVT, channels,
  chains, scan wire, memory BIST on the final netlists with the current
  bench, mutants of the BIST controller), each seen to fail on its planted
  bad input. In run r8 they gave 28 passed, 0 failed and 2 open.
- Coverage of both levels in CI.
- CI: `.ci/run` passed on commit 2412f63 in a fresh clone with an empty
  home folder on an idle machine, 17 of 17 steps in 12 min 41 s (761 s),
  within its 20-minute aim. On commit 536ae78 (the flow of run r8) it
  passed 17 of 17 in 1,250 s in a fresh clone with an empty home folder,
  on a machine that ran the own checks of run r8 beside it.

Open:

- The top's scan wire reads 11.88% (run r8), over 4%. The 24 runs back
  from the engines' `scan_out` pins on the spine to the south-edge ports
  take at least 4.46 mm (2.6%), and the runs up from the `scan_in` ports to
  the segments on the spine about as much; `scan_en` along its spanning
  tree took 2.80 mm (specification, section 10.2). Over the whole block,
  each engine counted, the share is 4.001%, over 4% by 0.03 mm; the engine
  alone reads 3.53%.
- The port-register skew across the engine boundary (82.7 ps, run r8) is over the
  30 ps of the engine's port budgets on the project's own measure, which
  counts both derates without the common path's credit. On that measure
  the worse direction is at least 5% of the sum of the two clock arrivals,
  about 43 ps at the 430 ps of each here, and 30 ps would need the top to
  reach the engine pins in under 114 ps with no spread (specification,
  section 9.3). Flat timing across the hierarchy, which credits the common
  path, is met.
- The top's drc check runs the deck on 512 of the die's 2,556 windows, as
  the command's note gives. A second run of the check with `--seed 2` on
  the layout of run r8 (as on that of run r7) drew another 512 and also
  passed. The two draws
  were not compared, so together they cover between 512 and 1,024
  windows, and the others were not checked.
- The sign-off mutant check puts no mutant in `rimu_mbist` (version
  1.6d): its note says that its simulator reads the indexed fail-bit write
  of that module at the wrong offset, yet its own unmutated runs passed in
  run r8, also on a copy with that write rewritten, so the exclusion does
  not follow the RTL (`runs/rimu_bpd_r8_signoff.rst`). The item stands in `signoff/pending`
  as a tool row, and the project's check `make check-mbist-mutants` stands
  in: 27 of 30 listed mutants of the controller caught (26 needed). Its
  three survivors are listed with their reasons in `tb/README.rst`, two of
  them reasoned and not proved equivalent.
- No 16-lane synthesis was made (the memory word layouts fix 32 lanes).
- Some rules of the interface specification were read from the RTL and not
  simulated, as `tb/engine/README.rst` and `tb/README.rst` list, among them
  what FETCH returns after a READ cut by a core reset.
- Mutants within the bars still survive: three at the engine and four at
  the top, each listed with its reason in the notes of its testbench. No
  better test was written for them, so they stand as listed misses.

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
with its planted fault. `scripts/ci.sh` runs the steps in two lanes side by
side: the top's source sign-off with its mutants alone in one, on
`CI_TOP_JOBS` cores (8), and the other steps one after the other in the
second, on `CI_JOBS` cores (4). It prints each step's log once both lanes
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
against those views, runs one whole sign-off run of each level with
`--record` (the engine first, because the top's levels check reads the
engine's run), and then runs the own checks (`make checks`) on both final
layouts. A failed build stops the target. A sign-off run or check that
fails lets the rest go on, and the target fails at its end unless both
levels give SIGNOFF PASS and every own check passes. A check that stands
open in `signoff/pending` is a miss as well. The recorded figures are
written to `runs/signoff.csv`, which is committed after the run.

Run it in a fresh clone for a sign-off of record. In a working tree the
content keys rebuild only the stages whose inputs changed. `SIGNOFF_JOBS`
(4 by default) sets the cores of each sign-off run, and the stages keep the
thread counts of their flow files. `make -n signoff` lists every command
without running one. From a fresh clone of 1badb42 with `SIGNOFF_JOBS=8`
on 15 cores it took 151 min: 7 min to build both levels, 21 min for the
engine's run, 61 min for the top's and 61 min for the own checks, beside a
second drc run of the top.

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
