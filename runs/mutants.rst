Mutants
=======

``signoff run signoff/xcvr.toml --only lock,design,bench,mutants``, one
draw, the same in the working tree and in a clean clone (mutants take 6 to
7.5 minutes at six to eight cores).

First run, main bench alone (commit 077a8b2)::

    FAIL  mutants      0 of 2 items passed, 450 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
          fail control: 35 % (at least 70), 7 of 20 caught (0 others proved equivalent)

The main bench checks behaviour: decoded bits, transmit samples, latencies,
error power under bounds, registers and accesses. A mutant that moves a low
bit of a sum (pair_sum bit 2 stuck at 0, a carry-save bit of the
equalizer's update tree, a Booth digit of a lane's sample) or a schedule
detail that the loop absorbs changed none of those by enough to fail.

The answer was a second bench, ``tb/xcvr_match_tb.sv``, that drives the core
from a script written by the reference model (``model/make_match_vectors.py``,
``tests/cases/match_session.hex``) and compares every port bit for bit in
every frame: echo training, equalizer training and data mode with
``TR_KP`` at 0, so that ``fe_nco_step`` carries the timing error nearly
unshifted and any change of the equalized sample shows in the frame it
happens, and exact reads of ``ERROR_POWER``, ``FRAMES`` and of echo,
feedback and equalizer taps. It runs at 96, alternating 97/96 and
alternating 268/269 cycles a frame, 3.2 s in all. With it::

    mutants: all 27 of 30 caught (26 needed), control 15 of 20 caught (14 needed)

Survivors left:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - ``transmit_path`` ``data_mode`` stuck at 1 in the encoder's step
     - the encoder is cleared on entering data mode, so its steps before
       that are lost; probably equivalent, not proved
   * - the APB reset bypass with ``test_mode`` at 1
     - no run raises ``test_mode``
   * - a bank's memory-enable hold while ``scan_en`` is high
     - no run raises ``scan_en``; the scan shift simulation covers the hold
       on the netlist
   * - echo lane ``sum_valid`` stuck or forced to 1 (two draws)
     - not found yet
   * - the decoder's access acknowledge term stuck at 0
     - no run accesses the Viterbi bank while frames run
   * - a feedback bank's ``holding`` inverted in ``busy``, and its
       ``product_last`` stuck at 1
     - not found yet

A rerun on the working tree of 08:12 (copies of the error register, carry-save
feedback term, squarer) caught the same 27 of 30 and 15 of 20, with the same
survivors.

Each count passes by one mutant, so there is little margin. An extra bench
does not count at a release; on the main bench alone the figures are those
of the first run.

The first mismatches of the comparison were not in the arithmetic but in
when a register write takes effect: a ``CTRL.PHASE`` or ``STEP`` write
reaches the transmit path one frame before the receive loop, and the
decoder takes the phase one frame ahead of the slicer. The script writes
its expected values with those offsets, and the interface now states them.

On the RTL of commit 4c17f8b (the second review's fixes, the data marker and
the error register copies) the draw changed with the RTL. A clean clone's
CI gave 25 of 30 at first, one short: the APB reset bypass in test mode was
again a survivor, and the bench had no run with ``test_mode`` high. The
handshake run now ends with a register write and read with ``test_mode``
high and ``scan_en`` low, and the same clean clone then gave::

    mutants: all 26 of 30 caught (2 proved equivalent), control 15 of 20 caught (1 set aside)

Survivors on that RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - ``transmit_path`` ``data_mode`` stuck at 1 in the encoder's step
     - the encoder is cleared for the first data frame; probably
       equivalent, not proved
   * - ``marker_detector`` ``found_now`` inverted
     - the switch then comes one cycle later in the same frame, before the
       hub takes the phase; probably equivalent, not proved
   * - ``tx_fifo`` entries never reset
     - after a mid-traffic core reset the two stale entries reach the
       lanes' delay line while every tap is zero; no run reads them back
   * - echo lane ``sum_valid`` stuck or forced to 1 (two draws)
     - the pair adder is read only at one fixed cycle; probably
       equivalent, not proved
   * - ``error_scaler`` step load forced every cycle
     - a ``STEP`` write would have to land between cycles 7 and 10 of a
       frame for the copy to take it early; no run aims one there
   * - the decoder's access acknowledge term stuck at 0
     - no run accesses the Viterbi bank while frames run
   * - a feedback bank's ``holding`` inverted in ``busy``, and its
       ``product_last`` stuck at 1
     - not found yet

On the RTL of commit d1f318b (stage 2 in the pair adder, no ``even_coef``),
in a working tree with only those changes, ``signoff run --only
coverage,mutants`` at three cores took 16 minutes::

    mutants: all 27 of 30 caught (2 proved equivalent), control 15 of 20 caught (1 set aside)
    coverage: 98.1% of lines, 95.9% of branches

The lanes' ``sum_valid`` is gone with that change. The survivors are the
encoder's ``data_mode`` step, the marker detector's ``found_now``, the
FIFO's entries reset, the ``error_scaler`` load at cycle 7 forced, the
decoder's access acknowledge term, a feedback bank's ``holding`` in
``busy`` and its ``product_last`` stuck at 1, and a lane's last-word term
in ``hold_free`` stuck at 1, which is new in this draw and not yet looked
at.

Survivors answered
------------------

On commit f706d59 ``signoff run signoff/xcvr.toml --only
lock,design,bench,mutants -j 3`` took 16 minutes and drew the same mutants
as the d1f318b run above::

    PASS  mutants      2 of 2 items passed, 968 s
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
          control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
          note: all: 76.7% by the design's own bench alone, which is what binds at a release

Each survivor's exact change was taken from ``mutants/mutants.csv`` and the
mutated netlist, and rebuilt in a copy of the RTL outside the
repository, switched on by a plusarg, so that a new test could be tried on
it in a minute rather than in a whole mutant run. Three of the eight
change an output, and a run now fails on each. The other five change none.
Two of those are proved with SymbiYosys, and for three an argument is given.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - 17, ``marker_detector`` ``found_now`` inverted
     - Caught by the match bench. The switch to receive phase 3 comes one
       cycle later, and the detector's ``found`` then switches RX_PHASE to
       3 in any cycle until the next frame's count in which it is 2. A
       ``CTRL.PHASE`` write that lowers the phase just after a marker is
       found therefore does not stick. The match session now ends with a
       fourth marker, after which the script lowers the phase at once and
       reads ``CTRL``: the mutant gives 00000D02, the model 00000902.
   * - 20, ``tx_fifo`` entries never reset
     - Caught by the resets run. The mutant is entry 1 alone, which Yosys
       keeps as a register of its own. It is the second of the two zero
       entries that a core reset leaves, so an old data-mode sample
       reaches echo lane 0 in the second frame after the reset and then
       moves along the delay line, where in idle no coefficient multiplies
       it. The resets run now stops the line after the core reset in
       traffic and reads every echo lane tap, which must all be zero.
   * - 93, ``error_scaler`` step load at cycle 7 forced every cycle (echo
       copy)
     - Caught by the match bench. The copy takes a new ``STEP.ECHO_TRAIN``
       at once instead of for the frame after next, and no run changed an
       echo step inside a phase while the lanes held samples. The match
       session now writes new steps for every unit in equalizer training
       and then the old ones back. In the hand-built copy ``fe_nco_step``
       differs from the model in the next frame (804DC against 804CC).
   * - 2, ``transmit_path`` ``data_mode`` stuck at 1 in the encoder's step
     - Equivalent, proved: ``tests/formal/coding_step.sby`` (PASS, 96 s).
       It is a miter of the transmit path against its mutant, with the
       precoder cut out so that its inputs are compared and its outputs
       are inputs shared by both copies. Both start from all zeros and
       ``rst_n`` is free.
   * - 111, lane 3 ``hold_free`` with ``write_pointer == LAST_WORD`` stuck
       at 1
     - Equivalent, proved: ``tests/formal/lane_hold.sby`` (PASS, 108 s)
       shows on the echo lane, bank cut out and every input free, that in
       the hold every cycle before the last write-back has ``word_ready``
       or ``write_now``. ``hold_free`` also asks for ``!word_ready`` and
       ``access_now`` for ``!write_now``, so the stuck term never decides
       an access. This is a proof of the property. That the property is
       all the mutant needs is the short argument just given.
   * - 94, Viterbi ``access_ack`` stuck at 0 in ``access_accept``
     - Equivalent by argument, not proved. The argument fails, and the
       mutant changes an output (Survivors 94, 100 and 104 by miter,
       below). The core holds a bank request
       until two cycles after the bank's acknowledge, so the mutant takes
       the same request once more in its acknowledge cycle. That access
       reads the same word, or writes the same data under the same mask,
       since address, data and half stay behind the request and the
       survivor register follows the access data outside the butterfly
       steps. It cannot meet a survivor write or a traceback read, because
       the access window must be open in both accept cycles and the first
       50 cycles of a data frame close it. Its acknowledge comes three
       cycles after the first one, when the core is no longer waiting for
       a bank, and the next request cannot be decoded that soon because it
       waits for the acknowledge to cross to ``pclk`` and a new request to
       cross back. The extra cycles of the decoder's gated clock outside
       data frames load only flops that a data frame reloads before use.
   * - 100, ``u_dfe1`` ``holding`` inverted in ``busy``
     - Equivalent by argument, not proved. ``holding`` is high only inside
       a pass, while ``pass_busy`` is high, so with it inverted the bank's
       clock enable is always high: the engine runs on the free clock.
       With the gate closed every engine flop either holds its value
       (enables, valid flags, pointers, the bank pins) or is a pipeline or
       read register that a pass or an access reloads before its valid
       flag lets anything use it. The accumulator loads only with
       ``product_valid``.
   * - 104, ``u_dfe1`` ``product_last`` stuck at 1 in ``pass_busy``
     - Equivalent by argument, not proved. ``pass_busy`` only holds the
       clock gate open, and now falls at the first product of a pass.
       ``run`` keeps the clock on until cycle 6 after the next ``go``, and
       a trace of the retrain run puts the last write-back at the bank
       pins in cycle 6 and the last product in cycle 7. So only the last
       accumulation is late, and only when ``run`` falls there, which is
       the adapting pass after the last frame of receive phase 2. The hub
       does not take that frame's feedback sum, because its frame phase is
       not 2, and the held product stage adds the missing product on the
       next clock edge, before the next pass clears the accumulator.

The five equivalent mutants also pass every run of both benches in the
hand-built copies, including the frame-by-frame comparison with the model,
which is consistent with the arguments and proves nothing more. As a check
of the two proof scripts, a property without ``write_now`` fails at step
92, and a miter whose mutant steps the training source in marker frames
fails at step 1440.

The new session is 2,100 frames against 1,964 before, and the resets run
simulates 619 us against 507 us. On commit 6cab9c5, in a clean worktree,
the same command took 16 minutes::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 825 s
          all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
          note: control: 40.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - commit
     - all (26 needed)
     - control (14 needed)
     - all, main bench alone
     - control, main bench alone
   * - f706d59
     - 27 of 30
     - 15 of 20
     - 76.7%
     - 40.0%
   * - 6cab9c5
     - 29 of 30
     - 16 of 20
     - 80.0%
     - 40.0%

The command still lists 2, 94, 100, 104 and 111 as survivors, since it
cannot decide them within its minute on the whole design. The two proofs
are of single modules with their bank or precoder cut out, and neither runs
in CI. The hold property is proved for the echo lane only, not for the
decision-feedback banks, which share the control with other parameters.
The match bench does not count at a release. On the main bench alone the
draws give 24 of 30 (26 needed) and 8 of 20 (14 needed), so a release run
of this draw would still fail the mutant check.

Guard revision
--------------

The guard revision builds from the same RTL and bench with ``GUARD``
defined. Its comparison bench runs the base session at 96, 97/96 and
268/269 cycles a frame, with the threshold at 0 throughout, and the guard
session (``tests/cases/match_guard.hex``) at 97/96 and 268/269. On commit
3faedbf ``signoff run signoff/xcvr_guard.toml --only mutants -j 2`` took 21
minutes::

    PASS  mutants      2 of 2 items passed, 1232 s
          all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
          note: control: 55.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - revision, commit
     - all (26 needed)
     - control (14 needed)
     - all, main bench alone
     - control, main bench alone
   * - base, 6cab9c5
     - 29 of 30
     - 16 of 20
     - 80.0%
     - 40.0%
   * - guard, 3faedbf
     - 29 of 30
     - 16 of 20
     - 80.0%
     - 55.0%

The survivors are the five of the base draw, 2, 94, 100, 104 and 111, with
the proofs and arguments given above, and none is in the guard's logic. The
draw holds one mutant of the guard itself, 12, the compare in
``impulse_guard`` inverted, for which ``mutants.csv`` names
``+test=resets`` as the failing run. Since one draw reaches so little of
the guard, its checks were also run on four broken copies of the guard RTL,
each of which fails them (The project's own checks on bad inputs).
``mutants.csv`` names the guard session as the failing run for eight other
mutants, none of them in the guard.

A release run of this draw would fail here as well: the main bench alone
catches 24 of 30 (26 needed) and 11 of 20 (14 needed).

Main bench alone
----------------

A release counts only the design file's own bench, ``xcvr_tb``, and not the
comparison bench. On the draws above that left 24 of 30 and 8 of 20 in the
base revision and 24 of 30 and 11 of 20 in the guard revision, against bars
of 26 and 14. The missing mutants were the ones that only the frame-by-frame
comparison with the model sees.

The comparison now runs in the main bench too. Its script player and frame
checks sit in ``tb/model_match.svh``, which both ``xcvr_match_tb`` and
``xcvr_tb`` include, so each bench plays the model's script on its own
``dut``. In ``xcvr_tb`` the run ``+test=match`` stops the bench's line model
and plays the base session at 96 cycles a frame and at a mixed spacing, and
in the guard revision the guard session at the mixed spacing as well. Every
session starts from both resets. The mixed spacing repeats eight frames of
96, 96, 97, 96, 268, 97, 96 and 269 cycles, so one session holds short
frames back to back, the 97/96 step and long frames of both parities. To
stay at twelve runs, ``+test=resets,handshake`` runs the two reset tests one
after the other. Between them the line stops, the bench forgets what it
knew of the core, and the traffic starts again from the run's seed.

A first version (commit 918d082) played all five sessions of the comparison
bench and caught the same mutants. Its match run took 9.2 s in the guard
revision and 9.7 s in the base, up to 12 s under the mutant check's load,
where the guard bench's twelve runs added up to 40 s. With the mixed spacing
the match run takes 3.7 s (guard) and 2.9 s (base), and all twelve runs
23.6 s and 19.9 s (``signoff run ... --only design,bench -j 2``, both PASS,
16 of 16 items). The comparison bench also ran, outside sign-off, on the mutated
netlist of the guard run on 3faedbf, whose RTL is unchanged since. There
the base session at the mixed spacing fails on each of the ten mutants that
only the comparison caught, and passes with no mutant on. The guard session alone
misses two of them, 18 and 93 (the marker detector's ``found_now`` and the
echo copy's step load), for which the base session has its own steps, so
the base session stays in both revisions.

``signoff run signoff/xcvr.toml --only mutants --release`` is refused
(``SIGNOFF ERROR: a release runs every check: drop --only``). The two runs
that decide it therefore used a copy of each configuration without its
``[[extra_bench]]`` table, kept outside the repository, so that only the
main bench counts. Both are on commit 8fed9c4, at two cores, with the
default draw::

    copy of signoff/xcvr.toml, --only mutants -j 2
    PASS  mutants      2 of 2 items passed, 1072 s
          all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

    copy of signoff/xcvr_guard.toml, --only mutants -j 2
    PASS  mutants      2 of 2 items passed, 1657 s
          all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

The committed guard configuration, with the comparison bench as its extra
bench, gives the same counts and states the release figure itself
(``signoff run signoff/xcvr_guard.toml --only mutants -j 2``, same commit)::

    PASS  mutants      2 of 2 items passed, 1698 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - revision, main bench alone
     - all (26 needed)
     - control (14 needed)
   * - base, 6cab9c5
     - 24 of 30
     - 8 of 20
   * - base, 8fed9c4
     - 29 of 30
     - 16 of 20
   * - guard, 3faedbf
     - 24 of 30
     - 11 of 20
   * - guard, 8fed9c4
     - 29 of 30
     - 16 of 20

The survivors are the same five in both revisions, 2, 94, 100, 104 and 111,
with the proofs and arguments given above. ``mutants.csv`` names
``+test=match`` as the failing run for 13 mutants of the base draw (1, 4,
9, 11, 17, 90, 93, 95, 96, 103, 105, 106 and 108) and for 10 of the guard
draw (1, 4, 9, 11, 18, 90, 93, 103, 105 and 106). In the guard revision its
own checks in ``+test=registers`` fail first on 95, 96 and 108. In the base
run, mutant 92 is listed as hung rather than caught: its registers run
reached the check's time limit while APB accesses waited out 6,000
``pclk`` cycles each, and in the first version's run the same run failed
on it in time. Both count as caught.

The base revision's committed configuration was not run again with its
extra bench. Coverage and gate-level simulation were not run on this
bench. ``+test=match`` adds about 3 to 4 s of RTL simulation to every
netlist start of the gate-level check.

The guard revision's whole run E9
---------------------------------

E9's whole sign-off run of the guard revision (commit f4977c2,
``runs/eco.rst``) drew its mutants from the guard RTL of that commit and
caught 29 of 30 (96.7%) and 16 of 20 (80.0%) by the design's own bench
alone. Its survivors are 2, 94, 100, 104 and 110: the first four as above,
and in place of 111 a new one:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - 110, ``precoder`` ``frame_cycle == LAST_WORD`` stuck at 1 in
       ``word_ready & (frame_cycle == LAST_WORD)``, the load of
       ``boundary_past``
     - Equivalent, proved: ``tests/formal/boundary_past.sby`` (PASS, 4 s).
       ``boundary_past`` is read only at a frame start. The checker
       ``tests/formal/boundary_check.sv`` keeps the mutant's register,
       loaded at every word, beside the design's and asserts that the two
       are equal at every frame start, on the transmit path with the
       precoder's banks cut out, every input free and all registers from
       zero. The transmit path starts a frame only 96 cycles after the
       last, so the last word before a start is always word 65. On a copy
       of the RTL whose transmit path may start a frame after 40 cycles
       the same proof fails at step 41.

The release runs on the release commit 67379e7 drew the same survivors:
L3 of the base 2, 94, 100, 104 and 111, and L2 of the guard 2, 94, 100,
104 and 110 (``runs/release_base.txt``, ``runs/release_guard.txt``).

Survivors 94, 100 and 104 by miter
----------------------------------

The three survivors that the table above calls equivalent by argument
were taken to SymbiYosys miters of the smallest module that holds each,
on commit 84f2f0b, with ``abc pdr`` alone. The clock gate cell is modelled
as the latch it is (``tests/formal/cell_models.sv``), and ``formalff
-declockgate`` moves the gated flops onto ``clk`` with the latched enable,
so the gate is not taken as always open. The bank model keeps no
contents. Its read data is an input shared by both copies and its
operations are compared, so both copies must issue the same accesses.

.. list-table::
   :header-rows: 1

   * - survivor
     - miter
     - answer
   * - 94, Viterbi ``access_ack`` stuck at 0 in ``access_accept``
     - ``decoder_accept.sby``: the core top with every unit but the
       decoder and the core access logic cut out, only the acknowledge to
       the APB slave compared, in functional mode with steady frames and
       the request held low for 24 cycles after it falls
       (``decoder_environment.sv``)
     - FAIL at step 85, 27 s: not equivalent
   * - 100, ``u_dfe1`` ``holding`` inverted in ``busy``
     - ``feedback_clock.sby``: the decision-feedback bank with its frame
       timer cut out, every input free
     - stopped undecided after 25 minutes (two earlier forms after 36 and
       25 minutes)
   * - 104, ``u_dfe1`` ``product_last`` stuck at 1 in ``pass_busy``
     - ``feedback_pass_end.sby``: the receive loop with every unit but
       ``u_dfe1``, the hub and the spine timer cut out
     - stopped undecided after 25 minutes

Each script was seen to fail on a variant that does change an output:
with ``bank_req`` taken out of the gate enable, ``feedback_clock.sby``
fails at step 2, and with ``run`` also taken out, ``feedback_pass_end.sby``
fails at step 101. With no mutation, ``decoder_accept.sby`` passes in 7 s.

The counterexample of mutant 94 is a ``preset_n`` pulse that abandons an
APB write to the decoder's bank while it waits for the decoder's access
window, which stays closed for the first 50 cycles of a data frame. The
core completes the abandoned access without an acknowledge, as the
interface description has it, and takes the next request in the cycle
after. The mutant accepts the old request a second time in its
acknowledge cycle, and that access's acknowledge then completes the new
request before the bank has served it, so a read returns zero and a write
is lost. The argument in the table missed that an abandoned request
raises no acknowledge, so the next one does not wait for a crossing.

The resets run of the main bench now has this case: a Viterbi bank write
started 18 cycles into a receive frame, ``preset_n`` low for one ``pclk``
cycle while it waits, and a read of the same word in the first ``pclk``
cycle after, which must return the old or the new value. On a copy of the
RTL with the mutation, built outside the repository with sign-off's
Verilator flags, the run fails with::

    Viterbi bank read in the first pclk cycle after preset_n abandoned a
    waiting write: 00000000, apb_slverr 0, expected the old value 1E5BC704
    or the new 6C3A95E1
    BENCH FAIL: 1 errors in test resets,handshake

and with the previous bench the same copy passes. The unmutated base and
guard revisions pass ``+test=resets,handshake``. The start cycle was
chosen from a sweep of every third cycle from 0 to 93 on a copy of the
bench: the mutant fails for start cycles 3 to 33, and the design passes
at all of them. The case adds about 0.7 us of simulated time.

``signoff run signoff/xcvr.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 84f2f0b (run B1 in ``runs/runs.rst``) drew the base's
mutants again::

    PASS  bench        16 of 16 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 1553 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
          note: survivor 2 (all) ... survivor 100, 104, 111 (control)

Mutant 94 is caught, and the control draw goes from 16 to 17 of 20 by the
design's own bench. The same check on the guard revision (B2, ``signoff
run signoff/xcvr_guard.toml --only lock,bench,coverage,mutants -j 4``)
passes with 96.7% and 85.0% by the design's own bench, survivors 2, 100,
104 and 110.

Survivors 100 and 104 stay equivalent by argument only, with the proofs
undecided.


The release runs of release 1.2 on commit bd345b8 (L10 and L11 in
``runs/runs.rst``, Release 1.2) drew the same survivors as B1 and B2:
base 2, 100, 104 and 111, guard 2, 100, 104 and 110, with 94 caught in
both (``runs/release_base_l10.txt``, ``runs/release_guard_l11.txt``).
The miters of 100 and 104 were started again on the same commit's RTL
with ``abc pdr`` and a limit of three hours, beside those runs; their
outcome is in the section below.

Survivors 100 and 104 with three hours
--------------------------------------

On commit bd345b8, each miter ran with ``abc pdr`` and a limit of three
hours, at one thread beside L10 and L11:

.. list-table::
   :header-rows: 1

   * - miter
     - answer
   * - ``feedback_clock.sby`` (100, frame timer cut out, its outputs free)
     - FAIL at step 136 after 2 hours 36 minutes
   * - ``feedback_pass_end.sby`` (104)
     - TIMEOUT after 3 hours (frame 196): undecided, no pass

The trace of ``feedback_clock.sby`` drives the frame timer's outputs as no
frame timer does: ``go`` in two successive cycles (steps 128 and 129) and
``after_go`` back at 6 in step 132, while the control holds the last word
of a pass (``holding`` high from step 132). ``run`` is loaded at
``after_go`` 6, so it falls inside the hold; the RTL's clock gate stays
open through ``holding`` in the control's ``busy``, the mutant's closes,
and in step 136 the RTL's accumulator takes a product that the mutant's
does not, so ``feedback_sum`` differs. The argument in the table above
said that ``holding`` is high only while ``pass_busy`` is; in the trace
``pass_busy`` falls at step 120 and the hold begins at step 132, so what
keeps the gate open in a hold is ``run``, not ``pass_busy``.

``tests/formal/feedback_hold_run.sby`` proves, with the RTL's frame timer
and every input of the bank free, that ``holding`` implies ``run``: in
the RTL (PASS, 75 s) and in mutant 100 (PASS, 37 s). Its task
``broken``, with ``run`` taken out of the pass start, fails at step 66.
``holding`` is set by a pass's last read and cleared by ``go``, ``run``
changes only at ``after_go`` 6, and the frame timer starts the pass at
``after_go`` 8, so ``run`` cannot change within a pass and its hold. In
the mutant, the gate enable is then high in every cycle: through the
inverted term while ``holding`` is low, through ``run`` while it is high.
Mutant 100 is therefore the RTL with the engine clock never gated, and
what remains to show is that the free clock changes no output.

The task ``timer`` of ``feedback_clock.sby`` is the same miter with the
frame timer kept, its inputs free (the miter above is its task ``free``).
With ``bank_req`` taken out of the gate enable in place of the mutation
(tasks ``free_broken`` and ``timer_broken``) both fail at step 2. The
tasks were first run from separate copies of the script; the models
that the four tasks write (``model/design.il``) equal those of the copies
line for line, comment lines left out. On the mutant, the task ``timer``
with ``abc pdr`` and a limit of 90 minutes timed out (TIMEOUT; its first pass over the frames had reached 121):
undecided, no pass.
Survivor 100 stays equivalent by argument, with the gating half of the
argument proved and the free-clock half not.

Survivors after the mend of accesses with no receive strobe
-----------------------------------------------------------

The mend (commit bd5b966) changed ``loop_bank_control.sv``, so sign-off's
draw numbers some mutants anew. On commit a0f0e8e the release run L12 and
the function checks of both revisions in CI (clean clone, same commit)
list the same survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - in release 1.2
     - mutation
   * - 2
     - 2
     - ``transmit_path`` ``data_mode`` stuck at 1 in the encoder's step
   * - 100
     - 100
     - ``u_dfe1`` ``holding`` inverted in the control's ``busy`` (now line 327)
   * - 101
     - 111
     - lane 3 ``hold_free`` with ``write_pointer == LAST_WORD`` stuck at 1
   * - 105
     - 104
     - ``u_dfe1`` ``product_last`` stuck at 1 in ``pass_busy``

The bench runs ``hold_access`` and ``nco_reset`` catch none of the four.
Survivor 101 lies in the term that the mend kept, so its proof was run
again on the RTL of a0f0e8e, with the others that are short:

.. list-table::
   :header-rows: 1

   * - script
     - answer on a0f0e8e
   * - ``lane_hold.sby`` (101)
     - PASS, 52 s
   * - ``coding_step.sby`` (2)
     - PASS, 222 s
   * - ``feedback_hold_run.sby`` (100), tasks ``design``, ``mutant``,
       ``broken``
     - PASS (27 s), PASS, FAIL at step 66
   * - ``feedback_clock.sby``, tasks ``free_broken``, ``timer_broken``
     - FAIL at step 2, both
   * - ``decoder_accept.sby`` (94, caught by the bench)
     - FAIL at step 90

The mend's ``hold_free`` still asks for ``!word_ready``, and
``access_now`` for ``!write_now`` (lines 187 and 232), so the argument
of 111 holds for 101 with the property that ``lane_hold.sby`` proves.
The selections of ``feedback_hold_run.sby`` and ``feedback_clock.sby``
named the old line and cell numbers and stopped with an error on the new
RTL; they were renumbered (commit b6b66f3) and the short tasks above
gave the answers they gave on bd345b8. The long miters of 100 and 105
(``feedback_clock.sby`` tasks ``free`` and ``timer``,
``feedback_pass_end.sby``) were not run again, so 100 and 105 stay
equivalent by argument as in release 1.2.

A request raised too early after ``preset_n``
---------------------------------------------

This one-line fault in ``rtl/apb_interface.sv``, line 96, is not in
sign-off's draw::

    RTL:   assign raise = (start | busy) & ~request & ~acknowledge_sync & core_ready_sync & settled;
    fault: assign raise = (start | busy) & ~request & ~acknowledge_sync | core_ready_sync & settled;

With it the request rises as soon as an access starts while the ready level
is high and the settling count has run, even while the acknowledge of the
access before is still crossing, and during the settling count after
``preset_n`` whenever no acknowledge is seen. Neither takes a stale
acknowledge: the core drops its acknowledge within three ``clk`` cycles
(21.8 ns) of the request's fall, before the next access can start, and
after ``preset_n`` the two cycles of its reset synchronizer already outlast
the acknowledge of an abandoned access. Every access returns its own data
and makes its own write; what changes at the ports is when ``apb_ready``
comes:

- An access whose setup cycle starts as ``preset_n`` rises ends after the
  8th rising ``pclk`` edge after the release instead of the 10th.
- A back-to-back access, whose setup cycle follows the last access cycle of
  the one before, ends one ``pclk`` cycle sooner in the clock phases where
  the acknowledge's fall is still crossing.

The handshake run now checks the first. The interface holds its request
low for at least five ``pclk`` cycles after ``preset_n`` rises (the interface,
Clearing pass and resets), and a request needs at least three more rising
``pclk`` edges to come back as ``apb_ready`` (the core's two-flop
synchronizer, the APB side's, and the ``apb_ready`` flop). So the bench
fails an access that starts as ``preset_n`` rises if ``apb_ready`` is high
after an edge before the 9th (``access_after_preset`` in
``tb/xcvr_tb.sv``). This applies to the twelve accesses after a pulse
during a bank access, and to six new pulses with nothing pending, each
followed by a register read or write. On the RTL the earliest such
``apb_ready`` comes after edge 10, as the run's note prints. The task also
fails an access that does not start as ``preset_n`` rises: a trial copy of
the bench, not in the tree, that waits one ``pclk`` cycle before one of the
six accesses fails with ``access to 0014 started 20.01 ns after preset_n
rose, not as it rose``.

Runs of the handshake run ``+test=resets,handshake,nco_reset``:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - with the fault
   * - Verilator build of a copy of the RTL with the sign-off bench's
       options, C++ at ``-O0``, and the bench before the start check of
       ``access_after_preset``
     - BENCH PASS
     - BENCH FAIL: 8 errors, each ``apb_ready`` after edge 8: 2 of the 12
       accesses after a pulse during a bank access (the others wait for a
       bank slot) and all 6 with nothing pending
   * - ``signoff run signoff/xcvr.toml --only
       lock,design,bench,coverage,mutants,faults -j 7`` on commit d795585;
       the fault is planted from ``tests/cases/apb_raise.patch`` as a
       ``[[fault]]`` of both revisions
     - bench 16 of 16, 28.2 s of simulation in all; coverage 98.2% of
       lines and 95.9% of branches; mutants 29 of 30 and 17 of 20, the
       same survivors 2, 100, 101 and 105
     - ``faults`` 2 of 2, ``apb_raise`` caught by
       ``bench:run/test=resets,handshake,nco_reset``, ``BENCH FAIL: 8
       errors``
   * - the same with ``signoff/xcvr_guard.toml``, beside the base run
     - bench 16 of 16, 36.2 s of simulation in all; coverage 98.5% of
       lines and 96.3% of branches; mutants 29 of 30 and 17 of 20, the
       same survivors
     - ``apb_raise`` caught by the same run with ``BENCH FAIL: 8 errors``,
       and ``late_feedback_bank`` caught; ``faults`` ended in error
       because ``eco_moved_cells`` needs the base's and the guard's final
       databases, which were not built on this machine (``ECO COUNT FAIL:
       cannot read build/xcvr/final.odb`` without the fault)

On commit d631ab0, where ``access_after_preset`` takes its edge count from
``apb_access``'s wait count, the base selection above gave the same
results: bench 16 of 16 (28.7 s), mutants 29 of 30 and 17 of 20, and
``faults`` 2 of 2 with ``apb_raise`` caught by 8 errors. The guard's
``--only lock,design,bench`` passed 16 of 16 (35.9 s), and both revisions'
runs print the earliest ``apb_ready`` after edge 10.

The second change has no check. A copy of the bench with a trial run, not in
the tree, made 40 back-to-back pairs of register reads at drifting clock
phases. Both RTL copies read the right data. The second read waited 6 cycles
on the RTL in 36 of the 40 pairs and 5 in the rest, and 5 in all 40 with the
fault. A fault that dropped only ``~acknowledge_sync`` from the condition
would show only this cycle. From the documented structure of the handshake
(a two-flop synchronizer each way, flops on both sides), the earliest end of
a back-to-back access is the cycle that the fault gives. Only a cycle-exact
model of the core's serving time in the bench could tell the two apart.
