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
