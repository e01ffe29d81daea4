# Lamproite-XCVR

Lamproite-XCVR is the TC-PAM32 transceiver core of a four-port SHDSL line
card: one core carries one line at up to 5.696 Mb/s, with a 540-tap echo
canceller in six lanes, a 32-tap feed-forward and a 128-tap decision-feedback
equalizer, a Tomlinson-Harashima precoder, a 64-state Viterbi decoder, timing
recovery and an APB slave. It is built in IHP SG13G2 at 137.5 MHz and closed
flat as one level, `xcvr`, with eleven 64x64 SRAM banks.

![Routed design, run R2](runs/xcvr_route.png)

The design is **not signed off**. It has been taken to GDS twice and through
two whole sign-off runs in both modes: R1 on the RTL of commit 3ba93f3, and
R2 on the RTL of this commit. Both fail on setup, hold, slew and
capacitance at the slow corner, on nets that detailed routing made far
longer than their global routes; DRC and LVS are clean.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/` (`runs/runs.rst` has the table, `runs/signoff.csv` R2's main
figures). R2 and P7 are on the RTL of this commit; R1 is on the RTL of
3ba93f3.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 137.5 MHz (7.272 ns), slow corner, 5% OCV, 220 ps uncertainty | routed: -2.200 ns, TNS -121.6 ns, 297 endpoints, on routes without the repair; placed, ideal clocks, after repair: -0.535 ns against the 5% target of -0.36 ns | R2, P7 (`runs/route.rst`, `runs/placement.rst`) |
| hold, both corners | 50 ps uncertainty | -0.242 ns slow, -0.109 ns typical, -0.050 ns fast (76, 48 and 6 endpoints); recovery -0.267 ns | R2 |
| slew, capacitance | Liberty's limits | 272 slew and 67 capacitance misses at the slow corner; 2 clock pins at 289 ps at the typical corner | R2 |
| throughput | at most 96 cycles a symbol, at least 5.696 Mb/s | 96.00 cycles a symbol, 5.730 Mb/s | bench `workload` |
| error loop | at most 6 cycles | 6 cycles in the echo lanes, asserted every frame | bench `loop` |
| latency | 2 transmit, 36 receive symbol periods | exactly 2 and 36, checked on every symbol, from the far end's first data symbol | bench `latency`, `workload`, `retrain` |
| error-loop stage 5 slack for the late change | at least 1.5 ns at the slow corner | 2.378 ns at placement, ideal clocks; 1.509 ns on the routed database by the flow's nominal extraction | P7, R2 (`make clock-report`) |
| size | about 32,000 cells, 6 to 10 lanes | 89,807 cells at 6 lanes, 2.8 times the estimate | P7 (`build/xcvr/synth_units.txt`) |
| outline | about 2:1, 52% starting utilization | 2,506.56 x 1,387.26 um (1.81:1), 54.1% | `make check-floorplan` (P7) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `make check-floorplan`, sign-off `routing` |
| static IR drop | 3% a rail | 0.12% (1.48 mV) at 159.8 mW, fed over every TopMetal1 pin shape | R2 |
| DRC, LVS | clean | clean: 0 DRC results, LVS 10 of 10, router check clean | R2 |
| modes | functional and scan shift | both timed at slow, typical and fast; 9 scan chains shift through | R2, `scripts/scan_shift.sh` |

## What is closed and what is open

Closed: the interface and plan (`doc/`), the reference model and its
precision study, the whole RTL at full size, the testbench (twelve runs
from the specification, all passing) with a second bench that compares
every port with the reference model frame by frame, coverage (98.2% of
lines, 96.0% of branches) and mutants in CI, the constraints of both modes,
synthesis, the floorplan of bank stacks and spine, the power grid, scan,
spare cells, placement, the clock tree with early bank clocks, routing, GDS
and the whole sign-off run. The five cases of the plan's second review are
settled (`doc/design_review.rst`, P1 to P5): echo is cancelled from lag
zero, each end's receiver switches to data on the far end's marker, the
equalizer's main tap is fixed at c[2], a `preset_n` during a bank wait is
covered, and APB tap writes keep the history.

Open, each with its figure in `signoff/pending`, or from the last whole
sign-off run (R2):
- Routed timing and electrical rules at the slow corner (R2). A repair on
  the extracted wires inside the routing session is written
  (`flow/post_detail_route.tcl`) but stopped in R2 on a global-routing
  error (GRT-0013); the fix, setup repair without buffer removal and global
  routing in two rounds, has not run yet. R2 went on from the unrepaired
  routes, so `make signoff` has not run end to end on this commit.
- Placed setup misses the 5% target on the pair adders (`place_setup_wns`,
  P7); trials that put all of stage 2 in one module closed those paths
  (`runs/placement.rst`) and are the next step.
- The starting utilization is 54.1% against 52 +- 2% with the outline
  frozen from the first synthesis (`starting_utilization`).
- Stage 5 keeps 1.509 ns on R2's routed database by the flow's nominal
  extraction, against its 1.5 ns for the late change; not yet measured at
  sign-off's slow corner or after the repair (`stage5_slack`).
- The bank clock leads moved in detailed routing: 10 of 11 lie outside
  0.9 to 1.0 ns (0.70 to 1.00 ns, `bank_clock_leads`), and hold at the
  precoder bank's inputs fails by 0.24 ns.
- The synthesized core is 2.8 times the specification's estimate of
  32,000 cells (within the sign-off bound of 96,000); `runs/synthesis.rst`
  says where the cells go.
- The `gain_track` run drops the far-end gain by 0.1 dB, not the 1 dB of the
  design review's case, because the equalizer's tracking time constant is
  about 101,000 symbols (`doc/precision.rst`).
- The loop assertions of the echo lanes and the decision-feedback banks
  measure different points (`doc/design_review.rst`, L1).
- The front end must keep the echo near 16 dB above the far-end signal, and
  the far-end level within about 1%, or samples clip and decoding errs
  (`doc/precision.rst`). In the reference model, one case with the core
  entering data 1,000 frames before a far end 36 symbols away clipped three
  samples during the wait and decoded poorly afterwards; it is not
  understood yet.
- Mutants: 26 of 30 and 15 of 20 caught, each by one mutant; the survivors
  stand in `runs/mutants.rst`.
- The hand-off views (`make views`: LEF abstract and a Liberty view for
  each corner) have been written and checked only from R2's final
  database; no top level has read them yet (`doc/integration.rst`).
- The impulse-noise guard revision has not been started.

## RTL freeze

The RTL is frozen as it stands in this commit, unchanged since commit
4c17f8b, which is the RTL of placement P7 and routed run R2. A later RTL
change needs a reason from a report, a review finding or a failing test.
The first such change waiting is the pair adder's, for the setup miss that
P7 and R2 report (`runs/placement.rst`).

## Building

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not carry), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, coverage and mutants, the flow through placement, and the placement, floorplan and early constraint checks |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/xcvr/3_place.odb` |
| `make place-timing` | setup timing of the placed design after a repair, by unit |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the saved database of the one before; routing includes a repair on the extracted wires |
| `make views` | the LEF abstract and the slow, typical and fast Liberty views of the final database, each view in a session of its own, then their check |
| `make clock-report` | clock insertion, port-register skew, bank clock leads and stage-5 slack of the final database |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/xcvr.toml` and the project's own checks |

Each stage keeps its database under `build/xcvr/` and runs again only when
the content of one of its inputs has changed. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, line model and precision study |
| `flow/` | constraints, synthesis script, flow settings and the floorplan, grid, scan, spare-cell and clock-tree scripts |
| `scripts/` | the project's own checks: floorplan, placement, scan shift, four-state simulation, placed timing, clock report |
| `tests/` | benches of those checks, and test inputs in `tests/cases/` |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the plan, the interface, integration notes, the design review and the precision study |
| `runs/` | the run table, run records, report excerpts and layout pictures |
