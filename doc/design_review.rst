Lamproite-XCVR design review
============================

This table keeps the faults that the architecture review showed in the plan,
each with its failing case, its severity, the fix now in the plan and the
testbench run or flow run that covers it. Testbench runs are named by their
``+test`` plusarg.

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
       read then a read in the first ``pclk`` cycle), ``+test=resets``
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
     - None yet: both assertions stand as they are and the case is listed
       as open.
     - open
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
