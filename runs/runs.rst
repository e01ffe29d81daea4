Runs
====

Setup is at the slow corner with 5% derates and 220 ps uncertainty, ideal
clocks before the clock tree. Area is standard cells with scan flops, as
the floorplan counts it, except for the routed runs, whose figures are
sign-off's: setup and hold at the worst corner of either mode, and the
placed cell area. The records are ``synthesis.rst``, ``placement.rst`` and
``route.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - working tree 23:26, 8 lanes
     - placement, no timing repair
     - -7.71
     - -8,476
     - -0.69, no tree
     - 0 at global route
     - not run
     - 1,191,100
   * - P2
     - working tree 01:38, 6 lanes
     - placement, repaired copy
     - -1.01 (-3.66 before repair)
     - -15.2
     - not judged
     - not run
     - not run
     - 1,252,700
   * - P3
     - commit 82a2529
     - placement, repaired copy
     - -0.386 (-2.404 before repair)
     - -1.3
     - not judged
     - not run
     - not run
     - 1,320,400
   * - P4
     - trial before commit 9bab6a0: error copies, carry-save pair sums
     - placement, repaired copy
     - -0.531 (-3.112 before repair)
     - -2.3
     - not judged
     - not run
     - not run
     - 1,343,900
   * - P5
     - trial before commit 9bab6a0: decoded steps
     - placement, repaired copy
     - -0.546 (-3.957 before repair)
     - -6.9
     - not judged
     - not run
     - not run
     - 1,353,900
   * - P6
     - commit 9bab6a0: squarer, P3 pair adder
     - placement, repaired copy
     - -0.090 (-2.570 before repair)
     - -0.2
     - not judged
     - not run
     - not run
     - 1,312,800
   * - P7
     - commit d87a741: P6 with the second review's fixes and spares beside
       the error copies
     - placement, repaired copy
     - -0.535 (-2.636 before repair)
     - -2.2
     - not judged
     - not run
     - not run
     - 1,329,845
   * - P8
     - commit d1f318b without timing-driven placement: stage 2 in the
       pair adder, no even_coef
     - placement, repaired copy
     - -1.010 (-3.151 before repair)
     - -2.3
     - not judged
     - not run
     - not run
     - 1,315,090
   * - P9
     - commit d1f318b, timing-driven placement
     - placement, repaired copy
     - +0.192 (+0.192 before repair)
     - 0.0
     - not judged
     - not run
     - not run
     - 1,315,090
   * - R1
     - RTL of 3ba93f3, flow of cbf492b
     - whole sign-off, static IR drop 0.11%
     - -2.020
     - -85.8
     - -0.093 slow, -0.019 fast
     - 0 at global route
     - 0
     - 1,602,113
   * - R2
     - RTL of 4c17f8b, flow of 28d17b5, without the routed repair
     - whole sign-off, static IR drop 0.12%
     - -2.200
     - -121.6
     - -0.242 slow, -0.050 fast
     - 0 at global route
     - 0
     - 1,625,906
   * - P10
     - commit 6763f38, stacks spanning the core
     - placement, repaired copy
     - +0.418 (+0.434 before repair)
     - 0.0
     - not judged
     - not run
     - not run
     - 1,315,090
   * - R3
     - RTL of 4c17f8b, flow of ebdf185, routed repair to the end
     - detailed routing, flow's extraction
     - +0.01 (flow)
     - 0.00 (flow)
     - +0.03 (flow)
     - 0 at global route
     - not run
     - not judged
   * - R5
     - commit 0cb6e88, fitted wire capacitance
     - global routing, stopped by the flow at -1.857
     - -1.857 (global routing)
     - -3.85
     - +0.05
     - 0 at global route
     - not run
     - not judged
   * - R4
     - commit d1f318b, timing-driven placement P9
     - whole sign-off (``make signoff``), static IR drop in its report
     - -2.434
     - -13.66
     - +0.046
     - 0 at global route
     - 96,862 (min-area, the router's patches dropped)
     - 1,576,900
   * - R6
     - RTL of d1f318b, stacks spanning the core, flow of c0b2e04
     - whole sign-off (``make signoff``), static IR drop 0.095%
     - -0.321
     - -1.03
     - +0.028
     - 0 at global route
     - 0
     - 1,574,781
   * - C1
     - RTL of d1f318b, flow of f0a7566: repair on sign-off's corner RC after routing
     - routing and one repair round; final report crashed
     - -0.17 (the flow's scaled extraction)
     - -0.17
     - +0.05
     - 0 at global route
     - not run
     - not run
   * - W2
     - commit 29fb66e (base netlist of this commit)
     - whole sign-off from an empty build folder (``make signoff``)
     - +0.260
     - 0
     - +0.055
     - 0 at global route
     - 0
     - 1,577,909
   * - W3
     - commit bb3d0a5
     - whole run, stopped in the second repair round after routing
     - -0.07 (the flow's scaled extraction)
     - -0.07
     - +0.04
     - 0 at global route
     - not run
     - not run
   * - W4
     - commit 770689d (base netlist of this commit)
     - whole sign-off from an empty build folder (``make signoff``)
     - +0.100
     - 0
     - +0.043
     - 0 at global route
     - 0
     - 1,579,147
   * - W5
     - commit 1120276 (base netlist of this commit)
     - whole sign-off from an empty build folder (``make signoff``),
       SIGNOFF PASS
     - +0.111
     - 0
     - +0.038
     - 0 at global route
     - 0
     - 1,579,740
   * - E9
     - commit f4977c2, guard RTL (define ``GUARD``)
     - ``make guard`` on W5's final database, then a whole sign-off of
       the guard revision, SIGNOFF PASS
     - +0.122
     - 0
     - +0.035
     - global routing of the 298 touched nets only
     - 0
     - 1,579,760
   * - W6
     - commit 0174a42 (base netlist of this commit)
     - whole sign-off from an empty build folder (``make signoff``),
       SIGNOFF PASS, clock report PASS
     - +0.225
     - 0
     - +0.024
     - 0 at global route
     - 0
     - 1,574,750
   * - E10
     - commit 01842c7, guard RTL (define ``GUARD``)
     - ``make guard GUARD_RESIZES=none`` on W6's final database; sign-off's
       frozen, timing, equiv, rtl and LVS checks alone, no whole sign-off
     - +0.138
     - 0
     - +0.026
     - global routing of the 333 touched nets only
     - not run
     - not run

E9's and E10's records are in ``eco.rst``; E7 and E8, E9's forerunners,
are there too. W6 came after release 1.0 and is not released.

Release runs
------------

Each is ``signoff run NAME.toml --release`` on a built database, which
applies the release bars: nothing may be open, mutants and coverage count
the design's own bench alone, and the main figures must lie within 2% of
the recorded ones in ``runs/signoff.csv``. At a
release of over 10,000 cells sign-off runs the kit's DRC deck without its
extra rules and density. The verdict lines are kept as
``release_base.txt`` and ``release_guard.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - database
     - verdict
     - time
   * - L1
     - f4977c2
     - W5's, the base
     - SIGNOFF PASS xcvr: 31 passed; not applicable: frozen, rebuilt,
       levels
     - 75 minutes at 6 threads, beside ``make guard``
   * - L2
     - 67379e7, the release commit
     - E9's, the guard
     - SIGNOFF PASS xcvr_guard: 32 passed; not applicable: rebuilt,
       levels
     - 91 minutes at 7 threads, beside L3
   * - L3
     - 67379e7, the release commit
     - W5's, the base
     - SIGNOFF PASS xcvr: 31 passed; not applicable: frozen, rebuilt,
       levels
     - 47 minutes at 7 threads, beside L2

   * - L4
     - fc96fe8, the release commit of 1.1
     - W6's, the base (its build folder, at fc96fe8's inputs)
     - SIGNOFF FAIL xcvr: 30 passed; failed: rtl (997 of 9,496 registers
       and 37 bank inputs differ)
     - 56 minutes at 7 threads, beside L5
   * - L5
     - fc96fe8
     - E10's, the guard
     - rtl failed as in L4 (998 of 9,507 registers, 37 bank inputs); the
       checks that had ended passed; the machine stopped before the run
       ended
     - over 96 minutes at 7 threads, beside L4
   * - L6
     - fc96fe8
     - the base, rebuilt by ``make final NUM_CORES=12`` at fc96fe8 from an
       empty build folder: W6's netlist to the byte
     - SIGNOFF PASS xcvr: 31 passed; not applicable: frozen, rebuilt,
       levels
     - 32 minutes at 10 threads, beside ``make guard`` at 4
   * - L7
     - fc96fe8
     - the guard, rebuilt by ``make guard NUM_CORES=4`` on L6's base
     - SIGNOFF PASS xcvr_guard: 32 passed; not applicable: rebuilt, levels
     - 63 minutes at 12 threads, alone

L1 ran on the commit before the guard's record; L3 repeats it on the
release commit, beside L2.

L6 and L7 make release 1.1: on their databases the clock report of each
revision passes with all 11 bank leads inside their window, ``make
guard-count`` reads 10 cells, ``make guard-frozen-count`` 33 cells
(removed tie cells; none added or moved), the scan shift of both
databases and the four-state simulation of both RTL revisions pass, and
both hand-offs pass their check (``handoff_base.txt``,
``handoff_guard.txt``). L6's and L7's setup and hold equal W6's and E10's
to the picosecond.

The rtl check under load
------------------------

L4 and L5 failed the rtl check with the same signature: about 1,000
registers "differ" and 44 registers of the RTL have no partner in the
netlist (``square_odd_q[30]``, ``integral[45]`` and others), all of them
registers that synthesis merged or removed. The same check passed on the
same databases in W6's whole run and in E10's checks alone. Reading the
installed sign-off command shows the cause: the rtl check pairs merged
and removed registers by a search with a fixed wall-clock budget of 30
minutes, not scaled by the run's patience, and when the budget runs out
it drops the pairs it had found, so every register that reads a merged
one differs. In the passing runs the check took 23 to 46 minutes from
reading the RTL to its proof; in L4 and L5, two sign-off runs side by side
with the DRC of each, the search ran out. L6 and L7, one sign-off run at a
time, passed rtl in 1,391 and 2,164 seconds from the run's start. The
budget is the sign-off command's own, so release runs of this design go
one at a time. No loaded run was made on purpose to confirm the cause.

Rebuild on a replaced machine
-----------------------------

After the machine was replaced, the base was built again from an empty
build folder on commit fd0c4e1, whose design, flow and sign-off files are
those of fc96fe8, with sign-off 1.6d.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - database
     - verdict
     - time
   * - L8
     - fd0c4e1
     - the base, rebuilt by ``make final NUM_CORES=12`` (2 hours 42
       minutes, with a CI check beside it for 47 minutes): W6's and L6's
       netlist to the byte
     - SIGNOFF PASS xcvr: 31 passed (``--release``); not applicable:
       frozen, rebuilt, levels
     - 45 minutes at 10 threads, beside ``make guard`` at 4
   * - L9
     - fd0c4e1
     - the guard, rebuilt by ``make guard NUM_CORES=4
       GUARD_RESIZES=none`` on L8's base (1 hour 34 minutes): L7's
       netlist to the byte
     - SIGNOFF PARTIAL xcvr_guard: 7 passed (``--only design,frozen,
       parasitics,slack,electrical,clocks,corners``), the checks that the
       hand-off views and the integration notes need; not a sign-off
     - 9 minutes at 12 threads, beside B2
   * - B1
     - 84f2f0b, the bench with the resets run's new case
     - none (RTL only)
     - SIGNOFF PARTIAL xcvr: 5 passed (``--only lock,design,bench,coverage,
       mutants``); mutants 29 of 30 and 17 of 20 by the design's own bench
       (96.7%, 85.0%), survivors 2, 100, 104 and 111
     - 26 minutes at 4 threads, beside B2 and the guard's ECO
   * - B2
     - 84f2f0b
     - none (RTL only)
     - SIGNOFF PARTIAL xcvr_guard: 4 passed (``--only lock,bench,coverage,
       mutants``); mutants 29 of 30 and 17 of 20 by the design's own bench
       (96.7%, 85.0%), survivors 2, 100, 104 and 110
     - 61 minutes at 4 threads, beside B1, L9 and the guard's ECO

L8's setup and hold, +0.2248 and +0.0242 ns, are W6's and L6's, and so
are its power (147.9 mW) and IR drop (0.140% on VDD). Its project checks
pass: scan shift (9 chains, 4,812 cycles), four-state, ``check-floorplan``
(starting utilization 53.7%; containment open as before), ``place-units``,
the clock report (leads 0.952 to 0.995 ns slow in the plan's window,
0.972 to 1.005 ns in their own, at least 0.451 ns fast; stage 5
+1.760 ns) and the hand-off (``handoff_base_l8.txt``). The GDS has W6's
size, 111,200,072 bytes, but another checksum: the library and structure
headers carry the time of writing (2026-12-22 20:54:55 in L8's), so the
file differs with every write. The two GDS files were not compared with
those fields masked.

L9's setup and hold, +0.1380 and +0.0261 ns, and its frozen figures
(0 cells added, 33 removed, 0 moved, 545 nets rerouted) are E10's and
L7's. On its database the clock report passes (leads 0.954 to 0.999 ns
slow in the plan's window, 0.964 to 1.008 ns in their own, at least
0.451 ns fast; stage 5 +1.182 ns through the guard, +2.954 ns from its
decision), as do ``make guard-count`` (10 cells), ``make
guard-frozen-count`` (33), the scan shift and the four-state simulation
of the guard RTL. Its hand-off check fails, because L9's partial run did
not judge the GDS (``handoff_guard_l9.txt``): the views were written for
the integration notes' comparison of the revisions, and the guard's
hand-off of record stays L7's. No whole sign-off run of L9 was made.

B1 and B2 run the bench, coverage and mutant checks on commit 84f2f0b,
whose resets run has a new case for survivor 94 (``runs/mutants.rst``,
Survivors 94, 100 and 104 by miter). In B1 and B2, 94 is caught and the
design's own bench takes the control draw from 16 to 17 of 20 in both
revisions. No whole sign-off run has been made on 84f2f0b or later.


Release 1.2
-----------

Release 1.2 judges L8's base and L9's guard databases again on commit
bd345b8, whose bench has the resets run's case for survivor 94 and the
``pulse_preset`` task, and whose design, flow and sign-off files are
those of fd0c4e1 and fc96fe8 (``git diff fd0c4e1 bd345b8`` lists no file
under ``rtl``, ``flow``, ``eco``, ``signoff``, ``designs`` or ``model``,
nor ``design.json`` or ``Makefile``). The build folder was kept from L8
and L9; no stage ran again.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - database
     - verdict
     - time
   * - L10
     - bd345b8
     - L8's base
     - SIGNOFF PASS xcvr: 31 passed (``--release``); not applicable:
       frozen, rebuilt, levels (``release_base_l10.txt``)
     - 40 minutes at 12 threads, beside two SymbiYosys proofs at one
       thread each
   * - L11
     - bd345b8
     - L9's guard
     - SIGNOFF PASS xcvr_guard: 32 passed (``--release``); not
       applicable: rebuilt, levels (``release_guard_l11.txt``)
     - 83 minutes at 12 threads, beside the same proofs and, after its
       rtl check, L10's project checks

L10's figures are L8's: setup +0.2248 ns, hold +0.0242 ns, power 147.91
mW. L11's are L7's and L9's: setup +0.1380 ns, hold +0.0261 ns, frozen 0
cells added, 33 removed, 0 moved, 545 nets rerouted. The rtl check passed
in both, with the same 41 compare points on random cycles as before. The
mutant draws: base survivors 2, 100, 104 and 111, guard 2, 100, 104 and
110; mutant 94 is caught in both.

The project checks ran on bd345b8 on the same databases, with L10's and
L11's parasitics and reports:

.. list-table::
   :header-rows: 1

   * - check
     - base (L8's database)
     - guard (L9's database)
   * - scan shift
     - pass, 9 chains, 4,812 cycles at 40 ns
     - pass, 9 chains
   * - four-state simulation of the RTL
     - pass, 200 frames
     - pass, 200 frames (``DESIGN_JSON=designs/xcvr_guard.json``)
   * - ``make check-floorplan``
     - 0 failures; containment open (``signoff/pending``)
     - the base's floorplan
   * - clock report
     - pass: leads 0.952 to 0.995 ns slow in the plan's window, 0.972 to
       1.005 ns in their own, at least 0.451 ns fast; stage 5 +1.760 ns
     - pass: leads 0.954 to 0.999 ns slow in the plan's window, 0.964 to
       1.008 ns in their own, at least 0.451 ns fast; stage 5 +1.182 ns
       through the guard, +2.954 ns from its decision
   * - ECO counts
     - none
     - ``make guard-count`` 10 cells, ``make guard-frozen-count`` 33
       cells, at most 250
   * - hand-off
     - CHECK HANDOFF PASS (``handoff_base_l10.txt``)
     - CHECK HANDOFF PASS (``handoff_guard_l11.txt``)

With L11 a whole run has judged L9's GDS, so the guard's hand-off check
passes again; L9's failing check (``handoff_guard_l9.txt``) is kept as it
was.

After release 1.2: units held in regions
----------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup (ns)
     - hold (ns)
     - record
   * - P11
     - 0b3d21a (flow), on L8's floorplan
     - placement; containment 0 in every unit
     - +0.035 after the repaired copy (L8 +0.324)
     - not judged
     - ``placement.rst``, P11
   * - P11b
     - 0b3d21a with ``GPL_KEEP_OVERFLOW = 0``
     - placement; not taken
     - -0.839 after the repaired copy
     - not judged
     - ``placement.rst``, P11
   * - W7
     - 0b3d21a, from an empty build folder
     - stopped in repair round 1 (RSZ-0074); global route no overflow
     - +0.03 at global route, -0.56 at the first extraction
     - +0.04 at global route
     - ``route.rst``, W7
   * - W8
     - 359e03d, W7's folder from the route stage
     - GDS; sign-off stopped as it started, no verdict
     - +0.16 (flow, after round 1)
     - +0.04 (flow)
     - ``route.rst``, W8
   * - W9
     - bd5b966, from an empty build folder
     - stopped in repair round 1: inverter at ``fe_nco_step[19]``'s pin
     - +0.10 at global route
     - not judged
     - ``route.rst``, W9 to W12
   * - W10
     - 888fac3, from an empty build folder
     - stopped at the clock tree's repair: decoder spread
     - -16.7 at the clock tree
     - not judged
     - ``route.rst``, W9 to W12
   * - W11
     - 0ca5863, from an empty build folder
     - stopped after placement: pin flop not rebuilt
     - not judged
     - not judged
     - ``route.rst``, W9 to W12
   * - W12
     - cd81006 from an empty build folder, final stage on b03d87f
     - SIGNOFF PASS xcvr: 30 passed; project checks and hand-off pass
     - +0.207 (sign-off, slow)
     - +0.038 (slow), +0.047 (fast)
     - ``route.rst``, W9 to W12
   * - E11
     - b03d87f, ``make guard NUM_CORES=6`` on W12
     - GDS; ``make guard-count`` 7 cells; sign-off stopped after 26 checks passed, no verdict
     - +0.21 (flow)
     - +0.04 (flow)
     - ``eco.rst``, E11
   * - W13
     - 1d6d229, ``make final NUM_CORES=12`` from an empty build folder
     - W12's final netlist byte for byte; L14 SIGNOFF PASS xcvr: 31 passed
     - +0.207 (sign-off, slow)
     - +0.038 (slow)
     - Release 1.3, below
   * - E12
     - 1d6d229, ``make guard NUM_CORES=6`` on W13
     - E11's figures; ``make guard-count`` 7 cells; L15 SIGNOFF PASS xcvr_guard: 32 passed
     - +0.208 (sign-off, slow)
     - +0.036 (slow)
     - Release 1.3, below

Release 1.3
-----------

The release judges W12 and E11. Before it, the bench runs ``hold_access``
and ``nco_reset`` joined the registers and resets runs (commit a0f0e8e),
and a CI run on a clean clone of a0f0e8e passed 8 of 8 checks in 45
minutes (function 571 s, guard function 1,450 s, placement 556 s). The
synthesis of a0f0e8e in an empty build folder gave W12's netlist byte for
byte (SHA-256 d44ea579...), so W12's database stands for that commit:
its design.json differs from cd81006's only in the bench's run list.

The first release run of the guard on the release commit 1d6d229, L13,
was cut off when its machine was shut down, and left no verdict. Its
build folders went with the machine, so both databases were built again
from the release commit on a new machine of the same kind (15 cores),
and the release runs were made on them:

* W13: ``make final NUM_CORES=12`` from an empty build folder on 1d6d229,
  in 1 hour 51 minutes. Its synthesis gives W12's netlist (SHA-256
  d44ea579...) and its final netlist ``final.v`` is W12's byte for byte
  (SHA-256 cb6e683e..., as in ``handoff_base_l12.txt``). Its route stage
  printed W12's figures (``route.rst``, W9 to W12): setup -0.32 ns and 14
  slew and 1 capacitance misses before the repair round, RSZ-0074 on the
  same nets, +0.21 ns and +0.04 ns after it; the final report read the
  same. Its GDS has another checksum than W12's. The GDS carries the date
  it was written, and W12's GDS is not on the new machine, so the two were
  not compared shape by shape.
* E12: ``make guard NUM_CORES=6`` on W13's database, beside L14.
  In 32 minutes it printed E11's figures: 200 spares bound and 332 nets
  touched, the same two antenna diodes (``guard_antenna_1`` on net30957,
  ``guard_antenna_2`` on net30829), setup +0.21 ns and hold +0.04 ns in
  the final report, and ``make guard-count``: 5 added, 2 removed, 0 moved,
  0 resized, 202 spares rewired in place, 31 tie cells freed, 40 other
  cells rewired (``ECO COUNT PASS: 7``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - database
     - verdict
     - time
   * - L12
     - a0f0e8e
     - W12's base
     - SIGNOFF PASS xcvr: 31 passed (``--release``); not applicable:
       frozen, rebuilt, levels (``release_base_l12.txt``)
     - 25 minutes at 12 threads, beside short SymbiYosys proofs at one
       thread and, after its rtl check, G13
   * - G13
     - a0f0e8e
     - E11's guard
     - SIGNOFF PASS xcvr_guard: 31 passed (``--record``); not
       applicable: rebuilt, levels, record
     - 79 minutes at 8 threads, beside L12's last checks and the base's
       project checks
   * - L13
     - 1d6d229
     - E11's guard
     - none: cut off with its machine
     - not finished
   * - L14
     - 1d6d229
     - W13's base
     - SIGNOFF PASS xcvr: 31 passed (``--release``; ``release_base_l14.txt``)
     - 27 minutes at 9 threads, beside E12 at 6
   * - L15
     - 1d6d229
     - E12's guard
     - SIGNOFF PASS xcvr_guard: 32 passed (``--release``; ``release_guard_l15.txt``)
     - 49 minutes at 12 threads, beside readings of W13 at one or two
       threads

L12's figures are W12's: setup +0.2067 ns, hold +0.0379 ns, power 158.89
mW, within 2% of ``signoff.csv`` in all 17 recorded figures. The rtl check
passed with the same 41 compare points on random cycles as before. G13 is
the guard's whole run with ``--record``; it wrote the guard's rows of
``signoff.csv``, which still held E10's, so that the guard's release run
reads E11's own figures. L14 printed L12's figures to the last digit
(setup +0.20671 ns, hold +0.03789 ns, power 158.89 mW, 46,704 timed
endpoints), and the hand-off from it has the checksums of L12's hand-off
in every file but the GDS and the three SPEFs, which carry the dates they
were written: LEF, netlist, the three Liberty views, both SDCs and the pin
table are the same files (``handoff_base_l14.txt``).
L15 read G13's figures: setup +0.20755 ns, hold +0.03641 ns, power 158.91
mW, frozen 0 added, 31 removed, 0 moved, 502 nets rerouted.

The project checks ran on a0f0e8e on W12 and E11, with L12's and G13's
parasitics and reports, and again on 1d6d229 where the table says so:

.. list-table::
   :header-rows: 1

   * - check
     - base (W12, W13)
     - guard (E11, E12)
   * - scan shift
     - pass, 9 chains, 5,012 cycles at 40 ns (W12)
     - pass, 9 chains, 5,012 cycles at 40 ns (E11)
   * - four-state simulation of the RTL
     - pass, 200 frames
     - pass, 200 frames (``DESIGN_JSON=designs/xcvr_guard.json``)
   * - ``make check-floorplan``
     - 0 failures, starting utilization open (``signoff/pending``) (W12)
     - the base's floorplan
   * - clock report
     - pass: leads 0.922 to 0.992 ns slow, all in the plan's window, at
       least 0.464 ns fast; stage 5 +2.678 ns (W12, L12's parasitics)
       and the same figures on W13 with L14's parasitics
     - pass: leads 0.921 to 0.991 ns slow, all in the plan's window, at
       least 0.462 ns fast; stage 5 +1.814 ns, +3.003 ns from the guard's
       decision (``CLOCK_STAGE5_RESERVE=0``, G13's parasitics)
       and the same figures on E12 with L15's parasitics
   * - ECO counts
     - none
     - E11: ``make guard-count`` 7 cells; ``make guard-frozen-count`` on
       G13's report 31 cells (0 added, 31 tie cells removed, 0 moved, 502
       nets rerouted), at most 250. E12: ``make guard-count`` 7 cells;
       ``make guard-frozen-count`` on L15's report 31 cells, as on G13's
   * - hand-off
     - CHECK HANDOFF PASS from L12 (``handoff_base_l12.txt``) and from L14
       (``handoff_base_l14.txt``)
     - CHECK HANDOFF PASS from L15 (``handoff_guard_l15.txt``)

The outline for the released RTL
--------------------------------

The floorplan derives the core from the released RTL's cell area within
the die bound (commit c00c89d), and global placement holds gates fed from
one channel in that channel's region (commit c6d7a34). The records are
``route.rst``, W14 to W16, and ``eco.rst``, E13.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup (ns)
     - hold (ns)
     - record
   * - W14
     - c00c89d, W13's netlist
     - stopped in detailed routing: the residual adder stranded in the
       east strip
     - -0.47 at the clock tree, -0.37 at global route
     - +0.05 (flow)
     - ``route.rst``, W14 to W16
   * - W15
     - c6d7a34
     - SIGNOFF PASS xcvr: 30 passed (recorded); project checks and hand-off
       pass; 53.1% starting utilization
     - +0.066 (sign-off, slow)
     - +0.047 (fast), +0.119 (slow)
     - ``route.rst``, W14 to W16
   * - W16
     - c6d7a34 with ``SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone``
     - stopped at global route; not taken
     - -0.32 at the clock tree, -0.50 at global route
     - +0.05 (flow)
     - ``route.rst``, W14 to W16
   * - E13
     - c49dfa4, ``make guard NUM_CORES=6`` on W15
     - GDS; ``make guard-count`` 8 cells; G14 SIGNOFF PASS xcvr_guard: 31
       passed (recorded); project checks and hand-off pass
     - +0.027 (sign-off, slow)
     - +0.047 (fast)
     - ``eco.rst``, E13

W15's sign-off took 76 minutes at 8 threads and G14 96 minutes at 7,
started after W15's rtl check. Neither revision has had a release run on
this outline.

``.ci/run`` on a clean clone of commit 8fcc762, whose flow and checks the
later commits keep, passed 8 of 8 checks in 45 minutes (function 554 s,
guard function 1,492 s, placement 561 s); its floorplan check read 53.1%
on its own placement at 12 threads.

``.ci/run`` on a clean clone of commit d795585 (the bench's check of the
earliest ``apb_ready`` after ``preset_n``), with an empty ``HOME`` and
``NUM_CORES=10``, passed 8 of 8 checks in 33 minutes (function 441 s,
guard function 846 s, placement 599 s); its floorplan check read 53.1%.
