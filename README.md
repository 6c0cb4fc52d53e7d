# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 with
eight SRAM macros. This commit holds release 1.6.2, the compact outline of the
125 MHz grade in a die of 2,479,933 um2 with spare cells for metal-only fixes,
laid out again in run r34 with one mend to release 1.6.1. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of run r34, release 1.6.2](runs/route11_r34.png)

## Status

**Release 1.6.2 is not signed off.** `make signoff NUM_CORES=8` in a clean
checkout of 5a50f0d beside the lock (run r34) rebuilt every stage from
synthesis to GDS, the ECO included, and gave SIGNOFF OPEN in
`signoff/melitaea-compact.toml`. 29 checks passed, frozen, levels, faults and
record were not applicable, and `mutants` is open: 25 of the 30 mutants over all
modules were caught against sign-off's 26, and the miss stands in
[signoff/pending](signoff/pending). Every project check that `make signoff`
runs then passed: scan shift, clock report, reset timing, reset X, floorplan,
views, spares, test-mode slew, path classes, mutant checks (12 runs), the tap
bank and carrier processor benches and 32 self-test cases. make still ended
with "signoff: every check passed", because the command exits 0 on OPEN, and
`make signoff` now also fails on any verdict but PASS (254872a). The excerpt is
[runs/route11-r34-signoff.txt](runs/route11-r34-signoff.txt). `signoff run
--release` was not run on r34.

After r34 the tests gained the slot rule of `carrier_tready` (specification,
section Carrier processor): the estimate path holds 10 corrections, carriers
offered in every cycle are taken in every cycle while it has room, and with
`estimate_tready` low exactly 10 active carriers are taken. The carrier
processor's slot bench (`make carrier-slots`) and the bound check `slots` at
the ports of `melitaea` (`make mutant-checks`) test it, both now in CI. Both
pass on the RTL and fail on a copy with the slot count reset to 1; the runs
are in [runs/carrier-slots.rst](runs/carrier-slots.rst).
The RTL, layout and views did not change, and `make signoff` was not run again
after r34.

Release 1.6.2 mends one fault of release 1.6.1. A tap set whose correction
stream went out 14 or 15 strobes after its due strobe waited and swapped in 16
strobes late, with `tap_tready` low meanwhile. Each symbol now carries a
reached mark from its completion to its due entry (specification, section Tap
bank and swap), so a set whose `tlast` comes after the cycle of its due strobe
is discarded however late it is. The `late_taps` run's late case, the tap
bank's unit bench (`make tap-late`) and the carrier processor's unit bench
(`make due-mark`) test it, and the first two fail on release 1.6.1. The runs
and the tests before and after the mend are in
[runs/route11-due-mark.rst](runs/route11-due-mark.rst), and release 1.6.1's
mends in [runs/route10-mends.rst](runs/route10-mends.rst).

Release 1.6.2 has release 1.6's outline, pins, pin order, macros, spare groups
and abstract (the LEF is byte for byte release 1.6's). Its layout is new, so the
Liberty timing, the clock latency and the power differ (see the integration
notes). The plan of the outline is in the specification (section Compact
outline), its review in [doc/design_review.rst](doc/design_review.rst)
(findings C1 to C7), and the outline's trials and builds in
[runs/compact-outline.rst](runs/compact-outline.rst) (f1 to f8, r25 to r28).

Sign-off's mutant bar, two of the derivative's own targets and the bench time
of earlier releases are missed, and stand in [signoff/pending](signoff/pending)
with their figures and causes:

- 25 of sign-off's 30 mutants over all modules caught against 26. The new
  draw's mutant 3, in the tap bank's push-time compare, changes no port
  because the count holds for at least 28 cycles, and the tap bank's unit
  bench catches it;
- mean `clk` insertion 2.160 ns against 2.0 ns (clock report of r34; r31 read
  2.249 ns and r26 2.149 ns), missed after three attempts, best figure 1.987 ns
  (r28). The carrier region is the latest, and the ECO's region balance only
  slows the early regions;
- 11 of the 20 worst setup paths part inside their region's branch (clock
  report of r34; r31 read 19 of 20). Five, from lane 0's estimate register to
  the sample path's correction registers, part at the `clk` pin, because the
  walk and sample regions hang below different root buffers, and four with
  2.6 ns of slack part at `clock_root_west`. Missed after three attempts, best
  figure every register path inside its branch (r27, r28);
- bench time 60 to 105 s against 40 s (82 s in r34's sign-off, which ran beside
  a CI trial).

The second and third attempts, runs r27 and r28, sized the clock tree's
cluster levels for 0.10 ns of slew and put the correction gate on lane 0's
branch. Both met the two targets, and both missed sign-off's port-register
skew goal of 0.3 ns (r27 0.398 and, after a second ECO, 0.496 ns; r28 0.366
ns). The regions came sooner but the port clusters' latest registers did not:
their trees are already `sg13g2_buf_16` at the top, and the ECO has no step
that brings a late register sooner without joining a pin to a routed net,
which its timing sees without the wire. Neither was signed off, and this
commit's clock scripts are r26's with the fixes recorded in
[runs/route10-mends.rst](runs/route10-mends.rst) and
[runs/route11-due-mark.rst](runs/route11-due-mark.rst).

| Figure | Target | Release 1.6.1 (r31) | Release 1.6.2 (r34) |
|---|---|---|---|
| Die area (sign-off) | at most 2,480,000 um2 | 2,479,933 um2 | 2,479,933 um2 (2,231.52 x 1,111.32 um) |
| Setup, slow corner (sign-off) | slack at least 0 | +0.197 ns | +0.018 ns |
| Hold, every corner and mode (sign-off) | slack at least 0 | +0.060 ns | +0.055 ns |
| `hresetn` removal, every corner and mode (`make reset-timing`) | slack at least 0 | +0.154 ns (fast), +0.481 ns (slow) | +0.141 ns (fast), +0.447 ns (slow) |
| Reset release to the gates' test enables (`make path-classes`) | at least +0.5 ns | +5.012 ns | +4.974 ns |
| Port-register skew, slow corner (sign-off) | at most 0.3 ns | 0.256 ns | 0.228 ns |
| 20 worst setup paths (clock report) | part inside their region's branch | 19 of 20, **missed** | 11 of 20, **missed** |
| Mean `clk` insertion delay, slow corner (clock report) | at most 2.0 ns | 2.249 ns, **missed** | 2.160 ns, **missed** |
| Clock-pin slew at typical (sign-off) | at most 150 ps | 95.4 ps | 102.5 ps |
| Power at the workload, 125 MHz (sign-off) | at most 55 mW | 51.79 mW | 51.94 mW |
| Clock network power (sign-off) | at most 25 mW | 20.19 mW | 20.29 mW |
| Static IR drop (sign-off) | at most 3% | 0.134% (VDD), 0.046% (VSS) | 0.130% (VDD), 0.116% (VSS) |
| Distance from any standard cell to a spare group (spare check) | at most 150 um | 129.3 um worst, 57.1 um mean, 137 groups | 127.7 um worst, 57.6 um mean, 132 groups |
| Test-mode nets, each corner (test-mode slew script) | fanout at most 8, slew at most 0.5 ns | 0.255 ns slow, 0.177 ns fast | 0.291 ns slow, 0.211 ns fast |
| Global-route overflow before detailed routing | 0 | 0 | 0 |
| DRC, LVS, antennas (sign-off) | clean | clean | clean |
| Mutants caught over all modules (sign-off) | at least 26 of 30 | 26 of 30 | 25 of 30, **missed** |
| Sample latency, interval, tap effect (bench) | at most 4, at most 28, exactly 2 | 1, 28, 2 | 1, 28, 2 |
| Bench time, all runs (sign-off's bench check) | at most 40 s (specification) | 62 s, **missed** | 82 s, **missed** |

The release 1.6.2 figures come from run r34: sign-off's `report.json` of its
`make signoff` where sign-off is named, and the project's clock report, reset
timing, spare check, test-mode slew script and path classes on the final
database of the same run. The release 1.6.1 figures are those of r31
([runs/route10-mends.rst](runs/route10-mends.rst)). The project's clock
report reads the port registers 0.368 ns from the mean in r34, because it also
counts the clock pins of gates with port-driven enables.

**Building the releases.** Release 1.6.2 is built by `make signoff` at
5a50f0d (run r34). The commits after it change the documents, the run records
and the verdict step of `make signoff`, and no stage of the flow. Release 1.6.1 is built
at d2b1a07; its sign-off in r31 came from a database assembled from runs at
four commits, and no clean build of it was made. Release 1.6 (signed off) is built by `make signoff` at ecd98c0, release 1.5 at ea53888, release 1.4 at 66d81da, which is 4c9d130 with the CI fix, release
1.3 by `make signoff ECO=none` at 66d81da, and release 1.2 by `make signoff` at
8d5635e. Against today's lock those commits before release 1.6 fail sign-off's
lock check, because they lack the compact outline's locked limits (and, before
release 1.5, hold release 1.3's testbench in `tb/`); every other check that
they passed holds as recorded in their runs
([compact-outline](runs/compact-outline.rst),
[route8-grade125](runs/route8-grade125.rst), [eco-clip](runs/eco-clip.rst),
[route6-trunk](runs/route6-trunk.rst), [route5-lanes4](runs/route5-lanes4.rst)).

Known weaknesses, found in this work and not yet fixed:

- The pins keep their order but not their places. Release 1.5's north edge
  overflowed global routing in three trials, so the die is 2:1 and every
  interface moves along its edge with the narrower die (see the integration
  notes). The abutting block and the chip's routing must follow.
- The compact core starts at 63 percent, against the requirements' 52 percent,
  which the die limit of the derivative leaves no room for.
- The bench runs take 62 to 105 s against the specification's 40 s. The 129 kit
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
  but are no longer built by `make` or CI. They run at 66d81da.
- The bound check `word` requires a reset in each cycle of a loop transfer only
  where the locked testbench's sweeps reach. The `hresetn` sweep of
  `reset_hclk` keeps one parity against the 8-cycle transfers and reaches every
  other `hclk` cycle, and the `rst_n` sweeps reach 9 to 14 of the 19 to 23
  `clk` cycles; `reset_both` reaches every `hclk` cycle. The reached cycles are
  listed in the bind and hold only at a `clk` period of 8.0 ns without
  `+seed`.
- Only the tap bank's unit bench drives a last tap in the cycle of its due
  strobe, and that bench takes the top level's timing (the count and the swap
  point rise in the second cycle after the strobe's transfer) from the RTL of
  `sample_path` and `walk_control`.
- The locked testbench offers a carrier group as soon as its readout ends, so
  the late case passes a due strobe only while its symbol is read out. The
  marks that the carrier processor holds (tag queue, pipeline, estimate queue,
  output register) are tested by its unit bench alone (`make due-mark`), which
  drives the tags, the count and the carriers itself.
- The carrier processor's symbol register carries the mark only to the
  corrections after a stream's first, and those push no due entry, so that
  part of the mark changes no outcome. Only the unit bench's check of every
  later correction shows it.
- Sign-off's mutant bar over all modules is missed by one: 25 of 30 caught
  against 26 (listed in [signoff/pending](signoff/pending)). The new survivor,
  mutant 3, inverts a bit of the tap bank's push-time compare and changes no
  port, because the count holds for at least 28 cycles. The tap bank's unit
  bench catches it.
- The bound check `slots` counts every active carrier as streaming, so in a
  group that streams no corrections (a phase reference symbol, or a group
  with no tag waiting) its bound is only high and it checks little. The slot
  bench drives such groups and requires every bin taken in every cycle. The
  check is held in reset while `test_mode` is high.
- The ECO judges the port-register skew on its own extraction and from its
  own mean of the register clock pins. On r32's final database it read 0.337
  ns where sign-off read 0.321 ns, so a round counts as met at 0.28 ns.
- The reset timing check needs a routed database, so CI does not run it.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `runs/signoff.csv` is written by `signoff run --record` and holds a row for
  each configuration: `melitaea-compact` (release 1.6.2, from r34), `melitaea-125` (release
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
| `make route` | detailed routing, fill and the post-route ECO (`flow/eco.tcl`), in up to four rounds that stop at the first to meet setup, hold, slew, capacitance and a port-register skew of 0.28 ns |
| `make final`, `make gds` | the final report and the GDS (build folder `lanes4-compact`) |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report (insertion delay, port-register skew, clock-pin slew) on the final database |
| `make views` | builds the hand-off views from the final database: abstract LEF, Liberty of each mode at the slow and fast corners, netlists with and without supply pins, SPEF at both corners and each mode's SDC |
| `make views-commit` | copies the rebuilt LEF and the two functional Liberty files into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make views-check` | reads the views back against the netlist, the pin-order file and sign-off's port timing |
| `make mutant-checks` | repeats the testbench runs with bound checks: those for the mutants that the testbench cannot show at the ports, and `slots`, which holds `carrier_tready` to the estimate path's 10 slots at the ports of `melitaea` |
| `make reset-timing` | requires a recovery and a removal check from `hresetn`, with slack, at every `hclk` register that takes it, in both modes at the slow and fast corners of the final database |
| `make tap-late` | runs the tap bank's unit bench (`tests/tap_late.sh`) at two and four lanes: late, early and same-cycle tap sets, and due strobes pushed after the count passed them |
| `make due-mark` | runs the carrier processor's due mark bench (`tests/carrier_bench.sh due_mark`): the reached mark at each place where a symbol waits for its due entry |
| `make carrier-slots` | runs the carrier processor's slot bench (`tests/carrier_bench.sh carrier_slots`): carriers taken in every cycle, 10 carriers taken with `estimate_tready` low, and the edge at which a taken correction lets the next carrier in |
| `make check-spares` | holds the final database's spare groups to their mix, ties, open outputs, clocks and chains, and every cell to within 150 um of a group |
| `make test-mode-slew` | measures the fanout and slew of the test-mode nets at the slow and fast corners, with their case analysis lifted |
| `make path-classes` | prints the worst setup slack of each path class from sign-off's slow-corner timing and holds the reset release to the test enables to +0.5 ns |
| `make selftest` | builds a bad input for each of the project's own checks from the results and expects each check to fail on it |
| `make signoff` | rebuilds every stage to GDS and builds the views, then runs `signoff run --record` in `signoff/melitaea-compact.toml` and the project's own checks on the final database (scan shift simulation, clock report, reset timing, reset X check, floorplan check, view check, spare check, test-mode slew, path classes, mutant checks, tap bank bench, carrier processor benches, self-tests) |
| `CLOCK=trunk`, `CLOCK=tree` | on any flow target, picks the clock structure: the trunk of the grade (build folder `lanes4-compact`, the default) or the tree builder's tree of release 1.2 (`lanes4`, not rerun at this commit) |
| `FLOW_CORES`, `ECO_CORES` | the thread counts of the flow's stages (6 through fill cells, 12 for the ECO and finish), pinned because the multithreaded stages repeat exactly at a fixed count; `NUM_CORES` sets sign-off and the project's checks |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea-compact.toml --only lock,design,bench,mutants,coverage`,
the mutant checks, and the tap bank's and carrier processor's unit benches beside the flow through placement, then
`signoff run --early` on the placed database and the floorplan check at the
compact outline. Sign-off's mutant bar reads open there, through its row in
`signoff/pending`, so `make ci` passes with it. A local trial of f4da3a8 ran
`.ci/run` in a clean clone with an empty home folder under `env -i` (with the
machine's Python first on the path), at the default `NUM_CORES` of 7 with the
machine otherwise idle, and passed in 977 s; there the lock check is not
applicable, since the clone has no locked copy beside it. Of the later commits,
only d1b5b14 changes a test, the slot bench, which was run again (`make
carrier-slots` PASS, and FAIL on the copy with the slot count reset to 1).
