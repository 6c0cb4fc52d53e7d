# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 with
eight SRAM macros. This commit holds release 1.6, the compact outline of the
125 MHz grade: release 1.5's function in a die of 2,479,933 um2, a fifth
smaller, with spare cells for metal-only fixes, signed off in run r26. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of run r26, release 1.6](runs/route9_r26.png)

## Status

**Release 1.6 is signed off** in run r26: `make signoff` gave SIGNOFF PASS in
`signoff/melitaea-compact.toml` (30 checks passed; frozen, levels, faults and
record not applicable) and then passed every project check that it runs, and
`signoff run --release` passed on the same build (31 checks). The excerpt is
[runs/route9-r26-signoff.txt](runs/route9-r26-signoff.txt).

Release 1.6 is release 1.5's function, memories, clock and pin order in a 2:1
die of 2,479,933 um2, 20.0 percent smaller than release 1.5's, with 132 spare
groups and a version field that a metal-only change can set. Release 1.5's
north edge did not route in three trials, so the pins keep their order but move
along their edges. The plan is in the specification (section Compact outline),
its review in [doc/design_review.rst](doc/design_review.rst) (findings C1 to
C7), and the trials and builds in
[runs/compact-outline.rst](runs/compact-outline.rst) (f1 to f8, r25 to r28).

Two of the derivative's own targets and the bench time of earlier releases are
missed, and stand in [signoff/pending](signoff/pending) with their figures and
causes:

- mean `clk` insertion 2.149 ns against 2.0 ns (clock report; sign-off's mean
  clock arrival 2.134 ns), missed after three attempts, best figure 1.987 ns
  (r28);
- 17 of the 20 worst setup paths part inside their region's branch; the other
  three, lane 0's estimate to the sample path's correction registers, part at
  the `clk` root (clock report), missed after three attempts, best figure
  every register path inside its branch (r27, r28);
- bench time 91 to 105 s against 40 s.

The second and third attempts, runs r27 and r28, sized the clock tree's
cluster levels for 0.10 ns of slew and put the correction gate on lane 0's
branch. Both met the two targets (mean insertion 1.988 and 1.987 ns, every
register path among the 20 worst parting inside its branch, setup +0.205 ns and
hold +0.06 ns in sign-off's timing), and both missed sign-off's port-register
skew goal of 0.3 ns (r27 0.398 and, after a second ECO, 0.496 ns; r28 0.366
ns). The regions came sooner but the port clusters' latest registers did not:
their trees are already `sg13g2_buf_16` at the top, and the ECO has no step
that brings a late register sooner without joining a pin to a routed net,
which its timing sees without the wire. Neither was signed off, and this
commit's clock scripts are r26's.

- **r26.** `make signoff` rebuilt every stage from synthesis at 19040c4, the
  clone fast-forwarded during the run to commits that change only the ECO
  script, and its ECO ran again from the routed database with the slew buffers
  (ada3f96). The views were then committed (9cf9b9f), and `make signoff
  NUM_CORES=8` ran on the build with the clone at d6cd47d, which changes no
  stage's input. This commit's flow inputs equal those of d6cd47d.

| Figure | Target | Release 1.5 (r22) | Release 1.6 (r26) |
|---|---|---|---|
| Die area (sign-off) | at most 2,480,000 um2 | 3,098,322 um2 | 2,479,933 um2 (2,231.52 x 1,111.32 um) |
| Setup, slow corner (sign-off) | slack at least 0 | +0.051 ns | +0.173 ns |
| Hold, every corner and mode (sign-off) | slack at least 0 | +0.031 ns | +0.031 ns |
| Reset release to the gates' test enables (`make path-classes`) | at least +0.5 ns | +0.051 ns | +4.968 ns |
| Port-register skew, slow corner (sign-off) | at most 0.3 ns | 0.254 ns | 0.242 ns |
| 20 worst setup paths (clock report) | part inside their region's branch | 20 of 20 | 17 of 20, **missed** |
| Mean `clk` insertion delay, slow corner (clock report) | at most 2.0 ns | 1.948 ns | 2.149 ns, **missed** |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 95.6 ps | 102.7 ps |
| Power at the workload, 125 MHz (sign-off) | at most 55 mW | 48.18 mW | 51.17 mW |
| Clock network power (sign-off) | at most 25 mW | 18.04 mW | 19.69 mW |
| Static IR drop (sign-off) | at most 3% | 0.233% | 0.08% (VDD), 0.05% (VSS) |
| Distance from any standard cell to a spare group (spare check) | at most 150 um | no spares | 127.6 um worst, 57.2 um mean, 132 groups |
| Test-mode nets, each corner (test-mode slew script) | fanout at most 8, slew at most 0.5 ns | fanout 12, 1.267 ns (r24) | fanout 8 at most, 0.192 ns slow, 0.148 ns fast |
| Global-route overflow before detailed routing | 0 | 0 | 0 |
| DRC, LVS, antennas (sign-off) | clean | clean | clean |
| Sample latency, interval, tap effect (bench) | at most 4, at most 28, exactly 2 | 1, 28, 2 | 1, 28, 2 |
| Bench time, all runs (sign-off's bench check) | at most 40 s (specification) | 103 s | 91 to 105 s, **missed** |

The release 1.6 figures come from run r26: sign-off's `report.json` of its
`make signoff` where sign-off is named, and the project's clock report, spare
check, test-mode slew script and path classes on the final database. The
release 1.5 figures are those of r22 and r23 (runs/route8-grade125.rst). The
project's clock report reads the port registers 0.342 ns from the mean in r26,
because it also counts the clock pins of gates with port-driven enables, which
stand about 0.25 ns ahead of their flops.

**Building the releases.** Release 1.6 is built by `make signoff` at this
commit (or at d6cd47d, whose flow inputs are the same). Release 1.5 (signed off) is built by `make signoff` at its commit
ea53888, release 1.4 at 66d81da, which is 4c9d130 with the CI fix, release
1.3 by `make signoff ECO=none` at 66d81da, and release 1.2 by `make signoff` at
8d5635e. Against today's lock those commits fail sign-off's lock check, because
they lack the compact outline's locked limits (and, before release 1.5, hold
release 1.3's testbench in `tb/`); every other check that they passed holds as
recorded in their runs ([route8-grade125](runs/route8-grade125.rst),
[eco-clip](runs/eco-clip.rst), [route6-trunk](runs/route6-trunk.rst),
[route5-lanes4](runs/route5-lanes4.rst)).

Known weaknesses, found in this work and not yet fixed:

- The pins keep their order but not their places. Release 1.5's north edge
  overflowed global routing in three trials, so the die is 2:1 and every
  interface moves along its edge with the narrower die (see the integration
  notes). The abutting block and the chip's routing must follow.
- The compact core starts at 63 percent, against the requirements' 52 percent,
  which the die limit of the derivative leaves no room for.
- The bench runs take 91 to 93 s against the specification's 40 s. The 129 kit
  clock-gate models, each a latch and an AND, are evaluated about five times a
  cycle, and no change to the RTL or design file reaches 40 s without losing a
  check or the clock gating (specification, section Verification).
- Mutants 9 and 95 of sign-off's draw change what the ports do, in cases that
  the locked testbench does not drive. They are answered by the bound checks
  `ready` and `loop` in the project's own mutant checks, not at the ports.
- The spare flops are scan flops in the chains, with their data input tied, so a
  chain tests only the flop itself until a fix uses it. Only the group nearest
  the `hclk` registers has `hclk` flops (two).
- The test-mode slew limit of 0.5 ns is the project's own figure, between the
  clock pins' 0.15 ns and the kit's 2.5 ns.
- Nets that cross the upper tap bank come out of detailed routing with much
  more load than global routing estimates, and the post-route repair can
  neither rebuffer them (RSZ-0075) nor upsize their drivers within the
  footprint. The ECO buffers each net still over its slew limit at its driver.
- The flow repeats a layout only at its pinned thread counts. A build at
  another count was not made, and it would give a different layout whose
  closure is unknown.
- The clock structure's balance on the placement estimate misses the routed
  extraction by up to a few tenths of a nanosecond per region, and the first
  ECO round corrects it with size steps and added stages, which are coarse (0.1
  to 0.3 ns a step). The ECO's region balance only slows early regions, so the
  latest region sets the mean insertion.
- The clock script sizes the cluster levels on a Steiner estimate, and in r26
  the level-2 buffers drove two to three times their estimated load once
  routed, which made the carrier and capture regions the latest and set the
  mean insertion. Sizing them for 0.10 ns of slew (r27, r28) took the mean to
  1.987 ns but left the port clusters' latest registers 0.37 to 0.5 ns after
  the lower mean, and was not released.
- The ECO's clock balance times each step on the extraction that it started
  from: a pin that a step joins to a routed net is timed at the net's driver,
  and an added cell without wire. In r27 the carrier's port cluster came 0.19
  ns, and each added delay cell about 0.1 ns, later once routed than the
  balance had computed. r26's balance, which took out one delay buffer and
  added cells only at flops, landed at 0.242 ns in sign-off.
- The project's clock report counts the clock pins of gates with port-driven
  enables as port registers, and its figure differs from sign-off's:
  the report read 0.342 ns where sign-off read 0.242 ns in r26.
- Inside a port cluster, ungated registers behind two level buffers arrive
  about 0.2 ns before the gated ones behind a gate and a leaf. The ECO puts a
  cell of its own in front of each port flop still 0.15 ns early.
- The ECO's fanout count, like `repair_design`'s, includes antenna diodes, and
  sign-off's does not. The ECO judges a round on setup, hold, slew and
  capacitance; fanout is printed but not judged.
- The stage-4 product registers still take their clock about 0.77 ns late
  through a delay cell on each leaf net (useful skew).
- The rebuffer chains are taken apart in the database after the ECO's setup
  repair, which does not see that change before the round is routed.
- The locked testbench reads its cases from `+cases=` and otherwise from
  `build/eco/cases`, and its comment there still names the ECO bench. The
  design file passes `+cases=tests/cases` to every run.
- The testbench's clearing write meets a carried clip event in 5 of its 32
  swept writes, and `rst_n` is tested with one 60-cycle pulse at a clamped
  sample, not at its minimum length.
- The ECO scripts of release 1.4 (`eco/`) are kept for a later functional ECO
  but are no longer built by `make`.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `runs/signoff.csv` is written by `signoff run --record` and holds a row for
  each configuration: `melitaea-compact` (release 1.6), `melitaea-125` (release
  1.5, from r23), `melitaea-clip` (release 1.4) and `melitaea` (release 1.3).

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
| `make bench` | `signoff run signoff/melitaea-compact.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow through detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt` | the clock trees and global routing |
| `make route` | detailed routing, fill and the post-route ECO (`flow/eco.tcl`), in up to three rounds that stop at the first to meet setup, hold, slew and capacitance |
| `make final`, `make gds` | the final report and the GDS (build folder `lanes4-compact`) |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report (insertion delay, port-register skew, clock-pin slew) on the final database |
| `make views` | builds the hand-off views from the final database: abstract LEF, Liberty of each mode at the slow and fast corners, netlists with and without supply pins, SPEF at both corners and each mode's SDC |
| `make views-commit` | copies the rebuilt LEF and the two functional Liberty files into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make views-check` | reads the views back against the netlist, the pin-order file and sign-off's port timing |
| `make mutant-checks` | repeats the testbench runs with bound checks for the mutants that the testbench cannot show at the ports |
| `make check-spares` | holds the final database's spare groups to their mix, ties, open outputs, clocks and chains, and every cell to within 150 um of a group |
| `make test-mode-slew` | measures the fanout and slew of the test-mode nets at the slow and fast corners, with their case analysis lifted |
| `make path-classes` | prints the worst setup slack of each path class from sign-off's slow-corner timing and holds the reset release to the test enables to +0.5 ns |
| `make selftest` | builds a bad input for each of the project's own checks from the results and expects each check to fail on it |
| `make signoff` | rebuilds every stage to GDS and builds the views, then runs `signoff run --record` in `signoff/melitaea-compact.toml` and the project's own checks on the final database (scan shift simulation, clock report, reset X check, floorplan check, view check, spare check, test-mode slew, path classes, mutant checks, self-tests) |
| `CLOCK=trunk`, `CLOCK=tree` | on any flow target, picks the clock structure: the trunk of the grade (build folder `lanes4-compact`, the default) or the tree builder's tree of release 1.2 (`lanes4`, not rerun at this commit) |
| `FLOW_CORES`, `ECO_CORES` | the thread counts of the flow's stages (6 through fill cells, 12 for the ECO and finish), pinned because the multithreaded stages repeat exactly at a fixed count; `NUM_CORES` sets sign-off and the project's checks |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea-compact.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check at the compact outline. A local trial of
5415795 ran `.ci/run` in a clean clone with an empty home folder under `env -i`
(with the machine's Python first on the path), at `NUM_CORES` of 3 beside a
flow run, and passed in 1,282 s; there the lock check is not applicable, since
the clone has no locked copy beside it.
