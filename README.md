# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 with
eight SRAM macros. This commit holds the 125 MHz speed grade, release 1.5;
release 1.4 runs at 117.5 MHz. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of run r22, release 1.5 at 125 MHz](runs/route8_r22.png)

## Status

**Release 1.5, the 125 MHz grade, is signed off.** Release 1.5 is commit
ea53888. It is release 1.4's function, outline, pins, pin order and memories at
8.0 ns, implemented again from the RTL, with the limits of
`signoff/melitaea-125.limits.toml` and its own configuration
`signoff/melitaea-125.toml`. Its sources and flow are those of commit eba8956,
a reworded Makefile comment aside. The layout is that of run r22, and its views
are in `views/` (1f9f902), described in
[doc/integration.rst](doc/integration.rst). The plan is in the specification
(section 125 MHz speed grade), its review in
[doc/design_review.rst](doc/design_review.rst) (findings S1 to S10), the trials
in [runs/grade125-trials.rst](runs/grade125-trials.rst) and the builds in
[runs/route7-grade125.rst](runs/route7-grade125.rst) (r15, r16) and
[runs/route8-grade125.rst](runs/route8-grade125.rst) (r17 to r24).

- **r24, the clean rebuild.** r24 is a clean clone of eba8956 beside the lock,
  started with an empty build folder. `make signoff NUM_CORES=6` rebuilt every
  stage from synthesis to GDS and the views. Every stage result equals r22's
  byte for byte, apart from the time stamps in the GDS and SPEF and from the
  global-routing database (see the weaknesses below); the LEF and Liberty views
  equal the committed ones. Sign-off's
  command ended **SIGNOFF PASS melitaea-125: 30 passed** (not applicable:
  frozen, levels, faults, record), and `make signoff` ended "signoff: every
  check passed". `signoff run --release` on the same build ended **SIGNOFF
  PASS melitaea-125: 31 passed** (not applicable: frozen, levels, faults),
  with the lock and record checks included. The whole `make signoff` took
  2 h 50 min, with other runs beside it.
- **r23.** `make signoff` ran in one piece on r22's build, copied into a clean
  clone of 3d829ff. Sign-off's command ended **SIGNOFF PASS melitaea-125: 30
  passed** (not applicable: frozen, levels, faults, record), and every project
  check passed. `signoff run --release` on the same build ended **SIGNOFF
  PASS, 31 passed**, with the lock and record checks included.
- The project's own checks passed in both runs: scan shift simulation (8
  chains, 8,069 flops), the clock report (func and shift, slow and fast),
  reset X check, floorplan check, view check, mutant checks (12 runs) and the
  self-tests (19 cases).

eba8956 pins the flow's thread counts, because the multithreaded stages
repeat exactly at a fixed count, and r24 shows that they do at these. Synthesis
to fill cells runs at 6 threads (`FLOW_CORES`), and the ECO and finish at 12
(`ECO_CORES`), as r22's stages did. `NUM_CORES` sets only sign-off's and the project's checks.

| Figure | Target | Release 1.4 (eco-clip, 8.51 ns) | Release 1.5 (r22, 8.0 ns) |
|---|---|---|---|
| Setup, slow corner (sign-off) | slack at least 0 | +0.050 ns | +0.051 ns |
| Hold, every corner and mode (sign-off) | slack at least 0 | +0.035 ns | +0.031 ns |
| Port-register skew, slow corner (sign-off) | at most 0.3 ns (sign-off's own limit 0.5 ns) | 0.352 ns | 0.254 ns |
| Launch and capture of the 20 worst setup paths (clock report) | part inside their region's branch | 7 of 20 | 20 of 20 |
| Mean `clk` insertion delay, slow corner (clock report) | at most 2.0 ns | 1.93 ns in release 1.3 | 1.948 ns |
| Power at the workload (sign-off) | at most 55 mW | 45.37 mW at 117.5 MHz | 48.18 mW at 125 MHz |
| Clock network power at the workload (sign-off) | at most 25 mW | 16.94 mW in release 1.3 | 18.04 mW |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 141.6 ps | 95.6 ps |
| Static IR drop (sign-off) | at most 3% | 0.048% | 0.233% |
| DRC, LVS, antennas (sign-off) | clean | clean | drc 0, lvs and antenna pass |
| Sample latency, interval, tap effect (bench) | at most 4, at most 28, exactly 2 | 1, 28, 2 | 1, 28, 2 |
| Bench time, all runs (sign-off's bench check) | at most 40 s (specification) | 125 s | 103 s in r23, **missed** |

The sign-off figures come from r23's `signoff run --record`, which wrote the
release's rows of `runs/signoff.csv`. The clock-report figures come from the
clock report that `make signoff` ran on r23. The port-register skew was missed
in release 1.3 (0.325 ns), release 1.4 (0.352 ns) and runs r15 to r19 (0.395 to
0.733 ns). It is met at 8.0 ns since the flow balances the port clusters to
the mean of all registers, brings a late cluster earlier, and gives each port
flop still 0.15 ns early a clock cell of its own (0fd180c, 0f96cd0). The
parting and the mean insertion are met since the reset copies take the clock of
the regions that they serve (798b20a) and the ECO's region balance leaves out
the delayed stage-4 product registers (881d622). The table of release 1.4
against release 1.5 by path class is in the run record (section Release 1.4
against release 1.5).

**Building the releases.** Release 1.5 is built by `make signoff` at this
commit, whose flow inputs are those of eba8956. Release 1.4 (signed off) is built by `make
signoff` at its commit 66d81da, which is commit 4c9d130 with the CI fix; release
1.3 by `make signoff ECO=none` at the same commit, and release 1.2 by `make
signoff` at 8d5635e. Against today's lock, those commits fail the lock check,
because their `tb/` holds release 1.3's testbench and the lock now holds release
1.4's, and release 1.4's own testbench sat in its `eco/` patch. Every other
check that they passed holds as recorded in their runs
([eco-clip](runs/eco-clip.rst), [route6-trunk](runs/route6-trunk.rst),
[route5-lanes4](runs/route5-lanes4.rst)). At this commit release 1.4's change is
part of `rtl/`, `model/` and `tb/`, and `tb/` equals the locked testbench.

Known weaknesses, found in this work and not yet fixed:

- The flow repeats r22's layout only at its pinned thread counts. A build at
  another count was not made, and it would give a different layout whose
  closure is unknown.
- r24's global-routing database differs from r22's in its bytes, though its
  log does not (apart from paths and run times), the DEF written from each is
  identical and every database after it is equal. What differs inside it was
  not traced.
- The clock report lists the worst recovery paths beside the 20 worst setup
  paths. They run from the reset release of the registers region into the
  lanes (about 3.0 ns of slack) and part at the west root buffer. The parting
  target counts setup paths only.

- The locked testbench reads its cases from `+cases=` and otherwise from
  `build/eco/cases`, and its comment there still names the ECO bench. The
  design file passes `+cases=tests/cases` to every run, so the stale default is
  never used. It stays until the lock is next renewed.
- The clock structure's balance on the placement estimate missed the routed
  extraction by up to 0.33 ns per region (walk, registers) in r15 and 0.31 ns
  (walk) in r21. The first ECO round corrects it with size steps and added
  stages, which are coarse (0.1 to 0.3 ns a step).
- The ECO's region balance only slows early regions, so the latest region sets
  the mean insertion: r22's 1.948 ns leaves 0.052 ns to the target of 2.0 ns.
- Inside a port cluster, ungated registers behind two level buffers arrive
  about 0.2 ns before the gated ones behind a gate and a leaf. The trunk script
  leaves them so, and the ECO puts a cell of its own in front of each port flop
  still 0.15 ns early (13 in r21).
- The ECO's fanout count, like `repair_design`'s, includes antenna diodes, and
  sign-off's does not. The ECO holds each net that is over the limit only with
  its diodes for `repair_design`; its round report still counts those nets (11
  after r22's round).
- One net, `_19816_`, drives 12 loads from an `sg13g2_inv_2` in r21 and r22,
  over the kit's fanout limit of 8. It is `test_mode` inverted, read on r24's
  final database, and spreads across the die to the reset
  release's test bypass. Both modes' SDC hold `test_mode` constant by case
  analysis, so the timer leaves a constant net out of its fanout and slew
  checks, and the flow's repair does not buffer it. The net changes only while
  `rst_n` is asserted, as the integration notes require, but its transition
  when it does is timed by nothing.
- On the placement estimate the walk region's tap macros take their clock
  0.74 ns ahead of the registers' mean, short of the plan's 0.8 ns; on r22's
  routed extraction the clock report reads 1.05 ns.
- The ECO judges a round on setup, hold, slew and capacitance; fanout is
  printed but not judged, so r18's round ended as met with the capture
  branch's fanout of 10.
- The stage-4 product registers still take their clock 0.77 ns late through a
  delay cell on each leaf net (useful skew).
- The rebuffer chains are no longer removed after global routing, because
  `remove_buffers` crashed the router there and in the ECO. The ECO takes them
  apart in the database instead, after its setup repair, which does not see
  that change before the round is routed.
- The testbench's clearing write meets a carried clip event in 5 of its 32
  swept writes, and `rst_n` is tested with one 60-cycle pulse at a clamped
  sample, not at its minimum length.
- The ECO scripts of release 1.4 (`eco/`) are kept for a later functional ECO
  but are no longer built by `make`.
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record`. It holds a row for
  each configuration: `melitaea-125` (release 1.5, from r23), `melitaea-clip`
  (release 1.4) and `melitaea` (release 1.3, route6-trunk).
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).

The open items and their figures are listed in
[signoff/pending](signoff/pending). The review findings and the test or run
that covers each are in [doc/design_review.rst](doc/design_review.rst).

## Using the repository

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD
and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 PDK under `$PDK_ROOT`, and Python 3 with the packages in
`requirements.txt`. `build/` holds every generated file and is not committed.

| Command | What it does |
|---|---|
| `make cases` | writes the testbench cases under `tests/cases` from the Python model |
| `make model-test` | runs the model's own tests |
| `make bench` | `signoff run signoff/melitaea-125.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow through detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt` | the clock trees and global routing |
| `make route` | detailed routing, fill and the post-route ECO (`flow/eco.tcl`), in up to three rounds that stop at the first to meet setup, hold, slew and capacitance |
| `make final`, `make gds` | the final report and the GDS (build folder `lanes4-125`) |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report (insertion delay, port-register skew, clock-pin slew) on the final database |
| `make views` | builds the hand-off views from the final database: abstract LEF, Liberty of each mode at the slow and fast corners, netlists with and without supply pins, SPEF at both corners and each mode's SDC |
| `make views-commit` | copies the rebuilt LEF and the two functional Liberty files into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make views-check` | reads the views back against the netlist, the pin-order file and sign-off's port timing |
| `make mutant-checks` | repeats the testbench runs with bound checks for the mutants that no port can show |
| `make selftest` | builds a bad input for each of the project's own checks from the results and expects each check to fail on it |
| `make signoff` | rebuilds every stage to GDS and builds the views, then runs `signoff run --record` in `signoff/melitaea-125.toml` and the project's own checks on the final database (scan shift simulation, clock report, reset X check, floorplan check, view check, mutant checks, self-tests) |
| `CLOCK=trunk`, `CLOCK=tree` | on any flow target, picks the clock structure: the trunk of the grade (build folder `lanes4-125`, the default) or the tree builder's tree of release 1.2 (`lanes4`, not rerun at this commit) |
| `FLOW_CORES`, `ECO_CORES` | the thread counts of the flow's stages (6 through fill cells, 12 for the ECO and finish, those of release 1.5), pinned because the multithreaded stages repeat exactly at a fixed count; `NUM_CORES` sets sign-off and the project's checks |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea-125.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check.
Since the placement runs at the pinned 6 threads, CI places the design exactly
as release 1.5 was placed. A local trial of 16261e6 ran `.ci/run` in a clean
clone with an empty home folder under `env -i`, at `NUM_CORES` of 4 beside
other runs. It passed in 1,289 s, and its `3_place.odb` equals r22's byte for
byte. A second trial, of 85beac2 at the default `NUM_CORES` of 7 with the
machine otherwise idle, passed in 727 s.
