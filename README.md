# Lamproite-XCVR

Lamproite-XCVR is the TC-PAM32 transceiver core of a four-port SHDSL line
card: one core carries one line at up to 5.696 Mb/s, with a 540-tap echo
canceller in six lanes, a 32-tap feed-forward and a 128-tap decision-feedback
equalizer, a Tomlinson-Harashima precoder, a 64-state Viterbi decoder, timing
recovery and an APB slave. It is built in IHP SG13G2 at 137.5 MHz and closed
flat as one level, `xcvr`, with eleven 64x64 SRAM banks.

![Routed design, run R6](runs/xcvr_route.png)

The design is **not signed off**. Its last routed run, R6, on the RTL and
flow of this commit, went through a whole sign-off run in both modes at
three corners. 26 checks pass, DRC and LVS among them. Slack (setup
-0.321 ns at the slow corner, inside lane 0), electrical rules (4
capacitance misses, two `pclk` tree buffers over their fanout) and clock
slew (2 pins at 166 ps) fail. R6's global-routing estimates ran without
wire resistance, a fault of the layer file since mended; its routed
figures all come from extraction (`runs/route.rst`). Earlier whole runs are
R1 and R2 (older RTL) and R4 (this RTL, before the floorplan and flow fixes
of R6).

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/` (`runs/runs.rst` has the table, `runs/route.rst` the routed runs,
`runs/signoff.csv` R6's recorded figures). R6, P10 and R4 are on the RTL of
this commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 137.5 MHz (7.272 ns), slow corner, 5% OCV, 220 ps uncertainty | routed: -0.321 ns, TNS -1.03 ns, 7 of 20,446 endpoints, all inside lane 0 (+0.14 ns on the flow's nominal extraction); placed, ideal clocks, after repair: +0.418 ns against the 5% target of -0.36 ns | R6 (`runs/route.rst`), P10 (`runs/placement.rst`) |
| hold, both corners | 50 ps uncertainty | met at every corner in both modes: worst +0.066 ns slow, +0.086 ns typical, +0.028 ns fast; recovery and removal met | R6 |
| slew, capacitance | Liberty's limits | 4 capacitance misses at the slow corner (322 fF against 300); the two upper pclk tree buffers at a fanout of 16 against 8; 2 register clock pins at 166 ps at the typical corner against 150 | R6 |
| throughput | at most 96 cycles a symbol, at least 5.696 Mb/s | 96.00 cycles a symbol, 5.730 Mb/s | bench `workload` |
| error loop | at most 6 cycles | 6 cycles in the echo lanes, asserted every frame | bench `loop` |
| latency | 2 transmit, 36 receive symbol periods | exactly 2 and 36, checked on every symbol, from the far end's first data symbol | bench `latency`, `workload`, `retrain` |
| error-loop stage 5 slack for the late change | at least 1.5 ns at the slow corner | 1.821 ns on the routed database by the flow's nominal extraction; 2.224 ns at placement, ideal clocks | R6 (`make clock-report`), P10 |
| size | about 32,000 cells, 6 to 10 lanes | 89,414 cells at 6 lanes, 2.8 times the estimate | P10 (`build/xcvr/synth_units.txt`) |
| outline | about 2:1, 52% starting utilization | 2,506.56 x 1,387.26 um (1.81:1), 53.7% | `make check-floorplan` (P10) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `make check-floorplan`, sign-off `routing` |
| static IR drop | 3% a rail | 0.095% on VDD (1.14 mV), 0.073% on VSS, at 147.4 mW on the workload, fed over every TopMetal1 pin shape | R6 |
| DRC, LVS | clean | clean: KLayout deck (862 rules) 0 results, LVS 10 of 10, router check clean, antenna clean | R6 |
| modes | functional and scan shift | both timed at slow, typical and fast; 9 scan chains shift through | R6, `scripts/scan_shift.sh` |

## What is closed and what is open

Closed: the interface and plan (`doc/`), the reference model and its
precision study, the whole RTL at full size, the testbench (twelve runs
from the specification, all passing) with a second bench that compares
every port with the reference model frame by frame, coverage (98.1% of
lines, 95.9% of branches) and mutants (27 of 30, 15 of 20) in CI, the
constraints of both modes, synthesis, the floorplan of bank stacks and
spine, the power grid, scan, spare cells, timing-driven placement within
the 5% target (+0.418 ns, P10), the clock tree with early bank clocks,
routing with a repair on the extracted wires, GDS, the hand-off views and
`make signoff` end to end. The five cases of the plan's second review are
settled (`doc/design_review.rst`, P1 to P5).

What R4 to R6 changed: stage 2 of the error loop now sits in the pair
adder, placement is timing-driven, the flow's wire capacitance by layer is
fitted to our own extraction (the platform's Metal5 figure was half of
it), each bank stack spans the core so that no logic lands beyond a bank
from its pins, and the repair's extraction runs in a session of its own
because extraction in the routing session dropped the router's min-area
patches.

Open, each with its figure in `signoff/pending` or in R6's record:
- Setup at sign-off's slow corner: -0.321 ns on 7 endpoints inside lane 0
  (R6, `xcvr:slack`). The flow's repair read +0.14 ns on its nominal
  extraction, and sign-off's slow corner adds 12% of wire capacitance.
- Electrical: 4 capacitance misses at the slow corner (322 fF against 300),
  and the two upper `pclk` tree buffers at a fanout of 16 against 8
  (`xcvr:electrical`).
- Clock slew: 2 register clock pins at 166 ps at the typical corner against
  150 ps (`xcvr:clocks`).
- Named cells of four lanes still sit across a back-to-back bank pair from
  their own channel (8 to 32 each, `unit_containment`, P10); the placer does
  not see that nothing crosses a bank north-south.
- Bank clock leads: 6 of 11 outside the window in R6 (`make clock-report`).
  Lanes 3 and 5, in the top corners of the stacks, come out at 0.788 and
  0.777 ns slow against 0.9 to 1.0 ns, and the feedback banks' fast leads
  at 0.449 and 0.448 ns against at least 0.45 (`bank_clock_leads`).
- The `make signoff` of R6 ran from stages built one by one in the same
  session, not from an empty build folder in one invocation, and was
  stopped before its floorplan check, which would have rebuilt placement
  for the mended layer file; the remaining checks ran by hand on R6's
  databases (`runs/route.rst`).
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
- Mutants pass by one in each count; the survivors stand in
  `runs/mutants.rst`.
- No top level has read the hand-off views yet (`doc/integration.rst`).
- The impulse-noise guard revision has not been started.

## RTL freeze

RTL freeze was declared on the RTL of commit 4c17f8b. The one change since,
in commit d1f318b, moved stage 2 of the error loop into the pair adder and
dropped the `even_coef` registers, for the placed setup miss of P7 and the
starting utilization of 54.1% (`runs/placement.rst`). The RTL is frozen
again as it stands in this commit.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/xcvr.toml` (with `SIGNOFF_ARGS=--record` to write `runs/signoff.csv`), the project's own checks and the hand-off views |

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
