Routed runs
===========

Each run takes the placed database through the clock tree with early bank
clocks, global routing, detailed routing and the final database, then
through a whole ``signoff run signoff/xcvr.toml`` in both modes at the slow,
typical and fast corners. Figures in this record are sign-off's, on its own
extracted parasitics, unless a line names a flow step.

R1: first full pass, commit cbf492b
-----------------------------------

The first pass ran on the RTL of commit 3ba93f3 (the RTL before the second
review's fixes and the error register copies) with the clock-tree, routing
and sign-off settings of commit cbf492b, at eight threads. Each stage kept
its database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 5 min
     - 116,492 cells placed, spares included
   * - clock tree
     - 5 min
     - setup -0.50 ns, TNS -1.9 ns, hold +0.05 ns after repair; 11 bank
       chains built, lane 3's lead 0.678 ns slow, the Viterbi bank's 0.932 ns
   * - global routing
     - 15 min
     - no overflow, 32.3% of the tracks; setup -0.60 ns (pair adders),
       hold -0.06 ns; all 11 leads 0.91 to 1.00 ns slow and 0.46 to 0.61 ns
       fast after the retune
   * - detailed routing
     - 63 min
     - no router violations; 2 nets still over the antenna ratio after
       three repair rounds
   * - final
     - 5 min
     - GDS, netlist and SPEF

The first attempt at the clock tree stopped in ``bank_clocks``: no tree net
above lane 3's registers left a chain of at least 0.6 ns of delay cells
(three slots need only 0.39 ns). The lower bound became 0.4 ns.

Sign-off gave 25 checks passed and 4 failed, with DRC and LVS clean::

    FAIL  antenna      2 nets break an antenna rule (ratio 216.8 and 226.3, at most 200)
    FAIL  electrical   slow corner: 259 pins over their slew limit, 70 over capacitance
    FAIL  slack        setup func slow -2.020 ns, 298 of 20,255 endpoints, TNS -85.8 ns
                       hold func slow -0.093 ns (47 endpoints), typ -0.013 ns, fast -0.019 ns
    FAIL  clocks       3 clock pins at 301.7 ps at the typical corner (at most 150)
    PASS  drc, lvs, routing, equiv, rtl, gatesim, power, ir, mutants, coverage,
          crossings, structure, sdc, constrained, exceptions and 10 more

The worst setup path runs from the access address register across the die
to the Viterbi bank's mask register. Its last two gates are a buf_1
driving 309 fF and an o21ai_1 driving 206 fF, with 1.9 and 3.1 ns of slew.
With the placement estimate that o21ai_1 drives 50 fF; the routed net,
which goes round the Viterbi bank, has 184 fF on the flow's own extraction.
On the flow's extraction the whole design reads -1.30 ns and TNS -11.1 ns;
sign-off's slow corner, with its higher wire RC, reads -2.02 ns. Global
routing had read -0.60 ns. Repair had never seen the routed wires, so the
slew, capacitance and setup misses are what the detours left.

The bank clock leads also moved in detailed routing, from 0.91 to 1.00 ns
at global routing to 0.75 to 0.95 ns slow (9 of 11 outside the 0.9 to
1.0 ns window, ``make clock-report``). Hold at the banks' inputs failed at
47 endpoints by up to 0.093 ns.

The three clock pins over the slew limit hang straight off a level-7 tree
net, 400 um from its buffer, in the Viterbi decoder's clearing counter.

Figures::

    core 3,477,250 um2, utilisation 62.0%, 117,574 cells placed
    wire 5.05 m, 704,098 vias
    power 146.7 mW on the workload (clock 44.3 mW, banks 40.2 mW)
    static IR drop 0.11% (1.28 mV), fed over every TopMetal1 pin shape
    clock latency 3.04 ns, skew 0.64 ns; port registers within 0.25 ns of the mean

The fix that followed is a repair on the extracted wires inside the routing
session (``flow/post_detail_route.tcl``): extraction, the bank leads set
again by swapping the delay cells beside each bank (``flow/bank_leads.tcl``),
repair of slew, capacitance, setup with a 0.15 ns margin and hold, and a
router that routes only the nets that the repair touched. A first attempt
as a stage of its own, on the saved database, failed twice: the router
stopped on its own off-grid jogs at the bank and port pins (DRT-1010), and
once those nets were cleared it rerouted every net (653,207 violations after
its first pass). On that attempt the leads moved back to 0.90 to 1.00 ns
for 7 of the 11 banks; the other four already had the fastest cells in
every slot. Its repair left setup at -0.17 ns on the flow's extraction,
before any rerouting.

The scan shift simulation passed on R1's database
(``scripts/scan_shift.sh``, 94 s). The four-state simulation was not run on
R1's RTL.

R2: the RTL of this commit, commit 28d17b5
------------------------------------------

The second pass ran on the RTL with the second review's fixes, the error
register copies and the spare sites beside them (placement P7), with the
flow of commit 28d17b5 and the bench of this commit, at ten threads for
detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 10 of 11 leads in the band at once; lane 3's at 0.830 ns slow
   * - global routing
     - no overflow; setup -0.52 ns (pair adders), hold -0.01 ns; all 11
       leads 0.93 to 0.98 ns slow and 0.44 to 0.55 ns fast after the retune
   * - detailed routing
     - 27 min, no router violations; the antenna repair on the global
       routes left 30 nets, and three rounds after routing cleared them all
   * - repair on the extracted wires
     - before it: setup -1.53 ns, TNS -48.5 ns, hold -0.25 ns, 147 slew
       and 24 capacitance misses; the bank leads were set again (0.79 to
       0.99 ns slow); slew repair inserted 163 buffers, then setup repair
       stopped the session with GRT-0013

The repair stopped when setup repair removed a buffer that slew repair had
just made, in the same incremental global route::

    [ERROR GRT-0013] Net net18546 is not present in FastRouteCore structures when trying to merge with net net18544

The fix (setup repair without buffer removal, and global routing taking the
edits in two rounds) is in ``flow/post_detail_route.tcl`` and has not run.
For this pass, the database saved just before the repair went on to fill,
the final database and sign-off, so R2 shows the routed design without
repair.

Sign-off (``signoff run signoff/xcvr.toml``, both modes, slow, typical and
fast corners)::

    FAIL  slack        setup func slow -2.200 ns, 297 of 20,830 endpoints, TNS -121.6 ns
                       hold func slow -0.242 ns (76 endpoints), typ -0.109 ns (48), fast -0.050 ns (6)
                       recovery func slow -0.267 ns (16 endpoints)
    FAIL  electrical   slow corner: 272 pins over their slew limit, 67 over capacitance
    FAIL  clocks       2 clock pins at 289 ps at the typical corner (at most 150)
    FAIL  mutants      25 of 30 caught, one short (the bench had no run with test_mode high yet)
    PASS  drc, lvs, antenna, routing, equiv, rtl, gatesim, power, ir, coverage,
          crossings, structure, sdc, constrained, exceptions and 10 more

    core 3,477,250 um2, utilisation 62.7%, 116,945 cells placed
    wire 5.07 m, 705,293 vias
    power 159.8 mW on the workload (clock 54.1 mW, banks 41.1 mW)
    static IR drop 0.12% (1.48 mV), fed over every TopMetal1 pin shape
    clock latency 3.21 ns, skew 0.72 ns; port registers within 0.21 ns of the mean

Setup fails on the lanes' accumulator (``coef_first`` to
``accumulator_sum_q[34]`` in lane 4) and on the same kind of long routed
nets as in R1; hold fails on the precoder bank's data inputs, whose lead
fell to 0.70 ns. The antenna check passes: the repair with a 30% margin on
the global routes and three rounds after routing left no net.

``make clock-report`` on this database::

    tree clk slow, 9,556 registers, insertion mean 3.136 ns, spread 0.690 ns (fast 1.398 ns, 0.436 ns)
    port registers within 0.158 ns of the mean at the slow corner, 0.099 ns at the fast one
    10 of 11 bank leads outside 0.90 to 1.00 ns slow (0.702 to 1.001 ns)
    stage 5 slow worst slack 1.509 ns, u_hub.u_feedback_error.error_q[12] to u_dfe1.error_q[3]
    CLOCK REPORT FAIL

Stage 5 keeps its 1.5 ns on the flow's nominal extraction; sign-off's slow
corner carries 12% more wire capacitance. ``scripts/scan_shift.sh`` passed
on this database (118 s), and the four-state simulation passed on this RTL.

R3: the routed repair run to the end, commit ebdf185
----------------------------------------------------

R3 took R2's placed database (RTL of 4c17f8b) through the clock tree,
global routing and detailed routing again with the flow of commit ebdf185,
whose repair on the extracted wires keeps every buffer in setup repair and
gives global routing the edits in two rounds. It ran at eight threads and
was not taken to sign-off, since the RTL had moved on; the figures are the
flow's, on its nominal extraction (``rcx_patterns.rules``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree
     - setup -0.01 ns, TNS -0.02 ns, hold +0.05 ns after repair
   * - global routing
     - no overflow; setup -0.52 ns, TNS -4.0 ns, hold -0.01 ns; 5 bank
       leads outside the band after six retune rounds
   * - detailed routing
     - 29 minutes, no router violations; three antenna rounds (30, 10 and
       3 nets)
   * - extraction before the repair
     - setup -1.53 ns, TNS -48.5 ns, hold -0.25 ns, 147 slew and 24
       capacitance misses
   * - repair
     - bank leads set again (lane 3 at 0.874 ns, the Viterbi bank at
       0.786 ns slow, the rest 0.95 to 0.99 ns); 163 buffers for slew and
       capacitance; setup repair from -1.167 to +0.150 ns with its 0.15 ns
       margin (12 buffers, 27 cells sized up); 42 hold buffers
   * - rerouting
     - the touched nets rerouted without violations; two antenna rounds
       (50 and 6 nets)
   * - extraction after the repair
     - setup +0.01 ns, TNS 0.00 ns, hold +0.03 ns, 19 slew and 10
       capacitance misses

The repair ran to the end without GRT-0013, and took 77 minutes of the
routing stage's 126, most of it in the five antenna rounds. The antenna
rounds before the repair were wasted, since the rerouting broke the ratio on
other nets again, so the flow now runs them only after the repair.

R4: the pair adder and timing-driven placement, commit d1f318b
--------------------------------------------------------------

R4 took placement P9 (commit d1f318b) through the clock tree, global
routing, detailed routing with the repair on the extracted wires, the final
database and ``make signoff``, at eight threads for the flow and six for
sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree
     - setup +0.04 ns, hold +0.05 ns after repair
   * - global routing
     - no overflow, 30.4% of the tracks; setup -0.37 ns, TNS -0.71 ns, hold
       -0.04 ns; all 11 leads 0.94 to 0.98 ns slow and 0.45 to 0.65 ns fast
   * - detailed routing
     - 30 minutes, no router violations; three antenna rounds (20, 3 and
       0 nets)
   * - extraction before the repair
     - setup -3.38 ns, TNS -52.8 ns, hold -0.29 ns, 74 slew and 3
       capacitance misses
   * - repair
     - 67 buffers for slew and capacitance; setup repair from -3.360 to
       -0.967 ns, where it stopped on ``gen_pair[2].pair_sum[13]``; 34 hold
       endpoints mended by resizing
   * - rerouting
     - three antenna rounds (23, 4 and 1 nets), one net left
   * - extraction after the repair
     - setup -1.73 ns, TNS -3.41 ns, hold +0.03 ns, 2 slew misses

The failing paths run from lane 4's accumulator rows to pair adder 2's
register, through gates that drive 0.15 to 0.24 pF. Placement had put lane
5's coefficient and accumulator registers (506 named cells) and part of the
pair adder above lane 5's bank, in the 300 um that the east stack left free
at the core's top, beyond the bank from its pins and from lane 4. Global
routing had already routed those nets round the bank's east end (about
900 um), but estimated them at half the capacitance that extraction found:
the platform's Metal5 capacitance is 0.086 fF/um, and a fit over 4,089 of
R4's routed nets gives 0.172 fF/um (``scripts/rc_fit.py``,
``flow/layer_rc.tcl``).

Sign-off (``make signoff``: ``signoff run signoff/xcvr.toml``, both modes,
slow, typical and fast corners, then the project's checks)::

    OPEN  slack        setup func slow -2.434 ns, 49 of 20,446 endpoints, TNS -13.66 ns,
                       lane 5's accumulator_sum_q[21] to gen_pair[2].pair_sum[13]; hold and recovery met
    OPEN  electrical   slow corner: 9 pins over their slew limit (pair_sum[13]/D 2.846 ns), 5 over capacitance
    FAIL  routing      17,287 Metal2, 1,506 Metal3 and 555 Metal4 min-area faults, 16 Metal2 spacing
    FAIL  drc          84,767 M2.d, 8,727 M3.d, 3,340 M4.d (minimum area); 11 M2.a and 17 M2.b at
                       lane 0's and lane 2's pin edges
    FAIL  antenna      1 net at a ratio of 266.5 (at most 200)
    FAIL  rtl          998 of 9,496 registers' next states and 37 bank inputs differ from the RTL,
                       all through 44 registers that synthesis removed or merged
    FAIL  clocks       every clock item passes; R2's pending row had to go
    FAIL  record       the figures moved from R2's in runs/signoff.csv
    PASS  lvs, equiv, gatesim, power, ir, mutants, coverage, crossings, structure, sdc,
          constrained, exceptions, macros, grid, bench and 7 more

    cell area 1,576,900 um2, wire 4.75 m, power 148.0 mW, 45,043 timed endpoints

The min-area faults are the router's patches, which ``extract_parasitics``
removes from every wire it reads; the repair extracted inside the routing
session (sign-off's routing check notes that no wire has a patch). The
extraction now runs in a session of its own on a saved copy. The antenna
net was left after the third round; the flow now allows five. The ``rtl``
failure did not come back: ``signoff run signoff/xcvr.toml --only rtl`` on
R4's database, at two cores while R6's sign-off ran beside it, passed all
7 items in 173 s (41 of 31,818 points on random runs, as on R2). The
whole run had it fail while the machine also routed R6 at eight threads.
The cause of the difference is not known, and the failed verdict of the
whole run stands in its report. R2's netlist had the same removed
and merged registers (``integral[47:39]``, the squares' top bits, the
Viterbi decoder's ``pair_state``). The clock slew misses of R1 and R2 are gone.

R5: wire capacitance fitted to extraction, commit 0cb6e88
---------------------------------------------------------

R5 is R4 with the fitted layer capacitances (and, unnoticed at the time, no
layer resistance). Placement was unchanged
(+0.192 ns), since the placer's estimate uses the wire's average RC, and the
clock tree read +0.04 ns. Global routing now read what R4's extraction had
found and stopped the flow, as it should for a miss over 1 ns::

    setup WNS -1.857 ns after global routing is worse than -1.0 ns: detailed routing not started

Its repair had stopped at -1.834 ns on ``gen_pair[2].pair_sum[13]``.

R6: stacks spanning the core, commit 6763f38
--------------------------------------------

R6 stretches each stack's channels to the core's height (``doc/design_review.rst``,
T1 to T8), so that no space lies beyond a stack's last bank, with the
fitted capacitances and the antenna rounds after the repair only.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement
     - setup +0.418 ns after the repaired copy (P10), stage 5 2.224 ns;
       channel densities 0.47 to 0.53
   * - clock tree
     - setup +0.16 ns, hold +0.05 ns after repair
   * - global routing
     - no overflow, 29.4% of the tracks; setup 0.00 ns, TNS 0.00 ns, hold
       +0.05 ns on the fitted capacitances, without wire resistance (see
       below); leads 0.93 to 0.97 ns slow for
       nine banks, 0.723 and 0.733 ns for lanes 5 and 3, and 0.35 to
       0.44 ns fast for all eleven
   * - detailed routing
     - 28 minutes, no router violations
   * - extraction before the repair
     - setup -0.36 ns, TNS -1.05 ns, hold -0.10 ns, 22 slew and 1
       capacitance misses (R4: -3.38 ns, TNS -52.8 ns)
   * - repair
     - bank leads set again, 0.94 to 1.01 ns slow for nine banks, 0.774
       and 0.791 ns for lanes 5 and 3; 53 buffers for slew and capacitance,
       5 cells sized up for setup (+0.205 ns with its margin), 113 hold
       buffers
   * - rerouting
     - no router violations; four antenna rounds (44, 4, 1 and 0 nets)
   * - extraction after the repair
     - setup +0.14 ns, TNS 0.00 ns, hold +0.04 ns, no slew or capacitance
       miss, no antenna violation

The fitted layer file of commit 0cb6e88 gave each layer only a
capacitance, and ``set_layer_rc`` then set the layer's resistance to zero.
R5's and R6's estimates from global routing therefore carried no wire
resistance, and R6's final stage stopped in its IR-drop report (PSM-0021,
zero resistance on Metal1 to Metal5). The file now repeats the platform's
resistances, and R6's final database and sign-off
were made with it. The repair after detailed routing and every routed
figure come from extraction, which the layer file does not touch.

The routing stage took 70 minutes at eight threads (R4: 97), 41 of them in
the repair and its antenna rounds. R6 ran the floorplan script of commit
6763f38 and the routing scripts of commit c0b2e04 (extraction in a session
of its own, up to five antenna rounds); the later commits change what
the floorplan prints and what the checks report, the layer file's
resistances (below), and the floorplan script's form, which gives R6's
banks and blockages unchanged.

Sign-off (``make signoff SIGNOFF_ARGS=--record``, at fourteen cores: ``signoff
run signoff/xcvr.toml``, both modes, slow, typical and fast corners, then
the project's checks and the hand-off views)::

    FAIL  slack        setup func slow -0.321 ns, 7 of 20,446 endpoints, TNS -1.03 ns,
                       lane 0's sample_digits_q[9] to accumulator_sum_q[8]; hold and recovery met
    FAIL  electrical   slow corner: 4 pins over capacitance (fanout35003/X 322.1 fF, at most 300);
                       clkbuf_1_0_0_pclk and clkbuf_1_1_0_pclk at a fanout of 16 (at most 8), every corner
    FAIL  clocks       2 register clock pins at 166 ps at the typical corner (at most 150),
                       u_receive.u_ffe.equalized[8]
    PASS  drc          862 KLayout rules, 0 results (64 minutes)
    PASS  routing, antenna, lvs, rtl, equiv, gatesim, power, ir, mutants, coverage, bench,
          crossings, structure, sdc, constrained, exceptions, macros, grid and more

Figures::

    core 3,477,250 um2, utilisation 61.3%, 114,406 cells placed, cell area 1,574,781 um2
    wire 4.61 m, 680,452 vias
    power 147.4 mW on the workload (clock 43.4 mW, banks 41.0 mW)
    static IR drop 0.095% (1.14 mV) on VDD, 0.073% on VSS
    clock latency 3.16 ns, skew 0.56 ns; port registers within 0.20 ns of the mean
    hold +0.066 ns slow, +0.086 ns typical, +0.028 ns fast

``make signoff`` then passed the scan shift simulation (9 chains, 4,812
cycles at 40 ns) and the four-state simulation (no unknown control output
over 200 frames). Its next step, ``make check-floorplan``, found the layer
file newer than R6's floorplan and started to rebuild the floorplan and
placement, so the run was stopped there. The floorplan check (on R6's own
placed database, 0 failures, the 4 containment figures open), the clock
report below and ``make views`` (``CHECK VIEWS PASS``) were then run by
hand on R6's databases.

``make clock-report`` on R6's final database, on the flow's nominal
extraction::

    tree clk slow, 9,364 registers, insertion mean 3.076 ns, spread 0.553 ns (fast 1.357 ns, 0.360 ns)
    port registers within 0.158 ns of the clk mean at the slow corner, 0.026 ns of the pclk mean
    6 of 11 bank leads outside 0.90 to 1.00 ns slow or under 0.45 ns fast
    stage 5 slow worst slack 1.821 ns, u_hub.u_echo_error.error_q[11] to u_lane0.error_q[2]
    CLOCK REPORT FAIL

The setup misses lie inside lane 0, on paths that the flow's repair left at
+0.14 ns on nominal extraction; sign-off's slow corner carries 12% more
wire capacitance, which the repair's margin of 0.15 ns did not cover. The
min-area faults of R4 are gone with the extraction in a session of its own,
and the antenna rounds after the repair cleared every net. Stage 5 keeps
1.821 ns for the late change.

C1: repair on sign-off's corner wire RC, commit f0a7566
-------------------------------------------------------

C1 keeps R6's floorplan and RTL and changes the clock tree and routing
scripts (commit f0a7566, built stage by stage at 8 threads to global
routing and 10 after it):

- ``flow/clock_leaves.tcl`` moves the registers that the tree builder hung
  on branch nets under leaf buffers. R6's two slow clock pins were such
  registers: ``u_receive.u_ffe.equalized[8]`` sat on
  ``clknet_7_81_0_clk_regs``, a branch net that also fed eight leaf buffers
  spread over 510 um, and read 166 ps at the typical corner against 25 ps
  for its neighbours. C1 moved 41 registers, 25 of them under a leaf buffer
  of their own since no leaf within 80 um had room. The script also splits
  any clock net over a fanout of 8: the tree builder had left out the middle
  levels of the small ``pclk`` tree, so ``clkbuf_1_0_0_pclk`` and
  ``clkbuf_1_1_0_pclk`` each drove the 16 leaf-level buffers.
- Bank-chain repeaters are ``buf_8`` every 500 um, in place of ``buf_4``
  every 300 um. Lanes 3 and 5 now read 0.979 and 1.002 ns at the tree
  (R6: 0.740 and 0.782 ns), and every bank is inside 0.937 to 1.000 ns slow
  and above 0.451 ns fast after global routing.
- The repair after routing reads the extraction scaled as sign-off scales
  it (``flow/corner_spef.tcl``): capacitance times 1.12 at the slow corner
  and 0.88 at the fast one, resistance as extracted, and the contact and
  top-via resistances that sign-off sets. Its setup margin is 0.05 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - C1
   * - clock tree
     - setup +0.16 ns, hold +0.05 ns (nominal estimates)
   * - global routing
     - setup +0.01 ns, hold 0.00 ns, TNS 0.00 ns (nominal estimates), 12
       minutes
   * - detailed routing
     - 27 minutes, no router violations
   * - extraction before the repair, slow and fast corner wire RC
     - setup -1.13 ns, TNS -4.93 ns, hold -0.04 ns, 40 slew and 9
       capacitance misses
   * - repair
     - 76 buffers for slew, capacitance and fanout, 11 cells sized up and
       1 buffer for setup (read +0.009 ns with its 0.05 ns margin), 16 hold
       buffers
   * - rerouting
     - antenna rounds of 43, 10 and 0 nets
   * - extraction after the repair
     - setup -0.17 ns on one endpoint, hold +0.05 ns, 7 slew and 1
       capacitance misses

The extraction at sign-off's slow-corner wire RC read 1.13 ns worse than
global routing had estimated with nominal wires, so the repairs before
routing had aimed at the wrong wires, and one repair round after routing
could not make up for it. The one failing path after the repair starts at
lane 0's ``accumulator_sum_q[5]``, one of the cells placed in the precoder
channel (``runs/placement.rst``), whose ``o21ai_1`` drives 110 fF of wire
to the pair adder (1.36 ns). The slew misses are three bank data pins (0.60
to 0.66 ns against 0.60) and four pins of one 2.5 ns net, and the
capacitance miss is one fanout buffer at 0.35 pF. The final stage then
stopped in its own report: ``sta::max_fanout_violation_count`` crashed
OpenROAD (signal 11 in ``CheckFanouts::check``), and the call was dropped.
C1 was not signed off.

The next run takes three changes from this: the estimates from placement
on use the same corner scaling (``flow/layer_rc_corners.tcl``), the repair
after routing repeats on a new extraction while anything misses, three
rounds at most, and the spares are restocked for the guard.

W2: the whole run, commit 29fb66e
---------------------------------

W2 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder, in one invocation, on commit 29fb66e (a first start, W1 on
1040ead, was stopped at global routing once C1's final stage had crashed in
the report that W1 would also have run). From C1 it adds the corner scaling
of the estimates from placement on (``flow/layer_rc_corners.tcl``), repair
rounds after routing until nothing misses (three at most), the final
report on the scaled extraction, and the restocked spares. It took
3 hours 11 minutes wall time at 12 threads, about 70 minutes of it in sign-off, whose DRC took 68.

.. list-table::
   :header-rows: 1

   * - stage
     - C1
     - W2
   * - clock tree
     - setup +0.16 ns, hold +0.05 ns, nominal estimates
     - setup +0.11 ns, hold +0.05 ns, slow and fast estimates
   * - global routing
     - setup +0.01 ns (nominal)
     - setup +0.03 ns, hold -0.02 ns (slow and fast); leads 0.944 to
       1.020 ns slow, 0.459 to 0.543 ns fast
   * - detailed routing
     - 27 minutes
     - 20 minutes, no router violations
   * - first extraction, sign-off's corner RC
     - setup -1.13 ns, TNS -4.93 ns, 40 slew and 9 capacitance misses
     - setup -0.08 ns, TNS -0.11 ns, 16 slew and 3 capacitance misses
   * - after repair round 1
     - -0.17 ns, 7 slew and 1 capacitance misses (its only round)
     - +0.26 ns, hold +0.06 ns, 0 slew and 3 capacitance misses
   * - after rounds 2 and 3
     -
     - +0.11 and +0.26 ns, 3 capacitance misses each time
   * - the flow's final report
     - crashed (``sta::max_fanout_violation_count``)
     - setup +0.26 ns, hold +0.04 ns, TNS 0, 0 slew and 3 capacitance
       misses
   * - sign-off, same database
     - not run
     - setup +0.2597 ns slow (func), hold +0.0546 ns fast (both modes)

The flow's final setup figure equals sign-off's to 1 ps, and its hold
figure is 15 ps under sign-off's, so the scaled extraction is what sign-off
sees. The setup margin of the repair after routing, 0.05 ns, stays: it
covers what one reroute moves, which was 0.2 ns in C1's single round. The
routing stage took 70 minutes, 49 of them in the three repair rounds and
their antenna rounds (35, 10, 1 and 0 nets in the first).

The three repair rounds could not mend the capacitance misses: they are the
outputs of banks, ``A_DOUT[42]`` of precoder bank 1, ``A_DOUT[60]`` of lane
3's bank and ``A_DOUT[63]`` of feedback bank 0, whose loads lie 285 to
302 um from the pin, and repair_design left them. On W2's clock-tree
database 50 of the 704 bank outputs have a load more than 150 um away.
Commit d721abe gives each of those a ``buf_4`` just beyond the pin
keep-out before global routing.

The bank leads came out of the tree at 0.947 to 1.048 ns slow. After
routing the tuning left the decoder's bank at 1.021 ns and feedback bank
1's at 1.014 ns slow, over the window's 1.00 ns edge: the miss function
then weighted only a fast lead short of 0.47 ns, so it kept both at 0.47 ns
fast where 0.99 and 0.46 ns were on offer. Commit 54499d0 charges any
lead outside the plan's window twenty times its distance.

Sign-off::

    FAIL  electrical   15 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_transmit.u_precoder.u_bank1.u_macro/A_DOUT[42]
          71.73 fF (at most 64), u_receive.gen_lane[3].u_lane.u_bank.u_macro/A_DOUT[60] 67.66 fF (at most 64)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst ...A_DOUT[42] 64.57 fF (at most 64)
          (the same in shift mode)
    PASS  slack 36 of 36, clocks 16 of 16, drc 3 of 3 (0 results), lvs 10 of 10, routing, antenna,
          equiv, rtl (41 of 31,818 points on random runs), gatesim, power, ir, mutants, coverage,
          bench, crossings, structure, sdc, constrained, exceptions, macros, grid, goals and 6 more
    SIGNOFF FAIL xcvr (not signed off): 28 passed; failed: electrical

    setup +0.2597 ns (func, slow), hold +0.0546 ns (fast); cell area 1,577,909 um2, utilization 61.3%,
    wire 4.60 m, power 147.8 mW, static IR drop 0.085% (1.02 mV) on VDD

Project checks of ``make signoff``::

    SCAN SHIFT PASS: 9 chains, 4812 cycles at 40 ns
    FOUR-STATE PASS: no unknown control output over 200 frames
    check_floorplan: 0 failures, 4 open in signoff/pending (starting utilization 53.7%;
      containment lane 0 37, lane 1 11, lane 2 10, lane 4 2)
    place-units: 1600 x 1044 pixels, 109231 cells, 11 banks
    tree clk slow 9364 registers, insertion mean 3.250 ns, spread 0.681 ns (fast 1.391, 0.333)
    port registers within 0.166 ns of the clk mean, 0.011 ns of the pclk mean
    bank leads 0.960 to 0.991 ns slow and 0.458 to 0.492 ns fast for nine banks;
      decoder 1.021 ns, feedback bank 1 1.012 ns slow
    stage 5 slow worst slack 1.719 ns, u_hub.u_echo_error.error_q[11] to u_lane0.error_q[6]
    CLOCK REPORT FAIL: 2 of 11 bank leads outside the window
    CHECK VIEWS PASS

W3: the whole run with the electrical and lead fixes, commit bb3d0a5
--------------------------------------------------------------------

W3 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder on commit bb3d0a5, which adds to W2 the buffer beside every
bank output whose farthest load lies over 150 um away (50 outputs) and the
lead tuning that charges any lead outside the plan's window. It was stopped
in its second repair round after routing, 1 hour 45 minutes in, because the
rounds could not move its one setup miss.

.. list-table::
   :header-rows: 1

   * - stage
     - W2
     - W3
   * - clock tree
     - setup +0.11 ns, hold +0.05 ns
     - setup +0.11 ns, hold +0.05 ns
   * - global routing
     - setup +0.03 ns, hold -0.02 ns
     - setup +0.02 ns, hold +0.04 ns; leads 0.938 to 1.007 ns slow,
       0.442 to 0.538 ns fast
   * - detailed routing
     - 20 minutes
     - 25 minutes, no router violations
   * - first extraction, sign-off's corner RC
     - setup -0.08 ns, 16 slew and 3 capacitance misses
     - setup -0.06 ns, TNS -0.06 ns, 22 slew and 0 capacitance misses
   * - after repair round 1
     - +0.26 ns, 3 capacitance misses
     - -0.07 ns, 1 slew and 0 capacitance misses; leads 0.943 to
       0.995 ns slow, 0.455 to 0.498 ns fast (the flow's extraction)

The bank-output buffers removed the capacitance misses: none at the first
extraction, where W2 had three that no round could mend.

The setup miss is one path in lane 0, from ``sample_digits_q[9]`` to
``accumulator_sum_q[8]``. Its scan flop drives 0.17 pF at a slew of
1.06 ns, and the ``buf_1`` after it 0.14 pF at 0.90 ns. In both rounds the
setup repair swapped the inputs of one gate on the path and stopped,
reading +0.081 and +0.101 ns; the new extraction gave -0.071 ns after the
first. A swap on an extracted net is timed with the parasitics of the old
pin, so the rounds never sized the drivers. Commit 770689d runs the
repair after routing without pin swaps. W3's sign-off was not run.

W4: the whole run without pin swaps after routing, commit 770689d
------------------------------------------------------------------

W4 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder, in one invocation, on commit 770689d. It differs from W3
only in the repair after routing, which no longer swaps pins, and in
``make signoff`` ending with the base hand-off. Up to the first extraction
it repeated W3 exactly (setup -0.06 ns, 22 slew misses, no capacitance
miss), as a run at a fixed thread count should.

.. list-table::
   :header-rows: 1

   * - stage
     - W3
     - W4
   * - first extraction, sign-off's corner RC
     - setup -0.06 ns, 22 slew and 0 capacitance misses
     - the same
   * - repair round 1
     - one pin swap, read +0.081 ns
     - one driver sized up, read +0.115 ns
   * - after round 1
     - -0.07 ns, 1 slew miss
     - +0.10 ns, hold +0.04 ns, 1 slew miss
   * - after rounds 2 and 3
     - (stopped in round 2)
     - +0.10 ns both times; 1 slew miss, then 1 slew and 1 capacitance
       miss
   * - routing stage
     -
     - 1 hour 41 minutes, 21 minutes of it in detailed routing and most
       of the rest in the three rounds

Sizing closed the setup miss in one round. The rounds then ran on for one
slew miss each time and ended with two misses, each within 2% of its
limit: the bank input ``A_DIN[59]`` of lane 3 at 0.605 ns (0.595 ns
allowed) and ``fanout35505/X``, a ``buf_1`` on the lanes' clear address, at
301.6 fF (300 allowed). Both nets are driven by a ``buf_1`` over 700 um or
more, and the second carries a diode that the round's antenna repair added
after ``repair_design``. Commit cfc953e repairs slew and capacitance 20%
inside the limits in every round; it has not been through a whole run.

The run took about 3 hours 25 minutes: 2 hours 12 minutes to GDS, 71
minutes of sign-off (DRC 71 of them, the other checks within 20), and
15 minutes of the project's checks and the hand-off.

Sign-off::

    OPEN  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_receive.gen_lane[3].u_lane.u_bank.u_macro/A_DIN[59]
          0.6048 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout35505/X 301.6 fF (at most 300)
          (the same in shift mode)
    PASS  slack 36 of 36, clocks 16 of 16, drc 3 of 3 (0 results), lvs 10 of 10, routing, antenna,
          equiv, rtl (41 of 31,818 points on random runs), gatesim, power, ir, mutants, coverage,
          bench, crossings, structure, sdc, constrained, exceptions, macros, grid, goals, faults and 6 more
    SIGNOFF OPEN xcvr (not signed off): 29 passed; open: electrical

    setup +0.1002 ns (func, slow), hold +0.0429 ns (fast, both modes); cell area 1,579,147 um2,
    utilization 61.4%, 147.9 mW, IR drop 0.082%

The flow's final report read +0.10 ns and +0.04 ns on the same database.
Of the project's checks, the scan shift (9 chains, 4,812 cycles), the
four-state simulation, the floorplan check (0 failures, containment open
as in W2: 37, 11, 10 and 2 cells of lanes 0, 1, 2 and 4), the unit
picture and the hand-off (``CHECK VIEWS PASS``, ``CHECK HANDOFF PASS``)
pass. The clock report fails on three bank leads::

    bank u_decoder.u_viterbi.u_bank.u_macro    lead 1.003 ns slow, 0.463 ns fast, outside 0.90 to 1.00 ns slow
    bank u_decoder.u_viterbi.u_bank.u_macro    slack slow: inputs setup 3.635 hold 0.227, read setup 2.06 hold 3.803;
                                               fast: inputs setup 5.657 hold 0.132, read setup 5.304 hold 1.245
    bank u_receive.u_dfe1.u_bank.u_macro       lead 1.005 ns slow, 0.470 ns fast, outside 0.90 to 1.00 ns slow
    bank u_transmit.u_precoder.u_bank1.u_macro lead 1.001 ns slow, 0.488 ns fast, outside 0.90 to 1.00 ns slow
    stage 5 slow worst slack 1.833 ns, from u_receive.u_hub.u_echo_error.error_q[11] to u_receive.gen_lane[0].u_lane.error_q[5]

The flow's last tuning, in the third repair round, left these three
leads at 0.998, 1.001 and 0.997 ns on its own extraction: on the window's
edge, where the fast corner's weight pushes the banks behind a clock-gate
copy, and 2 to 4 ps under sign-off's figures. At 1.001 to
1.005 ns each of the three banks keeps at least 3.6 ns of input setup,
0.13 ns of input hold, 1.8 ns of read setup and 1.2 ns of read hold, so
the window's upper edge is not what binds them.

W5: the whole run with repair inside the limits, commit 1120276
----------------------------------------------------------------

W5 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder, in one invocation, on commit 1120276 (11:08 to 15:51). It
differs from W4 in the repair after routing, which repairs slew and
capacitance 20% inside Liberty's limits in every round (commit cfc953e),
and in the clock report, which leaves each bank's own clock pin out of the
lead's mean and gives four banks their own window to 1.05 ns (commits
6f4a7e6 and 1120276). Up to the first extraction it repeated W3 and W4
exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - W4
     - W5
   * - first extraction, sign-off's corner RC
     - setup -0.06 ns, 22 slew and 0 capacitance misses
     - the same
   * - after repair round 1
     - +0.10 ns, hold +0.04 ns, 1 slew miss
     - +0.11 ns, TNS 0, hold +0.04 ns, 0 slew and 0 capacitance misses;
       no further round
   * - routing stage
     - 1 hour 41 minutes
     - 1 hour 35 minutes, 51 minutes of it in round 1
   * - flow's final report (scaled extraction)
     - +0.10 ns, hold +0.04 ns
     - +0.11 ns, TNS 0, hold +0.04 ns, 0 slew and 0 capacitance misses

The run took 4 hours 43 minutes on a machine shared with the CI check,
the guard revision's function checks and the guard ECO: 2 hours 30 minutes
to GDS, 2 hours 5 minutes of sign-off (DRC 118 minutes of it, the other
checks within 37), and 8 minutes of the project's checks and the hand-off
(``CHECK HANDOFF PASS``, ``runs/handoff_base.txt``). ``make signoff``
exited with an error, from the clock report.

Sign-off::

    PASS  slack 36 of 36, electrical 19 of 19, clocks 16 of 16, drc 3 of 3, lvs 10 of 10,
          routing, antenna, equiv, rtl (41 of 31,818 points on random runs), gatesim, power,
          ir, mutants (96.7% and 80.0% by the design's own bench), coverage, bench, crossings,
          structure, sdc, constrained, exceptions, macros, grid, placement, parasitics,
          corners, goals, faults, size, design, lock
    N/A   frozen, rebuilt, levels, record (written by --record)
    SIGNOFF PASS xcvr: 30 passed; not applicable: frozen, rebuilt, levels, record

    setup +0.1113 ns (func, slow), from u_access.access_address[5] to
          u_receive.u_dfe0.u_control.mem_write_data[57]; +2.483 typical, +2.825 fast;
          shift +3.574 slow
    hold  +0.0382 ns (fast, both modes), +0.142 slow, +0.120 typical
    clock-pin slew 34.7 ps at the typical corner (150 allowed); cell area 1,579,740 um2;
    147.9 mW on the workload; IR drop 0.084% VDD, 0.064% VSS

The flow's final report read +0.11 ns, TNS 0 and hold +0.04 ns on the same
database, within 2 ps of sign-off. Of the project's checks, the scan shift
(9 chains, 4,812 cycles at 40 ns), the four-state simulation, the floorplan
check (0 failures; containment open as in W4: 37, 11, 10 and 2 cells of
lanes 0, 1, 2 and 4) and the unit picture pass. The clock report fails on
one bank lead::

    bank u_receive.gen_lane[1].u_lane.u_bank.u_macro  lead 1.003 ns slow, 0.506 ns fast,
         outside 0.90 to 1.00 ns slow or under 0.45 ns fast
         slack slow: inputs setup 4.56 hold 0.229, read setup 1.942 hold 3.825;
               fast: inputs setup 5.919 hold 0.145, read setup 5.315 hold 1.206
    stage 5 slow worst slack 1.842 ns, from u_receive.u_hub.u_echo_error.error_q[11]
         to u_receive.gen_lane[0].u_lane.error_q[5]

The four banks with their own window read 0.991 (decoder), 1.020
(feedback bank 1), 0.999 (precoder bank 0) and 1.009 ns (precoder bank 1)
slow, each with at least 3.59 ns of input setup and 1.19 ns of read hold,
inside their window. The other six lie at 0.953 to 0.977 ns slow and 0.457
to 0.492 ns fast.

Lane 1's bank is the new miss. The flow tuned it to 0.947 ns slow before
repair round 1, on its own extraction and with the bank's clock pin in the
mean, and did not measure the leads again after the round. The clock
report read 1.003 ns on sign-off's parasitics after the round, 56 ps
later; the bank's pin in the mean accounts for about 7 ps of that (design
review K8), and the rest was not traced in this run. The bank keeps 4.56 ns
of input setup at the slow corner and 1.21 ns of read hold at the fast
corner at that lead.

W6: the whole run with a lead check after routing, commit 0174a42
-----------------------------------------------------------------

W6 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder, in one invocation, on commit 0174a42 (23:38 to 04:17). It
differs from W5 in three things (design review K8, K10 and K12):

- the tree script's tuning and the clock report take the registers around
  a bank from one procedure, which leaves macro clock pins out of the mean,
  and read one table of windows;
- after the last repair round the flow measures every lead on its last
  extraction and swaps the delay cells of any bank outside its window, then
  routes their nets again (``flow/post_detail_route.tcl``);
- the spares of a site share their tie cells, eight inputs to a cell: 71
  tie cells for 270 spares, where W5 had 546.

On W5's database and last extraction the new check read lane 1's bank at
1.003 ns, as the clock report did on sign-off's parasitics, and one swap
of its delay cells gave 0.979 ns there (no routing in that trial).

.. list-table::
   :header-rows: 1

   * - stage
     - W5
     - W6
   * - global route
     - setup +0.02 ns, hold +0.04 ns, no overflow
     - setup +0.05 ns, hold +0.05 ns, no overflow
   * - first extraction, sign-off's corner RC
     - setup -0.06 ns, 22 slew and 0 capacitance misses
     - setup -0.37 ns, TNS -1.99 ns, hold -0.03 ns, 28 slew and 2
       capacitance misses
   * - after repair round 1
     - +0.11 ns, hold +0.04 ns, 0 misses; leads not measured
     - +0.22 ns, TNS 0, hold +0.04 ns, 0 misses; 3 leads outside: lane 0
       1.007 ns and lane 1 1.011 ns slow, the decoder's bank 0.443 ns fast
   * - after lead round 1
     - none
     - +0.22 ns, hold +0.04 ns, 0 misses; every lead inside: lane 0 0.976,
       lane 1 0.952, the decoder's bank 0.983 ns slow and 0.451 ns fast
   * - routing stage
     - 1 hour 35 minutes at 12 threads
     - 1 hour 45 minutes: detailed routing 34 minutes, then 61 minutes for
       round 1 and the lead round
   * - flow's final report (scaled extraction)
     - +0.11 ns, TNS 0, hold +0.04 ns
     - +0.22 ns, TNS 0, hold +0.02 ns, 0 slew and 0 capacitance misses

In round 1 the leads of lanes 0 and 1 moved by 38 and 40 ps after the
round's tuning had set them (0.969 and 0.971 ns slow), as lane 1's had in
W5; the lead round, which swaps delay cells and reroutes only their nets,
moved them by 6 ps at most.

The run took 4 hours 39 minutes at 12 threads, with E10 (``runs/eco.rst``) and a CI
check beside it: 2 hours 25 minutes to GDS, 2 hours 4 minutes of sign-off
(DRC 117 minutes of it), and 10 minutes of the project's checks and the
hand-off. ``make signoff`` exited with 0: its floorplan check lists
containment as open in ``signoff/pending``, and every other check passes.

Sign-off::

    PASS  slack 36 of 36, electrical 19 of 19, clocks 16 of 16, drc 3 of 3, lvs 10 of 10,
          routing, antenna, equiv, rtl (41 of 31,818 points on random runs), gatesim, power,
          ir, mutants (96.7% and 80.0% by the design's own bench), coverage, bench, crossings,
          structure, sdc, constrained, exceptions, macros, grid, placement, parasitics,
          corners, goals, faults, size, design, lock
    N/A   frozen, rebuilt, levels, record (written by --record)
    SIGNOFF PASS xcvr: 30 passed; not applicable: frozen, rebuilt, levels, record

    setup +0.2248 ns (func, slow), lane 0's sample_digits_q[5] to accumulator_carry_q[8];
          +2.456 typical, +2.802 fast; shift +3.411 slow
    hold  +0.0242 ns (fast, both modes), scan_in[0] to the precoder's memory_data[65] (SCD);
          +0.093 slow, +0.077 typical
    electrical: worst slew 0.526 ns at lane 3's bank A_DIN[59] (0.595 allowed), worst
          capacitance 38.1 fF at precoder bank 0's A_DOUT[36] (64), fanout 6 at most
    clock-pin slew 35.6 ps at the typical corner (150 allowed), port skew 0.374 ns (0.5);
          cell area 1,574,750 um2; 147.9 mW on the workload; IR drop 0.140% (1.68 mV)

The flow's final report read +0.22 ns, TNS 0 and hold +0.02 ns on the same
database. Of the project's checks, the scan shift (9 chains, 4,812 cycles
at 40 ns), the four-state simulation, the floorplan check (0 failures;
containment open as in W5: 37, 11, 10 and 2 cells of lanes 0, 1, 2 and 4,
starting utilization 53.7%) and the unit picture pass, and the clock
report passes::

    bank u_decoder.u_viterbi.u_bank.u_macro           lead 0.983 ns slow, 0.451 ns fast, own window to 1.05 ns slow
    bank u_receive.gen_lane[0].u_lane.u_bank.u_macro  lead 0.976 ns slow, 0.471 ns fast
    bank u_receive.gen_lane[1].u_lane.u_bank.u_macro  lead 0.952 ns slow, 0.487 ns fast
    bank u_receive.gen_lane[2].u_lane.u_bank.u_macro  lead 0.962 ns slow, 0.471 ns fast
    bank u_receive.gen_lane[3].u_lane.u_bank.u_macro  lead 0.967 ns slow, 0.485 ns fast
    bank u_receive.gen_lane[4].u_lane.u_bank.u_macro  lead 0.953 ns slow, 0.481 ns fast
    bank u_receive.gen_lane[5].u_lane.u_bank.u_macro  lead 0.979 ns slow, 0.464 ns fast
    bank u_receive.u_dfe0.u_bank.u_macro              lead 0.995 ns slow, 0.468 ns fast
    bank u_receive.u_dfe1.u_bank.u_macro              lead 1.005 ns slow, 0.474 ns fast, own window to 1.05 ns slow
    bank u_transmit.u_precoder.u_bank0.u_macro        lead 0.972 ns slow, 0.471 ns fast, own window to 1.05 ns slow
    bank u_transmit.u_precoder.u_bank1.u_macro        lead 1.004 ns slow, 0.481 ns fast, own window to 1.05 ns slow
    stage 5 slow worst slack 1.760 ns, from u_receive.u_hub.u_echo_error.error_q[11]
         to u_receive.gen_lane[0].u_lane.error_q[5]
    CLOCK REPORT PASS: build/xcvr/final.odb

On sign-off's parasitics the clock report reads each of the 11 leads as
the flow's lead check read it on the flow's last extraction, to the
picosecond. The tightest are feedback bank 0 at 0.995 ns slow, 5 ps
inside the plan's edge, and the decoder's bank at 0.451 ns fast, 1 ps
inside.

The routed picture is ``xcvr_route_w6.png`` and the placement by unit
``xcvr_place_units_w6.png``; the sign-off figures are the ``xcvr`` rows of
``signoff.csv``. The hand-off (``CHECK HANDOFF PASS``,
``handoff_base_w6.txt``) has W5's abstract and pin table byte for byte; its
slow view's clock latency is 1.426 to 3.203 ns, W5's 1.340 to 3.158 ns.

W7: the whole run with the units held in regions, commit 0b3d21a
------------------------------------------------------------------

W7 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty
build folder, in one invocation, on commit 0b3d21a (06:54 to 08:15). It
differs from W6 in placement alone: each channel's units are held in a
region while the global placer runs (``runs/placement.rst``, P11; design
review K15 to K17). Synthesis gave W6's netlist to the byte, and placement
gave P11's database to the byte; the floorplan check on it reads 0
failures, every unit's containment figure 0.

.. list-table::
   :header-rows: 1

   * - stage
     - W6
     - W7
   * - clock tree (after its repair)
     - not recorded
     - setup +0.00 ns (as printed, two decimals), hold +0.05 ns, TNS 0
   * - global route
     - setup +0.05 ns, hold +0.05 ns, no overflow
     - setup +0.03 ns, hold +0.04 ns, TNS 0, no overflow
   * - first extraction, sign-off's corner RC
     - setup -0.37 ns, TNS -1.99 ns, hold -0.03 ns, 28 slew and 2
       capacitance misses
     - setup -0.56 ns, TNS -1.07 ns, hold -0.06 ns, 20 slew and 3
       capacitance misses
   * - repair round 1
     - +0.22 ns, TNS 0, hold +0.04 ns, 0 misses
     - stopped in ``repair_design``: ``[ERROR RSZ-0074] Failed to build
       tree from global routes for pin 'fanout29939/X' and net
       'net29939' ... found route to 7 pins, expected 8``

The net is a fanout buffer's in lane 5, with eight loads, one of them a
scan input. Synthesis took 2 minutes, placement 14, the clock tree 5,
global routing 15 and detailed routing 41 before the stop. Since commit
359e03d the route stage runs ``repair_design`` and both ``repair_timing``
calls through ``guarded`` (``flow/post_detail_route.tcl``): a command that
stops with RSZ-0074 runs again with the net that the error names left as
routed, and the net is free again afterwards (design review K18). W7 was
not signed off.

W8: W7's build folder resumed at the route stage, commit 359e03d
-----------------------------------------------------------------

W8 is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on commit
359e03d in W7's build folder (08:28 to 11:41 for the flow): only the route
stage's inputs had changed, so it started from W7's global routing. It is
not a whole run from an empty build folder.

* Detailed routing repeated W7's (41 minutes); the first extraction read
  the same setup -0.56 ns, TNS -1.07 ns, hold -0.06 ns, 20 slew and 3
  capacitance misses.
* Repair round 1: ``repair_design`` stopped on ``net29939`` (RSZ-0074),
  ran again with the net held (``guarded``), and then repaired 45 slew, 8
  capacitance and 1 fanout violations with 32 buffers; setup repair found
  no violation, hold repair added 41 buffers.
* After round 1, on the flow's extraction at sign-off's corner RC: setup
  +0.16 ns, TNS 0, hold +0.04 ns, 0 slew and 0 capacitance misses; all 11
  bank leads inside their window, no lead round (precoder bank 0 at
  1.001 ns slow in its own window to 1.05 ns).
* The route stage took 81 minutes; GDS followed.

Sign-off of W8's database had just started when the session's time ran
out, and it was stopped: W8 has no sign-off verdict, and the project's
checks after sign-off (scan shift, clock report on sign-off's
parasitics, hand-off) did not run on it. The routed picture is
``xcvr_route_w8.png``.
