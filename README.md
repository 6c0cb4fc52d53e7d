# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of the third pass, route3-lanes4](runs/route3_lanes4.png)

## Status

**Release 1.0, not signed off.** Release 1.0 is the routed layout of run
[route3-lanes4](runs/route3-lanes4.rst): `make gds views` and `signoff run
--record` on a clean clone at commit 7e0a3db, with the project's own checks
run after it. Its hand-off views are in `views/` and are described in
[doc/integration.rst](doc/integration.rst). `signoff run` ended **SIGNOFF
FAIL**: 26 checks pass, among them drc (0 violations), lvs, equiv, crossings,
antenna, routing, grid, gatesim, power (74.4 mW), ir (0.223%), coverage,
mutants, goals and rebuilt (the committed views equal the rebuilt ones), and
hold meets at every corner in both modes (+0.017 ns). The lock check reads N/A
in the clone, which has no lock beside it; `signoff run --only lock` in this
checkout passes. The project's own checks all pass on this build: scan shift simulation,
clock report, reset X check, floorplan check, view check, mutant checks and 19
self-test cases. These items stay open, with their figures and causes in
[signoff/pending](signoff/pending):

- setup at the slow corner, -0.506 ns on 12 carrier processor endpoints
  (stage 3 slot select through the read-field multiplexer and the product
  multiplier). The launch clock arrives 0.36 ns after the capture clock, the
  clocks part at the root, and five buffers in series on the select cost
  0.55 ns. This is the third attempt at setup (route-lanes4 -3.62 ns,
  route2-lanes4 -0.267 ns, the best figure so far);
- clock-pin slew at typical, 229.8 ps against 150 ps at 5 of 8,030 pins, where
  one gated leaf net serves flops on both sides of `tap0_west`;
- port-register skew at the slow corner, 0.518 ns against 0.5 ns at one
  register (`u_sample_path.rx_valid`);
- one buffer on the enables of a copied clock gate at 342.7 fF against 300 fF;
- bench runs take 144 CPU s against the plan's 40 s.

The SRAM pin slews and loads, the `scan_out` buffers, the record in
`runs/signoff.csv` and the project's clock report, all open after
route2-lanes4, now pass. `signoff run --release` on the same build also ended **SIGNOFF FAIL**:
26 checks pass, and slack, clocks, electrical and record fail. Release mode
takes no pending rows, and its record check still read the `melitaea:record`
row that the clone held from route2-lanes4, which this commit removes. The hierarchy is flat, so flat timing across levels has
nothing to judge.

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
| Size | about 33,000 cells, ceiling 66,000 | 34,154 logic cells; 48,624 placed cells in the final layout, fill excluded (sign-off) | [route3-lanes4](runs/route3-lanes4.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [route3-lanes4](runs/route3-lanes4.rst) |
| Starting utilization | 52% | 52% at the floorplan (frozen outline); 60.2% in the final layout | [route3-lanes4](runs/route3-lanes4.rst) |
| Outline | about 2:1, long edge north; die at most 3,098,400 um2 | die 2476.32 x 1251.18 um (3,098,322 um2) | sign-off goals |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | -0.710 ns at global route; -0.506 ns after routing and ECO (sign-off, 12 endpoints) | [route3-lanes4](runs/route3-lanes4.rst) |
| Hold, 50 ps uncertainty, every corner | slack at least 0 | +0.017 ns (sign-off, both modes) | [route3-lanes4](runs/route3-lanes4.rst) |
| Port-register skew | at most 0.5 ns | 0.518 ns at one register (sign-off, slow); 0.391 ns typical, 0.327 ns fast | [route3-lanes4](runs/route3-lanes4.rst) |
| Clock-pin slew at typical | at most 150 ps | 229.8 ps at 5 of 8,030 pins | [route3-lanes4](runs/route3-lanes4.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 8,030 of 8,030 flops (scan shift simulation passes) | [route3-lanes4](runs/route3-lanes4.rst) |
| Static IR drop | at most 3% per rail | 0.223% (2.68 mV) at 74.4 mW (sign-off) | [route3-lanes4](runs/route3-lanes4.rst) |
| DRC, LVS, antennas | clean | drc 0 violations, lvs and antenna pass; 0 router violations | [route3-lanes4](runs/route3-lanes4.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 95% (sign-off); the four unseen survivors have bound checks | [route3-lanes4](runs/route3-lanes4.rst) |
| Coverage | 90% of lines and branches | 100% and 100% | [route3-lanes4](runs/route3-lanes4.rst) |
| Gate-level simulation | every run, from random and all-ones starts | passes on the final netlist | [route3-lanes4](runs/route3-lanes4.rst) |

Known weaknesses, found in this work and not yet fixed:

- The clock tree is still the tree builder's balanced tree over the gate
  copies. The launch and capture clocks of the worst paths part at its root,
  and it pads some branches with delay buffers (12 at the root of the register
  tree), which costs setup through on-chip variation.
- The product path of stage 4 starts at read registers spread over the width of
  `previous`, and the flow keeps those fixed registers at drive 1.
- The split of clock buffers by place ignores the macros between loads.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record`, and holds the figures
  of route3-lanes4.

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
