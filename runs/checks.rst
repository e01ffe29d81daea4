The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made to fail
it, and failed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/four_state.sh``
     - a copy of the RTL with the transmit FIFO's read pointer left out of
       its reset
     - ``FOUR-STATE FAIL: 13510 samples with an unknown control output``,
       exit 1 (``fe_nco_step`` unknown from 45.4 us)
   * - ``scripts/check_placed.sh``
     - the first placed database, whose repair buffers and spare cells had
       no supply connection
     - ``FAIL: 19290 supply pins unconnected``, ``CHECK PLACED FAIL``;
       fixed by ``flow/pre_detail_place.tcl`` and the order of
       ``flow/spares.tcl``
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with one echo lane's bank flipped, and
       a missing database
     - three failures and exit 1; exit 1
   * - ``scripts/check_floorplan.tcl``, pending rows
     - the placed database of commit d87a741 (starting utilization 54.1%),
       once without and once with its row in ``signoff/pending``
     - ``FAIL starting utilization``, exit 1; then ``OPEN starting
       utilization``, ``0 failures, 1 open``, exit 0
   * - ``scripts/clock_report.tcl``, stage 5
     - the routed database of run R1, whose stage 5 still starts at the
       hub's own error register
     - ``the worst stage-5 path starts at u_receive.u_hub.error_q[15] ...,
       not at a copy of the error register``, ``CLOCK REPORT FAIL``, exit 1
   * - ``scripts/clock_report.tcl``, banks' own windows
     - W4's database on sign-off's parasitics, with a copy of the script
       whose input-setup floor is 4.0 ns in place of 3.0 ns, so that the
       decoder's bank (3.635 ns) loses its own window
     - ``own window to 1.05 ns slow, void: input setup 3.635 ns slow (at
       least 4.0) ...``, ``CLOCK REPORT FAIL: 1 of 11 bank leads outside
       the window``, exit 1; the script as committed passes on the same
       database. A copy naming a bank that does not exist
       (``u_receive.u_dfe2``) printed ``no bank ... for its own window``.
   * - ``scripts/scan_shift.sh``
     - copies of a placed database with one flop's scan enable tied low, a
       chain's scan input moved to skip two flops, one flop moved to
       ``pclk``, and one bank's memory enable tied high; and a missing
       database and a 10 s build limit
     - ``chain 3: 1457 of 3284 bits wrong``; ``chain 2 forks``; ``chain 0
       mixes clocks``; ``4336 bank clock edges with A_MEN high while
       shifting``; ``is missing``; ``Verilator build timed out``; each
       with ``SCAN SHIFT FAIL`` and exit 1

   * - ``scripts/check_views.py``
     - copies of the views of R2's final database with one pin's direction
       flipped in the typical view, a fast view written with the slow and
       fast libraries loaded together, a session's constraints with the
       driving cell left on the clocks, and a missing view
     - 169 failures and exit 1; exit 1 for the missing view
   * - ``scripts/check_handoff.py``
     - copies of hand-off H1's folder (W2's database, commit 369daaf):
       the typical view's checksum in the manifest with one digit
       changed; the typical view delivered as the fast one, with a
       manifest that matches it; the fast SPEF removed; and H1's own
       folder against a pin order file with ``fe_tx_sample`` and
       ``fe_tx_strobe`` swapped
     - ``xcvr_typ.lib: sha256 differs from manifest.txt``, 1 failure;
       ``library ['xcvr_typ_1p20V_25C'], expected xcvr_fast_1p32V_m40C``,
       ``operating conditions 1.2 V, 25.0 C, expected 1.32 V, -40.0 C``
       and four latencies not below typical, 6 failures; ``xcvr_fast.spef:
       listed in manifest.txt, missing from the folder``, 2 failures;
       ``west edge: pin 1 is fe_tx_sample[0] in the database,
       fe_tx_strobe in swapped_pin_order.cfg``, 1 failure; each with
       ``CHECK HANDOFF FAIL`` and exit 1
   * - ``make handoff REVISION=guard``
     - copies of W2's final database, parasitics and sign-off report placed
       as the guard revision's, only to exercise the target by name
     - views written and ``CHECK VIEWS PASS``, then ``report.json did not
       judge build/xcvr_guard/final.gds`` and ``is the sign-off of xcvr,
       the guard revision's is xcvr_guard``, ``CHECK HANDOFF FAIL: 2
       failures``, make exit 2
   * - guard checks of the testbench (``+test=registers``, guard revision),
       and the comparison bench's guard session
     - four copies of the guard revision's RTL: the compare at ``>=``;
       ``IMPULSE``'s clear winning over its event; the decision taken from
       the live threshold instead of registered with the error; the event
       held as a level until the next frame's error
     - ``receive frame 196, error -1024 (63 quarter levels) against
       THRESHOLD 63: STATUS.IMPULSE reads 1, expected 0`` (18 errors);
       ``STATUS.IMPULSE lost an event in the cycle of its clear: 1 cycles
       ... against 0 for RX_EARLY`` (1 error); ``receive frame 1141 moved
       echo taps 108/528 by 0..52 and feedback taps 36/124 by 0..3360``
       (4 errors); ``receive frame 194, error 0 ... STATUS.IMPULSE reads
       1, expected 0`` (23 errors); each ``BENCH FAIL``. With the
       ``>=`` copy the guard session gives ``receive frame 840 cycle 40:
       fe_nco_step 800e8, model 800d8`` and ``BENCH FAIL: 20 mismatches``

A fault that a check did not catch: with the reset of ``fr_rx_valid``'s
port register removed, the four-state run still passed, because that flop
takes a known value at the first clock edge while the reset is held. The
check judges outputs only once both resets have ended.

The guard revision's function check in CI
-----------------------------------------

CI ran sign-off's function check (lock, design, bench, coverage and
mutants) on the base alone, so a fault in RTL behind the ``GUARD`` define
reached no CI step. ``scripts/ci.sh`` now runs the same check on
``signoff/xcvr_guard.toml`` right after the base's, into
``build/signoff/ci_guard_function``, and fails on any last line but
``SIGNOFF PARTIAL``.

To see it fail, we removed the semicolon of the guard threshold's write in
``rtl/core_access.sv``, inside its first ``GUARD`` block, in a clone of
commit bd5b966, and ran each function check line of ``scripts/ci.sh`` at
4 threads::

    ERROR design       11 of 12 items passed, 1 s
            error ports: the RTL does not elaborate: %Error: rtl/core_access.sv:185:5: syntax error, unexpected end; ...
    SIGNOFF FAIL xcvr_guard (not signed off): 1 passed; failed: design, bench, coverage, mutants; ...
    FAIL  guard_function (1 s)

The base's check passed on the same tree, since the base never reads that
block. On a clean clone of commit 888fac3 the new check passed::

    PASS  bench        16 of 16 items passed, 995 s
    PASS  coverage     3 of 3 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1950 s
    SIGNOFF PARTIAL xcvr_guard (not signed off): 5 passed; not run: gatesim, ...
    PASS  guard_function (1952 s)

.. list-table::
   :header-rows: 1

   * - check
     - tree
     - verdict
     - time at 4 threads
     - load (one minute, 15 cores)
   * - guard revision
     - bd5b966 with the semicolon removed
     - SIGNOFF FAIL: design, bench, coverage, mutants
     - 1 s
     - 1.2
   * - base
     - the same
     - SIGNOFF PARTIAL: 5 passed
     - 695 s
     - 1.2 to 15.5
   * - guard revision
     - 888fac3
     - SIGNOFF PARTIAL: 5 passed
     - 1,952 s
     - 3.2 to 16.6

A layout run at 12 threads shared the machine throughout, so the checks ran
at 4 threads and not at CI's 12. A first run on 888fac3, which overlapped
another check for 31 minutes, passed in 1,833 s. Most of the guard
check's time goes into compiling the bench. The largest C++ file that
Verilator writes for it is 17.9 MB,
against the base's 10.0 MB, and one compiler process took 16 minutes on it
where the base's took 90 s. The compile does not split across threads, so
we expect the check to take 25 to 33 minutes at 12 threads. The last whole
CI took 35 minutes at 12 threads, so with this check it should take 60 to
70 minutes. That is far over the 20 minutes that CI aims at, and inside the
180 minutes that a CI job may take.

Not run: ``scripts/ci.sh`` as a whole with the new check, and any check at
12 threads. The only fault tried was the syntax error above.
