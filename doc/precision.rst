Precision study
===============

The bit-exact model of the core was run through the startup sequence (echo
training, equalizer training, data) against a symbol-spaced line model. The
first arithmetic formats could not train the canceller below -28 dB and
lost lock in data mode. Three more fractional bits in the scaled error,
with wider echo and equalizer coefficients, fixed that, and the interface
specification now gives those formats and the step sizes found here. This
page records the formats, the figures, the step sizes and what else the
study found about the line and the startup.

The model in ``model/xcvr_model.py`` follows the interface specification bit
for bit. The study in ``model/precision_study.py`` swaps the tap formats and
the steps case by case and keeps everything else, so every row below uses the
adopted transmit FIFO, timing loop and decision-feedback rules. The figures
come from these commands at the repository root, which take about a minute
each with two processes::

    python3 model/precision_study.py
    python3 model/precision_study.py --seed 2 --only "adopted,FFE 2"
    python3 model/precision_study.py --seed 3 --only "adopted,FFE 2"
    python3 model/precision_study.py --gain-step

The first prints the results table and the receive sample range, the next
two repeat two cases with other noise and data seeds, and the last gives the
equalizer's tracking.

Line and startup
----------------

Levels follow the interface specification (section Symbols and levels), so
a level of 1 is 64 LSB of ``fe_rx_sample`` and 256 LSB of ``fe_tx_sample``.

.. list-table::
   :header-rows: 1

   * - part
     - model
   * - echo path
     - taps 1.0, 5.5, 6.0, 4.5, 1.5, -1.0, -1.5, -1.0, -0.5 (receive level per
       transmit level), then a tail starting at 0.12 and falling by 1% a
       symbol, 600 symbols in all, 18.6 dB above the far-end signal at the
       receive input
   * - far-end channel
     - main cursor 1.0, post-cursors 0.5, 0.2 and -0.1, no pre-cursor
   * - far-end transmitter
     - training symbols from the same LFSR, started 11,111 symbols away
       from ours, then trellis-coded PAM32 through its own precoder loaded
       with ``b[j] >> 9`` of our trained decision-feedback taps
   * - noise
     - white, 40 dB below the PAM32 symbol power at the receive input
   * - receive sample
     - rounded and saturated to 16 bits, as a converter would deliver it
   * - strobes
     - one transmit strobe, then one receive strobe, each symbol
   * - startup
     - 64 idle symbols, 12,000 in phase 1, 16,000 in phase 2 and 16,000 in
       data mode, with 8 echo lanes and ``STEP`` at its reset value
       0x000C8468; our own precoder holds the far-end channel's post-cursors

Echo, error and symbol-error figures are taken over the last 2,000 symbols
of a phase, relative to the symbol power at the slicer (256 level² in
training, 341 level² in data mode). MSE is ``ERROR_POWER / 16``. "Echo" is
the true residual echo, the line's echo filtered by the equalizer minus the
canceller's estimate. "Settle" is the number of symbols from phase entry
after which ``ERROR_POWER`` stays within 1 dB of its final mean. It varies
by a few thousand symbols from seed to seed. Slicer errors compare ``d``
with the far-end level, and decoded errors compare ``fr_rx_data`` with the
far-end bits 36 frames earlier, both over data symbols 1,000 to 16,000.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - first
     - adopted
   * - scaled error
     - ``sat12(e >>> (15 - STEP))``
     - ``sat12(e >>> (12 - STEP))``, a left shift for ``STEP`` above 12
   * - echo coefficient ``h``
     - 18 bits, 14 fractional, tap bits 31:14
     - 21 bits, 17 fractional, tap bits 31:11
   * - echo sample in the bank
     - ``v``, 14 bits, tap bits 13:0
     - ``t = sat11((v + 4) >> 3)``, 5 fractional bits, tap bits 10:0
   * - echo estimate
     - ``round16`` per lane
     - unchanged
   * - echo update
     - ``sat18(h + round(es * t, 12))``
     - ``sat21(h + round(es * t, 9))``
   * - equalizer coefficient ``c``
     - 18 bits, 16 fractional, ``c[2]`` = 65536
     - 21 bits, 19 fractional, ``c[2]`` = 524288
   * - equalizer output
     - ``sat20(round16(sum))``
     - ``sat20(round19(sum))``
   * - equalizer update
     - ``sat18(c - round(es * x, 12))``
     - ``sat21(c - round(es * x, 12))``
   * - decision-feedback update
     - ``sat27(b + es * dh * 16)``
     - ``sat27(b + es * dh * 2)``
   * - ``FFE_COEF[j]``
     - bits 17:0
     - bits 20:0
   * - ``STEP`` reset value
     - 0x000D6A9A
     - 0x000C8468

Each update has the same gain for a given ``STEP`` in both sets, so the step
values carry over. The precoder (18 bits, 15 fractional), the
decision-feedback tap (27 bits, 24 fractional), the 16-bit error and the
12-bit scaled error are the same in both.

With the first formats the residual echo stops near -28 dB in phase 2,
whatever the noise (-28.0 dB at -40 dB noise, -28.7 dB at -46 dB), and data
mode then fails. The cause is the integer scaled error. Once the error is
below ``2^(15 - STEP)`` LSB, ``es`` is only 0 or -1, so an update moves each
echo tap by a whole LSB (1/16384) for a training sample of 16 levels, and no
smaller step is possible. In data mode the modulo slicer keeps the error
between -64 and 63 LSB, so every ``STEP`` up to 9 gives the same update
there. The coefficient ranges were never the limit. After training the
largest echo tap uses 74% of its range, the equalizer's main tap 50% and the
largest decision-feedback tap 12%, in both sets.

The adopted set gives the scaled error three fractional bits below the
error's LSB at ``STEP`` 12 and widens the echo and equalizer coefficients by
three bits to hold the finer updates. The echo tap stays 32 bits in the
bank, so its stored sample gives up three bits. Training samples (16 levels,
4096 LSB) are multiples of 8 and lose nothing. Precoded data samples are
not, and the rounding of ``t`` adds echo noise of about -46 dB for this
echo path. Two more bits (es+2, a 20-bit tap with 12-bit sample) is the
smallest change that runs, but it leaves the echo 3 dB higher and four times
the slicer errors. Four more bits (es+4) take the phase 2 echo 1.7 dB lower
but gain nothing in data mode, because a 10-bit stored sample raises that
rounding noise to about -40 dB.

Results
-------

"adopted" is the interface specification's arithmetic with the line above.
Every other row names what it changes. Steps are given by field, the rest of
``STEP`` keeping its reset value.

.. csv-table::
   :header: case, phase 1 echo (dB), phase 1 settle, phase 2 echo (dB), phase 2 settle, data MSE (dB), data echo (dB), slicer SER, decoded SER

   "first formats, ``STEP`` 0x000D6A9A", 1.0, "10,132", 3.4, "13,542", -30.0, 4.2, 0.97, 0.94
   first formats, -5.4, "9,437", -28.0, not settled, -30.1, -5.5, 0.84, 0.75
   "first formats, noise at -46 dB", -5.3, "9,440", -28.7, not settled, -30.1, -3.2, 0.86, 0.78
   es+2, -5.1, "9,435", -37.5, "14,414", -34.5, -37.0, 8.3e-3, 1.5e-3
   **adopted**, -5.2, "9,435", -40.5, "10,006", -36.1, -40.3, 2.1e-3, 1.5e-3
   es+4, -5.4, "9,433", -42.2, "10,005", -35.6, -38.6, 2.8e-3, 1.5e-3
   ``STEP`` 0x000D6A9A, 0.8, "9,555", 3.3, "12,151", -30.1, 3.3, 0.97, 0.94
   ``ECHO_TRAIN`` 7, 2.8, "10,265", -27.3, "13,502", -30.1, -13.7, 0.68, 0.62
   ``ECHO_TRAIN`` 9, -4.8, "7,476", -38.7, "9,479", -36.6, -40.5, 2.2e-3, 1.5e-3
   ``ECHO_DATA`` 8, -5.2, "9,435", -40.5, "10,006", -35.7, -39.0, 2.8e-3, 1.5e-3
   ``FFE`` 2, -5.2, "9,435", -40.9, "10,331", -36.7, -40.6, 1.9e-3, 1.5e-3
   ``FFE`` 8, -5.2, "9,435", -40.2, "10,607", -34.6, -39.4, 5.9e-3, 1.5e-3
   ``DFE`` 10, -5.2, "9,435", -35.8, "14,554", -34.4, -39.1, 8.4e-3, 1.5e-3
   ``DFE`` 14, -5.2, "9,435", -39.5, "14,430", -34.8, -40.0, 5.1e-3, 1.5e-3
   ``FFE_DATA`` 4, -5.2, "9,435", -40.5, "10,006", -35.7, -38.9, 5.1e-3, 1.5e-3
   ``FFE_DATA`` 10, -5.2, "9,435", -40.5, "10,006", -30.2, -5.2, 0.70, 0.63
   "training 6,000 + 8,000", 4.6, "5,113", -17.4, "6,580", -30.1, -18.3, 0.69, 0.62
   "training 9,000 + 12,000", -0.8, "7,461", -35.5, "10,371", -33.6, -38.4, 3.2e-2, 1.2e-2
   "training 24,000 + 16,000", -9.2, "11,726", -41.5, "11,617", -36.9, -40.3, 1.1e-3, 6.7e-4
   noise at -36 dB, -5.3, "9,436", -38.1, "9,751", -33.5, -38.8, 1.4e-2, 1.5e-3
   far end 1% low, -5.2, "9,418", -37.7, "9,766", -33.3, -38.3, 1.5e-2, 1.5e-3
   far end 2% low, -5.2, "9,852", -35.2, "9,138", -30.1, -16.9, 0.48, 0.40
   far end 2% high, -5.5, "9,448", -38.2, "9,508", -33.9, -38.8, 1.1e-2, 1.5e-3
   6 echo lanes, -6.4, "9,462", -40.9, "14,075", -36.3, -40.9, 2.3e-3, 1.5e-3
   10 echo lanes, -4.6, "9,865", -39.4, "14,418", -35.9, -39.6, 2.5e-3, 1.5e-3
   "echo 3 dB lower (15.5 dB)", -6.1, "9,416", -41.7, "10,266", -36.9, -41.8, 1.3e-4, 0
   ``MOD_TRAIN`` set, 19.8, 0, 19.6, 0, -30.0, 19.8, 0.97, 0.94

A data MSE of -30 dB means a slicer error spread evenly over plus and minus
one level, which is a receiver that has lost lock. In every adopted case
that trains, the first decision-feedback taps end within 0.02 of the
channel's post-cursors (0.494, 0.197 and -0.100 for the adopted row). The
decoded errors of 1.5e-3 come from the 27 receive samples that clip in data
mode (below), and they vanish with the echo 3 dB lower.

Step sizes
----------

For the adopted formats each unit's update has the size ``mu * e * input``
in levels, with ``mu = 2^(STEP - 27)`` for the echo canceller,
``2^(STEP - 31)`` for the equalizer and ``2^(STEP - 30)`` for decision
feedback. The
figure ``mu * N * P`` below uses the training symbol power ``P`` of 256
level² and the unit's tap count ``N``.

.. list-table::
   :header-rows: 1

   * - field
     - value
     - reason
   * - ``ECHO_TRAIN``
     - 8
     - ``mu * N * P`` is 0.35 at 8 lanes and 0.44 at 10. At 7 (0.18) phase 1
       does not converge in 12,000 symbols and data mode fails. 9 settles
       phase 1 in 7,500 symbols but leaves the echo 1.8 dB higher after
       phase 2. The first reset value 10 (1.41) never converges.
   * - ``ECHO_DATA``
     - 6
     - In data mode the error lies between -64 and 63 LSB, so every value up
       to 6 gives ``es`` of -1 or 0, the smallest update. 8 costs 0.4 dB of
       MSE and 1.3 dB of echo.
   * - ``FFE``
     - 4
     - The equalizer's input is dominated by echo, so its tap noise moves
       the echo that the canceller sees. 8 costs 1.5 dB of data-mode MSE
       and nearly three times the slicer errors. 2 gives 0.4 to 0.6 dB less
       MSE on three seeds (-36.4 against -36.0 dB and -35.9 against
       -35.4 dB for seeds 2 and 3), because on this line the equalizer has
       nothing to learn in phase 2 (see Receive gain below). The reset value
       stays 4 and firmware may write 2.
   * - ``FFE_DATA``
     - 8
     - 10 loses lock. 4 runs in the smallest-update regime, as ``ECHO_DATA``
       does, and gives 2.4 times the slicer errors.
   * - ``DFE``
     - 12
     - ``mu * N * P`` is 0.125. 10 settles too slowly and leaves the echo
       4.7 dB higher after phase 2, and 14 costs 1.3 dB of data-mode MSE.

Training length
---------------

In phase 1 the far end's intersymbol interference (-5.2 dB for this
channel) is noise to the canceller, which reaches -5.2 dB of echo after
12,000 symbols and -9.2 dB after 24,000. Decision feedback removes that
noise in phase 2, where the echo falls to -40 dB. At the adopted steps phase
1 settles after about 9,400 symbols and phase 2 after 10,000 to 14,500,
depending on the seed. With 9,000 and 12,000 symbols the receiver keeps lock
but makes 15 times the slicer errors, and with 6,000 and 8,000 it loses
lock. The plan therefore takes 12,000 symbols for phase 1 and 16,000 for phase 2,
28,000 in all, or 19.7 ms at 1.424 Mbaud. A larger ``ECHO_TRAIN`` does not
shorten this, as the step table shows. Twice the phase 1 length halves the
slicer errors. Its decoded errors are lower too, but mainly because fewer
samples clip in its data-mode window (14 against 27).

Other findings
--------------

**Receive sample range.** ``fe_rx_sample`` spans plus and minus 512 levels.
With both ends sending uniform precoded samples, an echo 18.6 dB above the
far-end signal is 181 levels rms and clips 1.3e-3 of the samples. The
clipped fraction is 1.4e-4 at 17.7 dB, 6.0e-6 at 16.7 dB and none in 10^6
symbols at 15.5 dB. The front end must therefore keep the echo at the
receive input near 16 dB above the far-end signal, or the sample needs a
seventeenth bit.

**Receive gain.** In phase 2 the equalizer's update for the far-end signal
has a time constant of ``1 / (mu * P)``, about 520,000 symbols at ``FFE``
4, while a faster step already costs 1.5 dB at ``FFE`` 8 through the echo.
So the equalizer does not learn a gain in training. ``c[2]`` ends phase 2
between 0.995 and 0.997 in the adopted rows, whether the far-end signal
arrives 2% low, at its nominal level or 2% high. With the far-end signal 1%
low the slicer errors rise sevenfold, 2% high gives five times, and 2% low
loses lock. The front end's gain must therefore put the far end's main
cursor within about 1% of 64 LSB a level, or firmware must load
``FFE_COEF[2]`` with ``524288 / g`` for a measured gain ``g`` before
phase 2.

**Equalizer tracking.** The ``--gain-step`` command runs the startup with
the echo 3 dB lower (-36.9 dB data MSE in the results table) and then steps
the far-end gain by -0.1 dB at data symbol 4,000. The MSE over the first
20,000 data symbols was -33.9 dB, and it recovered to -36.6 dB over the
blocks ending 300,000 symbols in. ``c[2]`` moved toward 1.0103 with a time
constant of 101,000 symbols (71 ms). A faster ``FFE_DATA`` loses lock, as
above, so the equalizer follows only slow drift, and by the gain tolerance
above a sudden change of 0.2 dB would lose lock.

**Timing loop filter.** The first loop filter accumulated ``ted >>> TR_KI``
and added ``acc >>> 8``. With ``TR_KI`` at its reset value 20 and ``|ted|``
mostly below 2^18, ``ted >>> TR_KI`` is only 0 or -1, so that accumulator
fell by about one every other frame, and ``fe_nco_step`` drifted by -46 to
-64 LSB over the 32,000 frames of phases 2 and 3 with the loop open. The
adopted filter accumulates ``ted`` itself in 48 bits and adds ``acc >>>
(TR_KI + 8)``, which has the same gain, and moved by 0 or -1 LSB in every
case.

**Modulo slicer in training.** With ``MOD_TRAIN`` set the canceller does
not train at all (echo 19.8 dB after phase 1), as the interface
specification expects.

**Echo lanes.** From 6 to 10 lanes the canceller trains alike. At 6 lanes
it spans 540 symbols, and the part of this echo tail beyond that is too
small to show.

Data mode ahead of the far end
------------------------------

Each end enters data on its own, so our receiver may still train in receive
phase 2 while our transmitter already sends precoded data. The study runs that case
with the far end 36 symbols away, entering data 1,000 frames after us. Both
ends train as in the results table, with the adopted formats, steps and
line. Phase 3 is then written, and the far end loads our trained feedback taps
into its precoder. Frames are counted from our entry, so the far end's
marker reaches us at frame 1,036 and our receive phase 3 starts at frame
1,092. The figures come from commit 5b9471d, with the second command run
for seeds 2 to 5, each in under a minute with two processes. The two guard
rows come from the first command at commit 0f543d9, which runs the guard
through the model's ``GUARD`` register and gives the other rows unchanged::

    python3 model/precision_study.py --wait
    python3 model/precision_study.py --wait --seed 2 --only "with us,wait,wait 17-bit,wait bench steps"

In the table below, "wait" covers frames 0 to 999, "marker" the frames from
the far end's entry to our receive phase 3, and "data" data symbols 1,000 to
16,000 after it. Echo and MSE are taken as in the results table, relative
to the training symbol power while the receiver is in phase 2. A clip is
given as the receive level over full scale (512 levels) before it was
saturated. The testbench steps are those that the testbench's firmware
writes when it enters data (``ECHO_TRAIN`` 6, ``FFE`` and ``DFE`` 0). The
guard runs at a ``THRESHOLD`` of 32 quarter levels (8 levels), so it zeroes
the echo and feedback errors of a frame whose error is beyond 8.25 levels.
It is written either as we enter data or as we enter echo training. Seed 1
gives:

.. csv-table::
   :header: case, clips before our receive phase 3 (levels), wait MSE / echo (dB), marker MSE / echo (dB), data MSE / echo (dB), slicer SER, decoded SER

   far end enters with us, none, , -36.4 / -39.4, -35.8 / -39.4, 1.9e-3, 1.1e-3
   "**far end 1,000 frames later**", "0.9, 23.0, 16.3, 52.2", -24.1 / -33.1, -9.3 / -27.1, -30.1 / -17.3, 0.68, 0.62
   "same, 17-bit receive sample", none, -35.1 / -38.9, -35.1 / -37.8, -36.0 / -39.4, 3.3e-4, 0
   "same, clipped before frame 1,000 only", "0.9, 23.0, 16.3", -24.1 / -33.1, -29.6 / -30.8, -35.0 / -37.5, 2.8e-3, 0
   "same, clipped from frame 1,000 only", 52.2, -35.1 / -38.9, -9.4 / -29.2, -30.1 / -16.7, 0.70, 0.63
   "same, echo 3 dB lower", none, -36.1 / -40.8, -35.8 / -39.1, -36.9 / -40.9, 6.7e-5, 0
   "same, taps sent at the far end's entry", "0.9, 23.0, 16.3, 52.2", -24.1 / -33.1, -9.3 / -27.1, -30.1 / -15.6, 0.71, 0.64
   "same, testbench steps", "0.9, 23.0, 16.3, 52.2", -23.4 / -37.8, -9.4 / -34.2, -35.5 / -38.5, 2.3e-3, 8.7e-4
   "same, guard at 8 levels from our entry", "0.9, 23.0, 16.3, 52.2", -23.4 / -38.1, -9.4 / -35.8, -35.9 / -39.2, 1.9e-3, 8.7e-4
   "same, guard at 8 levels from echo training", "0.9, 23.0, 16.3, 52.2, 27.2, 33.1", 1.5 / 4.8, 0.8 / 4.3, -0.5 / 3.1, 1.0, none decoded

The three samples that clip before the far end's entry (frames 274, 275 and
571) are not what breaks the link. They raise the residual echo from -40 to
-31.5 dB, and alone they leave data mode without a decoded error. The
damage comes from a fourth clip at frame 1,062, 52.2 levels over full
scale, which falls inside the far end's marker while our receiver is still
in phase 2. The training slicer has no modulo reduction, so the whole
excess reaches the error, 51.9 levels (about 3,320 LSB). At ``ECHO_TRAIN``
8 that is a scaled error of about 208, and that one update takes the
canceller from -31.2 to -23.9 dB. The feedback taps take ``es`` saturated
to 12 bits as well. Data mode starts 30 frames later with the echo near
-24 dB. At ``ECHO_DATA`` 6 a tap moves by at most an LSB or two a frame, so
the slicer loses lock (-30 dB MSE) and the canceller drifts to -17 dB on
the wrong decisions. In data mode the same clip is harmless. The modulo slicer keeps the error
within one level, and in seed 4 a clip 32.4 levels over full scale in
receive phase 3 gave an error of 0.5 level.

The rest of the wait costs little. With the 17-bit sample the canceller
sits 1.4 dB higher on our own data echo, the taps move from our entry to
our receive phase 3 by a norm of 0.0086 (echo), 0.00055 (equalizer) and
0.0056 (feedback) against 0.0529, 0.00057 and 0.0249 with the clips, and
decoding afterwards is error-free. ``fe_nco_step`` stays within one LSB of
``TR_NOMINAL`` in every row of the table. Sending the far end our feedback
taps at its own entry, after they have taken the clips, fails in the same
way, so the precoder is not the path. With seeds 2 to 5 the 1,000-frame wait kept lock
every time, with 0 to 6 clips of up to 26.9 levels, all before frame 650,
and decoded errors of 1.0e-3 to 1.6e-3 against 1.1e-3 to 2.6e-3 with the far
end entering with us.

The cause lies in the line set-up, not in the design. The line's echo,
18.6 dB above the far-end signal, is outside the front-end range given
under Receive sample range. At that level the receive level reaches 656
levels in 10^6 data symbols, 144 over full scale, against 530 at 16.7 dB
(printed by the first command of this page at the same commit). A clip of
18.4 levels during the wait (seed 4) cost 4 dB of echo and the link kept
lock. With the echo 3 dB lower nothing clips and the wait decodes without
error. In training our own ``+16`` and ``-16`` symbols keep the echo below
full scale (no clip in the 28,000 training frames of any run), so the wait
is the one time at which a clip meets the training slicer. The core does
what the interface specification defines for receive phase 2, and a single
error of this size is the case that the specification's impulse-noise
guard is for.

Two things keep the link in this case, and they are worth keeping in mind
for firmware and for the guard revision. Firmware that lowers the steps
when it enters data, as the testbench does, keeps lock through the 52-level
clip, with decoded errors of 8.7e-4, about what the data-mode clips cost
with the far end entering with us. The integration notes do not yet ask for
it. A guard at 8 levels written when entering data does the same. It guards
7 frames of the wait, those that the clips reach through the equalizer's
main tap four frames later (279 to 282, 575 and 576, and 1,066 with an
error of 51.7 levels), and no frame from our receive phase 3 on, where the
modulo slicer keeps every error within a level. ``ERROR_POWER`` reads 4,896
as we enter data, so four RMS errors are 70 LSB, well under the threshold's
528. Written before echo training, the same guard stops the training
itself. Early errors of many levels are the rule there, so it guards 11,318
of the 12,000 frames of echo training and 11,387 of the 16,000 of equalizer
training, the echo stays 4.2 dB above the training symbol power after
phase 2, and the far end's marker is missed. That row's receiver stays in
phase 2, so its marker window runs to frame 2,088 and its data window
follows it in phase 2.

Not covered
-----------

The line model is symbol-spaced and ignores ``fe_nco_step``, so timing
recovery was checked only with the loop open. The study uses one echo shape
and one far-end channel, with no pre-cursor, and one noise and data seed
except where the commands above name others. 15,000 data symbols resolve
error rates down to about 1e-4. Phase changes take effect between frames,
and the transmit and receive strobes keep step, so the FIFO's empty and full
cases are not exercised.
