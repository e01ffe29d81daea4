Mutants
=======

``signoff run signoff/xcvr.toml --only lock,design,bench,mutants`` on
commit 077a8b2, the same draw in the working tree and in a clean clone
(mutants took 6 to 7.5 minutes at six to eight cores)::

    PASS  bench        16 of 16 items passed, 45 s
    FAIL  mutants      0 of 2 items passed, 450 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
          fail control: 35 % (at least 70), 7 of 20 caught (0 others proved equivalent)

The bench checks behaviour: decoded bits, transmit samples, latencies, the
error power under bounds, registers and accesses. A mutant that moves a low
bit of a sum, or a schedule detail that the loop absorbs, changes none of
those by enough to fail, so it survives. Survivors, by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - survivors
   * - datapath bits in the receive loop
     - ``pair_adder`` pair_sum bit 2 stuck at 0; a carry-save bit of the
       equalizer's update tree; a Booth digit of lane 4's sample; a write
       index constant bit of equalizer tap 23
   * - schedule and valid flags of the loop banks
     - echo lane ``sum_valid`` stuck at 1 (two draws), ``operand_last``
       inverted; decision-feedback ``operand_first`` inverted,
       ``product_last`` stuck at 1; the strobe of one feedback bank's timer
       inverted; its control's ``holding`` inverted and ``write_now`` stuck
       at 1
   * - decoder
     - best-state search window stuck at 0; metric clear on entering data
       mode stuck at 0; the access acknowledge term stuck at 0
   * - transmit
     - ``data_mode`` stuck at 1 in the encoder's step
   * - test-mode paths
     - the APB reset bypass in test mode; a bank's memory-enable hold in
       shift mode
   * - register and access details
     - the hub's equalizer-step sample cycle; the ``TR_GAIN`` address
       decode stuck at 1; a bank's read-enable term

The answer is a bit-exact comparison with the reference model at the
core's ports, frame by frame, with ``TR_KP`` at 0 so that ``fe_nco_step``
carries the timing error nearly unshifted and any change of the equalized
sample shows in the frame it happens. Until that bench stands, the miss is
listed in ``signoff/pending``.
