# Lamproite-XCVR

Lamproite-XCVR is the TC-PAM32 transceiver core of a four-port SHDSL line
card: one core carries one line at up to 5.696 Mb/s, with a 540-tap echo
canceller in six lanes, a 32-tap feed-forward and a 128-tap decision-feedback
equalizer, a Tomlinson-Harashima precoder, a 64-state Viterbi decoder, timing
recovery and an APB slave. It is built in IHP SG13G2 at 137.5 MHz and closed
flat as one level, `xcvr`, with eleven 64x64 SRAM banks.

![Placed design](runs/xcvr_place.png)

The design is **not signed off**. It has been placed at full size; clock
tree, routing and the whole sign-off run are still open.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/`; all of them were made on the RTL of this commit unless the record
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 137.5 MHz (7.272 ns), slow corner, 5% OCV, 220 ps uncertainty | placed, after repair, ideal clocks: setup WNS -0.090 ns (-2.570 ns before repair), TNS -0.2 ns, 7 endpoints, within the 5% target | `runs/placement.rst` |
| throughput | at most 96 cycles a symbol, at least 5.696 Mb/s | 96.00 cycles a symbol, 5.730 Mb/s | bench `workload` |
| error loop | at most 6 cycles | 6 cycles in the echo lanes, asserted every frame | bench `loop` |
| latency | 2 transmit, 36 receive symbol periods | exactly 2 and 36, checked on every symbol | bench `latency`, `workload` |
| error-loop stage 5 slack for the late change | at least 1.5 ns at the slow corner | 2.190 ns at placement, ideal clocks | `runs/placement.rst` |
| size | about 32,000 cells, 6 to 10 lanes | 89,061 cells at 6 lanes, 2.8 times the estimate | `runs/synthesis.rst` |
| outline | about 2:1, 52% starting utilization | 2,506.56 x 1,387.26 um (1.81:1), 52% | `make check-floorplan` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | `make check-floorplan` |
| hold, both corners | 50 ps uncertainty | not measured on a built tree yet | open |
| static IR drop | 3% a rail | not measured yet | open |
| DRC, LVS | clean | not run yet | open |

## What is closed and what is open

Closed: the interface and plan (`doc/`), the reference model and its
precision study, the whole RTL at full size, the testbench (twelve runs
from the specification, all passing) with a second bench that compares
every port with the reference model frame by frame (mutants caught: 27 of
30, and 15 of 20 in control logic, `runs/mutants.rst`), the constraints
of both modes, synthesis, the floorplan of bank stacks and spine, the power
grid, scan insertion and stitching (9 chains, checked by the scan shift
simulation), spare cells, and placement, checked in CI against the
floorplan and scan targets and by `signoff run --early`.

Open, each with its figure in `signoff/pending` or `tb/pending`:
- The synthesized core is 89,061 cells at six lanes, 2.8 times the
  specification's estimate of 32,000 (within the sign-off bound of 96,000);
  `runs/synthesis.rst` says where the cells go.
- Clock tree with early bank clocks, routing, GDS, the whole sign-off run in
  both modes, coverage, static IR drop, DRC and LVS have not run on this
  commit, and the RTL is not frozen.
- The `gain_track` run drops the far-end gain by 0.1 dB, not the 1 dB of the
  design review's case, because the equalizer's tracking time constant is
  about 101,000 symbols (`doc/precision.rst`).
- The loop assertions of the echo lanes and the decision-feedback banks
  measure different points (`doc/design_review.rst`, L1).
- The front end must keep the echo near 16 dB above the far-end signal, and
  the far-end level within about 1%, or samples clip and decoding errs
  (`doc/precision.rst`).
- The impulse-noise guard revision has not been started.

## Building

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not carry), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench and mutants, the flow through placement, and the placement, floorplan and early constraint checks |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/xcvr/3_place.odb` |
| `make place-timing` | setup timing of the placed design after a repair, by unit |
| `make cts`, `make route`, `make final` | the later stages, each from the saved database of the one before |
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
| `scripts/` | the project's own checks: floorplan, placement, scan shift, four-state simulation, placed timing |
| `tests/` | benches of those checks, and test inputs in `tests/cases/` |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the plan, the interface, integration notes, the design review and the precision study |
| `runs/` | the run table, run records, report excerpts and layout pictures |
