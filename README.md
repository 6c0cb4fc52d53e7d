# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of the fifth pass, route5-lanes4](runs/route5_lanes4.png)

## Status

**Release 1.2, signed off.** Release 1.2 is the routed layout of run
[route5-lanes4](runs/route5-lanes4.rst), built by one `make signoff` in a
clean clone of commit 54b5187, which the clone followed to bc37559 during
routing (that update holds only the rebuilt Liberty views, the pending list
and run records). Its hand-off views are in `views/` and are described in
[doc/integration.rst](doc/integration.rst).

`signoff run --record` ended **SIGNOFF PASS**: 29 checks pass, among them
slack (setup +0.061 ns, hold +0.059 ns, both modes at every corner), clocks,
electrical, drc (0 violations), lvs, equiv, crossings, antenna, routing, grid,
gatesim, power (73.9 mW), ir (0.100%), coverage, mutants, goals and rebuilt
(the committed views equal the rebuilt ones). Lock, frozen, levels, faults and
record read N/A: a clone has no lock beside it, the configuration freezes
nothing, the design is flat, no fault list is given, and the record run writes
its figures rather than comparing them. `signoff run --release` on a second
clean clone (c1, whose database, netlist, views and layout equal the release
build's) ended **SIGNOFF PASS** with 30 checks. The project's own
checks pass on the release build (see the run record). `signoff run --only
lock` in this checkout passes. The hierarchy is flat, so flat timing across
levels has nothing to judge.

One item of the requirements stays open in [signoff/pending](signoff/pending),
outside sign-off's checks: the twelve bench runs take 105 s in all in
sign-off's bench check, against the 40 s that the specification allows all
runs together. The workload run alone needs 1.48 M clock cycles (about 19 s),
because a mode I frame with its null symbol is needed to show the tap effect
across a frame boundary.

Release 1.1 (route4-lanes4) and release 1.0 (route3-lanes4) were not signed
off; their figures are in those runs' records.

**RTL freeze.** The RTL was frozen at commit 50108dd ("Freeze the RTL and the
outline"). Two changes followed, each named in its commit (9a729bd): the
carrier input now pauses 7 cycles after every `tlast` beat (review finding D5),
and the products of the differential detection are registered one stage
earlier (the worst path of route2-lanes4). The outline is fixed from the frozen
netlist: core 2456.16 x 1228.50 um (3,017,392 um2), die 2476.32 x 1251.18 um.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval, rx offered every cycle | at most 28 cycles | 28 | bench `+test=throughput` |
| Sample latency, input to output register | at most 4 cycles | 1 | bench, every run |
| Tap set effect | exactly 2 symbols | 2 (every set, also across the null symbol) | bench `+test=workload`, `+test=late_taps` |
| Size | about 33,000 cells, ceiling 66,000 | 34,154 logic cells; 48,692 placed cells in the final layout, fill and macros excluded | [route5-lanes4](runs/route5-lanes4.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [route5-lanes4](runs/route5-lanes4.rst) |
| Starting utilization | 52% | 52% at the floorplan (frozen outline); 60.1% in the final layout | [route5-lanes4](runs/route5-lanes4.rst) |
| Outline | about 2:1, long edge north; die at most 3,098,400 um2 | die 2476.32 x 1251.18 um (3,098,322 um2) | sign-off goals |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | +0.024 ns at global route; +0.061 ns after routing and two ECO rounds (sign-off) | [route5-lanes4](runs/route5-lanes4.rst) |
| Hold, 50 ps uncertainty, every corner | slack at least 0 | +0.059 ns (sign-off, both modes) | [route5-lanes4](runs/route5-lanes4.rst) |
| Port-register skew | at most 0.5 ns | 0.423 ns (sign-off, slow); 0.248 ns typical, 0.153 ns fast | [route5-lanes4](runs/route5-lanes4.rst) |
| Clock-pin slew at typical | at most 150 ps | 53.9 ps, 0 of 8,030 pins over (sign-off) | [route5-lanes4](runs/route5-lanes4.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 8,030 of 8,030 flops (scan shift simulation passes) | [route5-lanes4](runs/route5-lanes4.rst) |
| Static IR drop | at most 3% per rail | 0.100% (1.2 mV) at 73.9 mW (sign-off) | [route5-lanes4](runs/route5-lanes4.rst) |
| DRC, LVS, antennas | clean | drc 0 violations, lvs and antenna pass; 0 router violations | [route5-lanes4](runs/route5-lanes4.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 95% (sign-off); the four unseen survivors have bound checks | [route5-lanes4](runs/route5-lanes4.rst) |
| Coverage | 90% of lines and branches | 100% and 100% | [route5-lanes4](runs/route5-lanes4.rst) |
| Gate-level simulation | every run, from random and all-ones starts | passes on the final netlist | [route5-lanes4](runs/route5-lanes4.rst) |

Known weaknesses, found in this work and not yet fixed:

- The clock tree is still the tree builder's balanced tree over the gate
  copies. The launch and capture clocks of the worst paths part at its root,
  and it pads some branches with delay buffers (12 at the root of the register
  tree), which costs setup through on-chip variation.
- The product path of stage 4 starts at read registers spread over the width of
  `previous`, and the flow keeps those fixed registers at drive 1. It meets
  setup with 61 ps to spare only after a second ECO round, because the first
  round's rerouting takes back about 0.11 ns of its repair.
- The ECO's second and third rounds estimate the nets that they change from
  placement, since the guides written by the round before miss the pins of
  resized cells (RSZ-0074 on the global-route estimate).
- The product registers are clocked later through one delay cell per clock
  net (useful skew), which only holds while the stage-5 paths have their
  present 3.5 ns to spare.
- The port-register balance moves flip-flops between clock nets by the arrival
  it reads; clock gates stay where they are, and a register with no better net
  within 250 um stays (in this layout `tx_tvalid`, 0.423 ns before the mean at
  sign-off, the worst port register).
- The split of clock buffers by place ignores the macros between loads.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record`, and holds the figures
  of route5-lanes4.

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
| `make bench` | `signoff run signoff/melitaea.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow through detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt` | the clock trees and global routing |
| `make route` | detailed routing, fill and the post-route ECO (`flow/eco.tcl`), in up to three rounds that stop at the first to meet setup, hold, slew and capacitance |
| `make final`, `make gds` | the final report and the GDS |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report (insertion delay, port-register skew, clock-pin slew) on the final database |
| `make views` | builds the hand-off views from the final database: abstract LEF, Liberty of each mode at the slow and fast corners, netlists with and without supply pins, SPEF at both corners and each mode's SDC |
| `make views-commit` | copies the rebuilt LEF and the two functional Liberty files into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make views-check` | reads the views back against the netlist, the pin-order file and sign-off's port timing |
| `make mutant-checks` | repeats the testbench runs with bound checks for the mutants that no port can show |
| `make selftest` | builds a bad input for each of the project's own checks from the results and expects each check to fail on it |
| `make signoff` | rebuilds every stage to GDS and the views, then runs `signoff run --record` and the project's own checks (scan shift simulation, clock report, reset X check, floorplan check, view check, mutant checks, self-tests) |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea.toml --only lock,design,bench,mutants,coverage` beside the
flow through placement, then `signoff run --early` on the placed database and
the floorplan check.
