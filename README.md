# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout at LANES = 4, second pass](runs/route2_lanes4.png)

## Status

The design is **not signed off**. The RTL is frozen, and `make signoff` has
run on the frozen RTL in a clean checkout, from synthesis to GDS, through
`signoff run` in both modes at every corner and the project's own checks
([route2-lanes4](runs/route2-lanes4.rst)). Sign-off passed 26 checks, among
them drc, lvs, equiv, crossings, antenna, routing, gatesim, power (65.9 mW)
and ir (0.113%), with hold and port skew met. These items stay open with their
figures in [signoff/pending](signoff/pending):

- setup at the slow corner, -0.267 ns on two carrier processor endpoints;
- slew at 10 SRAM inputs (worst 1.280 ns) and load at 7 SRAM outputs (worst
  99.92 fF);
- no buffer between the scan-enable gate and each `scan_out` port (the fix is
  in the stitcher for the next pass);
- clock-pin slew at typical, 219.5 ps against 150 ps at 56 of 7,969 pins;
- no row in `runs/signoff.csv`, because the run was made without `--record`
  (`make signoff` now records);
- the project's clock report, where three port-driven clock gates are clocked
  up to 0.795 ns ahead of the port registers' mean (limit 0.5 ns).

The hierarchy is flat, so flat timing across levels has nothing to judge.

**RTL freeze.** The RTL is frozen from commit 50108dd ("Freeze the RTL and the
outline") on. The outline is fixed from the frozen netlist (766,123 um2 of
cells after buffer removal and scan replacement, 802,366 um2 of macros, 52%
utilization): core 2456.16 x 1228.50 um (3,017,392 um2), die 2476.32 x
1251.18 um. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval, rx offered every cycle | at most 28 cycles | 28 | bench `+test=throughput` |
| Sample latency, input to output register | at most 4 cycles | 1 | bench, every run |
| Tap set effect | exactly 2 symbols | 2 (every set, also across the null symbol) | bench `+test=workload`, `+test=late_taps` |
| Size | about 33,000 cells, ceiling 66,000 | 34,239 logic cells at LANES = 4; 46,248 placed cells in the final layout, fill excluded (sign-off) | [synth-sweep](runs/synth-sweep.rst), [route2-lanes4](runs/route2-lanes4.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [place-lanes4](runs/place-lanes4.rst) |
| Starting utilization | 52% | 52.0% at the floorplan (frozen outline); 58.7% in the final layout | [route2-lanes4](runs/route2-lanes4.rst) |
| Outline | about 2:1, long edge north | core 2456.16 x 1228.50 um, die 2476.32 x 1251.18 um | frozen at RTL freeze |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | -0.56 ns at global route; -0.267 ns after routing and ECO (sign-off, 2 endpoints) | [route2-lanes4](runs/route2-lanes4.rst) |
| Hold, 50 ps uncertainty, both corners | slack at least 0 | +0.043 ns (sign-off, both modes pass) | [route2-lanes4](runs/route2-lanes4.rst) |
| Fabric clock hclk 50 MHz, I/O budgets | met | sign-off port skew 0.240 ns (at most 0.5); hclk paths meet with over 6 ns to spare | [route2-lanes4](runs/route2-lanes4.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 7,969 of 7,969 flops; shift-mode hold passes | [route2-lanes4](runs/route2-lanes4.rst) |
| Static IR drop | at most 3% per rail | 0.113% (1.36 mV) at 65.9 mW (sign-off) | [route2-lanes4](runs/route2-lanes4.rst) |
| Signal layers | Metal2 to Metal5, no TopMetal2 | floorplan check passes on the placed database | [place-lanes4](runs/place-lanes4.rst) |
| DRC, LVS, antennas | clean | sign-off drc (0 violations), lvs and antenna pass on the second pass; 0 router violations | [route2-lanes4](runs/route2-lanes4.rst), [route-lanes4](runs/route-lanes4.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control | `signoff --only mutants` at LANES = 4 |
| Coverage | 90% of lines and branches | passes (3 of 3 items), in CI from RTL freeze | `signoff --only coverage` at LANES = 4 |
| Gate-level simulation | every run, from random and all-ones starts | every run passes on the final netlist of the second pass | [route2-lanes4](runs/route2-lanes4.rst) |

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
