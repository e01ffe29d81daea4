Lamproite-XCVR interface
========================

Lamproite-XCVR carries one SHDSL line with TC-PAM32. Every 96-cycle symbol
frame it takes one received sample from the front end and hands it one
precoded transmit sample, takes 4 bits from the framer and gives it 4 decoded
bits. This page gives what is seen at the ports and registers, with the
numbers that a testbench needs. All values are two's complement unless a
table says otherwise.

Ports
-----

Every input goes straight to a flop next to its pin, and every output comes
straight from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.272 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``fe_rx_sample``
     - in
     - 16
     - clk
     - received sample, 6 fractional bits (64 LSB is one level step of 1)
   * - ``fe_rx_strobe``
     - in
     - 1
     - clk
     - one-cycle pulse, ``fe_rx_sample`` is valid in the same cycle
   * - ``fe_tx_strobe``
     - in
     - 1
     - clk
     - one-cycle pulse, the front end takes ``fe_tx_sample`` in this cycle
   * - ``fe_tx_sample``
     - out
     - 14
     - clk
     - precoded transmit sample, 8 fractional bits
   * - ``fe_nco_step``
     - out
     - 20
     - clk
     - sampling NCO step, unsigned
   * - ``fr_tx_data``
     - in
     - 4
     - clk
     - transmit bits from the framer
   * - ``fr_tx_valid``
     - in
     - 1
     - clk
     - the framer has a symbol on ``fr_tx_data``
   * - ``fr_tx_ready``
     - out
     - 1
     - clk
     - one-cycle pulse, once a transmit frame that carries data
   * - ``fr_rx_data``
     - out
     - 4
     - clk
     - decoded bits
   * - ``fr_rx_valid``
     - out
     - 1
     - clk
     - one-cycle pulse, once a receive frame in receive phase 3
   * - ``fr_rx_ready``
     - in
     - 1
     - clk
     - the framer takes ``fr_rx_data``
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_addr``
     - in
     - 16
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - error response, valid with ``apb_ready``
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Symbols and levels
------------------

A PAM32 symbol is the index ``m`` (0 to 31) and the level ``a = 2m - 31``,
so the levels are the odd integers from -31 to +31. Training symbols are
``a = +16`` or ``-16``. A level of 1 is 64 LSB of ``fe_rx_sample`` and 256
LSB of ``fe_tx_sample``.

Transmit path
-------------

The transmit frame starts at ``fe_tx_strobe``. Call the cycle in which the
strobe is high at the pin cycle 0 of transmit frame ``k``.

1. In a data frame ``fr_tx_ready`` is high for exactly one cycle, cycle 4 of
   the frame at the pin. If ``fr_tx_valid`` is high in that same cycle,
   ``fr_tx_data`` is taken as the frame's bits ``b[3:0]``. Otherwise the bits
   are 0000 and ``STATUS.TX_IDLE`` sets. In idle, training and marker frames
   ``fr_tx_ready`` stays low, no bits are taken and ``TX_IDLE`` does not set.
2. The trellis encoder turns ``b`` into ``m`` (below). Other frames send the
   training symbol, a marker element or, in idle, zero.
3. The precoder forms the transmit value ``v`` from the symbol.
4. ``fe_tx_sample`` takes ``v`` for frame ``k`` before cycle 0 of frame
   ``k+2`` and holds it until after that cycle, so the front end's strobe
   ``k+2`` takes it. Transmit latency is exactly 2 transmit strobes.

Transmit strobes must be at least 96 cycles apart. A strobe that comes less
than 96 cycles after the last one taken sets ``STATUS.TX_EARLY`` and is
ignored.

Data marker
~~~~~~~~~~~

``CTRL.PHASE`` is the transmit phase, taken by each transmit frame at its
strobe. The first transmit frame that takes phase 3 after a lower phase
starts the 52-symbol data marker, and data follows it. The marker is the
Barker sequence ``B = (+, +, +, +, +, -, -, +, +, -, +, -, +)`` under the
outer code ``(+, +, -, +)``, that is ``B, B, -B, B``, each element sent as
the training level ``+16`` or ``-16``::

    elements  1-13   + + + + + - - + + - + - +
             14-26   + + + + + - - + + - + - +
             27-39   - - - - - + + - - + - + -
             40-52   + + + + + - - + + - + - +

During the marker the precoder's feedback stays forced to zero (its history
still fills), the trellis encoder does not step and the training register
holds. The 53rd frame is the first data frame, and the trellis encoder is
cleared for it. ``CTRL.TX_DATA`` reads 1 from the first data frame's strobe
on, and 0 from the strobe of the first frame that takes a lower phase. A
write below 3 during the marker ends it at the next transmit frame, and a
later write of 3 starts a new marker. The transmit latency of data frames
stays exactly 2 strobes.

Trellis encoder
~~~~~~~~~~~~~~~

Bit ``b[0]`` drives a rate-1/2 feed-forward convolutional code with 64
states. Its shift register ``s[5:0]`` holds the last six values of ``b[0]``,
``s[0]`` the newest. With ``u = b[0]`` and the taps of the generators 171 and
133 (octal), numbered from the input:

* ``y1 = u ^ s[0] ^ s[1] ^ s[2] ^ s[5]`` (171)
* ``y0 = u ^ s[1] ^ s[2] ^ s[4] ^ s[5]`` (133)

then ``s`` shifts by one with ``u`` entering at ``s[0]``. The symbol index is
``m = {b[3], b[2], b[1], y1, y0}``, so the two coded bits select one of four
subsets 8 levels apart, and the three uncoded bits the point within it. The
encoder state is cleared by a core reset and for the first data frame after
the marker, and it steps only on data frames.

Training symbols
~~~~~~~~~~~~~~~~

A 15-bit linear feedback shift register with polynomial ``x^15 + x^14 + 1``
is loaded with ``0x7FFF`` by a core reset and on entering echo training
(phase 1 from another phase). Each transmit frame outside idle and the
marker, data frames included, it gives bit ``r = q[14] ^ q[13]`` and shifts
it in at ``q[0]``. The training symbol is
``+16`` for ``r = 1`` and ``-16`` for ``r = 0``. In idle the symbol is 0.

Precoder
~~~~~~~~

The Tomlinson-Harashima precoder holds the far end's 128 coefficients
``p[1]`` to ``p[128]`` (18 bits, 15 fractional) and its own past outputs.
For frame ``k``

``v[k] = wrap14(256 * a[k] - round15(sum(p[j] * v[k-j], j = 1..128)))``

where ``round15(x) = (x + 16384) >> 15`` (arithmetic shift) and ``wrap14``
keeps the low 14 bits as a signed number, which reduces ``v`` modulo 64
levels into -32 up to 32. Transmit frame ``k``'s pass forms ``v[k]``.
Outside data frames, the marker included, the sum is forced to 0, so ``v`` is
``256 * a`` (and 0 in idle), while the history still fills. Past outputs
start at 0 after the clearing pass. The sum is exact, 40 bits wide.

Coefficient ``p[j]`` sits in precoder bank ``(j - 1) / 64``, word
``((j - 1) mod 64) / 2``, half ``(j - 1) mod 2``. A tap holds the
coefficient in bits 31:14, and bits 13:0 hold the past output that the tap
multiplied in the last pass (``v[k-j]`` after the pass that formed
``v[k]``). An APB write changes only the coefficient field, so firmware can
load the coefficients while the precoder runs, and data mode can start in the
frame after the last write with the history that the line carried.

Receive path
------------

The receive frame starts at ``fe_rx_strobe``. Call the cycle in which the
strobe is high at the pin cycle 0 of receive frame ``n``; the sample taken
then is ``x[n]``.

In each frame the core forms the equalized sample and the decision

``z[n] = y[n] - echo[n] - dfe[n]``

where ``y`` is the feed-forward equalizer's output, ``echo`` the echo
estimate and ``dfe`` the decision-feedback sum (zero outside receive phase 2). The
slicer decides ``d[n]`` and forms the error ``e[n] = z[n] - 64 * d[n]``
(``z`` is formed exactly; the error is clipped to 16 bits). Every adaptive
unit then updates with ``e[n]`` before it forms its part of ``z[n+1]``:
there is no update delay. The update is scaled and applied under the receive
phase and steps of frame ``n``, so the first frame of a new phase still applies
the last update of the old one.

Slicer
~~~~~~

In receive phases 0 to 2 ``d = +16`` for ``z >= 0`` and ``-16``
otherwise, with no modulo reduction. In receive phase 3 ``z`` is first reduced
into -32 up to 32 levels, ``zm = ((z + 2048) mod 4096) - 2048``, and ``d`` is
the odd level nearest to ``zm``, from -31 to +31 (ties go up). The error is
``zm - 64 * d``. ``CTRL.MOD_TRAIN`` applies the data-mode slicer in receive
phases 0 to 2 too; it exists to show that training fails with it.

Echo canceller
~~~~~~~~~~~~~~

The echo canceller holds ``90 * ECHO_LANES`` taps ``h[i]`` (21 bits, 17
fractional) and the transmit samples ``t[n-i]``, ``i = 0`` the newest.
``ECHO_LANES`` is 6. Each
frame a sample ``v`` from the transmit FIFO becomes ``t[n] = sat11((v + 4) >>
3)``, 11 bits with 5 fractional. Lane ``L`` holds taps ``90 L`` to ``90 L +
89``, two a word: tap ``i`` is in word ``(i mod 90) / 2``, half ``i mod 2``,
coefficient in bits 31:11, sample in bits 10:0.

``echo[n] = sum over lanes of round16(sum(h[i] * t[n-i]))``,
with ``round16(x) = (x + 32768) >> 16``.

The update, applied to every tap in frame ``n+1`` before its product, is

``h[i] = sat21(h[i] + round(es * t[n-i], 9))``

where ``es`` is the scaled error (below), ``round(x, r) = (x + 2^(r-1)) >>
r`` and ``sat21`` saturates to 21 bits.

Feed-forward equalizer
~~~~~~~~~~~~~~~~~~~~~~

32 taps ``c[0]`` to ``c[31]`` (21 bits, 19 fractional) on the raw samples,
taken two frames late through two sample registers.

``y[n] = sat20(round19(sum(c[j] * x[n-2-j], j = 0..31)))``

with ``round19(x) = (x + 262144) >> 19``, and the update is ``c[j] =
sat21(c[j] - round(es * x[n-2-j], 12))``. The main tap is ``c[2]``, so
``z[n]`` refers to the symbol whose main cursor is in ``x[n-4]``. A core
reset, and every entry into echo training (the receive phase becoming 1 from
another phase), load ``c[2] = 1.0`` (524288) and every other tap 0. The
reload pass takes the place of the update pass in the first receive frame
that uses phase 1, so an ``FFE_COEF`` write served before the reload pass is
overwritten and one served after it is kept. A write served between two update passes is
read by the second and first multiplied in the frame after it.

Decision-feedback equalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

128 taps ``b[1]`` to ``b[128]`` (27 bits, 24 fractional) in two banks, with
the past decisions stored as ``d / 2`` in 5 bits. Tap ``j`` sits in bank
``(j - 1) / 64``, word ``((j - 1) mod 64) / 2``, half ``(j - 1) mod 2``,
coefficient in bits 31:5, decision in bits 4:0.

``dfe[n] = round17(sum(b[j] * dh[n-j]))`` with ``dh = d >>> 1`` and
``round17(x) = (x + 65536) >> 17``, and the update in training is
``b[j] = sat27(b[j] + es * dh[n-j] * 2)``. After every frame of receive
phase 2 the decisions shift by one, ``d[n]`` becoming the newest, also with
a zero ``STEP.DFE``, which only leaves the coefficients as they are. Outside
receive phase 2 the banks stand still and the hub takes 0 for ``dfe``. Firmware reads the trained taps
from the banks and sends ``b[j] >> 9`` to the far end as its precoder
coefficients.

Error scaling
~~~~~~~~~~~~~

Each unit has a 4-bit step ``STEP`` from its register. ``STEP = 0`` stops
the unit's adaptation; otherwise ``es = sat12(e >>> (12 - STEP))`` (an
arithmetic shift, to the left for ``STEP`` above 12, then saturation to 12
bits). The scaled error thus keeps three fractional bits below the error's
LSB at ``STEP`` 12, which the echo and equalizer taps need to settle below
-40 dB.

Impulse-noise guard
~~~~~~~~~~~~~~~~~~~

The guard revision adds an impulse-noise guard to the error loop, and the
base revision has none. Once a frame the guard compares the size of the
slicer error ``e[n]`` with ``GUARD.THRESHOLD`` (``T``). When ``T`` is not 0
and the error is over it, frame ``n`` is guarded: the scaled error ``es``
that frame ``n`` sends to the echo canceller and to the decision-feedback
banks is 0, so no echo or feedback coefficient changes in the pass that
applies it, and ``STATUS.IMPULSE`` sets. ``T = 0`` turns the guard off, and
the core then behaves exactly as the base revision.

The value compared is the slicer error ``e`` itself (16 bits, two's
complement, in LSB of ``z``, 64 LSB a level), the value that the hub's two
error register copies load for the echo lanes and the decision-feedback
banks, before any step scaling. Its magnitude ``m`` is counted in quarter
levels (16 LSB) and truncated, from the one's complement of a negative
error, so it has 11 bits:

* ``m = e[15:4]`` for ``e >= 0``, which is ``floor(e / 16)``
* ``m = ~e[15:4]`` for ``e < 0``, which is ``floor((-e - 1) / 16)``

A frame is guarded when ``T`` is not 0 and ``m > T``. A threshold ``T``
thus guards ``e >= 16 T + 16`` and ``e <= -16 T - 17``, and the largest,
63, stands for 15.75 levels. With ``T = 2``, for example:

.. list-table::
   :header-rows: 1

   * - ``e``
     - ``m``
     - frame
   * - +47
     - 2
     - adapts
   * - +48
     - 3
     - guarded
   * - -48
     - 2
     - adapts
   * - -49
     - 3
     - guarded

Each error register copy takes the decision from ``e[n]`` and ``T`` in cycle
12 of frame ``n`` at the pin, registers it as it loads the error, and holds
it until it loads ``e[n + 1]``, so it stands for every update that uses
``e[n]``. Both copies decide from the same error and the same threshold, so
the echo canceller and the feedback banks are guarded on the same frames,
and the threshold does not depend on ``STEP``. A ``THRESHOLD`` write applies
from the first frame whose error is loaded after the write lands: the value
that the register holds in cycle 12 of frame ``n`` decides frame ``n``, and
a pass is never split. A guarded frame gives one event, a one-cycle pulse in
cycle 13, and ``IMPULSE`` is set in ``STATUS`` from cycle 14 of that frame.

The guard acts in every receive phase, training and data alike, and a
guarded frame sets ``IMPULSE`` even where a unit's step is 0. It zeroes
nothing else. The feed-forward equalizer still adapts on ``e``,
``ERROR_POWER`` and the marker detector's error test still take it, timing
recovery is unchanged, and in receive phase 2 the decision-feedback banks
still shift in ``d[n]`` while their coefficients hold. The 6-cycle error
loop and the latencies of 2 and 36 symbols stay as they are.

Because the equalizer brings the far end onto the level grid whatever the
line's loss, ``e`` and ``T`` are in the far end's levels at the slicer, not
at ``fe_rx_sample``. ``T`` must sit well above the ordinary error, whose RMS
value is ``sqrt(ERROR_POWER) / 4`` LSB once ``ERROR_POWER`` has settled.
Four times that is ``sqrt(ERROR_POWER) / 16`` quarter levels, the smallest
threshold to use. For example, the line of the precision study ends
equalizer training with an ``ERROR_POWER`` of 4,896, an RMS error of 17.5
LSB (0.27 level), so ``T`` must be at least 5. The study ran ``T = 32``
(8 levels), which guards every error beyond 8.25 levels (``e >= 528`` or
``e <= -529``). On a line that clips while the far end's marker arrives
(Precision study, Data mode ahead of the far end) it guarded only the 7
frames that clips had hit, the 52-level one among them, and the link kept
its lock (decoded errors 8.7e-4, against 0.62 without the guard).

Before and during training, errors of many levels are normal, and a guard
then stops the training itself. With ``T = 32`` written before echo
training, the study guarded 22,705 of its 28,000 training frames. The echo
then stayed 4.2 dB above the training symbol power, and the far end's
marker was missed. Firmware therefore keeps ``GUARD`` at 0 through echo
and equalizer training, writes ``T`` when it enters data (``CTRL.PHASE`` =
3), and writes 0 again before it retrains. A core reset also clears it.
``IMPULSE`` shows that at least one frame has been guarded
since it was last cleared. Firmware reads ``STATUS`` and writes 1 to bit 6
to clear it.

The data-mode slicer (receive phase 3, or ``MOD_TRAIN``) keeps ``e``
between -64 and +63, so ``m`` is at most 3 there, and no threshold from 3 to
63 guards a frame. ``T = 1`` and ``T = 2`` guard ordinary errors of a data
symbol, from half and from three quarters of a level up. Training symbols
received with the data-mode slicer give ``e = -64`` (``m = 3``) in every
frame, so they set ``IMPULSE`` continuously at those two thresholds only.
With the training slicer ``e`` can take all 16 bits. A silent line in idle,
for instance, gives ``e = -1024`` (``m = 63``) in every frame, which every
``T`` from 1 to 62 guards.

Viterbi decoder and receive latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In receive phase 3 the decoder runs on ``zm``. For each subset ``s`` (the coded
bits ``y1 y0``) the branch metric is the distance from ``zm`` to the nearest
point of the subset modulo 64 levels, ``|((zm - 64 * (2s - 31) + 256) mod 512)
- 256|``, and the three uncoded bits are the index ``j`` (0 to 7) of that
point, ``m = 4j + s``. The decoder keeps 64 path metrics and writes one
word of 64 survivor bits a frame. Frame ``q + 32`` puts out the bits of frame
``q`` on the path that ends in the state with the smallest metric after frame
``q + 31`` (the lowest state number on a tie). In the add-compare-select
step a tie goes to the predecessor whose oldest bit is 0. The index is
``j = floor((zm - 64 * (2s - 31) + 256) / 512) mod 8``. A state is the last
six values of ``b[0]``, as in the encoder.

The symbol whose main cursor was in ``x[n]`` leaves on ``fr_rx_data`` in
receive frame ``n + 36``, which counts the equalizer's two frames of input
delay and its main tap ``c[2]``. ``fr_rx_valid`` is then high for exactly one
cycle, cycle 40 of that frame at the pin, with the bits ``b[3:0]``. If
``fr_rx_ready`` is low in that cycle the symbol is dropped and
``STATUS.RX_DROP`` sets. The decoder and its latency line are cleared by the
first frame of receive phase 3 (frame ``s``), and ``fr_rx_valid`` stays low
in frames ``s`` to ``s + 31``. Frame ``s`` decides the far end's first data
symbol, so the first valid output, in frame ``s + 32``, carries it, 36 frames
after the sample ``x[s - 4]`` that holds its main cursor. Every later data
symbol follows, one a frame.

Timing recovery
~~~~~~~~~~~~~~~

In receive phases 2 and 3 the timing error is ``ted[n] = d[n-1] * z[n] - d[n] *
z[n-1]`` (``zm`` in receive phase 3). The loop filter is ``acc = acc + ted``
(48 bits, saturating) and then ``fe_nco_step = TR_NOMINAL + (ted >>> TR_KP)
+ (acc >>> (TR_KI + 8))``, saturated to 20 bits unsigned. ``ted`` uses
``zm`` whenever the data-mode slicer is on. Across a phase change timing
recovery keeps ``d[n-1]``, and ``z[n-1]`` as its frame's slicer took it. The
accumulator is cleared by a core reset and while the receive phase is below
2, when ``fe_nco_step`` equals ``TR_NOMINAL``. ``fe_nco_step`` changes once
a receive frame.

Frame timing and the error loop
-------------------------------

Receive strobes come at least 96 cycles apart. From a frame's last echo
product to the first update of the next frame is at most 6 cycles at every
strobe spacing: extra cycles of a long frame are spent in a hold before the
last words of the pass, never in the loop. A receive strobe that comes less
than 96 cycles after the last one sets ``STATUS.RX_EARLY``; its sample is
held and its frame starts when the banks reach the hold, so the frame is
late by the missing cycles and nothing is lost. A third strobe before that
frame starts replaces the held sample.

Transmit FIFO
~~~~~~~~~~~~~

The transmit values reach the echo canceller through a 4-entry FIFO,
written at each transmit strobe with the value that the front end takes at
that strobe (``v[k-2]`` at strobe ``k``) and read once a receive frame. A
core reset leaves two zero entries in it. A read from an empty FIFO gives 0
and sets ``STATUS.FIFO_EMPTY``; a write to a full one is dropped and sets
``STATUS.FIFO_FULL``. Neither moves the pointers.

Counting both strobes from the first one taken after a core reset, transmit
strobe ``k`` must come after receive strobe ``k-1`` and before receive strobe
``k+1``. Starting both strobes within one symbol period of each other and
keeping their average rates equal satisfies this. A later transmit strobe can
empty the FIFO, and an earlier one puts echo where no lane tap reaches it.

Receive frame ``n`` takes the value of transmit strobe ``n-2`` from the FIFO
as the echo lanes' newest sample (tap 0), and the equalizer's newest tap
works on ``x[n-2]``. Under the rule above, ``x[n-2]`` can hold echo only of
values taken at transmit strobe ``n-2`` and earlier, which the lanes already
hold, so echo is cancelled from lag zero. With the equalizer at its reset
taps, echo that the line adds to ``x[m]`` from the value of transmit strobe
``j`` meets lane tap ``i = m + 2 - j``. The newest value thus meets tap 2
when transmit strobe ``m`` comes before receive strobe ``m``, and tap 3 when
it comes after.

Phases
------

Firmware moves ``CTRL.PHASE`` through the phases in order, at each end of
the line. It is the transmit phase. The receive loop and the decoder follow
the receive phase, ``CTRL.RX_PHASE``, which switches to data only when the
far end's marker arrives, so that each end's receiver changes over on the
first data symbol it receives, whenever the far end enters data.

.. list-table::
   :header-rows: 1

   * - phase
     - name
     - transmit (``CTRL.PHASE``)
     - adapts (``RX_PHASE``)
     - slicer (``RX_PHASE``)
   * - 0
     - idle
     - zero
     - nothing
     - training
   * - 1
     - echo training
     - training symbols
     - echo canceller
     - training
   * - 2
     - equalizer training
     - training symbols
     - echo, feed-forward, decision feedback, timing
     - training
   * - 3
     - data
     - marker, then precoded data
     - echo (step ``ECHO_DATA``), feed-forward (step ``FFE_DATA``), timing
     - modulo

Each unit's step is its register's field in the receive phases where it
adapts, and 0 elsewhere. ``RX_PHASE`` equals ``CTRL.PHASE`` while that is 0
or 1. While ``CTRL.PHASE`` is 2 or 3, ``RX_PHASE`` is 2 until the marker
detector fires, and then 3. A write that lowers ``CTRL.PHASE`` from 3 to 2
sets it back to 2 and re-arms the detector, and a write to 0 or 1 sets it to
that phase. A write that keeps ``CTRL.PHASE`` at 2 or 3, or raises it from 2
to 3, leaves ``RX_PHASE`` as it is, so a far end that entered data first
stays received as data. Firmware leaves data at its own end first when it
retrains. A marker that arrives while ``RX_PHASE`` is 0 or 1 is not
detected, and the receiver then stays in phase 2 with a high
``ERROR_POWER`` until both ends retrain.

Marker detector
~~~~~~~~~~~~~~~

Each receive frame gives the detector a match bit: the frame was sliced in
receive phase 2, the sign of ``d`` equals that of the marker element, and
``|e| < 256`` (4 levels). The detector compares the decisions of the last 51
frames, oldest first, with marker elements 1 to 51. It fires on frame ``g``
when at most 3 of the 51 fail, which is the frame that decides element 51.
Frame ``g + 1`` decides element 52 still in phase 2, and frame ``g + 2``,
which decides the far end's first data symbol, is the first in receive
phase 3. The training sequence matches the marker in at most 40 of 51 places at
any offset, and a
silent far end fails the error test, so neither fires it. When it fires,
its match bits are cleared.

Between the two ends' changes the receiver keeps training while its own
transmitter may already send data, or the reverse. In receive phase 2 the
decision-feedback sum reaches the hub and the banks shift their decisions
every frame, whatever ``STEP.DFE`` is, so the feedback history holds the
far end's last training symbols when it switches.

Timing of a change
~~~~~~~~~~~~~~~~~~

A write to ``CTRL.PHASE`` takes effect in the transmit path at its next
transmit strobe. The receive loop takes ``RX_PHASE``, ``STEP`` and
``MOD_TRAIN`` once a frame, at cycle 8 of the frame at the pin, for the
frame after. A value set after cycle 8 of frame ``n`` and before cycle 8 of
frame ``n + 1`` therefore reaches frame ``n + 2``, and the detector,
which sets ``RX_PHASE`` at cycle 18 of frame ``g``, makes ``g + 2`` the first
frame of phase 3. ``ERROR_POWER`` restarts from 0 with the first frame of a
new receive phase, and reads 0 while ``RX_PHASE`` differs from the phase of
the frame that last updated it. The decision-feedback banks' clock is gated
outside receive phase 2, the feed-forward equalizer's while its step is 0,
and the decoder's outside receive phase 3.

Registers
---------

Registers are 32 bits wide. A read of an unlisted address in the register
page returns 0. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
     - reset
   * - 0x0000
     - ``ID``
     - 31:0 constant 0x4C58_0100 (read only)
     - 0x4C580100
   * - 0x0004
     - ``CTRL``
     - 1:0 ``PHASE``; 4 ``MOD_TRAIN``; 8 ``TX_DATA`` (read only); 11:10
       ``RX_PHASE`` (read only)
     - 0
   * - 0x0008
     - ``STATUS``
     - sticky, write 1 to clear (an event in the same cycle as the clear
       leaves the bit set): 0 ``RX_EARLY``, 1 ``TX_EARLY``,
       2 ``FIFO_EMPTY``, 3 ``FIFO_FULL``, 4 ``TX_IDLE``, 5 ``RX_DROP``,
       6 ``IMPULSE`` (a frame guarded; reads 0 in the base revision)
     - 0
   * - 0x000C
     - ``STEP``
     - 3:0 ``ECHO_TRAIN``, 7:4 ``ECHO_DATA``, 11:8 ``FFE``, 15:12
       ``FFE_DATA``, 19:16 ``DFE``
     - 0x000C8468
   * - 0x0010
     - ``GUARD``
     - 5:0 ``THRESHOLD``, impulse-noise guard in quarter levels, 0 turns it
       off (reads 0 and ignores writes in the base revision)
     - 0
   * - 0x0014
     - ``TR_NOMINAL``
     - 19:0
     - 0x80000
   * - 0x0018
     - ``TR_GAIN``
     - 4:0 ``TR_KP``, 12:8 ``TR_KI``
     - 0x00001410
   * - 0x001C
     - ``ERROR_POWER``
     - 31:0 mean square error, read only: ``p = p + ((e * e) >> 4) -
       (p >> 8)`` each frame, saturating at 0xFFFFFFFF, restarting from 0 with the first frame of a new
       receive phase
     - 0
   * - 0x0020
     - ``FRAMES``
     - 31:0 receive frames since reset, read only
     - 0
   * - 0x0100 + 4j
     - ``FFE_COEF[j]``
     - 20:0 ``c[j]``, sign-extended on read; j = 0 to 31
     - as above

Banks
~~~~~

Every bank word is 64 bits and reads as two 32-bit halves: bank ``B``, word
``w``, half ``h`` is at ``0x1000 + 0x200 B + 8 w + 4 h``, half 0 holding bits
31:0. Banks 0 to ``ECHO_LANES - 1`` are the echo lanes, then come the two
decision-feedback banks, the two precoder banks and the Viterbi bank. Words
past those that a bank uses read and write normally. Addresses past the last
bank read 0 and ignore writes.

A bank access is carried out in a free cycle of that bank within one frame.
An APB write lands after the engine's write-back of the frame in progress,
so the next frame's pass reads it: the written value is kept and the next
update applies on top of it. A read returns the coefficient field as last
written, by the engine or by an APB write, and the rest of the word as the
engine last wrote it back. In receive phase 3 the Viterbi bank holds the
survivor words in an order that is free, and a write there can change the
decoded bits of the next 32 frames. Bank accesses to the decision-feedback banks outside receive phase
2, and to the Viterbi bank outside receive phase 3, wake their gated clocks
and complete normally.

A write to an echo-lane, decision-feedback or precoder bank changes only the
coefficient field of the addressed tap, through the bank's bit mask: bits
31:11 (echo lane), 31:5 (decision feedback) or 31:14 (precoder). The sample,
decision or past-output field keeps what the engine last wrote, on every word
including those past use, which the clearing pass leaves at zero. A write to
the Viterbi bank changes the whole 32-bit half. A read always returns the
whole tap.

Clearing pass and resets
------------------------

After every core reset the core writes zero to all 64 words of every bank,
all banks together, in 64 cycles, and only then sets its ready level. Every
APB access while that level is low in the ``pclk`` domain (during a core
reset, the clearing pass and the two synchronizer cycles after it)
completes in its first access cycle with ``apb_slverr`` set, returns 0 and
has no effect.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - every register, bank (by the clearing pass), equalizer tap, FIFO
       and sticky bit of the core; a pending APB access completes with
       ``apb_slverr``, unless its acknowledge had already crossed, in
       which case it completes normally and a write it made is then cleared
       by the reset
     - the APB interface, which keeps running
   * - ``preset_n`` alone
     - the APB interface and its half of the handshake; an access in
       progress is abandoned, and its effect in the core, if it had reached
       it, stands
     - every core register and bank, and the core-ready level, so the next
       access is served normally
   * - both
     - everything
     -

No port accepts a transfer while the logic behind it is in reset:
``fr_tx_ready`` and ``fr_rx_valid`` are low during a core reset and the
clearing pass, and strobes then are ignored, so they neither start a frame
nor move the transmit FIFO. After the clearing pass the receive loop runs
the first half of its first pass, so a receive or transmit strobe is taken
only if the 161st or a later rising edge of ``clk`` after ``rst_n`` rises
samples it, and the first one of each kind starts its frame at once. A strobe
before that neither starts a frame nor writes the FIFO, sets no status bit,
and ``fr_tx_ready`` stays low. The first access after a reset ends is served
normally once the ready level has crossed.

``preset_n`` can abandon an access that the core has taken but not yet
served, such as a bank access waiting for its slot. The core sees the
request fall, finishes that access without an acknowledge (a waiting bank
write still lands) and only then takes the next request. This is safe
because the APB side holds its request low for at least five ``pclk`` cycles
after ``preset_n`` rises (its reset synchronizer and a settling count), far
longer than the three ``clk`` cycles that the request's level needs to
cross. The next access is then served normally, and no acknowledge of the
abandoned one is taken for it.

APB timing
~~~~~~~~~~

An access has a setup cycle (``apb_sel`` high, ``apb_enable`` low) and one
or more access cycles until ``apb_ready``. ``apb_ready`` and ``apb_slverr``
are only meaningful in an access cycle: while the core's ready level is low
they stand high between accesses, so that the error response comes in the
first access cycle from registered inputs. A register access takes about 8
``pclk`` cycles through the handshake, a bank or ``FFE_COEF`` access up to one
frame more.
Write data, address and direction are held behind the request, so the
access stays correct whatever the master does after ``apb_ready``.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1, both resets high) the
chains shift on the rising edge of their clock, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 hold ``clk`` flops and chain 8 ``pclk``
flops. Every bank's memory enable is held low while ``scan_en`` is high.
