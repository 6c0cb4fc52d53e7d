# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout at LANES = 4](runs/route_lanes4.png)

## Status

The design is **not signed off**. The RTL, model and testbench are complete at
full size with four lanes, and the design has gone once through every stage to
GDS ([route-lanes4](runs/route-lanes4.rst)): eight scan chains, clock trees
with early SRAM clocks, global routing without overflow, detailed routing with
no router violation, fill and GDS. `signoff run signoff/melitaea.toml` on that
layout passed 21 checks, LVS among them, and missed slack, electrical, clocks,
gatesim, power and ir. The run ended before its DRC, goals and record checks. Setup at the slow corner misses by 3.62 ns on lane 0 nets that
global routing detoured around the upper tap bank. Those misses, with their
figures, are the next work and stand in [signoff/pending](signoff/pending).
`make signoff` has not yet been run end to end.

**RTL freeze.** The RTL is frozen from commit "Freeze the RTL and the outline" on. The outline
is fixed from the frozen netlist (766,123 um2 of cells after buffer removal and scan
replacement, 802,366 um2 of macros, 52% utilization): core 2456.16 x 1228.50 um
(3,017,392 um2), die 2476.32 x 1251.18 um. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval, rx offered every cycle | at most 28 cycles | 28 | bench `+test=throughput` |
| Sample latency, input to output register | at most 4 cycles | 1 | bench, every run |
| Tap set effect | exactly 2 symbols | 2 (every set, also across the null symbol) | bench `+test=workload`, `+test=late_taps` |
| Size | about 33,000 cells, ceiling 66,000 | 34,239 logic cells at LANES = 4 | [synth-sweep](runs/synth-sweep.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [place-lanes4](runs/place-lanes4.rst) |
| Starting utilization | 52% | 52.6% at the floorplan | [place-lanes4](runs/place-lanes4.rst) |
| Outline | about 2:1, long edge north | core 2456.16 x 1228.50 um | [place-lanes4](runs/place-lanes4.rst) |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | -0.023 ns placed; +0.09 ns after the tree; -3.62 ns routed (sign-off) | [place-lanes4](runs/place-lanes4.rst), [route-lanes4](runs/route-lanes4.rst) |
| Hold, 50 ps uncertainty, both corners | slack at least 0 | +0.06 ns after the tree; -0.124 ns routed (sign-off, carrier port registers) | [route-lanes4](runs/route-lanes4.rst) |
| Fabric clock hclk 50 MHz, I/O budgets | met | constrained, early sign-off passes; not timed after routing | [place-lanes4](runs/place-lanes4.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 7,969 of 7,969 flops; `scripts/scan_shift_sim.py` passes on the final netlist | [route-lanes4](runs/route-lanes4.rst) |
| Static IR drop | at most 3% per rail | 4.11% and 4.03% (flow's analysis); sign-off's ir check could not run | [route-lanes4](runs/route-lanes4.rst) |
| Signal layers | Metal1 to Metal5 | floorplan check passes on the placed database | [place-lanes4](runs/place-lanes4.rst) |
| DRC, LVS, antennas | clean | router and antenna checks clean; LVS passes in sign-off; KLayout DRC not judged yet (the run ended before it) | [route-lanes4](runs/route-lanes4.rst), signoff/pending |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control | `signoff --only mutants` at LANES = 4 |
| Coverage | 90% of lines and branches | passes (3 of 3 items), not yet in CI | `signoff --only coverage` at LANES = 4 |
| Gate-level simulation | every run, from random and all-ones starts | 12 of 12 runs pass on the synthesized netlist; all fail on the final netlist, where scan_out was not gated (fixed in the stitcher, not rebuilt) | `signoff --only gatesim` |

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
| `make cts`, `make route`, `make gds` | the flow from the clock tree to GDS |
| `make signoff` | rebuilds every stage to GDS, then runs `signoff run` and the project's own checks (scan shift simulation, reset X check, floorplan check) |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea.toml --only lock,design,bench,mutants` beside the
flow through placement, then `signoff run --early` on the placed database and
the floorplan check.

The hierarchy is flat, so flat timing across levels has nothing to judge.
