# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 with
eight SRAM macros. This commit holds the 125 MHz speed grade (release 1.5 in
progress); release 1.4 runs at 117.5 MHz. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of run r19, the 125 MHz grade, not signed off](runs/route8_r19.png)

## Status

**Release 1.5, the 125 MHz grade, is not signed off.** It is release 1.4's
function, outline, pins, pin order and memories at 8.0 ns, implemented again
from the RTL, with the limits of `signoff/melitaea-125.limits.toml` and its own
configuration `signoff/melitaea-125.toml`. The plan is in the specification
(section 125 MHz speed grade), its review in
[doc/design_review.rst](doc/design_review.rst) (findings S1 to S10), the trials
in [runs/grade125-trials.rst](runs/grade125-trials.rst) and the full build in
[runs/route7-grade125.rst](runs/route7-grade125.rst).

Four builds of the grade have run to GDS and sign-off since release 1.4. None
is signed off. The records are in
[runs/route7-grade125.rst](runs/route7-grade125.rst) (r15, r16) and
[runs/route8-grade125.rst](runs/route8-grade125.rst) (r17, r18, r19).

- r16 closed timing (setup +0.209 ns) and failed crossings (the reset
  synchronizer's first stage fed the gates' reset copies, fixed in 381dfc4) and
  the port-register skew (0.733 ns, its clock change taken back in 2e8beb8).
- r17 built 798b20a from synthesis (reset copies clocked in the regions they
  serve). Crossings passed, timing closed, and each of the 20 worst setup paths
  parts inside its region. It failed sign-off's port-register skew at 0.626 ns
  (limit 0.5 ns).
- r18 built r17's placement with two trunk stages and branches of up to 16
  loads. Its mean `clk` insertion was 1.997 ns, but the capture branch drove 10
  loads against the kit's fanout limit of 8 (electrical failed), and the port
  skew failed as in r17.
- r19 built the same placement with branches of 8 (5d62ef6) and the port
  register list that includes the 71 registers driving outputs (2cd3673). It
  meets the mean insertion (1.949 ns) and the path parting (20 of 20), closes
  timing (setup +0.136 ns), and `make signoff` ended **SIGNOFF FAIL** with 28
  checks passed (drc, lvs, antenna, equiv, rtl, gatesim, crossings, electrical,
  power, ir, coverage, mutants and rebuilt among them), failed only on the
  port-register skew at 0.543 ns (`tap_tready`, one register over 0.5 ns),
  and goals open. Its project checks were still running when this was
  written.
- The port-skew failures of r17 to r19 share one cause: sign-off measures each
  port register from the mean arrival of all registers, while the flow balanced
  the port clusters to the port registers' own mean, 0.17 to 0.26 ns earlier.
  The trunk script, the ECO and the clock report now use the mean of all
  registers (158be47). This has not been through a full build. A probe of the
  clock script on r19's placement brought the four port clusters within
  0.03 ns of the registers' mean on the placement estimate, and a trial of the
  new ECO on r19's routed database (r20, one round, no sign-off) read the port
  registers within 0.453 ns of the flops' mean in the clock report, with the
  mean insertion at 2.013 ns.

| Figure | Target | Release 1.4 (eco-clip, 8.51 ns) | r16 | r17 | r18 | r19 |
|---|---|---|---|---|---|---|
| Setup, slow corner (sign-off) | slack at least 0 | +0.050 ns | +0.209 ns | +0.048 ns | +0.056 ns | +0.136 ns |
| Hold, every corner and mode (sign-off) | slack at least 0 | +0.035 ns | +0.049 ns | +0.062 ns | +0.041 ns | +0.062 ns |
| Port-register skew, slow corner (sign-off) | at most 0.3 ns (sign-off's own limit 0.5 ns) | 0.352 ns | 0.733 ns, **fails** | 0.626 ns, **fails** | 0.625 ns, **fails** | 0.543 ns, **fails** |
| Launch and capture of the 20 worst setup paths (clock report) | part inside their region's branch | 7 of 20 | 15 of 20 | 20 of 20 | 20 of 20 | 20 of 20 |
| Mean `clk` insertion delay, slow corner (clock report) | at most 2.0 ns | 1.93 ns in release 1.3 | 2.203 ns | 2.083 ns | 1.997 ns | 1.949 ns |
| Fanout of every pin (sign-off) | at most 8 | pass | pass | pass | 10 at the capture branch, **fails** | pass |
| Crossings (sign-off) | pass | pass | **fails** | pass | pass | pass |
| Power at the workload (sign-off) | at most 55 mW | 45.37 mW at 117.5 MHz | 48.19 mW | not reached | 47.95 mW | 48.12 mW |
| Clock network power at the workload (sign-off) | at most 25 mW | 16.94 mW in release 1.3 | 18.03 mW | not reached | 17.80 mW | 17.97 mW |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 141.6 ps | 95.1 ps | not recorded | 97.6 ps | 93.3 ps |
| DRC, LVS, antennas (sign-off) | clean | clean | drc 0, lvs and antenna pass | lvs and antenna pass, drc not reached | drc, lvs and antenna pass | drc, lvs and antenna pass |
| Sample latency, interval, tap effect (bench) | at most 4, at most 28, exactly 2 | 1, 28, 2 | 1, 28, 2 | bench passed | 1, 28, 2 | bench passed |

`views/` holds r19's views (61faa80); the LEF is unchanged from release 1.4.
r17's `make signoff` was stopped after 24 checks, when r18 had shown the cause
of the port-skew failure; drc, gatesim, rtl, mutants, ir, goals and the
project's own checks did not run on it. The clock-report figures of r17 and
r18 come from `scripts/clock_report.tcl` run on its own (func, slow corner).

**Building the earlier releases.** Release 1.4 (signed off) is built by `make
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

- The locked testbench reads its cases from `+cases=` and otherwise from
  `build/eco/cases`, and its comment there still names the ECO bench. The
  design file passes `+cases=tests/cases` to every run, so the stale default is
  never used. It stays until the lock is next renewed.
- The clock structure's balance on the placement estimate missed the routed
  extraction by up to 0.33 ns per region (walk, registers) and 0.29 ns on the
  sample port cluster in r15. The first ECO round corrects it with size steps
  and added stages, which are coarse (0.1 to 0.28 ns a step).
- The port-register skew target of 0.3 ns is missed after three attempts:
  0.325 ns in release 1.3, 0.395 ns in r15 and 0.733 ns in r16 (see the pending
  list for what limits it). r17 and r18 read 0.626 and 0.625 ns because the
  flow's port register list missed the output registers until 2cd3673.
- The ECO's region balance only slows early regions and its port step only
  slows early port clusters; a late port cluster stays late.
- Inside a port cluster, ungated registers behind two level buffers arrive
  about 0.2 ns before the gated ones behind a gate and a leaf (`tap_tready` in
  r19).
- With two trunk stages the walk region's tap macros take their clock from the
  first stage at 0.74 ns ahead of the registers' mean on the placement
  estimate, short of the 0.8 ns that the plan asks; there is no earlier stage.
- The ECO judges a round on setup, hold, slew and capacitance; fanout is
  printed but not judged, so r18's round ended as met with the capture
  branch's fanout of 10.
- The stage-4 product registers still take their clock 0.77 ns late through a
  delay cell on each leaf net (useful skew).
- The rebuffer chains are no longer removed after global routing, because
  `remove_buffers` crashed the router there and in the ECO. The ECO takes them
  apart in the database instead.
- The testbench's clearing write meets a carried clip event in 5 of its 32
  swept writes, and `rst_n` is tested with one 60-cycle pulse at a clamped
  sample, not at its minimum length.
- The ECO scripts of release 1.4 (`eco/`) are kept for a later functional ECO
  but are no longer built by `make`.
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record` and holds the rows of
  release 1.4 and of runs that are not signed off.
- The project's own checks ran in full on r18 (scan shift simulation, clock
  report, reset X check, floorplan check, view check, mutant checks and 19
  self-test cases passed), with the clock report of before 158be47, which
  measured from the port registers' own mean and so passed r18's port skew.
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
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea-125.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check.
