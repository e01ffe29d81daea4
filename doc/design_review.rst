Lamproite-XCVR design review
============================

This table keeps the faults that the architecture review showed in the plan,
each with its failing case, its severity, the fix now in the plan and the
testbench run or flow run that covers it. Testbench runs are named by their
``+test`` plusarg. The bench's own list runs ``resets`` and ``handshake``
one after the other in a single run, ``+test=resets,handshake``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the full line rate the receive strobes come 96 or 97 cycles apart,
       so with the bank pass started at the strobe a 97-cycle frame puts 7
       cycles between the last echo product and the next first update.
     - serious
     - The ten loop banks start the next pass at loop cycle 6 and hold at
       one fixed word until the registered strobe, so the extra cycles of a
       long frame are spent in the hold.
     - ``+test=loop``, an assertion on every loop bank in every frame at
       96/97 and 268/269 spacing, with NCO jitter and an early strobe
   * - R2
     - With the transmit strobes 0.3 cycle after the receive strobes, some
       receive frames hold no transmit strobe and others two, so one symbol
       is lost, one is repeated and the echo delay line misaligns.
     - serious
     - The transmit path runs on its own frame from ``fe_tx_strobe`` and
       hands precoded samples to the echo lanes through a 4-entry FIFO that
       starts with 2 entries, with sticky status bits for empty and full.
     - ``+test=phase_sweep`` (transmit phase from -2 to +2 cycles, counting
       sequence from the framer), ``+test=fifo_framer``
   * - R3
     - With a toggle handshake, a lone core reset after an odd number of
       accesses replays the held write, an access under a held ``rst_n``
       never completes, and a ``preset_n`` pulse between request and
       acknowledge leaves the pair one access out of step.
     - serious
     - A four-phase handshake, a core-ready level synchronized into
       ``pclk``, an immediate ``apb_slverr`` while that level is low, and
       request holders that ``preset_n`` does not reset.
     - ``+test=handshake`` (access under a held ``rst_n``, odd number of
       writes then a lone ``rst_n``, ``preset_n`` pulse during a pending bank
       read then a read in the first ``pclk`` cycle, the earliest
       ``apb_ready`` of an access that starts as ``preset_n`` rises),
       ``+test=resets``
   * - R4
     - With zero taps, a training symbol of +16 and an echo of +50, the
       modulo slicer reduces 66 to 2 and returns an error of +1 instead of
       +50, so the canceller stops converging once the residual echo passes
       16.
     - serious
     - The slicer reduces modulo 64 levels only in data mode and decides on
       the training constellation in training.
     - ``+test=echo_startup`` (echo 20 dB above the far-end signal),
       ``+test=echo_modulo`` (the same startup fails with ``CTRL.MOD_TRAIN``
       set)
   * - R5
     - The gated decision-feedback sum registers keep their last training
       value and offset every data-mode slicer input, and the precoder
       history is unknown at the first data symbol and stale after a
       retrain.
     - serious
     - The hub takes zero for the feedback sums outside equalizer training,
       selected by the phase, and the precoder runs in every phase with its
       feedback forced to zero in training.
     - ``+test=retrain`` (training, data, training and data again against
       the reference model, with the trained taps loaded as the far end's
       precoder)
   * - R6
     - The second stage of each reset synchronizer is a scan flop, so
       shifting a 0 through it resets its whole domain, chains included.
     - serious
     - While ``test_mode`` is high the synchronizer passes its reset pin
       straight through, and the tester holds both resets high.
     - scan shift simulation ``scripts/scan_shift`` (0011 and alternating
       patterns through all 9 chains)
   * - R7
     - The SRAM model starts with X in every word, so the first frame's
       sums, error and coefficients are unknown, and in silicon a lone core
       reset keeps the previous session's taps.
     - serious
     - After every core reset a clearing pass writes zero to every bank in
       64 cycles, and APB bank accesses wait for it.
     - four-state simulation ``scripts/four_state`` (no X or Z on a control
       output after the pass), ``+test=resets`` (APB write, lone ``rst_n``,
       read back of zero)
   * - R8
     - As the plan was first read, the east stack left 24.5 um of the core
       height, so a 10 um halo on each of its 7 pin edges overflowed by
       45 um.
     - serious
     - The stack contents are fixed, halos sit inside the channel heights,
       outline, channels and spine are computed together from the first
       synthesis, and lane logic spills into the spine before a channel
       grows.
     - floorplan check ``scripts/check_floorplan`` (each stack's extent
       with halos against the core, each channel's placed density)
   * - R9
     - SRAM data-in hold is 1.041 ns at the slow corner, so an early bank
       clock of 0.5 ns leaves -0.295 ns of hold slack, and -0.059 ns at the
       fast corner.
     - moderate
     - The early bank clock is sized by input hold, 0.9 to 1.0 ns at the
       slow corner and at least 0.45 ns at the fast one.
     - sign-off hold at the slow and fast corners on every bank's
       ``A_DIN`` and ``A_ADDR``, with the hold buffers in the channels
       counted in the run record
   * - R10
     - The guard's 7 flops must join clock leaves that are already full
       near the register file, and a ninth sink breaks the fanout limit of
       8.
     - moderate
     - Spare flops are clocked by the base tree and stitched into the base
       scan chains, so the change only rewires their data pins.
     - guard revision sign-off (clock-net fanout within 8, no clock-tree
       cell added in its frozen comparison)
   * - R11
     - A gate that closes when training ends freezes the equalizer's taps
       in data mode, so a 1 dB drift in loop loss is never followed.
     - moderate
     - The coefficient clock is gated only while the equalizer's step is
       zero.
     - ``+test=gain_track``, weaker than the case: the equalizer's tracking
       time constant is about 101,000 symbols (precision study), so the run
       drops the far-end gain by 0.1 dB over 1,000 frames and checks that
       ``FFE_COEF[2]`` moves and the error power stays low. A 1 dB drift is
       not covered by any run.

Loop pipeline change
--------------------

The echo lanes' coefficient update was later split into two stages for
timing, with the lane's products accumulated in carry-save form and the
lane sum resolved in the pair adder, and stage 5 cut down to the step
scaling and the wire. The same review was made of that change.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The echo lanes' assertion measures to the formed coefficient and the
       decision-feedback banks' to the first update stage, so a
       decision-feedback bank whose last product slipped one cycle would
       form its first coefficient 7 cycles after the last echo product and
       still pass.
     - minor
     - Both assertions count the same interval, from the frame timer's
       cycle of the last echo product (cycle 7 after the registered strobe)
       to the first updated coefficient of the next pass, and fire when it
       reaches 7 cycles. The lanes also check that their last product falls
       in that cycle. A feedback bank that skips the next pass is not
       counted.
     - ``+test=loop`` and every other bench run, ``tests/late_feedback_bank.sh``
       (the banks' schedule one cycle late fires the assertion in their first
       pass, and the previous assertions passed that copy)
   * - L2
     - An ``FFE_COEF`` access that arrives just after the equalizer's
       access cycle waited a whole frame, up to 269 cycles at the lowest
       line rate, against about 8 ``pclk`` cycles in the interface.
     - minor
     - The equalizer serves a coefficient access in any cycle in which it
       is not using that coefficient.
     - ``+test=registers``
   * - L3
     - The change's description said the lanes recode the error; they
       recode the stored sample, and the equalizer still forms its clock
       enable from the error inside stage 5.
     - minor
     - The plan describes stage 5 as it is built. The equalizer's error is
       not zeroed by the guard, so its path stays outside the guard's
       1.5 ns.
     - plan, error loop
   * - L4
     - With no receive strobes (line down, or before the front end starts)
       a bank or equalizer access never completed, because the access slot
       ran only inside a frame.
     - moderate (older than the change)
     - Accesses are served in the hold's cycles too.
     - ``+test=registers`` (accesses with the strobes stopped)

Second review of the plan
-------------------------

A second reading of the plan against the specification gave five cases.
Each was worked through the design as built, and the four that held were
fixed at their cause.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Frame ``n`` gave the echo lanes the value of transmit strobe ``n-2``
       as their newest sample, while the equalizer's newest taps worked on
       ``x[n]`` and ``x[n-1]``, which already hold echo of strobes ``n-1``
       and ``n``. Once ``c[0]`` or ``c[1]`` left zero, that echo reached the
       hub with no lane tap to cancel it. A bench whose echo starts one
       symbol late passed.
     - serious
     - The equalizer takes its samples two frames late, transmit strobes
       are taken from the same cycle as receive strobes, and the interface
       states the strobe rule under which echo is cancelled from lag zero.
     - ``+test=phase_sweep`` and ``+test=echo_startup`` with echo at lag
       zero, the comparison bench
   * - P2
     - One ``CTRL.PHASE`` switched both directions, so a core entering data
       before the far end sliced the far end's training with the data slicer
       and no decision feedback, and one entering after it sliced precoded
       data as training, adapting every unit on false errors meanwhile.
     - serious
     - Separate transmit and receive phases: entering data sends a
       52-symbol marker, and the receiver switches on the far end's first
       data symbol (next table).
     - ``+test=retrain`` (each end first, far end 36 symbols away),
       ``+test=latency``, the comparison bench (three switches)
   * - P3
     - The plan fixed no main tap, so a training that settled one tap later
       would move the receive latency by a symbol.
     - moderate
     - The main tap is ``c[2]``, counted in the 36 symbols, and every entry
       into echo training reloads it.
     - ``+test=retrain`` (latency in both data periods, largest tap)
   * - P4
     - A ``preset_n`` pulse while a bank access waits for its slot, then a
       new write: an ordinary four-phase receiver would finish the old
       access and acknowledge the new one with it.
     - none
     - None needed: the core finishes an access whose request fell without
       an acknowledge, and takes the next request only after it. The
       interface now says so.
     - ``+test=handshake``
   * - P5
     - An APB write to a precoder tap wrote its past-output field too, so
       coefficients loaded while the precoder ran left zeros in its history,
       and data mode started right after precoded from a history the line
       never carried.
     - serious
     - An APB write to an echo, decision-feedback or precoder tap changes
       only its coefficient, through the bank's bit mask.
     - ``+test=workload`` (all 128 coefficients loaded just before data
       mode), ``+test=registers``

Receive phase change
--------------------

The fix for P2 was reviewed before it was built. The first proposal used a
marker of 24 symbols of +16 and 8 of -16, detected by a run counter.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - While waiting for the marker with ``STEP.DFE`` at 0, the
       decision-feedback clock stopped its history but the hub kept
       subtracting the stale sum: 31 wrong training decisions before the far
       end switched, and 87 of 330 symbols right after it.
     - serious
     - In receive phase 2 the banks shift their decisions every frame and
       a zero step only stops the coefficient update.
     - the comparison bench, ``+test=retrain``
   * - M2
     - One decision error inside the run-length marker missed it or moved
       the switch by a frame, a miss never recovered, three scattered errors
       in training could fire it, and a far end reset in the marker fired it
       in 17 of 20 trials.
     - serious
     - A 52-symbol Barker-13 marker under the outer code ``++-+``, matched
       over 51 frames with up to 3 misses, each match also needing an error
       under 4 levels.
     - ``+test=loop`` (one decision error in the marker, four misses that
       must not switch, a far end lost in its marker), the reference
       model's cases
   * - M3
     - The hub takes the phase one frame ahead, so a switch formed from the
       last marker decision reached the slicer one frame late and sliced the
       first data symbol as training.
     - moderate
     - The detector fires on element 51, so the existing path lands on the
       first data symbol.
     - every bench run that enters data (exact first frame), the
       comparison bench
   * - M4
     - The receive phase left data only on a write of 0 or 1, so a retrain
       through phase 2 kept the data slicer and an undecoded decoder.
     - moderate
     - Any write that lowers the phase takes the receive phase down.
     - ``+test=retrain`` (3 to 1 to 2 to 3), ``+test=loop`` (3 to 2
       re-arms), the comparison bench
   * - M5
     - ``ERROR_POWER`` read 0 while the written phase differed from the
       frames' phase, so a missed marker looked converged.
     - moderate
     - ``ERROR_POWER`` is compared with the receive phase.
     - ``+test=loop`` (far end lost in its marker, ``ERROR_POWER`` over
       1,000,000), ``+test=retrain`` (while waiting)
   * - M6
     - With a hold-off of 36 frames the framer never got the far end's
       first two data symbols.
     - minor
     - A hold-off of 32 frames, so the first valid output carries the first
       data symbol.
     - every bench run that enters data, the comparison bench
   * - M7
     - During the marker the framer's bits were taken and dropped.
     - minor
     - ``fr_tx_ready`` is offered only in data frames, and ``CTRL.TX_DATA``
       shows when they start.
     - every bench run (``fr_tx_ready`` expected in data frames only),
       ``+test=registers``

Error register copies
---------------------

Stage 5 was later cut down to copies of the hub's error register, one for
the echo lanes and one for the decision-feedback banks, with the feedback
term kept in carry-save form and a squarer for the error power. The change
was reviewed after it was built, against the merged design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The spare cells were still placed by the hub's own error register,
       170 to 290 um from the copies that now drive stage 5, and their one
       site held 20 gates fit for zeroing where the guard needs 24 at two
       places. The guard would either add about 110 cells or send stage 5
       out to the spares and back, 0.65 to 1.1 ns of its 2.19 ns.
     - moderate
     - A spare site beside each copy, sized for a magnitude compare and a
       12-bit zeroing gate (57 cells each), and the plan's guard estimate
       raised to about 140 cells.
     - ``flow/spares.tcl``, placement of commit d87a741
   * - S2
     - The 1.5 ns reserve of stage 5 was measured only at placement, with
       ideal clocks, yet its open item had been removed.
     - minor
     - ``make clock-report`` measures stage 5 on the routed database and
       fails under 1.5 ns, and the item stays open until a routed figure
       meets it.
     - ``scripts/clock_report.tcl``, run R2

Stacks spanning the core
------------------------

The east stack had ended 300 um below the core's top, and placement filled
that space with lane 5's registers and part of pair adder 2, beyond lane 5's
bank from its pins. Each stack now spans the core's height, with its channels
stretched in proportion to their planned heights (east: decoder 98 um,
decision-feedback 412 um, echo 537 um; west unchanged within 2 um). The
change was reviewed on its floorplan database before the routed run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The channels no longer follow their logic at 60% local density
       (east channels at about 42 to 48% of their area), against the rule
       that a lane spills into the spine before a channel grows.
     - moderate
     - The plan states the stretch; the old lane 4 and 5 channel held two
       lanes and a pair adder at 66 to 68% of its area.
     - the plan's floorplan sizes, ``make check-floorplan`` channel
       densities 0.47 to 0.53 (R6)
   * - T2
     - Lanes 4 and 5 move 144 and 295 um farther from the hub, so stage 5
       of the error loop gets longer to them (about 1,311 um to lane 5, as
       to lane 3).
     - moderate
     - None in the floorplan; stage 5 is measured by bank.
     - placement of R6: 2.224 ns worst, to lane 0; routed figure open
       (``stage5_slack``)
   * - T3
     - Lane 4's and lane 5's logic lie 325 um apart in a 537 um channel,
       which lengthens the pair adder's input rows by about 75 um and its
       path to the hub past the plan's 700 um.
     - minor
     - None; pair 1 in the west is already farther.
     - global routing of R6: 0.00 ns worst setup, no pair path failing
   * - T4
     - Lane 5 now sits in the top corner of its stack, as lane 3 does,
       whose bank clock lead has come out short in every routed run.
     - moderate
     - Open.
     - global routing of R6: lanes 3 and 5 at 0.733 and 0.723 ns slow
       (``bank_clock_leads``)
   * - T5
     - The floorplan check has only an upper bound on channel density, so
       it passed P9 with 506 of lane 5's registers beyond its bank.
     - moderate
     - ``make check-floorplan`` counts each lane's, pair adder's,
       feedback bank's and precoder's named cells that lie beside their
       stack but outside their own channel, and fails on any.
     - P9 fails it (lane 5: 506); R6 still has 8 to 32 in four lanes
       (``unit_containment``)
   * - T6
     - The floorplan printed the planned channel heights, not the built
       ones.
     - minor
     - It prints each stack's channel heights as built.
     - ``flow/floorplan.tcl``
   * - T7
     - The loop banks no longer take the rows nearest the hub: lane 5's
       bank is farther from the hub's row than the decoder's.
     - minor
     - The check holds what is built (loop banks above the others).
     - ``make check-floorplan``
   * - T8
     - The stretch has no upper bound: at eight or nine lanes the west
       channels would grow to 472 and 574 um.
     - minor
     - None at the frozen lane count of six.
     - not applicable at six lanes

Impulse-noise guard
-------------------

The late change's first interface text was reviewed against the
specification, the plan and the RTL before any guard RTL was written. Each
case below was worked through the design as built. The fixes are those of
the revised interface text. In the guard revision ``+test=registers`` also
carries the guard's own checks, and the comparison bench adds a guard
session from the reference model. Rows that no testbench can settle stay
open.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The threshold counted single LSB of the error, so its largest value,
       63, was under one level (64 LSB). The case the guard is for, a clip
       while the far end's marker arrives (precision study, Data mode
       ahead of the far end), gives an error of 51.9 levels, and the
       firmware rule of four times the RMS error, capped at 63, fell under
       one RMS error (69 LSB) during that wait.
     - major
     - The threshold counts quarter levels (16 LSB). The compared
       magnitude is the error's bits 15:4, inverted when negative.
     - ``+test=registers`` (guard revision): quarter levels equal to the
       threshold and one more at each sign, at thresholds 1, 21, 40, 42,
       62 and 63, up to the clipped error; the comparison bench's guard
       session
   * - G2
     - A write to the threshold in the middle of a frame's pass split the
       pass: with ``e`` = +50 and a write from 0 to 40 at cycle 50, words 0
       to 17 of each lane took the error and words 18 to 44 did not.
     - major
     - The decision is taken once a frame, into a register at each error
       copy that loads with the copy, and held for the frame.
     - ``+test=registers`` (guard revision): writes from 0 to 8 and from
       8 to 0 that land in a pass move every echo and feedback tap, or
       none
   * - G3
     - As a level, the event could not be cleared during a guarded frame:
       a clear at pin cycle 40 of a guarded frame was set again at once.
     - major
     - The event is a one-cycle pulse from the echo copy's site.
     - ``+test=registers`` (guard revision): a clear after a guarded
       frame's event holds for the next frame, and one in the event's
       cycle leaves ``IMPULSE`` set, as for ``RX_EARLY``
   * - G4
     - The threshold's path from the register file into stage 5 was not
       budgeted, and the stage-5 check stops on any path that does not
       start at an error copy.
     - major
     - With the decision registered, the threshold path ends at the
       decision register in a cycle of its own; stage 5 gains only the
       zeroing gate.
     - open: sign-off timing of the guard revision, not a testbench
       matter
   * - G5
     - An exact compare of all 16 bits took about 61 cells a copy, over a
       site's 57, with 15 exclusive-or cells needed against 9 stocked.
     - minor
     - The quarter-level compare needs no carry-in; the ECO maps it onto
       the stocked cells or the plan's site contents are corrected.
     - open: the ECO's cell count, not a testbench matter
   * - G6
     - The spare flops' reset pins are tied high, so a core reset would
       leave the threshold set and the next echo training guarded
       throughout.
     - major
     - The new registers take the core reset; the ECO rewires the spare
       flops' reset pins and counts those cells.
     - ``+test=resets`` (guard revision, RTL only): ``GUARD`` and
       ``IMPULSE`` clear on ``rst_n`` alone and on both resets and stay
       across ``preset_n`` alone; the ECO netlist is not yet simulated
   * - G7
     - The interface gave the bench no way to check that exactly the
       guarded frames leave the taps unchanged.
     - minor
     - Directed impulses in receive phase 1, spaced apart, with the bank
       images compared with the reference model.
     - ``+test=registers`` (guard revision): every echo and feedback tap
       frame by frame around impulses; the comparison bench's guard
       session, impulses in receive phases 1 and 2 with taps read against
       the model
   * - G8
     - The precision study guarded at an error that reaches the threshold,
       the interface at one that exceeds it, and in data mode a training
       symbol gives ``e`` = -64 in every frame.
     - minor
     - One boundary, strictly greater, stated once with examples and used
       by the model and the precision study. In data mode ``e`` = -64 is 3
       quarter levels, which only thresholds 1 and 2 guard.
     - ``+test=registers`` (guard revision): in receive phase 3 ``e`` =
       -64 is guarded at 2 and not at 3, ``e`` = +63 likewise

Closure runs
------------

Runs C1, W2, W3, W4 and W5 (``runs/route.rst``), the guard ECO's runs
E7 and E8 (``runs/eco.rst``) and the placement runs of P11
(``runs/placement.rst``) showed these faults in the flow, the clock
plan and the ECO. K7 to K9 came from a review of the banks' own windows,
worked through on W4's database with sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The flow estimated and repaired on nominal wire capacitance while
       sign-off times the slow corner on 1.12 times the extraction: C1 read
       +0.01 ns at global routing and -1.13 ns on the first extraction at
       sign-off's slow-corner RC.
     - major
     - Every stage from placement on uses sign-off's corner scaling, and
       the repair after routing repeats on a new extraction while anything
       misses.
     - W2: the flow's final setup equals sign-off's (+0.26 ns)
   * - K2
     - The tree builder hung registers on branch nets beside the leaf
       buffers they feed; ``u_ffe.equalized[8]`` saw 510 um of branch wire
       and 166 ps of clock slew in R6.
     - moderate
     - Such registers move under a leaf buffer after the tree
       (``flow/clock_leaves.tcl``).
     - W2: sign-off ``clocks`` 16 of 16
   * - K3
     - On the small ``pclk`` tree the builder left out the middle levels,
       so two buffers drove 16 each against the kit's fanout of 8.
     - moderate
     - Clock nets over a fanout of 8 are split after the tree.
     - C1 (2 nets split); W2 built none
   * - K4
     - Bank outputs whose loads lie 285 to 302 um away carry 68 to 72 fF
       against the banks' 64 fF, and no repair after routing mends them.
     - moderate
     - Such outputs drive a buffer beside the pin from global routing on.
     - W4: no bank output over its limit at sign-off
   * - K5
     - The lead tuning weighted only a short fast lead, so two gated banks
       ended at 1.014 and 1.021 ns slow, over the window.
     - minor
     - A lead outside the window costs twenty times its distance.
     - W4: the two gated banks at 1.003 and 1.005 ns; K7
   * - K6
     - The repair after routing swapped the inputs of a gate on lane 0's
       accumulator path and read +0.08 ns, but a swap on an extracted net
       is timed with the old pin's parasitics: W3's next extraction read
       -0.07 ns in two rounds running, and the weak drivers on the path
       were never sized.
     - major
     - The repair after routing swaps no pins.
     - W4: round 1 sized one driver, +0.10 ns on the next extraction
   * - K7
     - The tree script tunes each bank's lead inside 0.94 to 0.98 ns slow
       and at least 0.47 ns fast, but the chains beside the decoder's bank,
       feedback bank 1 and the precoder banks lose 2.1 to 2.2 times their
       lead from the slow corner to the fast one: at 0.47 ns fast they stand
       at 0.98 to 1.01 ns slow. W4 left three of them at 1.008 to 1.012 ns
       slow on sign-off's parasitics, over the plan's 1.00 ns, after three
       whole runs of tuning.
     - minor
     - The plan's upper edge binds no path. These four banks get an
       allowance to 1.05 ns slow, which the clock report grants only while
       each keeps 3.0 ns of input setup slow and 1.0 ns of read hold fast
       (W4: at least 3.6 and 1.2 ns). A lead of 0.1 ns more on the
       decoder's bank cost 0.094 ns of input setup and 0.037 ns of read
       hold, and gave input hold 0.041 ns (the plan, SRAM timing).
     - W4's database with this revision's clock report: pass; the same
       with the floor at 4.0 ns: fail (``runs/checks.rst``)
   * - K8
     - The lead's mean counted the bank's own clock pin among the
       registers around it, since that pin starts paths to the bank's
       inputs. Every lead read about 7 ps short (W4's decoder bank 1.003
       against 1.010 ns), and a true lead of 1.057 ns would have passed an
       edge of 1.05 ns.
     - minor
     - The clock report leaves macro clock pins out of the mean. Since
       commit 0174a42 the tree script's tuning and the clock report take
       the registers around a bank from one procedure
       (``flow/clock_arrival.tcl``), which leaves them out for both.
     - W4's database: every lead 6 to 7 ps longer than before. W5's
       database on its last extraction: the flow's lead check reads lane
       1's bank at 1.003 ns, as the clock report does on sign-off's
       parasitics
   * - K9
     - The tuning still charges a slow lead over 1.00 ns twenty times its
       distance, so for the decoder's bank it prefers 0.990 ns slow with
       0.127 ns of fast input hold over 1.012 ns with 0.137 ns, giving up
       the bank's tightest slack for an edge that no longer applies to it.
     - minor
     - In part: since commit 0174a42 the clock report and the flow's lead
       check after routing read one table of windows
       (``flow/clock_arrival.tcl``), so the check leaves a bank inside its
       own window alone. The tuning's cost still charges a lead over
       1.00 ns on the plan's edge; that part is open.
     - W6's lead check (``runs/route.rst``, W6)
   * - K10
     - The tree script tunes the leads before the repair rounds after
       routing and measures none after the last round. In W5 it left lane
       1's bank at 0.947 ns slow on its own extraction; after the round,
       on sign-off's parasitics, the clock report read 1.003 ns, over the
       window, with 4.56 ns of input setup and 1.21 ns of read hold left.
       About 7 ps of the 56 ps is K8's measure. The flow's own last
       extraction reads 1.003 ns too, and the chain's cells are those the
       round's tuning chose, so the rest came from the round's rerouting
       and repair, not from a difference between the flow's extraction and
       sign-off's.
     - minor
     - Since commit 0174a42 the flow measures every lead after the last
       repair round, with the clock report's measure and windows, and
       swaps the delay cells of a bank outside its window and routes their
       nets again, twice at most, with a repair round after any miss
       (``flow/post_detail_route.tcl``).
     - W5's clock report: fail, 1 of 11 leads. W6: after the repair round
       three leads stood outside (lanes 0 and 1 at 1.007 and 1.011 ns
       slow, the decoder's bank at 0.443 ns fast); one lead round brought
       all 11 inside on the flow's extraction, and W6's clock report on
       sign-off's parasitics passes with the same 11 leads
   * - K11
     - The guard ECO chooses its taps on base nets by distance alone, with
       no timing in its session. On W5's database (run E7) the register
       decode's tap at the output of the ``access_address[5]`` flop took
       a path into feedback bank 0's write data from +0.111 to -0.049 ns,
       and the compare's load on slicer error bit 15 left the echo copy's
       guard flop at -0.030 ns behind a base ``buf_1`` at 174 fF.
     - moderate
     - ``eco/guard_timing.tcl`` sizes the two base buffers on these paths
       from ``buf_1`` to ``buf_2`` where they stand, in fill beside them,
       and routes their four nets again.
     - E8: the flow's final report +0.12 ns setup, +0.04 ns hold. On W6's
       base no buffer is sized (E10, ``GUARD_RESIZES=none``), and the
       guard's whole release run L7 on commit fc96fe8 says SIGNOFF PASS
       with +0.138 ns of setup and +0.026 ns of hold
   * - K12
     - Each spare cell's input has a tie cell of its own (the plan, Late
       change), so every spare input that the guard ECO rewires leaves
       its tie cell in place with no load. Sign-off's frozen figures count
       those tie cells as removed: 404 on W5's database (run E8), over the
       bar of 250 cells added, removed or moved, while the specification's
       bar on cells added or moved reads 0 by the same figures.
     - moderate
     - open for the guard revision on W5's base. ``scripts/frozen_count.py``
       (``make guard-frozen-count``) reads the bar from sign-off's figures
       and fails. No ``except`` entry applies, since no kept item changes
       in those cells. Since commit 0174a42 the spares of a site share
       their tie cells, one of a polarity for up to eight inputs
       (``flow/spares.tcl``): 71 tie cells for 270 spares, where there
       were 546.
     - E8's sign-off report: ``FROZEN COUNT FAIL: 404 cells added, removed
       or moved, over 250``; ``tests/frozen_count.sh`` on made-up reports.
       E10, the guard ECO on W6's database: sign-off's frozen check alone
       reads 33 cells removed, none added or moved, ``FROZEN COUNT PASS``;
       the same figures in the whole release run L7 (commit fc96fe8)
   * - K13
     - The bench had no APB reset during a bank access that waits for a
       unit's access window, so the Viterbi decoder's access handshake
       was never exercised where a request is abandoned without an
       acknowledge and the next one follows at once. Mutant 94, which
       takes a request again in its acknowledge cycle and so completes
       the next request before the bank serves it, survived and was
       listed as equivalent by an argument that assumed every request
       waits for the previous acknowledge to cross to ``pclk``.
     - moderate
     - Since commit 84f2f0b the resets run drops ``preset_n`` while a
       Viterbi bank write waits 18 cycles into a receive frame, and reads
       the word back in the first ``pclk`` cycle after.
     - ``tests/formal/decoder_accept.sby``: FAIL at step 85 on the
       mutant, PASS without it; the new case fails on a mutant copy and
       the old bench passes it (``runs/mutants.rst``); B1 and B2 catch 94
   * - K14
     - The argument that mutant 100 (``holding`` inverted in the
       decision-feedback control's ``busy``) changes no output said that
       ``holding`` is high only while ``pass_busy`` is. A hold begins at a
       pass's last read and ends at the next ``go``, after ``pass_busy``
       may have fallen, so what keeps the engine clock on in a hold is
       ``run``. The argument named the wrong signal, and held only if
       ``run`` cannot fall in a hold.
     - minor
     - ``tests/formal/feedback_hold_run.sby`` proves that ``holding``
       implies ``run`` with the RTL's frame timer, in the RTL and in the
       mutant, so the mutant's engine clock is never gated. That the
       free-running clock changes no output stays argued, with its miter
       as recorded in ``runs/mutants.rst``.
     - ``feedback_clock.sby`` FAIL at step 136 with the frame timer's
       outputs free (a hold with ``run`` falling); ``feedback_hold_run.sby``
       PASS in the RTL and the mutant, FAIL at step 66 with ``run`` taken
       out of the pass start (``runs/mutants.rst``, Survivors 100 and 104
       with three hours)
   * - K15
     - Unit containment. The global placer of this OpenROAD build charges
       the whole area of every placement blockage to each region, wherever
       the blockage lies (attempt 2: GPL-0301 at 202%), and the west
       stack's lanes held in their channels alone would fill 0.69 of them,
       above the placement density of 0.60. Without regions, 37, 11, 10
       and 2 named cells of lanes 0, 1, 2 and 4 lay across a bank pair
       from their own channel (W2 to L8).
     - moderate
     - While the global placer runs, each blockage stands as a region
       without members, each channel's units (registers by name, banks,
       gates by their loads) are held in a region clear of them, and each
       region takes as much of the spine beside its channel as holds its
       cells at a fill of 0.55. The blockages come back and the regions go
       before detailed placement.
     - P11: every unit's containment figure 0, ``make check-floorplan``
       0 failures (``runs/placement.rst``, P11)
   * - K16
     - With the units in regions, the timing-driven placer's buffering
       stopped on the scan enable's port buffer, whose loads lie in every
       region: ``[CRITICAL RSZ-2008] buffering pin input11479/X: wire step
       options empty``.
     - moderate
     - The scan enable is untouchable while the global placer runs; it
       is held constant in the functional mode, and repair after global
       placement buffers it.
     - P11's first try stopped, P11 placed (``runs/placement.rst``, P11)
   * - K17
     - With the units in regions, the top-level region diverged after the
       second timing-driven repair (HPWL up 44%), and the placer went back
       to its snapshot at an overflow of 0.183. The buffers that the
       timing-driven repair keeps join no region, so those on a unit's
       nets are held outside its region. Without kept buffers (P11b) the
       placer converged, but the repaired copy missed by 0.839 ns, as in
       P8.
     - minor
     - None. Detailed placement legalised P11 with 3.2 um of displacement
       on average (L8: 2.7 um), and the placed setup after repair is
       +0.035 ns (L8: +0.324 ns). Left open.
     - P11 and P11b (``runs/placement.rst``, P11)
   * - K18
     - After detailed routing, the first repair round's ``repair_design``
       stopped the route stage with ``[ERROR RSZ-0074] Failed to build
       tree from global routes for pin 'fanout29939/X' and net 'net29939'
       ... found route to 7 pins, expected 8`` (W7, a fanout buffer's net
       in lane 5). The error has the net's name only in its printed text.
     - moderate
     - The repair round runs ``repair_design`` and both ``repair_timing``
       calls through ``guarded``: the command's output is kept with
       ``tee``, the net named by RSZ-0074 is left as routed and the
       command runs again, at most once for each net, and the nets are
       free again afterwards.
     - a stand-in command that raises RSZ-0074 once runs again with the
       net held and frees it, and another error passes through; W8
       (``runs/route.rst``, W7 and W8)

Accesses with no receive strobe
-------------------------------

A write to ``FFE_COEF[0]``, to the last word of an echo lane, or to the
last word of a decision-feedback bank in receive phase 2, waited for the
next receive frame, so with the strobes stopped or before the first strobe
after a core reset it was never answered, and ``fe_nco_step`` read 0
through a core reset. The mend (commit bd5b966) gives the product of tap 0
at go its own copy of the value that the pass wrote, keeps a last-word
write made in the hold and lands it with that word's write-back, and
resets the port register to ``TR_NOMINAL``. A review of the mend worked
each access through the changed RTL against this description, with
unit-level simulations of an echo lane, a feedback bank and the equalizer
beside a copy that takes each write at the point where the interface says
it lands: 4,220 accesses a bank at strobe spacings from 96 to 5,000 cycles,
and 1,304 equalizer frames, gave no difference. It found no functional
fault and these three. At the ports, the bench runs ``hold_access`` and
``nco_reset`` check every access kind with the strobes stopped and before
the first strobe after a core reset, each against its bound, and
``fe_nco_step`` through a core reset. On the RTL before the mend (commit
717ef09) both fail, with messages that name each of the three faults, and
on the mended RTL they pass in both revisions (release run L12, CI on
commit a0f0e8e).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - ``fe_nco_step[19]`` now resets to 1. Synthesis builds it as a
       resetting flop between two inverters, so the pin was driven
       through ``sg13g2_inv_2``, against "every output comes straight
       from one" (W9's placed database).
     - minor
     - ``flow/scan.tcl`` rebuilds such a flop as ``sg13g2_dfrbp_1`` and
       drives the pin from its inverted output.
     - ``make check-floorplan``, outputs driven from a flop: fails on
       W9's placed database, passes on W12's
   * - A2
     - The reload sentence said that an ``FFE_COEF`` write served before
       the first phase-1 frame is overwritten, but a write served after
       the reload pass is kept, now for tap 0 as for taps 1 to 31, and
       nothing said when a write is first multiplied.
     - minor
     - The interface says which writes the reload overwrites and that a
       write served between two passes is first multiplied in the frame
       after the second.
     - interface, Feed-forward equalizer
   * - A3
     - A read in the hold after a last-word write returns the written
       coefficient, which the sentence "a read returns the word as the
       engine last wrote it back" does not allow.
     - minor
     - The interface says that a read returns the coefficient field as
       last written and the rest as the engine last wrote it back.
     - interface, Banks

Outline for the released RTL
----------------------------

The mend of accesses with no receive strobe added about 42,000 um2 of
cells, and the outline, derived from the first synthesis, then held them at
55.0% starting utilization. The floorplan now takes the released RTL's
cell area, and since 52% would need a die of 3,771,600 um2, over the bound
of 3,690,000 um2, the core takes the widest outline inside the bound:
2,596.80 x 1,387.26 um, a spine 90.24 um wider, the east stack and the
east pins 90.24 um farther east (the plan, Floorplan, Sizes). The change was
reviewed on the floorplan and placed databases of run W14 against W13's,
which has the same netlist. The die arithmetic, the grid's straps against
the new width (43 TopMetal1 straps a net, the last 24.8 um from the east
edge), the unit regions (the same as W13's), the spares' sites, the
channel mouths, the pins' edges and order, and the bank clock leads at the
clock tree (0.930 to 1.007 ns slow, at least 0.456 ns fast, against
W13's 0.901 to 1.028 ns and 0.438 ns at the same stage) showed no fault.
No script or check depends on the old width.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - W14's global placement put a cluster of the hub's residual adder,
       fed only by the two feedback banks' accumulators, in the east edge
       strip, 400 um east of its inputs, and the rest of it across the
       spine. The path from ``u_dfe0.accumulator[1]`` to
       ``u_hub.residual_sum_q[1]`` read -1.96 ns at the clock tree's
       repair and -0.37 ns after the repair at global routing (W13: +0.21
       ns).
     - serious
     - A gate whose loads lie outside every channel but whose inputs all
       come from one channel joins that channel's region during global
       placement (``flow/unit_regions.tcl``): 284 gates, 86 of them in the
       feedback channel.
     - W14 stopped in detailed routing. Placement of W15: the cluster
       sits beside its inputs, 51 cells more than 50 um outside their
       neighbours' box (W14 407, W13 48), and ``make place-timing`` reads
       +0.105 ns after the repaired copy
   * - U2
     - Stage 5 of the error loop lost about 1 ns at placement in W14
       (1.750 ns against W13's 2.793 ns), with the hub's error copies 378
       um east of the die's centre. The same loss from placement to
       routing as W13's would leave about 1.64 ns of the 1.5 ns reserve.
     - moderate
     - None beyond U1's fix; the reserve is checked on the routed
       database.
     - ``make place-timing`` on W15: 2.428 ns; the clock report on the
       routed database (``runs/route.rst``, W15)
   * - U3
     - Six of the twelve ``u_fr`` port registers lie 887 to 1,470 um from
       the east edge after global placement (W13 five, up to 1,661 um).
       Nothing holds a port register in its strip, and no check measures
       its distance to the pin. The budgets hold (slack at placement 1.70
       ns in, 1.87 ns out).
     - moderate
     - Open; it predates the outline change.
     - sign-off's port budgets and skew at port registers
   * - U4
     - The sizes section, the integration notes' outline and pin spans and
       the README's outline row gave the old outline.
     - minor
     - They give the outline of the released RTL, and the hand-off's
       abstract is 90.24 um wider.
     - the plan, Floorplan, Sizes; integration notes, Outline and pins
   * - U5
     - The core now comes from the released synthesis but the channels
       from the first synthesis's unit areas (echo lane 95,275 against
       85,400 um2, feedback bank 74,119 against 64,600 um2), so the planned
       channel heights printed by the floorplan understate the units.
     - minor
     - The sizes section says which figure comes from which synthesis.
       The stretched channels hold the units at 0.51 to 0.55 of their
       area.
     - ``make check-floorplan`` channel densities
