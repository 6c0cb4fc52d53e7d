# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of the fourth pass, route4-lanes4](runs/route4_lanes4.png)

## Status

**Release 1.1, not signed off.** Release 1.1 is the routed layout of run
[route4-lanes4](runs/route4-lanes4.rst), built by `make signoff` in a clean
clone: the flow of commit c7dd7f1 (stages before the ECO from a5dd4e4, whose
inputs to those stages are the same), and sign-off on commit 489391d, which
holds the views rebuilt from this layout. The record of the run says where
`make signoff` was stopped and started again. Its hand-off views are in
`views/` and are described in [doc/integration.rst](doc/integration.rst).

`signoff run --record` ended **SIGNOFF FAIL**: 26 checks pass, among them drc
(0 violations), lvs, equiv, crossings, antenna, routing, grid, gatesim, power
(73.9 mW), ir (0.100%), coverage, mutants, goals and rebuilt (the committed
views equal the rebuilt ones), and hold meets at every corner in both modes
(+0.050 ns). The clock-pin slew (53.9 ps at typical) and the port-register
skew (0.416 ns at the slow corner) now pass; the clocks check failed only on
the two pending rows that route3-lanes4 had left for them, which are now
removed; `signoff run --only clocks,slack,electrical` on the same build then
passed clocks and left slack and electrical open. These items stay open, with
their figures and causes in [signoff/pending](signoff/pending):

- setup at the slow corner, -0.037 ns on 2 carrier processor endpoints (the
  stage-3 slot select through the read-field multiplexer and the product
  multiplier). An `o21ai_1` of the multiplexer drives 77 fF with 1.18 ns of
  slew before its first buffer; the kit has no stronger `o21ai`, and the
  repair did not restructure it. The ECO met setup (+0.110 ns)
  before its antenna round and rerouting. This is the fourth attempt and the
  best figure (route-lanes4 -3.62 ns, route2-lanes4 -0.267 ns, route3-lanes4
  -0.506 ns);
- capacitance at two `sg13g2_buf_1` outputs, 333.9 fF and 304.6 fF against
  300 fF at the slow corner: the enable buffer of the capture filter's clock
  gate copies, and a buffer whose net crosses `tap0_east`. Both were over
  before the ECO, whose `repair_design` ran with a 20% margin and left the
  first one as it was; why was not found;
- bench runs take 144 CPU s against the plan's 40 s.

The project's own checks pass on this build (see the run record).
`signoff run --release` ran beside it on the same build and ended **SIGNOFF
FAIL**: 26 checks pass, and slack, clocks, electrical and record fail; its
record check compared against `runs/signoff.csv` of route3-lanes4, since the
`--record` run beside it had not yet written the new row. The lock check reads
N/A in the clone, which has no lock beside it; `signoff run --only lock` in
this checkout passes. The hierarchy is flat, so flat timing across levels has
nothing to judge.

Release 1.0 was the routed layout of route3-lanes4 (commit 7e0a3db), also not
signed off; its figures are in that run's record.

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
| Size | about 33,000 cells, ceiling 66,000 | 34,154 logic cells; 48,648 placed cells in the final layout, fill excluded (sign-off) | [route4-lanes4](runs/route4-lanes4.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [route4-lanes4](runs/route4-lanes4.rst) |
| Starting utilization | 52% | 52% at the floorplan (frozen outline); 60.1% in the final layout | [route4-lanes4](runs/route4-lanes4.rst) |
| Outline | about 2:1, long edge north; die at most 3,098,400 um2 | die 2476.32 x 1251.18 um (3,098,322 um2) | sign-off goals |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | +0.024 ns at global route; -0.037 ns after routing and ECO (sign-off, 2 endpoints) | [route4-lanes4](runs/route4-lanes4.rst) |
| Hold, 50 ps uncertainty, every corner | slack at least 0 | +0.050 ns (sign-off, both modes) | [route4-lanes4](runs/route4-lanes4.rst) |
| Port-register skew | at most 0.5 ns | 0.416 ns (sign-off, slow); 0.241 ns typical, 0.154 ns fast | [route4-lanes4](runs/route4-lanes4.rst) |
| Clock-pin slew at typical | at most 150 ps | 53.9 ps, 0 of 8,030 pins over (sign-off) | [route4-lanes4](runs/route4-lanes4.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 8,030 of 8,030 flops (scan shift simulation passes) | [route4-lanes4](runs/route4-lanes4.rst) |
| Static IR drop | at most 3% per rail | 0.100% (1.21 mV) at 73.9 mW (sign-off) | [route4-lanes4](runs/route4-lanes4.rst) |
| DRC, LVS, antennas | clean | drc 0 violations, lvs and antenna pass; 0 router violations | [route4-lanes4](runs/route4-lanes4.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 95% (sign-off); the four unseen survivors have bound checks | [route4-lanes4](runs/route4-lanes4.rst) |
| Coverage | 90% of lines and branches | 100% and 100% | [route4-lanes4](runs/route4-lanes4.rst) |
| Gate-level simulation | every run, from random and all-ones starts | passes on the final netlist | [route4-lanes4](runs/route4-lanes4.rst) |

Known weaknesses, found in this work and not yet fixed:

- The clock tree is still the tree builder's balanced tree over the gate
  copies. The launch and capture clocks of the worst paths part at its root,
  and it pads some branches with delay buffers (12 at the root of the register
  tree), which costs setup through on-chip variation.
- The product path of stage 4 starts at read registers spread over the width of
  `previous`, and the flow keeps those fixed registers at drive 1. Its last
  37 ps come from an `o21ai_1` that drives a long net, and the ECO's antenna
  round and rerouting cost 0.15 ns after its repair.
- The product registers are clocked later through one delay cell per clock
  net (useful skew), which only holds while the stage-5 paths have their
  present 3.5 ns to spare.
- The port-register balance moves flip-flops between clock nets by the arrival
  it reads; clock gates stay where they are, and a register with no better net
  within 250 um stays (in this layout `tx_tvalid`, 0.416 ns before the mean at
  sign-off, the worst port register).
- The split of clock buffers by place ignores the macros between loads.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record`, and holds the figures
  of route4-lanes4.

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
| `make route` | detailed routing, fill and the post-route ECO stage (`flow/eco.tcl`) |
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
