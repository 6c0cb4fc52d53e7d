# Melitaea-ICS feedback canceller

Melitaea-ICS is the on-channel feedback canceller of a DAB gap-filler baseband
chip. It subtracts a replica of the repeater's own transmit leakage from every
received sample, using a transposed-form complex FIR of 96 taps spread over
four MAC lanes, and keeps the taps up to date through a loop with the
neighbouring transform block. The block is hardened flat on IHP SG13G2 at
117.5 MHz with eight SRAM macros. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![Routed layout of release 1.4, run eco-clip, with the ECO's gates in green and its buffers in yellow](runs/eco_clip.png)

## Status

**Release 1.4, signed off.** Release 1.4 is commit 4c9d130: release 1.3's routed
layout with one functional ECO, the output clip flag in STATUS[5] and version
0x02 in ID (see [doc/interface.rst](doc/interface.rst), section Output clip
flag). The change was made on the routed database, not by a new
implementation, as the specification plans it (section Release 1.4 ECO). The
RTL, model and testbench in `rtl/`, `model/` and `tb/` are release 1.3's, and
the patches in `eco/` apply to a copy under `build/eco`. `eco/netlist_patch.py`
finds what resynthesis of the changed RTL changes, and `eco/clip.tcl` adds it
to release 1.3's final database, by query, with no frozen cell moved. The
integration notes say what changed for you
([doc/integration.rst](doc/integration.rst)).

It was built in a clean clone beside the locked limits: `make final`
rebuilt release 1.3 from synthesis, with a final netlist equal byte for byte to
route6-trunk's, `make eco views` applied the ECO at c2b57f0, the views were
committed (4c9d130), and `make signoff` then ran from that commit without
building anything again. `signoff run --record` in the ECO's configuration
(`signoff/melitaea-clip.toml`) ended **SIGNOFF PASS** with 31 checks passed,
among them frozen (ports, pins, pin order, outline, placement and clock tree
kept, with the 11 removed cells and 4 new clock sinks listed), equiv against
the resynthesized RTL, goals, slack, clocks, electrical, drc (0 violations),
lvs, antenna, gatesim, coverage, mutants, lock and rebuilt. Levels, faults and
record read N/A. `signoff run --release` on the same build, from a clean clone of 7a0b03d (which adds the recorded figures) beside the lock, ended **SIGNOFF PASS** with 32 checks, record included. The project's own checks passed on the ECO database
in that run (scan shift simulation of 8,034 flops, clock report, reset X check,
floorplan check, view check, mutant checks) except the self-tests, which looked
for sign-off's timing in release 1.3's output folder. After that fix (7bde435)
`make selftest` passed (19 cases as expected) on the same build. At 66d81da
(the flow's goals run in order under `make ci`) `make signoff` ran again in one
piece on the same build, with nothing rebuilt: **SIGNOFF PASS** with 31 checks
passed, the recorded figures unchanged, and every project check passed,
self-tests included (84 minutes at 7 threads).

| ECO figure (sign-off `frozen`) | Plan estimate | Goal | Release 1.4 (eco-clip) |
|---|---|---|---|
| Cells added | 200 | at most 300 | 192 |
| Cells removed | 11 | at most 11 | 11 |
| Cells resized | | | 0 |
| Cells moved | 0 | 0 | 0 |
| Nets rerouted | 350 | at most 525 | 411 |

| Figure | Release 1.3 (route6-trunk) | Release 1.4 (eco-clip) |
|---|---|---|
| Setup, slow corner (sign-off) | +0.098 ns | +0.050 ns |
| Hold (sign-off, both modes) | +0.058 ns | +0.035 ns |
| Power at the workload (sign-off) | 45.34 mW | 45.37 mW |
| Static IR drop (sign-off) | 0.049% | 0.048% |
| Scan flops on 8 chains | 8,030 | 8,034 |

**Building the earlier releases.** `make signoff ECO=none` builds and signs off
release 1.3 in its own configuration (`signoff/melitaea.toml`) from this
commit. Its database is rebuilt unchanged: the clean build of eco-clip gave
release 1.3's final netlist byte for byte equal to route6-trunk's. That
sign-off was not run at this commit. Its rebuilt check cannot hold here,
because `views/` now holds release 1.4's views, so release 1.3's views are
those of its commit d0ba95c. Release 1.2 is built by `make signoff` at its
commit 8d5635e, and `make gds CLOCK=tree ECO=none` still builds its variant,
which was not rerun here.

**Release 1.3, signed off.** Release 1.3 is commit d0ba95c, the routed layout of run
[route6-trunk](runs/route6-trunk.rst), the `lanes4-trunk` variant, whose clock
structure is planned in the specification (section Clocks, resets and modes)
and built by `flow/clock_trunk.tcl`: a root at the `clk` pin, trunks of equal
delay up a spine to one branch per region, two or three cluster levels, gate
copies or level buffers, and leaves, each buffer sized by its load. It was built
in a clean clone of 3e4b9ad by `make gds views CLOCK=trunk` and then
`make signoff CLOCK=trunk`, after the clone had been pulled to d0ba95c, which
adds only the rebuilt Liberty views, which `views/` held at that commit.

`make signoff CLOCK=trunk` ran `signoff run --record`, which ended
**SIGNOFF PASS** with 29 checks passed, among them slack (setup +0.098 ns,
hold +0.058 ns, both modes at every corner), clocks, electrical, drc (0
violations), lvs, equiv, crossings, antenna, routing, grid, gatesim, power
(45.3 mW), ir (0.049%), coverage, mutants, goals and rebuilt. Lock, frozen,
levels, faults and record read N/A in that clone. `signoff run --release` on
the same build, from a clean clone of 80cd216 with the lock beside it, ended
**SIGNOFF PASS** with 31 checks, lock and record included. The project's own
checks pass on this build (see the run record).

Release 1.1 (route4-lanes4) and release 1.0 (route3-lanes4) were not signed
off. Their figures are in those runs' records.

| Clock structure figure | Release 1.2 (route5-lanes4) | Target | Release 1.3 (route6-trunk) |
|---|---|---|---|
| Power at the workload, sign-off | 73.89 mW | at most 55 mW | 45.34 mW |
| Clock network power at sign-off's workload activity | 45.24 mW | at most 25 mW | 16.94 mW (3,991 cells) |
| Mean `clk` insertion delay, slow corner (clock report) | 3.13 ns | at most 2.0 ns | 1.93 ns (1.59 to 2.91 ns) |
| Launch and capture of the 20 worst setup paths | part at the root buffer | inside their region's branch | 6 of 20 inside their branch, **missed** |
| Port-register skew, slow corner (sign-off) | 0.423 ns | at most 0.3 ns | 0.325 ns, **missed** (0.208 ns in the clock report) |
| Clock-pin slew at typical (sign-off) | 53.9 ps | at most 150 ps | 100.1 ps |
| Setup, hold, every other check | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The two misses are the first routed figures of the trunk variant and are
listed in [signoff/pending](signoff/pending). Release 1.4 reads 0.352 ns of
port-register skew and 13 of the 20 worst paths parting outside their branch,
on the same registers and regions. The 14 paths that part at a root
buffer or at the pin run between regions that the plan keeps apart: from
`sample_path` to the `tx_` port registers of the north band, from `tap_bank`
into lane 3 and into its own gates, and from the reset synchronizer through the
reset fanout to the gates. The port-register skew is set by the `tx_` data
registers, whose leaf is the latest of the `north_east` region.

The twelve bench runs also still take 125 s in all in sign-off's bench check
(eco-clip, 105 s in route5-lanes4), against the 40 s that the specification
allows all runs together, and stay in [signoff/pending](signoff/pending).

**RTL freeze.** The RTL was frozen at commit 50108dd ("Freeze the RTL and the
outline"). Two changes followed, each named in its commit (9a729bd): the
carrier input now pauses 7 cycles after every `tlast` beat (review finding D5),
and the products of the differential detection are registered one stage
earlier (the worst path of route2-lanes4). The outline is fixed from the frozen
netlist: core 2456.16 x 1228.50 um (3,017,392 um2), die 2476.32 x 1251.18 um.
Release 1.3 changed no RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval, rx offered every cycle | at most 28 cycles | 28 | bench `+test=throughput` |
| Sample latency, input to output register | at most 4 cycles | 1 | bench, every run |
| Tap set effect | exactly 2 symbols | 2 (every set, also across the null symbol) | bench `+test=workload`, `+test=late_taps` |
| Size | about 33,000 cells, ceiling 66,000 | 34,154 logic cells; 47,914 placed cells in release 1.3's layout, fill and macros excluded, and the ECO adds 192 and removes 11 | [route6-trunk](runs/route6-trunk.rst), [eco-clip](runs/eco-clip.rst) |
| Macro area | at least 802,000 um2 | 802,366 um2 (8 macros) | [route6-trunk](runs/route6-trunk.rst) |
| Starting utilization | 52% | 52% at the floorplan (frozen outline); 56.9% in the final layout | [route6-trunk](runs/route6-trunk.rst) |
| Outline | about 2:1, long edge north; die at most 3,098,400 um2 | die 2476.32 x 1251.18 um (3,098,322 um2) | sign-off goals |
| Setup, clk 8.51 ns, slow corner | slack at least 0 | +0.050 ns (sign-off; +0.098 ns in release 1.3) | [eco-clip](runs/eco-clip.rst) |
| Hold, 50 ps uncertainty, every corner | slack at least 0 | +0.035 ns (sign-off, both modes) | [eco-clip](runs/eco-clip.rst) |
| Port-register skew | at most 0.5 ns | 0.352 ns (sign-off, slow); 0.214 ns typical, 0.139 ns fast | [eco-clip](runs/eco-clip.rst) |
| Clock-pin slew at typical | at most 150 ps | 141.6 ps at `clip_event`, 0 of 8,034 pins over (sign-off) | [eco-clip](runs/eco-clip.rst) |
| Scan shift at 25 MHz, full scan | every flop on a chain | 8 chains, 8,034 of 8,034 flops (scan shift simulation passes) | [eco-clip](runs/eco-clip.rst) |
| Static IR drop | at most 3% per rail | 0.048% (0.57 mV) at 45.4 mW (sign-off) | [eco-clip](runs/eco-clip.rst) |
| DRC, LVS, antennas | clean | drc 0 violations, lvs and antenna pass; 0 router violations | [eco-clip](runs/eco-clip.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 95% (sign-off, on the patched design); the four unseen survivors have bound checks | [eco-clip](runs/eco-clip.rst) |
| Coverage | 90% of lines and branches | 100% and 100% (1,077 lines, 420 branches of the patched design) | [eco-clip](runs/eco-clip.rst) |
| Gate-level simulation | every run, from random and all-ones starts | passes on the final netlist | [eco-clip](runs/eco-clip.rst) |

Known weaknesses, found in this work and not yet fixed:

- The ECO lowered setup from +0.098 ns to +0.050 ns on the walk enable's path
  into the swap gate of `tap_bank` (`cancelled_valid`, which drives 401 fF).
  The ECO did not change that net's pins, but its detailed routing rerouted it
  27 um longer. The plan did not foresee that the router moves untouched nets.
- The clamp test reads the `rx_` registers at the north edge directly, so 55 of
  the 192 added cells are buffers on 28 long wires across the macro rows. The
  frozen design already carries those bits south through buffers that the
  patch could have tapped instead.
- `clip_event` joins the nearest ungated `clk` leaf with room, 162 um away. Its
  clock pin has the worst clock-pin slew at typical, 141.6 ps against 150 ps
  (100.1 ps in release 1.3).
- The netlist difference is found by random patterns (review finding E5). Only
  sign-off's equivalence check proves the patch.
- The frozen check's exceptions name the removed cells as the ECO found them in
  release 1.3's database. A different start database would need them again.
- The testbench's clearing write meets a carried clip event in 5 of its 32
  swept writes, and `rst_n` is tested with one 60-cycle pulse at a clamped
  sample, not at its minimum length.

- The trunk balance is set on the placement estimate with the clock wires on
  Metal4 and Metal5. The routed regions' mean arrivals were not read one by
  one, only the whole tree's range (1.59 to 2.91 ns at the slow corner).
- The reset synchronizer's output reaches the test enable of all 1,230 gate
  copies through a tree of small buffers across the die. It is the worst setup
  path at sign-off (+0.098 ns), and the copies made it larger than in release
  1.2.
- The product registers of stage 4 are still clocked 0.77 ns later through one
  delay cell per leaf net (useful skew), which only holds while the stage-5
  paths have their spare time. Without it, global routing read -0.042 ns.
- The clock nets are held to Metal4 and Metal5 for every net, leaves too, which
  adds a via stack at each of the 8,038 clock pins.
- The ECO's second and third rounds estimate the nets that they change from
  placement (RSZ-0074 on the global-route estimate). This build needed one
  round.
- The view SPEF at each corner scales only capacitance, as sign-off's corners
  do, and the Liberty models carry no derate (see the integration notes).
- `make mutant-checks` is the project's own run, outside sign-off's bench.
- `runs/signoff.csv` is written by `signoff run --record`, and holds the figures
  of route6-trunk.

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
| `make bench` | `signoff run signoff/melitaea-clip.toml --only lock,design,bench` on the patched copy (`signoff/melitaea.toml` with `ECO=none`) |
| `make synth`, `make floorplan`, `make place` | the flow through detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt` | the clock trees and global routing |
| `make route` | detailed routing, fill and the post-route ECO (`flow/eco.tcl`), in up to three rounds that stop at the first to meet setup, hold, slew and capacitance |
| `make final`, `make gds` | the final report and the GDS of release 1.3 |
| `make eco-source` | copies `rtl/`, `model/` and `tb/` to `build/eco`, applies the patches in `eco/`, writes the patched model's cases and `build/eco/design.json` |
| `make eco` | synthesizes the patched RTL, writes the netlist patch, applies it to release 1.3's final database with `eco/clip.tcl`, then the final report and the GDS of release 1.4 (build folder `lanes4-trunk-clip`) |
| `ECO=clip`, `ECO=none` | on sign-off, the project's checks and the views, picks release 1.4 (the default) or release 1.3 |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report (insertion delay, port-register skew, clock-pin slew) on the final database |
| `make views` | builds the hand-off views from the final database: abstract LEF, Liberty of each mode at the slow and fast corners, netlists with and without supply pins, SPEF at both corners and each mode's SDC |
| `make views-commit` | copies the rebuilt LEF and the two functional Liberty files into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make views-check` | reads the views back against the netlist, the pin-order file and sign-off's port timing |
| `make mutant-checks` | repeats the testbench runs with bound checks for the mutants that no port can show |
| `make selftest` | builds a bad input for each of the project's own checks from the results and expects each check to fail on it |
| `make signoff` | rebuilds every stage to GDS, applies the ECO and builds the views, then runs `signoff run --record` in the ECO's configuration and the project's own checks on the ECO database (scan shift simulation, clock report, reset X check, floorplan check, view check, mutant checks, self-tests) |
| `CLOCK=trunk`, `CLOCK=tree` | on any flow target, picks the clock structure: the planned trunk of release 1.3 (build folder `lanes4-trunk`) or the tree builder's tree of release 1.2 (`lanes4`) |
| `make ci` | what CI runs (`.ci/run`) |

The test command that CI runs is `make ci`, which runs
`signoff run signoff/melitaea-clip.toml --only lock,design,bench,mutants,coverage`
on the patched copy of release 1.4 beside release 1.3's flow through placement,
then `signoff run --early` on the placed database and the floorplan check. The
ECO places nothing, so release 1.3's placement is also release 1.4's.
