# Lamproite-XCVR

Lamproite-XCVR is the TC-PAM32 transceiver core of a four-port SHDSL line
card: one core carries one line at up to 5.696 Mb/s, with a 540-tap echo
canceller in six lanes, a 32-tap feed-forward and a 128-tap decision-feedback
equalizer, a Tomlinson-Harashima precoder, a 64-state Viterbi decoder, timing
recovery and an APB slave. It is built in IHP SG13G2 at 137.5 MHz and closed
flat as one level, `xcvr`, with eleven 64x64 SRAM banks.

**Current layout**, since commit c6d7a34. Both revisions were laid out again on
an outline derived for the released RTL (`doc/plan.rst`, Floorplan, Sizes),
which brings the starting utilization from 55.0% to 53.1% against 52 +- 2,
and are signed off in whole runs:

| revision | database | whole sign-off, recorded |
|---|---|---|
| base | W15: `make final NUM_CORES=12` on commit c6d7a34 (`runs/route.rst`, W14 to W16) | `SIGNOFF PASS xcvr: 30 passed` (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, tree of commit c49dfa4) |
| impulse-noise guard | E13: `make guard NUM_CORES=6` on W15's database (`runs/eco.rst`, E13) | G14: `SIGNOFF PASS xcvr_guard: 31 passed` (`signoff run signoff/xcvr_guard.toml -j 7 --record`) |

The release runs (`--release`) of W15 and E13 have not been made. The
last release, 1.3 (release commit 1d6d229, `doc/release.rst`), judges the
previous outline (W12 and W13, E11 and E12), whose starting utilization of
55.0% stood open.

On W15 and E13 the project checks pass: the floorplan check with nothing
pending (53.1% starting utilization, containment 0 in every unit), the
clock report of each revision (every bank lead inside its window), scan
shift, the four-state simulation of both RTL revisions, `make
guard-count` and `make guard-frozen-count`, and both hand-offs
(`runs/handoff_base_w15.txt`, `runs/handoff_guard_e13.txt`; `runs/runs.rst`,
The outline for the released RTL).

**Release 1.3**, release commit 1d6d229 (release notes: `doc/release.rst`),
was made on the previous outline. Both revisions passed their whole
sign-offs and release runs there:

| revision | database | whole sign-off, recorded | release runs |
|---|---|---|---|
| base | W12: `make final NUM_CORES=12` from an empty build folder on commit cd81006, then the final stage again on b03d87f (antenna diodes); W13: `make final NUM_CORES=12` from an empty build folder on the release commit, whose final netlist is W12's byte for byte | W12: `SIGNOFF PASS xcvr: 30 passed` (commit b03d87f) | L12 on a0f0e8e (W12) and L14 on 1d6d229 (W13): `SIGNOFF PASS xcvr: 31 passed` each (`runs/release_base_l12.txt`, `runs/release_base_l14.txt`) |
| impulse-noise guard | E11: `make guard NUM_CORES=6` on W12's database at b03d87f; E12: the same on W13's at 1d6d229 | G13 on a0f0e8e (E11): `SIGNOFF PASS xcvr_guard: 31 passed` | L15 on 1d6d229 (E12): `SIGNOFF PASS xcvr_guard: 32 passed` (`runs/release_guard_l15.txt`) |

W13 and E12 are W12 and E11 built again from the release commit on a new
machine of the same kind, after the machine that held W12's and E11's
build folders was shut down during the guard's first release run on the
release commit (L13, no verdict). They print W12's and E11's figures at
every stage, and L14 read L12's sign-off figures to the last digit
(`runs/runs.rst`, Release 1.3). The release commit differs from
a0f0e8e in the guard's rows of `runs/signoff.csv` (written by G13), the
renumbered selections of two formal scripts and the run records.

On these databases the project checks pass: the clock report of each
revision (all 11 bank leads inside the plan's window; W12, W13, E11 and
E12), `make guard-count` (7 cells; E11, E12) and `make
guard-frozen-count` (31 tie cells removed, none added or moved; G13,
L15), the scan shift of W12 and E11, the four-state simulation of both RTL
revisions, the floorplan check with containment 0 in every unit, and the
hand-offs (`runs/handoff_base_l12.txt`, `runs/handoff_base_l14.txt`,
`runs/handoff_guard_l15.txt`); `runs/runs.rst`, Release 1.3. The starting
utilization read 55.0% on that outline, and the current layout closes it.

Release 1.3 differs from release 1.2 (commit bd345b8) in three ways:

- The RTL answers every access with no receive strobe and keeps
  `fe_nco_step` at `TR_NOMINAL` through a core reset (commit bd5b966;
  design review, Accesses with no receive strobe). A write to
  `FFE_COEF[0]`, or to the last word of an echo lane or feedback bank in
  the hold, used to wait for the next receive frame. The bench runs
  `hold_access` and `nco_reset` fail on the RTL before the mend and pass
  after it in both revisions. The mend adds about 42,000 um2 of cells, so
  on release 1.3's outline the starting utilization read 55.0% against
  52 +- 2. `flow/scan.tcl` drives the pin of an output flop
  that resets to 1 from its inverted output (A1), which the floorplan
  check now tests for every output.
- Placement holds each channel's units in a region while the global placer
  runs (commit 0b3d21a, `flow/unit_regions.tcl`; `runs/placement.rst`,
  P11; design review K15 to K17). Every unit's containment figure reads 0
  (release 1.2: 37, 11, 10 and 2). The route stage runs its repair through
  `guarded` against RSZ-0074 (commit 359e03d, K18).
- The final stage adds antenna diodes where the route stage's repair left
  a gate over the ratio (commit b03d87f, `flow/antennas.tcl`).

Release 1.2's records (`runs/release_base_l10.txt`,
`runs/release_guard_l11.txt`, `runs/handoff_base_l10.txt`,
`runs/handoff_guard_l11.txt`, and W6 and E10 in the run records) and
those of 1.1 and 1.0 are superseded. W9 to W11 were stopped: W9 for the
inverter at `fe_nco_step[19]`'s pin, W10 because a netlist one inverter
smaller sent global placement another way and spread the decoder (-16.7
ns at the clock tree), W11 because the flop's rebuild missed the pin's
buffer (`runs/route.rst`, W9 to W12).

Release runs go one at a time: a first pair of release runs on fc96fe8,
L4 and L5, side by side at 7 threads each, failed sign-off's rtl check,
whose register pairing has a fixed time budget (`runs/runs.rst`, The rtl
check under load).

![Routed design, run W15](runs/xcvr_route_w15.png)

![Placed design by unit, run W15 (`make place-units`)](runs/xcvr_place_units_w15.png)

![Guard revision, run E13: the nets that the ECO touched (`make guard-image`)](runs/xcvr_guard_e13_eco.png)

Release 1.3's pictures of W12 and E11 are `runs/xcvr_route_w12.png`,
`runs/xcvr_place_units_w12.png` and `runs/xcvr_guard_e11_eco.png`.
Release 1.2's pictures of W6 and E10 are `runs/xcvr_route_w6.png`,
`runs/xcvr_place_units_w6.png` and `runs/xcvr_guard_e10_eco.png`; 1.0's,
of W5 and E9, `runs/xcvr_route.png`, `runs/xcvr_place_units.png` and
`runs/xcvr_guard_eco.png`.

## Targets

Figures come from the runs named in the last column, whose records are in
`runs/` (`runs/runs.rst` has the table, `runs/route.rst` the routed runs,
`runs/signoff.csv` the recorded figures of W15, the base, and G14, the
guard). The base's sign-off figures are those of W15's recorded whole
run (`runs/signoff_base_w15.txt`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 137.5 MHz (7.272 ns), slow corner, 5% OCV, 220 ps uncertainty | +0.066 ns at the slow corner, +2.264 typical, +2.705 fast; shift mode +5.887 | W15 |
| hold, both corners | 50 ps uncertainty | met at every corner in both modes: worst +0.119 ns slow, +0.098 typical, +0.047 fast | W15 |
| slew, capacitance, fanout | Liberty's limits | met at every corner in both modes (`electrical` 19 of 19): worst slew 0.564 ns at a bank data pin (0.595 allowed), worst bank output 36.7 fF (64 allowed), fanout 8 at most (8 allowed) | W15 |
| clock-pin slew | at most 150 ps at the typical corner | met, worst 34.1 ps (`clocks` 16 of 16) | W15 |
| bank clock leads | the plan's window, 0.90 to 1.00 ns slow and at least 0.45 ns fast; four banks to 1.05 ns while their own slack holds | all 11 inside their windows: 0.950 to 0.994 ns slow in the plan's window for seven, the decoder (1.016), feedback bank 1 (0.983) and both precoder banks (1.007, 1.011) in their own window to 1.05 ns; at least 0.454 ns fast | W15 (`make clock-report` on its sign-off's parasitics) |
| throughput | at most 96 cycles a symbol, at least 5.696 Mb/s | 96.00 cycles a symbol, 5.730 Mb/s | bench `workload` |
| error loop | at most 6 cycles | 6 cycles, from the last echo product to the first updated coefficient, asserted in every echo lane and feedback bank; a feedback bank one cycle late fails it | bench `loop`, sign-off `faults` |
| latency | 2 transmit, 36 receive symbol periods | exactly 2 and 36, checked on every symbol | bench `latency`, `workload`, `retrain` |
| register and bank access time | about 8 `pclk` cycles a register, a bank access within one frame, with or without receive strobes | every access kind answered within its bound with the strobes stopped and before the first strobe after a core reset | bench `hold_access` |
| error-loop stage 5 slack for the late change | at least 1.5 ns at the slow corner | 2.273 ns on sign-off's slow-corner parasitics, from the echo error copy's `error_q[13]` to lane 0's `error_q[10]` | W15 (`make clock-report` on its sign-off's parasitics) |
| size | about 32,000 cells, 6 to 10 lanes | 92,332 logic cells at 6 lanes, 2.9 times the estimate | W15 (`size`) |
| outline | about 2:1, 52% starting utilization, die at most 3,690,000 um2 | 2,596.80 x 1,387.26 um core (1.87:1), die 3,689,757 um2, 53.1% starting utilization (52% would need a die of 3,771,600 um2; the plan, Floorplan, Sizes) | W15 (`make check-floorplan`, sign-off `goals`) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | sign-off `routing`, `grid` |
| static IR drop | 3% a rail | 0.084% (1.01 mV) on VSS and 0.087% (1.04 mV) on VDD at 158.4 mW on the workload, fed over every TopMetal1 pin shape | W15 |
| DRC, LVS | clean | clean: KLayout deck 0 results, LVS 10 of 10, router check clean, antenna clean | W15 |
| modes | functional and scan shift | both timed at slow, typical and fast; 9 scan chains shift through (5,012 cycles at 40 ns) | W15 (`scripts/scan_shift.sh`, run by `make signoff`) |

### Guard revision

Figures of run E13, `make guard NUM_CORES=6` on W15's database
(`runs/eco.rst`, E13), as its recorded sign-off G14 read them.

| figure | E13 and G14 |
|---|---|
| sign-off | G14: `SIGNOFF PASS xcvr_guard: 31 passed` (`runs/signoff_guard_g14.txt`) |
| cells added, removed, moved, resized on the layout (`make guard-count`) | 6, 2, 0, 0: two antenna diodes and four fill cells added, two fill cells removed; 202 spares rewired in place, 33 tie cells freed, 42 other cells rewired; `ECO COUNT PASS: 8` |
| sign-off's frozen figures (G14) | cells_added 0, cells_removed 33 (tie cells of rewired spare inputs, in place with no load), cells_moved 0, cells_resized 0, nets_rerouted 528; `make guard-frozen-count` passes: 33, at most 250 |
| setup, hold | +0.027 ns at the slow corner, from `u_timer.after_go[3]` to the guard's spare register `spare_feedback_error_sdfrbpq_1_1` (base +0.066), +0.047 ns hold (base +0.047) |
| guard path, stage 5 at the slow corner | 1.718 ns at the worst stage-5 endpoint, 2.979 ns from the guard decision (base: 2.273 ns with no guard), on G14's slow-corner parasitics |
| bank clock leads | all 11 inside their windows: 0.954 to 1.014 ns slow, at least 0.454 ns fast |
| electrical, clocks, DRC, LVS | electrical 19 of 19, clocks 16 of 16, DRC 0 results, LVS 10 of 10 (G14) |
| project checks | scan shift (9 chains), four-state, the clock report, `make guard-count`, `make guard-frozen-count` and the hand-off (`runs/handoff_guard_e13.txt`), all on E13 and G14 |

## What is closed and what is open

Closed: the interface and plan (`doc/`), the reference model and its
precision study, the whole RTL at full size, the testbench (twelve runs
from the specification, one of them replaying the reference model's
sessions) with a second bench that compares every port with the reference
model frame by frame, coverage (98.2% of lines, 95.9% of branches) and
mutants in CI, the constraints of both modes, synthesis, the floorplan, the
power grid, scan, spare cells, timing-driven placement, the clock tree with
early bank clocks, routing with repair rounds on the extracted wires, GDS,
the hand-off views and `make signoff` from an empty build folder; the
impulse-noise guard revision through its interface (reviewed, G1 to G8),
model, RTL (define `GUARD`), benches, ECO (`make guard`), whole sign-off and
hand-off; unit containment at 0 in every unit (W12, W15); the starting
utilization inside 52 +- 2 (53.1%, W15) on an outline derived for the
released RTL within the die bound; every access
answered with no receive strobe, and `fe_nco_step` at `TR_NOMINAL` through
a core reset (W12, E11, bench `hold_access` and `nco_reset`); release 1.3
of both revisions (L12, L14, L15), as releases 1.2 on bd345b8 and 1.1 on
fc96fe8 before it, with every bank clock lead inside its window (design
review K10) and the guard ECO's count on sign-off's frozen figures inside
its bar (K12).

What the closure runs C1 to W5 changed (`runs/route.rst`):
- The flow times the slow and fast corners on the wire RC that sign-off
  uses, its extraction scaled by 1.12 and 0.88, from placement on. C1,
  which scaled only the extraction after routing, found -1.13 ns there;
  W2, W4 and W5 found -0.08, -0.06 and -0.06 ns, and their final figures
  equal sign-off's to 2 ps.
- The repair after routing repeats on a new extraction while anything
  misses, three rounds at most, swaps no pins, and repairs slew and
  capacitance 20% inside Liberty's limits: W5 closed setup, slew and
  capacitance in one round, where W4 ended three rounds with two pins
  within 2% over their limits.
- Bank outputs with loads over 150 um away drive a buffer beside the pin:
  W2's three capacitance misses at the bank outputs are gone since W4.
- Registers that the tree builder hung on branch nets go under leaf
  buffers, and clock nets over a fanout of 8 are split (R6's 166 ps clock
  pins and `pclk` fanout of 16 are gone).
- Bank-chain repeaters are `buf_8` every 500 um, and the lead tuning
  charges any lead outside the window. Four banks whose delay chains
  cannot hold 1.00 ns slow at 0.47 ns fast have their own window to
  1.05 ns, granted only while they keep 3.0 ns of input setup and 1.0 ns
  of read hold (the plan, SRAM timing; design review K7 and K8). The
  clock report prints each bank's own input and read slack at both
  corners.
- The error-loop assertions of the echo lanes and the feedback banks
  measure the same interval (design review L1), and sign-off plants a
  feedback bank one cycle late as a project fault.
- The model's case of data mode entered 1,000 frames before the far end is
  explained by one sample clipped during the far end's marker (precision
  study, Data mode ahead of the far end).

What the guard runs E7 to E9 changed (`runs/eco.rst`):
- The ECO's register decode and compare tap base nets by distance, and on
  W5's database they slowed two base paths to -0.05 ns (E7, design review
  K11). `eco/guard_timing.tcl`, a stage of `make guard`, sizes the two base
  buffers on them from `buf_1` to `buf_2` where they stand and routes their
  four nets again (E8 by hand, E9 in one `make guard`).
- `make guard-count` counts the layout's cells added, removed, moved and
  resized, and `make guard-frozen-count` reads the same bar from sign-off's
  frozen figures; `tests/frozen_count.sh` shows the second failing on
  reports one cell over the bar, with a figure missing and with the check
  not run.
- `make guard-image` draws the nets that the ECO touched.

Open, each with its figure in the run records (`signoff/pending` is
empty):
- The release runs of W15 and E13 have not been made; W15 and E13 are
  signed off by their recorded whole runs.
- The starting utilization is 53.1%, inside 52 +- 2 but not at 52%: at
  52% the released RTL needs a die of 3,771,600 um2, over the die bound
  of 3,690,000 um2.
- Setup at the slow corner is +0.066 ns in W15 (W12: +0.207 ns), on
  timing recovery's `ted` accumulator, which the wider spine spreads. A
  chain of 26 `sg13g2_buf_1` that the repair after the clock tree left on
  the path to `u_timing.ted[11]` stays in W15 (`runs/route.rst`, W14 to
  W16).
- The guard's setup slack is +0.027 ns at the slow corner (G14), on a
  path that the ECO made from `u_timer.after_go[3]` to a spare register.
- Six of the twelve `u_fr` port registers lie far from the east edge
  after placement, and nothing holds a port register in its strip
  (design review, U3). The port budgets and skew pass.
- The rtl check passes in both revisions with 41 compare points, all
  carry-save registers that synthesis merged, resting on random runs.
  Sign-off's rtl check pairs merged registers within a fixed wall-clock
  budget; on a loaded machine (L4 and L5) it ran out, and the check failed
  (`runs/runs.rst`, The rtl check under load).
- The synthesized core is 2.9 times the specification's estimate of
  32,000 cells (within the sign-off bound of 96,000).
- The `gain_track` run drops the far-end gain by 0.1 dB, not the 1 dB of the
  design review's case (`doc/precision.rst`).
- Mutants: the design's own bench catches 29 of 30 (96.7%) and 17 of 20
  (85.0%) in both revisions (L12 and the function checks of CI on
  a0f0e8e), over the bars that bind at a release (85% and 70%). The
  survivors are 2, 100, 101 and 105 in both revisions; the mend
  renumbered 1.2's 111 and 104 as 101 and 105. On the RTL of a0f0e8e, 2 is
  proved equivalent and 101 by a proved property and a short argument
  (`tests/formal/coding_step.sby`, `tests/formal/lane_hold.sby`). For
  100, `tests/formal/feedback_hold_run.sby` proves that the mutant's
  engine clock is never gated; that the free clock changes no output is
  argued, and its miter with the RTL's frame timer (task `timer` of
  `tests/formal/feedback_clock.sby`) timed out after 90 minutes on the RTL
  of release 1.2. The miter of 105 (1.2's 104) timed out after three hours
  on that RTL; it is equivalent by argument only, and neither long miter
  was run on the mended RTL (`runs/mutants.rst`; design review K14).
  Survivor 94, listed as equivalent in 1.1, is not
  (`tests/formal/decoder_accept.sby`), and the resets run catches it.
- APB timing: the handshake run checks the earliest `apb_ready` of an
  access that starts as `preset_n` rises, and sign-off plants a request
  raised too early as a fault of both revisions
  (`tests/cases/apb_raise.patch`). No run checks when a back-to-back access
  ends: a request raised while the last acknowledge is still crossing would
  only end such an access one `pclk` cycle sooner in some clock phases,
  with the right data (`runs/mutants.rst`, A request raised too early after
  `preset_n`).
- The guard ECO's scripts: `eco/guard_timing.tcl` repeats the refill of
  `eco/antenna_diodes.tcl` and the route-and-check block of
  `eco/guard.tcl` instead of sharing them. Its list of buffers to size is
  W5's and serves only a base built at W5's commit 1120276, with
  `GUARD_RESIZES` empty; E10 and E11 ran with the default `none` and sized
  nothing.

## RTL freeze

RTL freeze was declared on the RTL of commit 4c17f8b. Commit d1f318b moved
stage 2 of the error loop into the pair adder and dropped the `even_coef`
registers (`runs/placement.rst`). Commit bd5b966 mended accesses with no
receive strobe and `fe_nco_step` through a core reset (design review,
Accesses with no receive strobe). Apart from these two, the RTL has
changed since the freeze only in code that synthesis does not see: the
error-loop assertions, and the guard revision's logic behind the `GUARD`
define. The base netlist of the release commit 1d6d229 is W12's and
W13's byte for byte, and W15 was laid out from the same netlist.

## Building

The tools are those of the machine: `signoff` (the sign-off command, which
the project needs and does not carry), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, coverage and mutants for the base and for the guard revision, then the base's flow through placement and its placement, floorplan and early constraint checks |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/xcvr/3_place.odb` |
| `make place-timing` | setup timing of the placed design after a repair, by unit |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the saved database of the one before; routing includes a repair on the extracted wires |
| `make views` | the LEF abstract and the slow, typical and fast Liberty views of the final database, each view in a session of its own, then their check |
| `make clock-report` | clock insertion, port-register skew, bank clock leads and stage-5 slack of the final database, on sign-off's corner parasitics where given (`CLOCK_SLOW_SPEF`, `CLOCK_FAST_SPEF`) |
| `make place-units` | a picture of the placed cells coloured by unit, with the regions and banks |
| `tests/late_feedback_bank.sh` | the error-loop assertion against a copy of the RTL whose feedback banks run one cycle late (sign-off runs the same patch under `faults`) |
| `DESIGN_JSON=designs/xcvr_guard.json SYNTH_DIR=build/xcvr_guard yosys -c flow/synth.tcl` | the guard revision's netlist |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/xcvr.toml` (with `SIGNOFF_ARGS=--record` to write `runs/signoff.csv`), the project's own checks and the base hand-off |
| `make handoff REVISION=base` or `guard` | one revision's hand-off folder in `build/handoff/` (GDS, LEF, a Liberty view and a SPEF a corner, netlist, both SDCs, pin table), its manifest and its check, from that revision's final database and sign-off report |
| `make guard` | the guard revision: its synthesis, then `eco/guard.tcl` on the base's final database, the final report and GDS, into `build/xcvr_guard/` |
| `make guard-timing` | the setup repair after the ECO: named base buffers sized up where they stand and their nets routed again (`eco/guard_timing.tcl`); `make guard` runs it. The list is W5's unless `GUARD_RESIZES` names another base's list or `none` |
| `make guard-count` | cells added, removed, moved and resized by the ECO on the layout, against the bar of 250 |
| `make guard-frozen-count` | cells added, removed and moved from sign-off's frozen figures (`build/signoff/xcvr_guard/report.json`), against the bar of 250 |
| `make guard-image` | a picture of the guard's routed layout with the nets that the ECO touched |
| `signoff run signoff/xcvr.toml --release`, `signoff run signoff/xcvr_guard.toml --release` | the release runs of the two revisions, on their built databases |

To build both revisions and their hand-offs from a clean checkout, as W15
and E13 were (on a machine of 15 cores):

1. `make final NUM_CORES=12`: the base to GDS (W15: 76 minutes from
   placement to GDS), then `make signoff NUM_CORES=8
   SIGNOFF_ARGS=--record` for the base's whole sign-off, its project checks
   and hand-off (W15's took 76 minutes beside the guard's ECO and
   sign-off).
2. `make guard NUM_CORES=6`: the guard's synthesis and ECO on the base's
   `build/xcvr/final.odb` (E13: 36 minutes). `GUARD_RESIZES` is `none` by
   default, so no base buffer is sized. Then `signoff run
   signoff/xcvr_guard.toml -j 7 --record` (G14), started after the base
   sign-off's rtl check.
3. For a release, `signoff run signoff/xcvr.toml --release -j 9`, then
   `signoff run signoff/xcvr_guard.toml --release -j 12` on a commit that
   holds both revisions' rows of `runs/signoff.csv` (release 1.3: L14 27
   minutes, L15 49 minutes). Run them one after the other: side by side at
   7 threads each (L4, L5) sign-off's rtl check ran out of its time
   budget.
4. `make clock-report` with sign-off's parasitics (`CLOCK_SLOW_SPEF`,
   `CLOCK_FAST_SPEF`); for the guard database, `scripts/clock_report.tcl`
   in openroad with `CLOCK_DB=build/xcvr_guard/final.odb`,
   `CLOCK_STAGE5_RESERVE=0` and the guard run's parasitics in the
   environment, since the make target takes the base's database; `make
   check-floorplan`, `make guard-count`, `make guard-frozen-count`,
   `scripts/scan_shift.sh` on each final database, `scripts/four_state.sh`
   (with `DESIGN_JSON=designs/xcvr_guard.json` for the guard), then `make
   handoff REVISION=base` and `make handoff REVISION=guard` (2 minutes
   each at `NUM_CORES=2`). `make signoff` runs the base's share of these.

The flow repeats exactly at a fixed thread count: the rebuild L8 gave W6's
netlist to the byte and W6's sign-off figures, and L9 E10's and L7's; W13
gave W12's final netlist to the byte and, in L14, L12's sign-off figures;
W15's placement, made twice, had the same checksum both times.
Synthesis reads `design.json`, whose bench run list changed after W12,
so a build folder made before that change runs every stage again.

Each stage keeps its database under `build/xcvr/` and runs again only when
the content of one of its inputs has changed. `build/` may be a link to a
cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file; the guard revision's logic behind the `GUARD` define |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model (with the guard), line model and precision study |
| `flow/` | constraints, synthesis script, flow settings and the floorplan, grid, scan, spare-cell and clock-tree scripts |
| `scripts/` | the project's own checks: floorplan, placement, scan shift, four-state simulation, placed timing, clock report |
| `tests/` | benches of those checks, the late feedback bank test, formal proofs and miters of the surviving mutants (`tests/formal/`, run with `sby`), and test inputs in `tests/cases/` |
| `signoff/` | the locked limits (the base's and the guard revision's), the sign-off configuration and the open items |
| `doc/` | the plan, the interface, integration notes, the design review and the precision study |
| `runs/` | the run table, run records, report excerpts and layout pictures |
| `designs/` | the design file of the guard revision |
| `eco/` | the guard revision's ECO: its patch by spare site, the patch synthesis onto spare cell types and the binding and routing script |
